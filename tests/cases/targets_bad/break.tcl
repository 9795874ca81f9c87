# Every cell to its SLVT twin, and every fourth logic cell renamed as a hold buffer
read_db $::env(GOOD_ODB)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
  if {$twin ne "NULL" && $twin ne $master} {
    $inst swapMaster $twin
  }
  if {![regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]] && [incr count] % 4 == 0} {
    $inst rename "hold$count"
  }
}
write_db $::env(BAD_ODB)
