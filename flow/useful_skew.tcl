# Later leaves for registers behind slow input ports (useful skew)
#
# A register whose setup from one of the given input ports is below
# min_slack ps gets a leaf of its own: the buffers in chain, fed from the
# register's leaf net, drive its clock pin, so that it captures later by
# their delay. Registers whose own paths (those they launch) keep at least
# keep ps of setup slack get the whole chain, others a part of it or none
# (move_to_late_leaves), so that the delay is taken from paths that have it;
# hold at their inputs is repaired afterwards with the rest. Clock gates are left alone. These registers are port registers, so
# each gets no more of the chain than keeps its arrival at SS within
# CTS_PORT_LATE ps after the port registers' mean of core_clk, at
# CTS_PORT_LATE_STEP ps a buffer (port_late_caps). Returns the registers
# moved, each with its slacks before the change.
proc late_leaves {ports min_slack keep chain} {
  # Path ends are freed by the next search, so names and slacks are taken
  # first
  set candidates {}
  foreach port $ports {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set inst [[get_property $path endpoint] instance]
      set name [get_full_name $inst]
      if {$slack < $min_slack && ![string match ICG* [get_property $inst ref_name]]
          && (![dict exists $candidates $name] || $slack < [dict get $candidates $name])} {
        dict set candidates $name $slack
      }
    }
  }
  return [move_to_late_leaves $candidates $keep $chain [port_late_caps [dict keys $candidates]]]
}

# The most buffers of a late chain for each of the named port registers:
# as many as CTS_PORT_LATE_STEP ps each fit between its arrival at SS and
# CTS_PORT_LATE ps after the port registers' mean of core_clk, as sign-off's
# port skew takes them (a dict by register name)
proc port_late_caps {names} {
  set boundary [port_registers]
  lassign [::clock_arrival::measure core_clk] clock pins means
  set times {}
  set arrival {}
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $boundary $name]} {
      set time [expr {[dict get $corners ss] * 1e12}]
      lappend times $time
      dict set arrival $name $time
    }
  }
  if {![llength $times]} {
    error "late leaves: no port registers on core_clk"
  }
  set mean [mean $times]
  set caps {}
  foreach name $names {
    if {![dict exists $arrival $name]} {
      error "late leaves: $name is not a port register of core_clk"
    }
    set room [expr {$mean + $::env(CTS_PORT_LATE) - [dict get $arrival $name]}]
    dict set caps $name [expr {max(0, int(floor($room / $::env(CTS_PORT_LATE_STEP))))}]
  }
  return $caps
}

# The same for named registers (patterns of flat names) whose own setup is
# below min_slack ps, whatever starts their paths
proc late_register_leaves {patterns min_slack keep chain} {
  set candidates {}
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      set path [find_timing_paths -to $cell -path_delay max -group_path_count 1]
      if {![llength $path]} {
        continue
      }
      set slack [get_property $path slack]
      if {$slack < $min_slack} {
        dict set candidates [get_full_name $cell] $slack
      }
    }
  }
  return [move_to_late_leaves $candidates $keep $chain]
}

# Moves each candidate (a dict of register name and setup slack) whose
# launched paths keep at least keep ps to a chain of its own. A candidate
# whose launched paths keep less gets the first buffers of the chain only,
# as many as CTS_LATE_BUFFER_DELAY ps each fit into half the difference
# between its launched paths' slack and its own, so that the delay is shared
# between the two sides; with none, it stays on its leaf. In the trial of
# record "Completion repairs, A0 trial", bank_busy[0] missed by 58.8 ps
# after the tree with 66.1 ps on the paths it launches, stayed on its leaf,
# and was the ECO's worst endpoint, while its three neighbours on the full
# chain ended within 20 ps of zero on both sides after routing.
set late_index 0
proc move_to_late_leaves {candidates keep chain {caps {}}} {
  set block [ord::get_db_block]
  set moved {}
  set groups {}
  set step $::env(CTS_LATE_BUFFER_DELAY)
  dict for {name slack} $candidates {
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
    set launched [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
    set out_slack [expr {[llength $launched] ? [get_property $launched slack] : 1e6}]
    set length [llength $chain]
    if {$out_slack < $keep} {
      set length [expr {min($length, int(floor(($out_slack - $slack) / 2.0 / $step)))}]
    }
    if {[dict exists $caps $name]} {
      set length [expr {min($length, [dict get $caps $name])}]
    }
    if {$length < 1} {
      puts [format "late leaf: %s left on its leaf, setup %.1f ps, launched paths %.1f ps" $name $slack $out_slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict lappend groups [list [[$iterm getNet] getName] $length] $iterm
    lappend moved [format "%s (setup %.1f ps, launched paths %.1f ps, %d of %d buffers)" $name $slack \
                     $out_slack $length [llength $chain]]
  }
  # One chain for the moved registers of each leaf net and chain length,
  # beside them
  dict for {key iterms} $groups {
    lassign $key net_name length
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
    set net [$block findNet $net_name]
    set index [incr ::late_index]
    set stage 0
    foreach master [lrange $chain 0 [expr {$length - 1}]] {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clklate_${index}_[incr stage]]
      place_at $buffer $x $y
      set next [clock_net clknet_late_${index}_$stage]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      set net $next
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  return $moved
}

# Port balance: port registers that arrive early
#
# The port registers (those behind an input port or ahead of an output port,
# as the port budgets and sign-off's port skew take them) should sit within
# the specification's 30 ps of their mean arrival. The H-tree's taps arrive
# over about 50 ps, and a leaf near a short tap can fall outside that band:
# in the build of commit 451a1c4, the ingress's entry0 leaf arrived 29.7 ps
# before the port registers' mean at this stage and 36.8 ps before it after
# routing (record "Port register balance"). The port registers of a leaf
# that arrive on average more than early ps before their mean at SS get a
# leaf of their own, fed from their leaf net by a buffer beside them sized as
# a leaf buffer is, if the paths they launch keep at least keep ps of setup
# slack. The leaf's other registers and any late chain on it stay where they
# are. Returns the groups moved, each with its figures before the change.
proc port_balance {clock early keep} {
  set block [ord::get_db_block]
  set boundary [port_registers]
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  set by_leaf {}
  dict for {pin corners} $pins {
    if {![dict exists $boundary [get_full_name [$pin instance]]]} {
      continue
    }
    set time [expr {[dict get $corners ss] * 1e12}]
    lappend times $time
    dict lappend by_leaf [[[sta::sta_to_db_pin $pin] getNet] getName] [list $pin $time]
  }
  if {![llength $times]} {
    error "port balance: no port registers on $clock"
  }
  set mean [mean $times]
  set moved {}
  set index 0
  dict for {net_name group} $by_leaf {
    set offset [expr {[mean [lmap entry $group {lindex $entry 1}]] - $mean}]
    if {$offset >= -$early} {
      continue
    }
    set clock_pins [lmap entry $group {lindex $entry 0}]
    set launched [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1]
    set out_slack [expr {[llength $launched] ? [get_property $launched slack] : 1e6}]
    if {$out_slack < $keep} {
      puts [format "port balance: %s (%.1f ps) left alone, launched paths %.1f ps" $net_name $offset $out_slack]
      continue
    }
    set cluster {}
    foreach pin $clock_pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      lappend cluster [list $iterm $x $y]
    }
    set leaf [lindex [add_leaf $cluster [$block findNet $net_name]] 2]
    lappend moved [format "%s: %d port registers %.1f ps before their mean, launched paths %.1f ps, new leaf %s" \
                     $net_name [llength $group] [expr {-$offset}] $out_slack $leaf]
  }
  return $moved
}
