# Global route of the clock-tree database, timing-driven: the worst nets by
# slack go first and onto the less resistive layers. The detailed route
# starts from this stage's guides.
#
# The head RTL's global route without these options lost 70 ps between the
# clock tree's repair (-39.4 ps) and the global route (-107.7 ps); with them
# the same database came to -25.1 ps (record "Timing-driven global route").
# No repair runs here: slew repair on the global route's parasitics put
# chains of wire buffers on the long critical nets (-25.1 to -136.6 ps), and
# setup repair on them routes again after every move and had not finished
# its first reporting interval in 14 minutes. Slew, setup and hold are
# repaired on extracted parasitics in the ECO stage.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(BUILD)/cts/bdec.odb

# Slacks for the critical nets come from placement estimates
estimate_parasitics -placement

# The supply mesh has M8 and M9, so signals stop at M7. The worst nets by
# slack (ROUTE_CRITICAL_NETS percent) get preference while congestion is
# resolved and are steered to the less resistive upper layers: in the
# kit's layer RC, M2 and M3 have three to four times the resistance per um
# of M6 and M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_options [list -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS) -resistance_aware]
if {[catch {global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose {*}$route_options} message]} {
  error "global route did not converge: $message"
}

# Antennas
repair_antennas
check_antennas -report_file [file join $stage_dir antenna.rpt]
global_connect
estimate_parasitics -global_routing

report_timing_paths
write_report global.txt {
  puts $out "global route"
  report_corner_timing $out
  report_hold_buffers $out
  report_utilization $out
}
puts [read_file [file join $stage_dir global.txt]]
write_stage
file copy -force [file join $::env(BUILD) cts scan_chains.txt] $stage_dir
