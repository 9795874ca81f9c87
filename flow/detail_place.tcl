# Detailed placement and the placed design's checks
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(BUILD)/repair/bdec.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_timing_paths
write_report detail.txt {
  report_timing_summary $out
  report_utilization $out
  report_slices $out
  check_macros $out
}

# M8 and M9 have no resistance in the platform, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $stage_dir $net.unconnected.rpt]
}
write_stage
