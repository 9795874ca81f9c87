# Scan chains stitched by location on the placed design
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(BUILD)/detail/bdec.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# The port that reaches a pin through buffers, inverters and, for clocks,
# clock gates: {port inversions}, with an empty port where logic comes first
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB[0-9])} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchronizer flops stay out of every chain
set synchronizers {}
foreach line [split [read_file $::env(BUILD)/synth/sync_flops.txt] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    dict set synchronizers [string map {\\ {}} $name] 1
  }
}

# Scan flops by clock, with their places
set domains {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $synchronizers $name]} {
    lappend faults "synchronizer flop $name is a scan flop"
  }
  lassign [source_port [$inst findITerm CLK]] clock inversions
  if {$inversions % 2} {
    lappend faults "$name takes the falling edge of $clock"
  }
  if {![dict exists $domains $clock]} {
    lappend faults "$name is clocked from '$clock'"
    continue
  }
  dict lappend domains $clock [list $inst {*}[center $inst]]
}

# Shift order in one region: columns west to east, alternately north to
# south and back. The column width balances the hop along a column against
# the hop across it.
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) *
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
  set width [expr {max(1000.0, sqrt(3.0 * $area / [llength $flops]))}]
  set left [tcl::mathfunc::min {*}$xs]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(([lindex $flop 1] - $left) / $width)}] $flop
  }
  set order {}
  set southward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {$southward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap flop $sorted {lindex $flop 0}]
    set southward [expr {!$southward}]
  }
  return $order
}

# Chains 0 to 14 take the core flops in slices of equal count from west to
# east; chain 15 takes the ring flops at the west end.
set core_chains $::env(CORE_CHAINS)
set core [lsort -integer -index 1 [dict get $domains core_clk]]
set chains {}
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
  set end [expr {([llength $core] * ($index + 1)) / $core_chains}]
  lappend chains [list $index core_clk [serpentine [lrange $core $start [expr {$end - 1}]]]]
  set start $end
}
lappend chains [list $core_chains ring_clk [serpentine [dict get $domains ring_clk]]]

# The scan_out ports come out of synthesis tied low through a buffer. Their
# drivers go, back to the first cell that drives anything else.
proc remove_drivers {net} {
  set removed {}
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      error "[$net getName] is driven by $master [$driver getName]"
    }
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    lappend removed $master
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $input
  }
  return $removed
}

# Stitching: QN of each flop into SI of the next
set removed {}
foreach chain $chains {
  lassign $chain index clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getId]"]
      $qn connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  lappend removed {*}[remove_drivers $old]
  $scan_out connect $net
}
puts "scan_out drivers removed: [llength $removed] ([lsort -unique $removed])"

