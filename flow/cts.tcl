# Clock trees for core_clk and ring_clk, then setup and hold repair at SS and FF
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $::env(BUILD)/stitch/bdec.odb
read_constraints
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Placement leaves many clock gates in clumps beside their enable logic,
# away from their registers. Seventy gated nets then leave one spot (the
# tracker's completion gates), which global routing cannot carry. Each gate
# moves to the middle of its registers before the tree is built.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set master [$inst getMaster]
    $inst setLocation [expr {round([mean $xs]) - [$master getWidth] / 2}] [expr {round([mean $ys]) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "clock gates moved to their registers: $moved"

# The enables now run to the moved gates
set_dont_use [concat $::env(DONT_USE) *_SL]
estimate_parasitics -placement
repair_design
detailed_placement

# The tree builder would give the SRAMs a macro tree of their own, clocked
# about 150 ps ahead of the registers, and hold repair at their inputs would
# then explode. Their clock pins leave the net while the tree is built and
# join the register tree afterwards.
set sram_clocks {}
foreach macro [macros] {
  foreach iterm [$macro getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks $macro [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# The root sits at the port: core_clk in the gap in the middle of the south
# edge, ring_clk on the west edge. The tree's nets get no double spacing:
# about seventy gated trees of the tracker run side by side along the range
# channel, and global routing would take the rule off them one at a time.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -apply_ndr none

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from
# the register leaf net nearest to them. An SRAM clock pin is a heavy load,
# so the buffer is the larger kind and the wire from it short. It arrives
# about 40 ps after the registers around it.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set sram_report {}
foreach macro [dict keys $sram_clocks] {
  set pins [dict get $sram_clocks $macro]
  lassign [lindex $pins 0] first root
  lassign [$first getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [register_leaves $root] {
    lassign [[driver $leaf] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth] / 2}] [expr {$pin_y - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  lappend sram_report [format "%-58s from %s, leaf driver %.0f um away" [$macro getName] [$best getName] \
                         [expr {$best_distance / double($dbu)}]]
}
global_connect

# Port budgets follow the built tree: the SDC is read again with propagated
# clocks and the ports' reference pins
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set_dont_use [concat $::env(DONT_USE) *_SL]
repair_clock_nets
detailed_placement
estimate_parasitics -placement
write_report pre_repair.txt {
  report_corner_timing $out
}

# Setup at SS, with SLVT where LVT is not fast enough
unset_dont_use *_SL
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold at both corners. The margin over the SDC's 5 ps keeps B0's 10 ps
# within reach, and the delay cells give the most delay for their area.
unset_dont_use $::env(HOLD_BUFFERS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_BUFFERS)

detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_timing_paths
lassign [report_clock_tree [file join $stage_dir clock_tree.txt]] clock_slew clock_slew_pin
write_report cts.txt {
  report_corner_timing $out
  report_hold_buffers $out
  puts $out [format "worst clock transition %.1f ps at %s" $clock_slew $clock_slew_pin]
  set slvt [report_utilization $out]
  foreach line $sram_report {
    puts $out $line
  }
  foreach macro [dict keys $sram_clocks] {
    foreach entry [dict get $sram_clocks $macro] {
      set pin [get_pins "[$macro getName]/[[[lindex $entry 0] getMTerm] getName]"]
      puts $out [format "%-64s clock arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  if {$slvt > $::env(SLVT_MAX_PCT)} {
    error [format "SLVT share %.1f%% is above %s%%" $slvt $::env(SLVT_MAX_PCT)]
  }
}
write_stage
file copy -force [file join $::env(BUILD) stitch scan_chains.txt] $stage_dir
