# Timing ECO on the routed database: slew, setup and hold on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(BUILD)/droute/bdec.odb
set block [ord::get_db_block]

# A net's pins, masters and places, to find the nets that the repair touches
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Nets that the repair changes are estimated from their placement. The
# extracted parasitics, from a session of their own, are read over the
# estimates for every other net. Global routing in this session comes after
# the repair: estimates from it and incremental updates of it both fail on a
# routed database (RSZ-0074, GRT-0703).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner [file join $stage_dir routed.spef]
}
write_report before.txt {
  puts $out "routed, extracted, before the ECO"
  report_corner_timing $out
}

# Slew and capacitance, then setup at SS with SLVT where LVT is not enough
set_dont_use [concat $::env(DONT_USE) *_SL]
repair_design -slew_margin $::env(SLEW_MARGIN)
unset_dont_use *_SL
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold at both corners, with the stage's margin for B0
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_BUFFERS)

# Only new and resized cells move: the others are locked while the placer
# legalizes, and get their status back afterwards
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed, for the report
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr rerouted
  }
}
puts "nets changed: $rerouted"

# Every signal net is routed again. Routing only the changed nets and their
# neighbours stopped in the second iteration on a pin without an access
# point (DRT-1231) that its own rerouted net could not reach.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file [file join $stage_dir congestion.rpt]
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc [file join $stage_dir drc.rpt] -verbose 1
set markers [regexp -all -line {^\s*violation type} [read_file [file join $stage_dir drc.rpt]]]

write_stage
file copy -force [file join $::env(BUILD) droute scan_chains.txt] $stage_dir

# Extracted timing after the ECO. Extraction drops the router's patches, so
# it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $stage_dir eco.spef]
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_timing_paths
write_report eco.txt {
  puts $out "after the ECO, extracted"
  puts $out "nets changed $rerouted"
  puts $out "router DRC markers $markers"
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
