# Fill, the routed views, and timing on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The SDC is read after the extraction, as in the slew and final stages:
# the port budgets count from the register whose clock arrival lies nearest
# the registers' mean, chosen on the parasitics loaded when the SDC is read.
# Read ahead of the extraction, on estimates, that choice made this stage
# read B0's fwr_ready at -2.8 ps where sign-off read +10.6 ps.
read_corner_libraries
read_db $::env(BUILD)/$::env(ROUTE_FROM)/bdec.odb
set ::clock_tree_built 1
set_parasitics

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
read_constraints
report_timing_paths
write_report route.txt {
  puts $out "detailed route, extracted"
  report_corner_timing $out
  report_hold_buffers $out
  report_utilization $out
}
puts [read_file [file join $stage_dir route.txt]]
