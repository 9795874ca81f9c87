# B0 stepping, first stage: hold and transition repair on A0's routed
# database and the route of the result. The slew stage, the threshold swaps
# and the route stage (fill, extraction) follow with A0's scripts under B0's
# constraints, and eco/b0_report.tcl counts the changes on the end result.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow eco_common.tcl]

set a0 $::env(B0_FROM)
load_corners [file join $a0 bdec.odb]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] b0_common.tcl]

trace_clock_network
trace_scan_enable
set clock_nets $::clock_nets
set clock_cells $::clock_cells

# The clock tree stays as it is. The clock gates are left free, because a
# dont_touch gate also refuses a buffer at its enable pins, and are checked
# after the repair instead.
foreach name [dict keys $clock_nets] {
  [$block findNet $name] setDoNotTouch 1
}
set clock_cell_places {}
foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  dict set clock_cell_places $name "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Fill out, and the global router follows every change from here on
remove_fillers
start_incremental_route

# A0's extraction for every net, placement estimates for the nets that the
# repair makes. Estimates from global routes fail on a routed database
# (RSZ-0074).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner [file join $a0 bdec.spef]
}

write_report before.txt {
  puts $out "A0 routed database, extracted, B0 constraints"
  report_margins $out
}
puts [read_file [file join $stage_dir before.txt]]

# What A0 had, for the count of changed instances in this stage and in
# B0's report on the finished database
write_cell_list [file join $stage_dir a0_cells.txt]
set a0_master {}
foreach inst [$block getInsts] {
  dict set a0_master [$inst getName] [[$inst getMaster] getName]
}

set before [net_signatures]

# Transition. scan_en is a constant in both modes' timing, so the repair
# would pass over its tree: it is freed while the repair runs.
unset_case_analysis [get_ports scan_en]
set dont_use [concat $::env(DONT_USE) *_SL]
set_dont_use $dont_use

# A stronger driver is one change for a net, where a buffer tree is often
# several, so each slow net first tries its driver's larger sizes
set upsized [upsize_slow_drivers ss [expr {75.0 - $::env(B0_SLEW_MARGIN)}] $clock_nets $dont_use]
puts "drivers upsized for slew: $upsized"

# The resized drivers leave their nets' parasitics marked stale, which the
# repair refuses (EST-0104). Their wires are unchanged, so the extraction is
# read again over fresh estimates.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner [file join $a0 bdec.spef]
}

# Nets still slow get one strong buffer each, as in A0's ECO
set buffered [buffer_slow_nets ss [expr {75.0 - $::env(B0_SLEW_MARGIN)}] $clock_nets $::env(SLEW_BUFFERS)]
puts "nets given one buffer for slew: $buffered"

repair_design -slew_margin [expr {100.0 * $::env(B0_SLEW_MARGIN) / 75.0}]
set_case_analysis 0 [get_ports scan_en]

# Hold at both corners with the delay cells, setup kept, and a delay cell of
# its own for each endpoint that the repair leaves under the margin. The scan
# inputs keep their hold checks in functional mode, so shift mode is covered
# too.
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN)
set mended [mend_hold $::env(B0_HOLD_MARGIN) $::env(HOLD_BUFFERS)]
set_dont_use $::env(HOLD_BUFFERS)

# Only new cells and cells of a new size move, each with a site free on
# either side
place_changed_cells $a0_master
check_placement -verbose

# Count of changed instances against A0's instances without fill and taps
set counts [count_changes [file join $stage_dir a0_cells.txt]]

# Nets whose pins changed lose their wires and get new guides
set rerouted [unroute_changed $before]
puts "nets to route again: [llength $rerouted]"

# The flags were for the repair only
foreach name [dict keys $clock_nets] {
  [$block findNet $name] setDoNotTouch 0
}
dict for {name place} $clock_cell_places {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  if {"[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" ne $place} {
    error "clock cell $name changed: $place before"
  }
}

# Routing: the changed nets alone (B0_ROUTE changed), or every signal net
# but the clock nets along its guides (B0_ROUTE every), as A0's ECO stage
# routes. The changed nets' route still works over the whole block, and it
# has stopped on a pin without an access point (DRT-1231) and for memory.
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rpt] {*}[global_route_options]
set drc [file join $stage_dir drc.rpt]
if {$::env(B0_ROUTE) eq "every"} {
  set route_scope "every signal net but the clock nets, along its guides"
  set markers [route_along_guides $drc $clock_nets]
} else {
  lassign [route_changed_first $drc $clock_nets [llength $rerouted]] route_scope markers
}

# The database ahead of extraction, which drops the router's patches. Fill
# comes in the route stage, after the slew stage and the threshold swaps.
global_connect
write_stage
file copy -force [file join $a0 scan_chains.txt] $stage_dir

extract_corners [file join $stage_dir eco.spef]
report_timing_paths
write_report eco.txt {
  puts $out "B0's repair and route on A0's routed database, extracted"
  puts $out [format_changes $counts]
  puts $out "base: A0's instances without fill and tap cells (standard cells and macros)"
  puts $out "nets routed again: $route_scope"
  puts $out "router DRC markers $markers"
  puts $out "endpoints mended with a delay cell of their own: $mended"
  report_margins $out
  report_hold_buffers $out
  report_utilization $out
}
puts [read_file [file join $stage_dir eco.txt]]

stop_on_markers $markers "B0's detailed route"
if {[dict get $counts pct] > $::env(B0_CHANGE_MAX_PCT)} {
  error [format "%.2f%% of instances changed, above %s%%" [dict get $counts pct] $::env(B0_CHANGE_MAX_PCT)]
}
