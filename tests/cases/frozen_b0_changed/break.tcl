# One macro shifted by a micron and one supply shape taken out
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dbu}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName]"
    break
  }
}
set box [lindex [[lindex [[$block findNet VSS] getSWires] 0] getWires] end]
puts "removed VSS shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
odb::dbSBox_destroy $box
write_db $::env(BAD_ODB)
