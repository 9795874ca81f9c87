# Fill, the routed views, and timing on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_corners $::env(BUILD)/$::env(ROUTE_FROM)/bdec.odb

# Fill in every flavour, and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_stage
write_def [file join $stage_dir bdec.def]
write_verilog [file join $stage_dir bdec.v]
file copy -force [file join $::env(BUILD) $::env(ROUTE_FROM) scan_chains.txt] $stage_dir

# Timing on extracted parasitics
extract_corners [file join $stage_dir bdec.spef]
report_timing_paths
write_report route.txt {
  puts $out "detailed route, extracted"
  report_corner_timing $out
  report_hold_buffers $out
  report_utilization $out
}
puts [read_file [file join $stage_dir route.txt]]
