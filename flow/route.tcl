# Global and detailed routing on M2 to M7, fill, and timing on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(BUILD)/cts/bdec.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open [file join $stage_dir route.txt] w]

# Global route. The supply mesh has M8 and M9, so signals stop at M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
if {[catch {global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose} message]} {
  puts $out "global route: $message"
  close $out
  error "global route did not converge: $message"
}
estimate_parasitics -global_routing
puts $out "global route"
report_corner_timing $out

# Antennas
repair_antennas
check_antennas -report_file [file join $stage_dir antenna.rpt]

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
set markers [regexp -all -line {^\s*violation type} [read_file [file join $stage_dir drc.rpt]]]

# Checkpoint of the routed design ahead of fill: detailed routing takes
# over half an hour
write_db [file join $stage_dir routed.odb]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_stage
write_def [file join $stage_dir bdec.def]
write_verilog [file join $stage_dir bdec.v]
file copy -force [file join $::env(BUILD) cts scan_chains.txt] $stage_dir

# Wire length of signal and clock nets
set length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr length [[$net getWire] getLength]
  }
}

# Timing on extracted parasitics. ASAP7 has one rule set, so both corners
# read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $stage_dir bdec.spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_timing_paths
puts $out "detailed route, extracted"
report_corner_timing $out
puts $out [format "wire length %.0f um" [expr {$length / double($dbu)}]]
puts $out "router DRC markers $markers"
report_hold_buffers $out
report_utilization $out
close $out
puts [read_file [file join $stage_dir route.txt]]
if {$markers} {
  error "$markers DRC markers after detailed route"
}
