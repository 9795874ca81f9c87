# Shared by B0's ECO stage and its report on the finished database: the
# clock and scan-enable networks, net classes, B0's margins by class, and
# the count of instances changed against A0's.

proc is_fill_or_tap {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Clock network: from the clock ports through buffers, inverters and the
# clock pins of clock gates, with every net that the tree builder marked.
# Sets ::clock_nets and ::clock_cells (dicts by name).
proc trace_clock_network {} {
  set block [ord::get_db_block]
  set ::clock_nets {}
  set pending {}
  foreach port {core_clk ring_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $::clock_nets [$net getName]]} {
      continue
    }
    dict set ::clock_nets [$net getName] 1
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
      dict set ::clock_nets [$net getName] 1
    }
  }
  set ::clock_cells {}
  foreach name [dict keys $::clock_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set ::clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}

# The scan enable tree: scan_en and the buffers behind it. Sets
# ::scan_enable_nets.
proc trace_scan_enable {} {
  set block [ord::get_db_block]
  set ::scan_enable_nets {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set ::scan_enable_nets [$net getName] 1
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

# Hold endpoints under 0 ps at one corner
proc hold_failures {corner} {
  set report [file join $::stage_dir hold_$corner.txt]
  utl::redirectFileBegin $report
  report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1 -format end
  utl::redirectFileEnd
  return [regexp -all -line {VIOLATED\)?\s*$} [read_file $report]]
}

# Timing at both corners, hold endpoints under 0, and nets over 75 ps by
# class and band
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

# A0's instances without fill and taps, one a line: name, master, origin
# and orientation
proc write_cell_list {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill_or_tap $inst]} {
      puts $out "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  close $out
}

# Instances changed against such a list: a dict of base, added, removed,
# resized, resized_moved (resized ones that also moved) and moved
proc count_changes {path} {
  set block [ord::get_db_block]
  set a0_master {}
  set a0_place {}
  foreach line [split [string trim [read_file $path]] \n] {
    # Names hold brackets and backslashes, so the line is split by pattern,
    # not read as a list
    if {![regexp {^(\S+) (\S+) (-?[0-9]+) (-?[0-9]+) (\S+)$} $line -> name master x y orient]} {
      error "cell list $path: unparsed line '$line'"
    }
    dict set a0_master $name $master
    dict set a0_place $name "$x $y $orient"
  }
  set counts [dict create base [dict size $a0_master] added 0 removed 0 resized 0 resized_moved 0 moved 0]
  if {[dict get $counts base] == 0} {
    error "cell list $path is empty"
  }
  foreach inst [$block getInsts] {
    if {[is_fill_or_tap $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $a0_master $name]} {
      dict incr counts added
      continue
    }
    set place_changed [expr {[dict get $a0_place $name] ne "[$inst getLocation] [$inst getOrient]"}]
    if {[dict get $a0_master $name] ne [[$inst getMaster] getName]} {
      dict incr counts resized
      dict incr counts resized_moved $place_changed
    } elseif {$place_changed} {
      dict incr counts moved
    }
  }
  dict for {name master} $a0_master {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
    }
  }
  dict set counts changed [expr {[dict get $counts added] + [dict get $counts removed] \
                                   + [dict get $counts resized] + [dict get $counts moved]}]
  dict set counts pct [expr {100.0 * [dict get $counts changed] / [dict get $counts base]}]
  return $counts
}

proc format_changes {counts} {
  return [format "changed instances %d of %d (%.2f%%): added %d, removed %d, resized %d (%d of them moved), moved %d" \
            [dict get $counts changed] [dict get $counts base] [dict get $counts pct] [dict get $counts added] \
            [dict get $counts removed] [dict get $counts resized] [dict get $counts resized_moved] [dict get $counts moved]]
}
