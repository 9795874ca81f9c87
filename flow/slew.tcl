# Slew on the routed database, after the timing ECO.
#
# The ECO stage repairs slew on estimates for the nets that it changes and
# then routes every signal net again. A few long nets came out of that route
# far longer, and mostly on the lower layers, than their estimates, and
# broke the transition limit (record "Sign-off of the ECO'd head RTL"). Here
# the nets over SLEW_SELECT ps at SS on the ECO's extraction get a stronger
# driver of their own kind where that alone brings them to the target, and
# the rest a small buffer tree built from their places (split_slow_nets).
# New and resized cells are legalized with every other cell locked, and
# only the changed nets are routed again. The threshold swaps of the final
# stage follow on this stage's extraction.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# A load's place in um: an instance pin's, or the centre of a port's pin
proc load_place {term} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A load's name for the timer: instance/pin or the port
proc load_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Inserts a cell of the given master in front of the loads (timer pin
# objects, all on one net), at a place in um, and returns the new instance, named name.
# The cell is found as the driver of the net of first, the first load's
# database terminal, since insert_buffer does not keep the given name when
# it has one load.
proc insert_in_front {cell loads first location name} {
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net
  set inst ""
  foreach iterm [[$first getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne $cell} {
    error "no $cell in front of [load_name $first] after insert_buffer"
  }
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  return $inst
}

# The timer's pin of a database terminal
proc timer_pin {term} {
  set pin [sta::find_pin [load_name $term]]
  if {$pin eq "" || $pin eq "NULL"} {
    error "the timer has no pin [load_name $term]"
  }
  return $pin
}

# Each net over the timer's present transition limit at the corner, but
# those in skip (a dict by name) and those a port drives, gets a small buffer
# tree built from its places. The loads fall into clusters: the load
# farthest from the driver and every load within radius um of it, then the
# farthest left, and so on. A cluster whose centre lies within radius / 2 of
# the driver stays on the driver. Every other cluster of two or more loads
# gets a cell at its centre, and a chain of repeaters at most spacing um
# apart joins that cell (or a lone load) to the driver; a lone load at
# least half the spacing away gets one repeater halfway. The routes that
# lengthened such nets after the ECO ran mostly on the lower layers, so the
# spacing is chosen for M2 and M3 wire, and the new nets are judged on
# estimates at M2's resistance. Returns a list of net name, its transition
# before (ps) and the cells added.
set slew_split_index 0
proc split_slow_nets {corner skip cell radius spacing} {
  set block [ord::get_db_block]
  set found {}
  set failures [slew_failures $corner]
  foreach {net driver} [slow_nets $corner $skip] {
    if {$driver eq "" || [$driver isDoNotTouch]} {
      continue
    }
    set name [$net getName]
    set driver_term ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_term $iterm
      }
    }
    lassign [load_place $driver_term] dx dy
    # Loads with their distance from the driver, farthest first
    set loads {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if {$term eq $driver_term} {
        continue
      }
      lassign [load_place $term] x y
      lappend loads [list $term $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set loads [lsort -real -decreasing -index 3 $loads]
    set added 0
    while {[llength $loads]} {
      lassign [lindex $loads 0] seed sx sy
      set cluster {}
      set rest {}
      foreach load $loads {
        lassign $load term x y
        if {abs($x - $sx) + abs($y - $sy) <= $radius} {
          lappend cluster $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set cx [mean [lmap load $cluster {lindex $load 1}]]
      set cy [mean [lmap load $cluster {lindex $load 2}]]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance <= $radius / 2.0} {
        continue
      }
      set pins [lmap load $cluster {timer_pin [lindex $load 0]}]
      if {[llength $cluster] > 1} {
        set inst [insert_in_front $cell $pins [lindex $cluster 0 0] [list $cx $cy] slew_split_[incr ::slew_split_index]]
        incr added
        set first [$inst findITerm A]
      } else {
        set first [lindex $cluster 0 0]
      }
      # Repeaters from the cluster back to the driver; a lone load half the
      # spacing away or more gets one at least, since its wire alone is slow
      # (an output port with its 10 fF load)
      set repeaters [expr {int(ceil($distance / $spacing)) - 1}]
      if {[llength $cluster] == 1 && $repeaters < 1 && $distance >= $spacing / 2.0} {
        set repeaters 1
      }
      for {set k $repeaters} {$k >= 1} {incr k -1} {
        set f [expr {double($k) / ($repeaters + 1)}]
        set location [list [expr {$dx + ($cx - $dx) * $f}] [expr {$dy + ($cy - $dy) * $f}]]
        set inst [insert_in_front $cell [list [timer_pin $first]] $first $location \
                    slew_split_[incr ::slew_split_index]]
        incr added
        set first [$inst findITerm A]
      }
    }
    if {$added} {
      lappend found $name [dict get $failures $name] $added
    }
  }
  return $found
}

# Nets that the stage changes are judged on estimates at M2's resistance
# and capacitance, the lower layers that the long nets took; every other
# net keeps its extraction. The SDC is read after the extraction, as in the
# final stage, so that the port budgets' reference register is the
# sign-off's.
read_corner_libraries
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
set_parasitics
set_wire_rc -signal -layer M2
proc read_extraction {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(SLEW_SPEF)
  }
}
read_extraction
read_constraints
set block [ord::get_db_block]

set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

# Nets over a transition (ps) at a corner, on the parasitics loaded now
proc slew_count {corner limit} {
  set_max_transition $limit [current_design]
  set count [dict size [slew_failures $corner]]
  set_max_transition $::env(SLEW_LIMIT) [current_design]
  return $count
}
set target [expr {$::env(SLEW_LIMIT) - $::env(SLEW_MARGIN)}]
write_report before.txt {
  puts $out "after the ECO, extracted, before the slew stage"
  report_corner_timing $out
  foreach corner {ss ff} {
    puts $out "$corner: nets over $::env(SLEW_LIMIT) ps [slew_count $corner $::env(SLEW_LIMIT)], over $::env(SLEW_SELECT) ps [slew_count $corner $::env(SLEW_SELECT)], over $target ps [slew_count $corner $target]"
  }
}
puts [read_file [file join $stage_dir before.txt]]

start_incremental_route

set dont_use [concat $::env(DONT_USE) *_SL]
set_dont_use $dont_use
set_max_transition $::env(SLEW_SELECT) [current_design]
set selected [slew_failures ss]
set upsized [upsize_slow_drivers ss $target $clock_nets $dont_use]
puts "drivers upsized for slew: $upsized"
# Resized drivers leave their nets' parasitics stale (EST-0104); their wires
# are unchanged, so the extraction is read again
read_extraction
set split [split_slow_nets ss $clock_nets [lindex $::env(SLEW_BUFFERS) 0] $::env(SLEW_SPLIT_RADIUS) $::env(SLEW_SPLIT_SPACING)]
# With SLEW_BUFFER_REST, a net still over the selection after both steps
# (a flop's output, which keeps its size for the frozen clock tree's load,
# or loads too close to the driver to split) gets one strong buffer beside
# its driver, as in the ECO stage
set buffered 0
if {$::env(SLEW_BUFFER_REST)} {
  set buffered [buffer_slow_nets ss $target $clock_nets $::env(SLEW_BUFFERS)]
}
set_max_transition $::env(SLEW_LIMIT) [current_design]
unset_dont_use *_SL

# With SLEW_MEND_HOLD, hold endpoints under HOLD_MARGIN at SS or FF on the
# extraction (and on estimates for the changed nets) get a delay cell of
# their own, unless their setup slack at SS is under SLEW_MEND_SETUP_FLOOR
set mended 0
set ::hold_mend_skipped {}
if {$::env(SLEW_MEND_HOLD)} {
  unset_dont_use $::env(HOLD_BUFFERS)
  set mended [mend_hold $::env(HOLD_MARGIN) $::env(HOLD_BUFFERS) $::env(SLEW_MEND_SETUP_FLOOR)]
  set_dont_use $::env(HOLD_BUFFERS)
}

# The changed nets on estimates at their insertion places, before the
# route: those still over the target are listed in the report
set estimated_over {}
foreach name [changed_nets $before [net_signatures]] {
  set slew [net_slew [$block findNet $name]]
  if {$slew > $target} {
    lappend estimated_over [format "%s %.1f" $name $slew]
  }
}

place_changed_cells $masters
check_placement -verbose
global_connect

set changed [unroute_changed $before]
puts "nets changed: [llength $changed]"
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion.rpt] {*}[global_route_options]
lassign [route_changed_first [file join $stage_dir drc.rpt] {} [llength $changed]] route_scope markers

write_stage
file copy -force [file join [file dirname $::env(SLEW_ODB)] scan_chains.txt] $stage_dir

# Extracted. The port budgets keep the reference register chosen on the
# ECO's extraction here; the final stage reads the SDC on this one.
extract_corners [file join $stage_dir slew.spef]
report_timing_paths
write_report slew.txt {
  puts $out "slew stage, extracted"
  puts $out "nets selected over $::env(SLEW_SELECT) ps at SS: [dict size $selected]; drivers upsized: $upsized; nets split: [expr {[llength $split] / 3}]; nets given one buffer: $buffered"
  puts $out "hold endpoints mended with a delay cell: $mended; left for their setup slack: [llength $::hold_mend_skipped] $::hold_mend_skipped"
  foreach {name slew cells} $split {
    puts $out "split $name: $slew ps before, $cells cells added"
  }
  puts $out "changed nets over $target ps on estimates before the route: [llength $estimated_over] $estimated_over"
  puts $out "nets changed [llength $changed]; routed: $route_scope"
  puts $out "router DRC markers $markers"
  foreach corner {ss ff} {
    puts $out "$corner: nets over $::env(SLEW_LIMIT) ps [slew_count $corner $::env(SLEW_LIMIT)], over $::env(SLEW_SELECT) ps [slew_count $corner $::env(SLEW_SELECT)], over $target ps [slew_count $corner $target]"
  }
  report_corner_timing $out
  report_hold_buffers $out
  set slvt [report_utilization $out]
}
puts [read_file [file join $stage_dir slew.txt]]
stop_on_markers $markers "the slew stage's detailed route"
