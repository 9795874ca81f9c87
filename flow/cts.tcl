# Clock trees for core_clk and ring_clk, then setup and hold repair at SS and FF
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]

read_corner_libraries
read_db $::env(BUILD)/stitch/bdec.odb
read_constraints
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Leaf clusters
# Every register hangs on a leaf buffer that drives a compact cluster of at
# most CTS_LEAF_SINKS clock pins within CTS_LEAF_SPAN um (box width plus
# height). The registers of one clock gate are split by place, and each part
# gets a gate of its own, a copy with the same clock, enable and test enable.
# A gated cluster is driven by gate and leaf buffer, an ungated one by a small
# buffer of about the gate's delay and the same leaf buffer, so both arrive
# one leaf stage after their tap on the H-tree.
set match_buffer [[ord::get_db] findMaster $::env(CTS_MATCH_BUFFER)]
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set max_sinks $::env(CTS_LEAF_SINKS)
set max_span [expr {round($::env(CTS_LEAF_SPAN) * $dbu)}]

proc split_sinks {sinks max_sinks max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $max_sinks && $width + $height <= $max_span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
            [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

proc sinks_of {net skip} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $skip} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Leaf buffer at the middle of its cluster, fed from net. The load is the
# clock pins and CTS_WIRE_FACTOR times the cluster's half perimeter of wire,
# and the smallest buffer that it allows keeps the leaf delay about even.
proc add_leaf {cluster net} {
  set index [incr ::leaf_count]
  set xs [lmap sink $cluster {lindex $sink 1}]
  set ys [lmap sink $cluster {lindex $sink 2}]
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys])}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                    - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
  set load [expr {[llength $cluster] * $::env(CTS_SINK_CAP) + $::env(CTS_WIRE_FACTOR) * $span * $::env(CTS_WIRE_CAP)}]
  foreach {limit master} $::env(CTS_LEAF_BUFFERS) {
    if {$load <= $limit} {
      break
    }
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] clkleaf_$index]
  place_at $buffer $x $y
  set leaf [clock_net clknet_leaf_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach sink $cluster {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  lappend ::leaf_sizes [llength $cluster]
  return [list $x $y [$buffer getName]]
}

set leaf_count 0
set leaf_sizes {}
set clone_count 0
set sram_clocks {}
foreach root {core_clk ring_clk} {
  set root_net [[$block findBTerm $root] getNet]
  set registers {}
  set gates {}
  set srams {}
  foreach sink [sinks_of $root_net ""] {
    set inst [[lindex $sink 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend srams $inst [lindex $sink 0]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend registers $sink
    }
  }

  # Ungated registers
  foreach cluster [split_sinks $registers $max_sinks $max_span] {
    set match [odb::dbInst_create $block $match_buffer clkmatch_[expr {$leaf_count + 1}]]
    set net [clock_net clknet_match_[expr {$leaf_count + 1}]]
    [$match findITerm A] connect $root_net
    [$match findITerm Y] connect $net
    place_at $match {*}[lrange [add_leaf $cluster $net] 0 1]
  }

  # Gated registers, a gate for each cluster
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set clusters [split_sinks [sinks_of $gated_net $gate] $max_sinks $max_span]
    place_at $gate {*}[lrange [add_leaf [lindex $clusters 0] $gated_net] 0 1]
    set copy 0
    foreach cluster [lrange $clusters 1 end] {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone[incr copy]"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [clock_net "[$gated_net getName]_clone$copy"]
      [$clone findITerm GCLK] connect $net
      place_at $clone {*}[lrange [add_leaf $cluster $net] 0 1]
      incr clone_count
    }
  }

  # Each SRAM gets a buffer of its own beside its clock pins, tapped from the
  # H-tree like a leaf driver, so that it is clocked at about its registers'
  # latency. Its inputs' 50 ps hold and its read paths both need that.
  dict for {macro pins} $srams {
    set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
    lassign [[lindex $pins 0] getAvgXY] found x y
    place_at $buffer $x $y
    set net [clock_net clknet_sram_$name]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
      lappend sram_clocks [$macro getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts [format "leaf clusters %d, %d to %d sinks, mean %.1f; gate copies %d" $leaf_count \
        [tcl::mathfunc::min {*}$leaf_sizes] [tcl::mathfunc::max {*}$leaf_sizes] [mean $leaf_sizes] $clone_count]

# Enables and test enables now reach the gate copies. The copies hang on the
# scan_en leaves of their originals (one leaf took 144 enables), and repair
# leaves scan_en alone under case analysis, so that is lifted here.
set_dont_use [concat $::env(DONT_USE) *_SL]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# H-tree
# From the port (core_clk in the gap in the middle of the south edge,
# ring_clk on the west edge) to the leaf drivers and the SRAM buffers. Only
# the two port nets are named, so the leaf nets below keep the clusters built
# above, and the insertion delay option stays off so that gates and SRAM
# buffers are taps like the rest. The upper half of the levels, the trunk,
# gets double spacing.
clock_tree_synthesis -clk_nets {core_clk ring_clk} -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) -no_insertion_delay -apply_ndr $::env(CTS_NDR) {*}$::env(CTS_TAP_CLUSTERS)

# The tree builder puts the root buffer at the middle of the tree, up to 70 um
# from the port, and the port's own driver then gives it 65 to 72 ps of
# transition. The root buffer moves beside its port, and the stronger buffer
# drives that wire instead.
foreach root {core_clk ring_clk} {
  set box [[$block findBTerm $root] getBBox]
  place_at [$block findInst clkbuf_0_$root] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port budgets follow the built tree: the SDC is read again with propagated
# clocks and the ports' reference pins
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set_dont_use [concat $::env(DONT_USE) *_SL]

# The H-tree's last level can leave a buffer driving taps 170 um apart, with
# about 80 ps of transition at SS. Wires over CTS_MAX_WIRE um get a buffer.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
detailed_placement
estimate_parasitics -placement

# Useful skew behind CTS_LATE_PORTS, which arrive at half the cycle
# (trap_ready) or nearly (cpl_ready). Registers behind these ports that fail
# here get a leaf of their own behind CTS_LATE_BUFFERS if their launched
# paths keep CTS_LATE_KEEP ps, and no more of the chain than keeps them
# within CTS_PORT_LATE ps after the port registers' mean; hold at their
# inputs is repaired below with the rest.
set late_moved [late_leaves $::env(CTS_LATE_PORTS) $::env(CTS_LATE_SLACK) $::env(CTS_LATE_KEEP) $::env(CTS_LATE_BUFFERS)]

# The same for CTS_LATE_REGISTERS, whose paths cross the strip and back
# (S10's shadow-bank flags through the shadow pool), behind the longer
# chain CTS_LATE_REGISTER_BUFFERS
set late_registers [late_register_leaves $::env(CTS_LATE_REGISTERS) $::env(CTS_LATE_SLACK) $::env(CTS_LATE_KEEP) $::env(CTS_LATE_REGISTER_BUFFERS)]
set late_moved [concat $late_moved $late_registers]
detailed_placement
estimate_parasitics -placement

# Port balance: the port registers of a leaf that arrive more than
# CTS_PORT_EARLY ps before the port registers' mean get a leaf of their own
# behind it, so that they stay within the specification's 30 ps after
# routing, which spreads them by about a quarter more
set port_delayed [port_balance core_clk $::env(CTS_PORT_EARLY) $::env(CTS_PORT_KEEP)]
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
  puts $out [format "leaf clusters %d, %d to %d sinks, mean %.1f; gate copies %d" $leaf_count \
               [tcl::mathfunc::min {*}$leaf_sizes] [tcl::mathfunc::max {*}$leaf_sizes] [mean $leaf_sizes] $clone_count]
  puts $out "registers on a late leaf (useful skew): [llength $late_moved]"
  foreach line $late_moved {
    puts $out "  $line"
  }
  puts $out "port register groups on a leaf of their own (port balance): [llength $port_delayed]"
  foreach line $port_delayed {
    puts $out "  $line"
  }
  report_register_arrivals $out $sram_clocks
  if {$slvt > $::env(SLVT_MAX_PCT)} {
    error [format "SLVT share %.1f%% is above %s%%" $slvt $::env(SLVT_MAX_PCT)]
  }
}
write_stage
file copy -force [file join $::env(BUILD) stitch scan_chains.txt] $stage_dir
