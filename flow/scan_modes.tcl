# Timing of a stitched database in one mode at one corner, with the slew at the scan enables
# (make run-script SCRIPT=flow/scan_modes.tcl STAGE_DIR=folder SCAN_ODB=file CORNER=SS|FF SDC_FILES=file)
source [file join [file dirname [info script]] common.tcl]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env($::env(CORNER)_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(SCAN_ODB)
read_constraints
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set mode [file rootname [file tail [lindex $::env(SDC_FILES) 0]]]
set name "$mode.$::env(CORNER)"
set enables [get_pins */SE]
set shift_ins [get_pins */SI]

write_report $name.txt {
  puts $out "$::env(SCAN_ODB), $mode mode, $::env(CORNER)"
  report_timing_summary $out
  foreach side {max min} {
    puts $out "failing $side endpoints: [sta::endpoint_violation_count $side]"
  }

  # Shift paths end at SI
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to $shift_ins] 0]
    puts $out [format "worst %s slack at SI: %.1f ps at %s" $side [get_property $path slack] \
                 [get_full_name [get_property $path endpoint]]]
  }

  # Slew at the enables, and the tree's insertion delay with scan_en free
  set worst 0.0
  set worst_pin ""
  set over_limit 0
  set over_margin 0
  foreach pin $enables {
    set slew [get_property $pin slew_max]
    if {$slew > 100.0} {
      incr over_limit
    }
    if {$slew > 75.0} {
      incr over_margin
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "SE pins %d: over 100 ps %d, over 75 ps %d, worst %.1f ps at %s" \
               [llength $enables] $over_limit $over_margin $worst $worst_pin]
  set tree_worst 0.0
  foreach pin [get_pins -quiet scan_en_*/A] {
    set tree_worst [expr {max($tree_worst, [get_property $pin slew_max])}]
  }
  puts $out [format "scan_en tree buffer inputs %d: worst %.1f ps" [llength [get_pins -quiet scan_en_*/A]] $tree_worst]
  unset_case_analysis [get_ports scan_en]
  set arrivals [lmap pin $enables {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
  }]
  puts $out [format "scan_en insertion delay %.1f to %.1f ps" \
               [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts [read_file [file join $stage_dir $name.txt]]