# Port buffers: every port that switches gets a buffer of its own beside
# it. repair_design leaves a net that has a port alone, so the port nets stay
# short and the long runs behind them become inner nets that it buffers.
# The clocks get their trees, and scan_en already has its root buffer.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [core_box] x0 y0 x1 y1
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {core_clk ring_clk scan_en} || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_$buffered]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], round($x0 * $dbu)), round($x1 * $dbu) - [$port_master getWidth])}]
  set y [expr {min(max([$box yMin], round($y0 * $dbu)), round($y1 * $dbu) - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # An output's driver net may carry the port's own name (a port driven
  # straight from a top-level gate). It is renamed before the port moves to
  # the new net, or the written netlist would tie both nets to the port.
  if {[$bterm getIoType] ne "INPUT" && [$net getName] eq [$bterm getName]} {
    $net rename "port_driver_$buffered"
  }
  set inner [odb::dbNet_create $block port_net_$buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  incr buffered
}
puts "port buffers: $buffered"

# Shift enable tree. repair_design leaves scan_en alone while case analysis
# holds it, and the chain that the repair stage built is too deep, so the
# old buffers go and a tree is built here by location: leaves of at most 20
# enables, branches of at most 10 leaves, trunks of at most 4 branches, and a
# spine of buffers every 25 um along the strip from the port buffer.
set scan_root [[lindex [[$block findNet scan_en] getITerms] 0] getInst]
set root_net [[$scan_root findITerm Y] getNet]
set enables {}
set old_buffers {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend enables $iterm
    } else {
      lappend faults "scan_en reaches [$inst getName] ($master)"
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $enables] enables, [llength $old_buffers] old buffers removed"

# Clock gates go to the middle of their registers, where the clock tree
# stage would put them. Placement leaves them beside their enable logic, and
# a tree built to those places would leave long wires to every moved gate.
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

# Groups of at most size points {iterm x y}: upright strips, each cut from
# south to north, with the strip count chosen for square groups
proc cluster {points size} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
  set count [expr {int(ceil([llength $points] / double($size)))}]
  set strips [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
  set sorted [lsort -integer -index 1 $points]
  set groups {}
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set end [expr {([llength $sorted] * ($strip + 1)) / $strips}]
    set column [lsort -integer -index 2 [lrange $sorted $start [expr {$end - 1}]]]
    set start $end
    set parts [expr {int(ceil([llength $column] / double($size)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {([llength $column] * $part) / $parts}]
      set last [expr {([llength $column] * ($part + 1)) / $parts - 1}]
      lappend groups [lrange $column $first $last]
    }
  }
  return $groups
}

# A buffer of the given master at a point inside the core, driving the pins
proc tree_buffer {name master x y iterms} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [core_box] x0 y0 x1 y1
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {min(max(round($x) - [$master getWidth] / 2, round($x0 * $dbu)), round($x1 * $dbu) - [$master getWidth])}]
  set y [expr {min(max(round($y) - [$master getHeight] / 2, round($y0 * $dbu)), round($y1 * $dbu) - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

proc centroid {points} {
  return [list [mean [lmap point $points {lindex $point 1}]] [mean [lmap point $points {lindex $point 2}]]]
}

# Leaves, branches and trunks, each level clustered from the one below
set db [ord::get_db]
set points [lmap iterm $enables {list $iterm {*}[center [$iterm getInst]]}]
foreach {level master size} {leaf BUFx12_ASAP7_75t_L 20 branch BUFx16f_ASAP7_75t_L 10 trunk BUFx24_ASAP7_75t_L 4} {
  set drivers {}
  foreach group [cluster $points $size] {
    lappend drivers [tree_buffer scan_en_${level}_[llength $drivers] [$db findMaster $master] \
                       {*}[centroid $group] [lmap point $group {lindex $point 0}]]
  }
  puts "scan_en $level buffers: [llength $drivers]"
  set points $drivers
}

# Spine along the middle of the strip, west to east. Each spine buffer
# drives the trunks in its 25 um of the strip and the next spine buffer.
set step [expr {25 * $dbu}]
set left [expr {round($x0 * $dbu)}]
set middle [expr {round(($y0 + $y1) / 2 * $dbu)}]
set segments {}
foreach point $points {
  dict lappend segments [expr {([lindex $point 1] - $left) / $step}] [lindex $point 0]
}
set next {}
set spine [expr {[tcl::mathfunc::max {*}[dict keys $segments]] + 1}]
for {set segment [expr {$spine - 1}]} {$segment >= 0} {incr segment -1} {
  set loads $next
  if {[dict exists $segments $segment]} {
    lappend loads {*}[dict get $segments $segment]
  }
  set next [list [lindex [tree_buffer scan_en_spine_$segment [$db findMaster BUFx24_ASAP7_75t_L] \
                            [expr {$left + ($segment + 0.5) * $step}] $middle $loads] 0]]
}
[lindex $next 0] connect $root_net
puts "scan_en spine buffers: $spine"

# Shift enable: every scan flop and every clock gate reaches scan_en without
# inversion, so shift mode opens every gate
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [source_port [$inst findITerm SE]] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    lappend faults "[$inst getName]/SE does not follow scan_en"
  }
}

# Buffers on the long port wires, then legal places
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE) *_SL]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement

# The slew repair's wire buffers and LVT drivers cost up to 80 ps on the
# worst paths, so setup is repaired again with SLVT allowed. Removing
# buffers would undo the slew repair.
unset_dont_use *_SL
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect

# Chain list for the scan shift check
set list [open [file join $stage_dir scan_chains.txt] w]
foreach chain $chains {
  lassign $chain index clock flops
  puts $list "$index $clock [join [lmap flop $flops {string map {\\ {}} [$flop getName]}]]"
}
close $list

# Report: length and hop wire of each chain, and the port ends
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
estimate_parasitics -placement
report_timing_paths
write_report stitch.txt {
  puts $out "chain clock     flops  hops um  first (um)        last (um)"
  foreach chain $chains {
    lassign $chain index clock flops
    set hops 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set hops [expr {$hops + [distance [lindex $flops [expr {$i - 1}]] [lindex $flops $i]]}]
    }
    lassign [center [lindex $flops 0]] fx fy
    lassign [center [lindex $flops end]] lx ly
    puts $out [format "%5d %-9s %6d %8.0f  %6.1f %5.1f      %6.1f %5.1f" $index $clock [llength $flops] \
                 [expr {$hops / double($dbu)}] [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] \
                 [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
  }
  puts $out "scan_out drivers removed: [llength $removed]"
  report_timing_summary $out
  report_utilization $out

  # Shift enable tree: slew at each level's loads, and the insertion delay
  # with the case analysis lifted for the moment
  puts $out "scan_en level  buffers  fanout  worst slew (ps)"
  foreach level {spine trunk branch leaf} {
    set nets [get_nets scan_en_${level}_*_net]
    set fanout 0
    set worst 0.0
    foreach net $nets {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set fanout [expr {max($fanout, [llength $loads])}]
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    puts $out [format "%-13s %7d %7d %10.1f" $level [llength $nets] $fanout $worst]
    if {$worst > 75.0} {
      lappend faults [format "scan_en %s slew %.1f ps is over 75 ps" $level $worst]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set arrivals [lmap pin [get_pins -of_objects [get_nets scan_en_leaf_*_net] -filter "direction == input"] {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
  }]
  set_case_analysis 0 [get_ports scan_en]
  puts $out [format "scan_en insertion delay %.1f to %.1f ps" \
               [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach fault $faults {
    puts $out "FAULT $fault"
  }
}
if {[llength $faults]} {
  error "scan stitching:\n[join [lrange $faults 0 20] \n]"
}
write_stage
