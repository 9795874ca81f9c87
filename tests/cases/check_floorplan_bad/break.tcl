# Turns the L2 macro so that its pins face west instead of east
read_db $::env(GOOD_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(MACRO_L2) [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_ODB)
