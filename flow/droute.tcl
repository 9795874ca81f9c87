# Detailed route on M2 to M7, along the guides of the global-route stage
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(BUILD)/global/bdec.odb
set out [open [file join $stage_dir droute.txt] w]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
set markers [regexp -all -line {^\s*violation type} [read_file [file join $stage_dir drc.rpt]]]
puts $out "router DRC markers $markers"
close $out
write_stage
file copy -force [file join $::env(BUILD) global scan_chains.txt] $stage_dir
if {$markers} {
  error "$markers DRC markers after detailed route"
}
