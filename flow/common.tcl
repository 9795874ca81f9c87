# Shared by the OpenROAD stages
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

proc read_libraries {{with_lefs 0}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  if {$with_lefs} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
  }
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
  set_parasitics
}

proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A constraint that matches nothing stops the flow: while the SDC is read,
# STA's "not found" warnings are collected and raised as one error.
proc read_constraints {} {
  set ::sdc_misses {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg] || [string match "*no valid*" $msg]} {
      lappend ::sdc_misses "STA-$id $msg"
    }
    ::sta::sta_warn_plain $id $msg
  }
  set failed [catch {read_sdc [lindex $::env(SDC_FILES) 0]} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "SDC: $message"
  }
  if {[llength $::sdc_misses]} {
    error "SDC names objects that do not exist:\n[join $::sdc_misses \n]"
  }
}

# Every endpoint constrained, every clock reaching its registers
proc check_constraints {} {
  set report [file join $::stage_dir check_setup.txt]
  utl::redirectFileBegin $report
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  utl::redirectFileEnd
  set findings [string trim [read_file $report]]
  if {$findings ne ""} {
    error "check_setup is not clean:\n[join [lrange [split $findings \n] 0 20] \n]"
  }
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_stage {} {
  write_db [file join $::stage_dir bdec.odb]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
            [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc box_um {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Where a macro's signal pins lie: the edge that they sit on, and the end of
# that edge that the address pins take
proc pin_centers {inst pattern} {
  set points {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || ![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set points [pin_centers $inst *]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set gaps [list \
    west  [expr {[mean $xs] - [$box xMin]}] east  [expr {[$box xMax] - [mean $xs]}] \
    south [expr {[mean $ys] - [$box yMin]}] north [expr {[$box yMax] - [mean $ys]}]]
  return [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
}

proc address_end {inst} {
  set all [mean [lmap point [pin_centers $inst *] {lindex $point 0}]]
  set address [mean [lmap point [pin_centers $inst *addr*] {lindex $point 0}]]
  return [expr {$address < $all ? "west" : "east"}]
}

# Pins by edge segment: port patterns, edge, and the span along the edge in um
proc pin_plan {} {
  lassign [core_box] x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set height [expr {[$die yMax] / double($dbu)}]
  set middle [expr {($x0 + $x1) / 2}]
  return [list \
    {req_*}                                  bottom $x0 [expr {$x0 + 120}] \
    {core_clk core_rst_n}                    bottom [expr {$middle - 10}] [expr {$middle + 10}] \
    {cpl_*}                                  bottom [expr {$x1 - 120}] $x1 \
    {db_* trap_* fwr_*}                      top [expr {$x1 - 250}] $x1 \
    {ring_in* ring_clk ring_rst_n scan_en scan_in*} left 0 $height \
    {ring_out* scan_out*}                    right 0 $height]
}

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Reports

proc report_utilization {out} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macro_area 0.0
  set slvt 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts $out [format "core %.2f x %.2f um, %.0f um2" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $core]
  puts $out [format "cells %d, %.0f um2; taps %.0f um2; macros %.0f um2" $count $cells $taps $macro_area]
  puts $out [format "utilization %.1f%% (cells, taps and macros over core)" \
               [expr {100.0 * ($cells + $taps + $macro_area) / $core}]]
  puts $out [format "SLVT cells %d (%.1f%%)" $slvt [expr {$count ? 100.0 * $slvt / $count : 0}]]
  return [expr {$count ? 100.0 * $slvt / $count : 0}]
}

# Cell area in 50 um slices along x, against the area that macros and their
# halos leave free in the slice
proc report_slices {out} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo $::env(MACRO_HALO)
  lassign [core_box] x0 y0 x1 y1
  set width 50.0
  set count [expr {int(ceil(($x1 - $x0) / $width))}]
  for {set i 0} {$i < $count} {incr i} {
    set used($i) 0.0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    set i [expr {min($count - 1, max(0, int((($left + $right) / 2 - $x0) / $width)))}]
    set used($i) [expr {$used($i) + ($right - $left) * ($top - $bottom)}]
  }
  puts $out "slice x (um)      cell um2   free um2   density"
  for {set i 0} {$i < $count} {incr i} {
    set left [expr {$x0 + $i * $width}]
    set right [expr {min($x1, $left + $width)}]
    set free [expr {($right - $left) * ($y1 - $y0)}]
    foreach macro [macros] {
      lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
      set overlap [expr {min($right, $mx1 + $halo) - max($left, $mx0 - $halo)}]
      if {$overlap > 0} {
        set free [expr {$free - $overlap * (min($y1, $my1 + $halo) - max($y0, $my0 - $halo))}]
      }
    }
    puts $out [format "%5.0f - %5.0f   %9.0f  %9.0f   %5.1f%%" $left $right $used($i) $free \
                 [expr {$free > 0 ? 100.0 * $used($i) / $free : 0}]]
  }
}

# Each macro inside the core, on the manufacturing grid, fixed, overlapping nothing
proc check_macros {out} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [[ord::get_db_block] getCoreArea]
  set faults {}
  set all [macros]
  foreach macro $all {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$macro getPlacementStatus])"
    }
    foreach other $all {
      if {$other eq $macro || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    puts $out [format "%-40s %-20s %-6s %s" $name [[$macro getMaster] getName] [$macro getOrient] [box_um $box]]
  }
  foreach fault $faults {
    puts $out "FAULT $fault"
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
}

proc report_timing_summary {out} {
  foreach {label side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $out [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $label $worst $total]
  }
}

proc write_report {name body} {
  upvar 1 out out
  set out [open [file join $::stage_dir $name] w]
  set failed [catch {uplevel 1 $body} message options]
  close $out
  if {$failed} {
    return -options $options $message
  }
}

proc report_timing_paths {} {
  set path [file join $::stage_dir timing.txt]
  utl::redirectFileBegin $path
  report_wns
  report_tns
  report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1
  utl::redirectFileEnd
}
