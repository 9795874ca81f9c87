# Timing-driven global placement at SS, with scan flops, clock gates, OCV and uncertainty
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(BUILD)/scan/bdec.odb
check_constraints

# Every supply pin on a supply net, scan flops and taps included
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins on no net: [lrange $floating 0 5]"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE) *_SL]

# Slices of global placement. The placers keep every other cell out of a
# region whatever its type, so each region lives only through global
# placement. Repair buffers and the legalizer may use the slices afterwards.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Members of a slice: the cells that match its patterns (and none of its
# exclusions), and every logic cell whose loads are all members or match the
# slice's edge patterns, and that drives no port and no flop outside. Such
# cells join in passes, at most passes of them (-1: until none joins).
proc slice_members {cells loads_ok exclude taken {passes -1}} {
  upvar 1 $taken other
  set block [ord::get_db_block]
  set logic {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists other($inst)]} {
      continue
    }
    if {[matches_any $name $cells] && ![matches_any $name $exclude]} {
      set member($inst) 1
    } elseif {[matches_any $name $loads_ok]} {
      set edge($inst) 1
    } elseif {![$inst isFixed] && ![[$inst getMaster] isSequential]} {
      lappend logic $inst
    }
  }
  set candidates {}
  foreach inst $logic {
    set loads {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set outside 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
    foreach load $loads {
      if {![info exists member($load)] && ![info exists edge($load)] && [[$load getMaster] isSequential]} {
        set outside 1
        break
      }
    }
    if {!$outside && [llength $loads]} {
      lappend candidates $inst $loads
    }
  }
  set joined 1
  set pass 0
  while {$joined && ($passes < 0 || $pass < $passes)} {
    incr pass
    set joined 0
    set remaining {}
    foreach {inst loads} $candidates {
      set inside 1
      foreach load $loads {
        if {![info exists member($load)] && ![info exists edge($load)]} {
          set inside 0
          break
        }
      }
      if {$inside} {
        set member($inst) 1
        incr joined
      } else {
        lappend remaining $inst $loads
      }
    }
    set candidates $remaining
  }
  return [array names member]
}

proc make_slice {name x0 x1 members} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set macro_area 0.0
  foreach macro [macros] {
    set box [$macro getBBox]
    set w [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$w > 0} {
      set macro_area [expr {$macro_area + $w * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    }
  }
  set region_area [expr {($x1 - $x0) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
  puts [format "%s: %d cells, %.0f um2 in %.0f um2 less %.0f um2 of macros, x %.2f to %.2f um" $name \
          [llength $members] $area $region_area $macro_area [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
  return [list $region $group]
}

# West slice: the front end goes west of L2 by a region over the full core
# height. A logic cell joins it when every load that it drives is in the
# slice or is one of WEST_LOADS, so the S1 and S2 compares and the L2
# address come along.
set l2 {}
foreach macro [macros] {
  if {[string match $::env(MACRO_L2) [$macro getName]]} {
    set l2 $macro
  }
}
if {$l2 eq ""} {
  error "no macro matches $::env(MACRO_L2)"
}
set east [expr {[[$l2 getBBox] xMin] - round($::env(MACRO_HALO) * $dbu)}]
set east [expr {[$core xMin] + ($east - [$core xMin]) / $site * $site}]
array set none {}
set west_members [slice_members $::env(WEST_CELLS) $::env(WEST_LOADS) {} none]
set slices [list [make_slice west_slice [$core xMin] $east $west_members]]

# Loop slice: the registers that LOOP_CELLS names (less LOOP_EXCLUDE), with
# LOOP_LOGIC_PASSES passes of the logic that drives only them, go between
# LOOP_X0 and LOOP_X1 um over the full core height, so that the loop through
# them stays short. An empty LOOP_CELLS leaves it out.
if {[llength $::env(LOOP_CELLS)]} {
  foreach inst $west_members {
    set west_taken($inst) 1
  }
  set x0 [expr {[$core xMin] + round($::env(LOOP_X0) * $dbu) / $site * $site}]
  set x1 [expr {[$core xMin] + round($::env(LOOP_X1) * $dbu) / $site * $site}]
  set loop_members [slice_members $::env(LOOP_CELLS) {} $::env(LOOP_EXCLUDE) west_taken $::env(LOOP_LOGIC_PASSES)]
  lappend slices [make_slice loop_slice $x0 $x1 $loop_members]
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

foreach slice $slices {
  lassign $slice region group
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_timing_paths
write_report place.txt {
  report_timing_summary $out
  report_utilization $out
  report_slices $out
  check_macros $out
}
write_stage
