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

# West slice region
# The front end goes west of L2 by a region over the full core height. A logic
# cell joins it when every load that it drives is in the slice or is one of
# WEST_LOADS, so the S1 and S2 compares and the L2 address come along.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[matches_any $name $::env(WEST_CELLS)]} {
    set member($inst) 1
  } elseif {[matches_any $name $::env(WEST_LOADS)]} {
    set edge($inst) 1
  } elseif {![$inst isFixed] && ![[$inst getMaster] isSequential]} {
    lappend logic $inst
  }
}

# Loads of each logic cell, without those that drive a port or an outside flop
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
while {$joined} {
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

# East edge on the site grid, just short of the L2 halo
set l2 {}
foreach macro [macros] {
  if {[string match $::env(MACRO_L2) [$macro getName]]} {
    set l2 $macro
  }
}
if {$l2 eq ""} {
  error "no macro matches $::env(MACRO_L2)"
}
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set east [expr {[[$l2 getBBox] xMin] - round($::env(MACRO_HALO) * $dbu)}]
set east [expr {[$core xMin] + ($east - [$core xMin]) / $site * $site}]

# The placers keep every other cell out of a region whatever its type, so the
# region lives only through global placement. Repair buffers and the
# legalizer may use the slice afterwards.
set region [odb::dbRegion_create $block west_slice]
odb::dbBox_create $region [$core xMin] [$core yMin] $east [$core yMax]
set group [odb::dbGroup_create $region west_slice]
set west_area 0.0
foreach inst [array names member] {
  $group addInst $inst
  set master [$inst getMaster]
  set west_area [expr {$west_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set region_area [expr {($east - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
puts [format "west slice: %d cells, %.0f um2 in %.0f um2 to x %.2f um" [array size member] \
        $west_area $region_area [expr {$east / double($dbu)}]]

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

estimate_parasitics -placement
report_timing_paths
write_report place.txt {
  report_timing_summary $out
  report_utilization $out
  report_slices $out
  check_macros $out
}
write_stage
