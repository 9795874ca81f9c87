# Scan flops: every DFFHQNx1 but the synchronizers' becomes SDFHx1
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(BUILD)/pdn/bdec.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_TO)]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Synchronizer flops, listed by synthesis from their source modules
set keep {}
foreach line [split [read_file $::env(BUILD)/synth/sync_flops.txt] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    dict set keep [string map {\\ {}} $name] 1
  }
}

# SI takes the flop's own QN until the chains are stitched by location after
# placement, a short path like the one that stitching will make.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FROM)} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $keep [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped, $kept synchronizer flops kept"

read_constraints
write_report scan.txt {
  puts $out "swapped $swapped"
  puts $out "kept $kept"
  report_utilization $out
}
write_stage
