# Last setup misses on the routed database, by threshold swap only.
#
# The ECO stage repairs on extracted parasitics and then routes every signal
# net again, which moves wires and leaves a few endpoints short at SS. Here
# LVT cells on those paths become their SLVT twins. The kit's L and SL
# variants have the same size, pins and obstructions (see footprint in the
# ECO steps), so every wire stays as it is, the extraction it reads (the slew
# stage's, which follows the ECO) still holds,
# and no routing is needed. The stage stops if any net's pins changed.
#
# Not swapped: registers (but an endpoint's own register, once no cell of
# its path is left, and then the useful-skew chain that clocks it, to RVT),
# clock gates and latches, other cells on clock nets, hold
# buffers and delay cells, macros. A swap
# that takes a hold endpoint at SS or FF below HOLD_MARGIN (or below its
# slack before the stage, where that was lower) is undone.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The extraction is read ahead of the SDC. The port budgets count from the
# register whose clock arrival lies nearest the registers' mean (constraints,
# "Port budgets"), and that register is chosen on the parasitics loaded when
# the SDC is read: on placement estimates the choice differs from the
# sign-off's, which judged trap_ready's path 8 ps harder than the flow did
# (record "Sign-off of the ECO'd head RTL").
read_corner_libraries
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
set_parasitics
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FINAL_SPEF)
}
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(FINAL_SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set before [net_signatures]

write_report before.txt {
  puts $out "routed and extracted, before the threshold swaps"
  report_corner_timing $out
}

# Hold slack of every endpoint under the hold margin before the swaps, by
# corner, so that a swap is judged against where the endpoint stood
proc hold_endpoints {margin} {
  set slacks {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      dict set slacks $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
  }
  return $slacks
}
set hold_before [hold_endpoints $hold_margin]

# The SLVT twin of a cell that may be swapped, or ""
proc swap_target {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match hold* [$inst getName]]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] \
        || [regexp {^(HB|ICG|DFF|SDF|DHL|DLL|ASYNC)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# The cell whose output pin a path point is, or "" for a port or an input
proc point_cell {point} {
  set pin [get_property $point pin]
  if {[get_property $pin is_port]} {
    return ""
  }
  # By object: the timer's names drop the database's escapes before brackets
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
    return ""
  }
  return [$iterm getInst]
}

# Cells of a path that may be swapped, with the delay of their stage (ps),
# slowest first
proc path_candidates {path} {
  set candidates {}
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set inst [point_cell $point]
    if {$previous ne "" && $inst ne "" && [swap_target $inst] ne ""} {
      lappend candidates [list [$inst getName] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $candidates]
}

# An endpoint's register, when no cell on its path is left: its SLVT twin
# has a shorter setup time. Paths that the register launches get faster too,
# which the hold guard below judges like any other swap.
proc register_target {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  if {![regexp {^((SDF|DFF)[A-Za-z0-9]*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
    return ""
  }
  return [$inst getName]
}

# An endpoint's late chain, when neither a cell of its path nor its register
# is left: the clock tree stage puts registers behind slow ports and named
# registers on chains of LVT buffers (useful skew), and their RVT twins, of
# the same footprint, delay the capture by a few ps more. The names of the chain's
# LVT buffers from the register up, or none. The hold at the inputs of the
# chain's registers is judged after the passes, and a chain that takes one
# below its limit goes back.
proc late_chain_target {path} {
  set chain {}
  set net [register_clock_net [get_property $path endpoint]]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clklate_* [$driver getName]]} {
      break
    }
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$driver getMaster] getName] -> base]
        || [[ord::get_db] findMaster ${base}_ASAP7_75t_R] eq "NULL"} {
      return {}
    }
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# The clock net of an endpoint's register, or NULL for a port or a pin
# without one
proc register_clock_net {pin} {
  if {[get_property $pin is_port]} {
    return NULL
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return NULL
  }
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock eq "NULL"} {
    return NULL
  }
  return [$clock getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The late chain that clocks an endpoint's register, as the name of its
# last buffer, or none
proc endpoint_chain {pin} {
  set net [register_clock_net $pin]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match clklate_* [$driver getName]]} {
    return [$driver getName]
  }
  return {}
}

proc setup_failures {margin} {
  return [find_timing_paths -path_delay max -scenes ss -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1]
}

