# Electrical and setup repair on the global placement
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(BUILD)/place/bdec.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Slew, capacitance and fanout with LVT only
set_dont_use [concat $::env(DONT_USE) *_SL]

# repair_design leaves alone a net that a port drives or that case analysis
# holds, which would leave scan_en's 17,000 loads on one wire. It gets a
# driver, and its case analysis is lifted while the tree is built.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_root -net_name scan_en_tree
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Setup, with SLVT allowed where LVT is not fast enough
unset_dont_use *_SL
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_buffer_removal

report_timing_paths
write_report repair.txt {
  report_timing_summary $out
  set slvt [report_utilization $out]
  report_slices $out
  if {$slvt > $::env(SLVT_MAX_PCT)} {
    error [format "SLVT share %.1f%% is above %s%%" $slvt $::env(SLVT_MAX_PCT)]
  }
}
write_stage
