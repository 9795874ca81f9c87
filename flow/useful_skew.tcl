# Later leaves for registers behind slow input ports (useful skew)
#
# A register whose setup from one of the given input ports is below
# min_slack ps gets a leaf of its own: the buffers in chain, fed from the
# register's leaf net, drive its clock pin, so that it captures later by
# their delay. Only registers whose own paths (those they launch) keep at
# least keep ps of setup slack are moved, so that the delay is taken from
# paths that have it; hold at their inputs is repaired afterwards with the
# rest. Clock gates are left alone. Returns the registers moved, each with
# its slacks before the change.
proc late_leaves {ports min_slack keep chain} {
  set block [ord::get_db_block]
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
  set moved {}
  set groups {}
  dict for {name slack} $candidates {
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
    set launched [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
    set out_slack [expr {[llength $launched] ? [get_property $launched slack] : 1e6}]
    if {$out_slack < $keep} {
      puts [format "late leaf: %s left on its leaf, setup %.1f ps, launched paths %.1f ps" $name $slack $out_slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    dict lappend groups [[$iterm getNet] getName] $iterm
    lappend moved [format "%s (setup %.1f ps, launched paths %.1f ps)" $name $slack $out_slack]
  }
  # One chain for the moved registers of each leaf net, beside them
  set index 0
  dict for {net_name iterms} $groups {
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
    incr index
    set stage 0
    foreach master $chain {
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
