# Timing-driven global placement at SS, with scan flops, clock gates, OCV and uncertainty
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(BUILD)/scan/bdec.odb
check_constraints

# Every supply pin on a supply net, scan flops and taps included
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no net: [lrange $floating 0 5]"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE) *_SL]

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_timing_paths
write_report place.txt {
  report_timing_summary $out
  report_utilization $out
  report_slices $out
  check_macros $out
}
write_stage
