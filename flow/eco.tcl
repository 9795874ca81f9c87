# Timing ECO on the routed database: slew, setup and hold on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_corners $::env(BUILD)/droute/bdec.odb
set block [ord::get_db_block]

# A net that the repair changes loses its extracted parasitics and is
# estimated from its placement. The platform's wire resistance and
# capacitance per um make that estimate optimistic on this block: in the
# head RTL's A0 the extracted wire capacitance of the nets was 1.2 times
# the estimate's, and the repair reported -5.9 ps where the extraction after
# its route read -57.1 ps (record "Head RTL, A0 layout"). The estimate's
# signal wires are taken ECO_WIRE_RC_SCALE times heavier, so that a touched
# net does not look faster than it is.
set text [read_file $::env(PLATFORM_DIR)/setRC.tcl]
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> wire_r wire_c]} {
  error "no signal wire RC in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * $::env(ECO_WIRE_RC_SCALE)}] \
  -capacitance [expr {$wire_c * $::env(ECO_WIRE_RC_SCALE)}]

set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Nets that the repair changes are estimated from their placement. The
# extracted parasitics, from a session of their own, are read over the
# estimates for every other net.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner [file join $stage_dir routed.spef]
}
write_report before.txt {
  puts $out "routed, extracted, before the ECO"
  report_corner_timing $out
}

# The global route's guides of the first route stay in the database, and
# the global router follows the changes from here, so that only the changed
# nets get new guides
start_incremental_route

# Slew, then setup at SS with SLVT where LVT is not enough.
# The setup repair removes no buffers: merging two routed nets stops the
# incremental global route (GRT-0703).
set dont_use [concat $::env(DONT_USE) *_SL]
set_dont_use $dont_use
# Slow nets' drivers first get a stronger cell of their own kind, then the
# nets still slow get one strong buffer each, both under a limit tightened
# by the margin (the SDC's limit comes back after them). The resizer's
# repair_design is not run here: it judges the nets it visits on placement
# estimates, which make a long net on M6 or M7 look slow, and puts chains of
# wire buffers on it. On the routed head RTL of commit 3f8ff16 it alone took
# setup from -116.6 to -168 ps; the two steps here took it to -72.9 ps, and
# repair_design after them put chains on 16 nets and took it to -90.4 ps
# (record "Routed-database ECO with timing-driven routing"). Nets still over
# the target are listed in the stage's report.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set slew_target [expr {$::env(SLEW_LIMIT) - $::env(SLEW_MARGIN)}]
set_max_transition $slew_target [current_design]
set upsized [upsize_slow_drivers ss $slew_target $clock_nets $dont_use]
puts "drivers upsized for slew: $upsized"
# The resized drivers leave their nets' parasitics marked stale, which the
# repair refuses (EST-0104); their wires are unchanged, so the extraction is
# read again over fresh estimates
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner [file join $stage_dir routed.spef]
}
set buffered [buffer_slow_nets ss $slew_target $clock_nets $::env(SLEW_BUFFERS)]
puts "nets given one buffer for slew: $buffered"
set slew_left [dict size [slew_failures ss]]
set_max_transition $::env(SLEW_LIMIT) [current_design]
unset_dont_use *_SL
# The kit's delay cells stay out of the setup repair in SLVT as in LVT.
# Freed with every other SLVT cell, they took the place of 188 buffers on
# critical paths (HB2xp67 and HB3xp67), and the extracted setup after the
# ECO went from -81.5 to -389.2 ps at SS (record "Head RTL with S10 compares
# a cycle ahead, A0 layout").
set_dont_use HB*_ASAP7_75t_SL
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -skip_buffer_removal

# Hold at both corners, with the stage's margin for B0, and a delay cell of
# its own for each endpoint that the repair leaves under the margin
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set mended [mend_hold $::env(HOLD_MARGIN) $::env(HOLD_BUFFERS)]
set_dont_use $::env(HOLD_BUFFERS)

# Only new cells and cells of a new size move, each with a site free on
# either side
place_changed_cells $masters
check_placement -verbose
global_connect

# Changed nets lose their wires and get new guides from the incremental
# global route. ECO_ROUTE changed routes them over the others' wires (every
# net along its guides if that route stops); ECO_ROUTE every routes every
# signal net again along its guides.
set changed [unroute_changed $before]
puts "nets changed: [llength $changed]"
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rpt] {*}[global_route_options]
if {$::env(ECO_ROUTE) eq "every"} {
  set route_scope "every signal net, along its guides"
  set markers [route_along_guides [file join $stage_dir drc.rpt] {}]
} else {
  lassign [route_changed_first [file join $stage_dir drc.rpt] {} [llength $changed]] route_scope markers
}

write_stage
file copy -force [file join $::env(BUILD) droute scan_chains.txt] $stage_dir

# Extracted timing after the ECO
extract_corners [file join $stage_dir eco.spef]
report_timing_paths
write_report eco.txt {
  puts $out "after the ECO, extracted"
  puts $out "drivers upsized for slew: $upsized; nets given one buffer for slew: $buffered; nets left over [expr {$::env(SLEW_LIMIT) - $::env(SLEW_MARGIN)}] ps at SS: $slew_left"
  puts $out "nets changed [llength $changed]; routed: $route_scope"
  puts $out "router DRC markers $markers"
  puts $out "endpoints mended with a delay cell of their own: $mended"
  report_corner_timing $out
  report_hold_buffers $out
  set slvt [report_utilization $out]
}
puts [read_file [file join $stage_dir eco.txt]]
if {$markers} {
  error "$markers DRC markers after the ECO's detailed route"
}
if {$slvt > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT share %.1f%% is above %s%%" $slvt $::env(SLVT_MAX_PCT)]
}