# Each pass swaps the slowest candidate of each endpoint's worst path
set swapped {}
set chain_swapped {}
set chain_picks {}
set passes 0
while {$passes < $::env(FINAL_MAX_PASSES)} {
  set paths [setup_failures $margin]
  if {![llength $paths]} {
    break
  }
  set picks {}
  foreach path $paths {
    set picked 0
    foreach candidate [path_candidates $path] {
      set name [lindex $candidate 0]
      if {![dict exists $picks $name]} {
        dict set picks $name 1
        set picked 1
        break
      }
    }
    if {!$picked} {
      set name [register_target $path]
      if {$name ne ""} {
        dict set picks $name 1
      } else {
        foreach name [late_chain_target $path] {
          dict set chain_picks $name 1
        }
      }
    }
  }
  if {![dict size $picks] && ![dict size $chain_picks]} {
    break
  }
  incr passes
  foreach name [dict keys $picks] {
    set inst [$block findInst $name]
    dict set swapped $name [[$inst getMaster] getName]
    regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  }
  foreach name [dict keys $chain_picks] {
    set inst [$block findInst $name]
    dict set chain_swapped $name [[$inst getMaster] getName]
    regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
  }
  puts [format "pass %d: %d endpoints under %s ps, %d cells swapped, %d late-chain buffers to RVT" \
          $passes [llength $paths] $margin [dict size $picks] [dict size $chain_picks]]
  set chain_picks {}
}

# Hold: a swapped cell on a hold path that fell under its limit goes back.
# Returns the hold endpoints under their limit and the swapped cells on
# their paths. Paths are read before the next search, which frees them.
proc hold_losses {hold_before margin swapped} {
  set endpoints 0
  set back {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set limit $margin
      if {[dict exists $hold_before $corner $endpoint]} {
        set limit [expr {min($margin, [dict get $hold_before $corner $endpoint])}]
      }
      if {[get_property $path slack] >= $limit - 0.05} {
        continue
      }
      incr endpoints
      foreach point [get_property $path points] {
        set inst [point_cell $point]
        if {$inst ne "" && [dict exists $swapped [$inst getName]]} {
          dict set back [$inst getName] 1
        }
      }
    }
  }
  return [list $endpoints [dict keys $back]]
}
# Hold at the inputs of registers behind a swapped late chain: the whole
# chain goes back if one of them falls under its limit
proc chain_losses {hold_before margin chain_swapped} {
  set back {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set name [get_full_name $endpoint]
      set limit $margin
      if {[dict exists $hold_before $corner $name]} {
        set limit [expr {min($margin, [dict get $hold_before $corner $name])}]
      }
      if {[get_property $path slack] >= $limit - 0.05} {
        continue
      }
      set last [endpoint_chain $endpoint]
      if {$last ne "" && [dict exists $chain_swapped $last]} {
        dict set back $last 1
      }
    }
  }
  return [dict keys $back]
}
set chains_undone 0
foreach last [chain_losses $hold_before $hold_margin $chain_swapped] {
  # the chain from its last buffer up
  set name $last
  while {[dict exists $chain_swapped $name]} {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster [dict get $chain_swapped $name]]
    dict unset chain_swapped $name
    set up [[[$inst findITerm A] getNet] getName]
    set name ""
    foreach load [[$block findNet $up] getITerms] {
      if {[$load isOutputSignal]} {
        set name [[$load getInst] getName]
      }
    }
  }
  incr chains_undone
}
if {$chains_undone} {
  puts "late chains put back for hold: $chains_undone"
}

set undone 0
for {set round 0} {$round < 10} {incr round} {
  lassign [hold_losses $hold_before $hold_margin $swapped] endpoints back
  if {![llength $back]} {
    break
  }
  foreach name $back {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster [dict get $swapped $name]]
    dict unset swapped $name
    incr undone
  }
  puts "hold round [expr {$round + 1}]: $endpoints endpoints under their limit, [llength $back] swaps undone"
}

# Every net keeps its pins, cells and places: the wires stand
set moved [changed_nets $before [net_signatures]]
if {[llength $moved]} {
  error "threshold swaps changed [llength $moved] nets, first [lindex $moved 0]"
}

write_stage
file copy -force [file join [file dirname $::env(FINAL_ODB)] scan_chains.txt] $stage_dir
report_timing_paths
write_report final.txt {
  puts $out "threshold swaps on the routed database, on the extraction of $::env(FINAL_ODB)"
  puts $out "setup target: $margin ps at SS; passes $passes; cells swapped to SLVT [dict size $swapped]; swaps undone for hold $undone"
  puts $out "late-chain buffers swapped to RVT: [dict size $chain_swapped]; chains put back for hold: $chains_undone"
  puts $out "endpoints at SS still under the target: [llength [setup_failures $margin]]"
  set left [lindex [hold_losses $hold_before $hold_margin $swapped] 0]
  puts $out "hold endpoints at SS or FF under their limit after the swaps: $left"
  report_corner_timing $out
  set slvt [report_utilization $out]
  foreach name [lsort [dict keys $swapped]] {
    puts $out "swapped $name [dict get $swapped $name]"
  }
  foreach name [lsort [dict keys $chain_swapped]] {
    puts $out "late chain $name [dict get $chain_swapped $name] to RVT"
  }
}
puts [read_file [file join $stage_dir final.txt]]
if {$slvt > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT share %.1f%% is above %s%%" $slvt $::env(SLVT_MAX_PCT)]
}
