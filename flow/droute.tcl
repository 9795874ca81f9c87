# Global and detailed routing on M2 to M7
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(BUILD)/cts/bdec.odb
set out [open [file join $stage_dir droute.txt] w]

# Global route. The supply mesh has M8 and M9, so signals stop at M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose} message]} {
  puts $out "global route: $message"
  close $out
  error "global route did not converge: $message"
}
estimate_parasitics -global_routing
puts $out "global route"
report_corner_timing $out
flush $out

# Antennas
repair_antennas
check_antennas -report_file [file join $stage_dir antenna.rpt]

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
set markers [regexp -all -line {^\s*violation type} [read_file [file join $stage_dir drc.rpt]]]
puts $out "router DRC markers $markers"
close $out
write_stage
file copy -force [file join $::env(BUILD) cts scan_chains.txt] $stage_dir
if {$markers} {
  error "$markers DRC markers after detailed route"
}
