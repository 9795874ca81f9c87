# B0 stepping: hold and transition repair on A0's routed database
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow eco_common.tcl]

set a0 $::env(B0_FROM)
load_corners [file join $a0 bdec.odb]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Instance classes
proc is_fill_or_tap {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Clock network: from the clock ports through buffers, inverters and the
# clock pins of clock gates, with every net that the tree builder marked
set clock_nets {}
set pending {}
foreach port {core_clk ring_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ([regexp {^(BUF|INV|HB[0-9])} $master] || ([string match ICG* $master] && $pin eq "CLK"))} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set clock_cells {}
foreach name [dict keys $clock_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# The scan enable tree: scan_en and the buffers behind it
set scan_enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set scan_enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

proc net_class {name} {
  if {[dict exists $::clock_nets $name]} {
    return clock
  } elseif {[dict exists $::scan_enable_nets $name]} {
    return scan_enable
  } elseif {[llength [[[ord::get_db_block] findNet $name] getBTerms]]} {
    return port
  }
  return signal
}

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

# Hold endpoints and nets over the transition limit at one corner
proc hold_failures {corner} {
  set report [file join $::stage_dir hold_$corner.txt]
  utl::redirectFileBegin $report
  report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 -format end
  utl::redirectFileEnd
  return [regexp -all -line {VIOLATED\)?\s*$} [read_file $report]]
}

proc report_margins {out} {
  report_corner_timing $out
  foreach corner {ss ff} {
    puts $out [format "%s hold endpoints under 0 ps: %d" $corner [hold_failures $corner]]
    set counts [dict create]
    dict for {name slew} [slew_failures $corner] {
      set band [expr {$slew > 100.0 ? "over 100 ps" : "75 to 100 ps"}]
      dict incr counts "[net_class $name] $band"
    }
    foreach class {clock scan_enable port signal} {
      foreach band {{75 to 100 ps} {over 100 ps}} {
        set count [expr {[dict exists $counts "$class $band"] ? [dict get $counts "$class $band"] : 0}]
        puts $out [format "%s nets over 75 ps, %-11s %-12s %d" $corner $class $band $count]
      }
    }
  }
}

write_report before.txt {
  puts $out "A0 routed database, extracted, B0 constraints"
  report_margins $out
}
puts [read_file [file join $stage_dir before.txt]]

# What A0 had, for the count of changed instances
set a0_master {}
set a0_place {}
set base 0
foreach inst [$block getInsts] {
  if {[is_fill_or_tap $inst]} {
    continue
  }
  set name [$inst getName]
  dict set a0_master $name [[$inst getMaster] getName]
  dict set a0_place $name "[$inst getLocation] [$inst getOrient]"
  incr base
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
set added 0
set removed 0
set resized 0
set moved 0
set resized_moved 0
foreach inst [$block getInsts] {
  if {[is_fill_or_tap $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $a0_master $name]} {
    incr added
    continue
  }
  set place_changed [expr {[dict get $a0_place $name] ne "[$inst getLocation] [$inst getOrient]"}]
  if {[dict get $a0_master $name] ne [[$inst getMaster] getName]} {
    incr resized
    incr resized_moved $place_changed
  } elseif {$place_changed} {
    incr moved
  }
}
dict for {name master} $a0_master {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changed [expr {$added + $removed + $resized + $moved}]
set changed_pct [expr {100.0 * $changed / $base}]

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

# Fill and supplies, then the database, DEF and netlist ahead of extraction,
# which drops the router's patches
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_stage
write_def [file join $stage_dir bdec.def]
write_verilog [file join $stage_dir bdec.v]
file copy -force [file join $a0 scan_chains.txt] $stage_dir

extract_corners [file join $stage_dir bdec.spef]
report_timing_paths
write_report b0.txt {
  puts $out "B0 after the ECO, extracted"
  puts $out [format "changed instances %d of %d (%.2f%%): added %d, removed %d, resized %d (%d of them moved), moved %d" \
               $changed $base $changed_pct $added $removed $resized $resized_moved $moved]
  puts $out "base: A0's instances without fill and tap cells (standard cells and macros)"
  puts $out "nets routed again: $route_scope"
  puts $out "router DRC markers $markers"
  puts $out "endpoints mended with a delay cell of their own: $mended"
  report_margins $out
  report_hold_buffers $out
  report_utilization $out
}
puts [read_file [file join $stage_dir b0.txt]]

if {$markers} {
  error "$markers DRC markers after the B0 detailed route"
}
if {$changed_pct > $::env(B0_CHANGE_MAX_PCT)} {
  error [format "%.2f%% of instances changed, above %s%%" $changed_pct $::env(B0_CHANGE_MAX_PCT)]
}
