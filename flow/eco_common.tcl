# Steps shared by the ECO stages on a routed database (A0's timing ECO and
# the B0 ECO): the nets that a repair changes, routing along the guides, and
# timing on extracted parasitics

# A cell's footprint: its master without the threshold flavour. The kit's
# L, R and SL variants of a cell have the same size, pins and obstructions
# in their abstracts and differ only in the implant layers, so a threshold
# swap leaves the cell's wires legal and its nets keep them.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# A net's pins with their cells' footprints and places, to find the nets
# that change
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Options of the incremental global route, as in the global-route stage:
# critical nets first and on the less resistive layers
proc global_route_options {} {
  return [list -critical_nets_percentage $::env(ROUTE_CRITICAL_NETS) -resistance_aware]
}

# Names of the nets whose pins differ between two signatures, new nets too
proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# The layers and adjustments of the global-route stage, and the start of
# the incremental global route: the guides in the database stay, and the
# global router follows the changes from here, so that only the changed
# nets get new guides
proc start_incremental_route {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# The nets whose pins differ from the signatures before an edit lose their
# wires, so that the incremental global route gives them new guides.
# Returns their names.
proc unroute_changed {before} {
  set block [ord::get_db_block]
  set changed [changed_nets $before [net_signatures]]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}

# Every signal net but those in keep (a dict by name) loses its wires, and
# the detailed router routes them again along the guides in the database.
# Unchanged nets keep the first route's guides, so their wires keep their
# topology and timing. Routing over the old wires of unchanged nets stopped
# on pins without an access point (DRT-1231), and a new global route of every
# net moved the wires enough to lose 29 ps of a repair (record "Build of
# commit 8b558ce"). Returns the router's marker count.
proc route_along_guides {drc keep} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets have no guides, among them [lrange $unguided 0 4]"
  }
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $drc -verbose 1
  return [regexp -all -line {^\s*violation type} [read_file $drc]]
}

# The nets without wires (the changed ones) are routed first, over the wires
# of the others. That route still works over the whole block and has stopped
# on a pin without an access point (DRT-1231). For each pin that the router
# names: if the pin's net still has its wires, they are removed; if it is a changed net (no wires of its own), the
# wires of every net with a pin on a cell within 1.5 um of the pin's
# cell are removed, since those wires then block the pin (the route of A0's
# ECO on the build of commit c2aa923 stopped so on a scan input whose net it
# was routing). The route then runs again, up to three times; after that
# every signal net but those in keep is routed again along its guides.
# Returns the scope and the router's marker count.
proc route_changed_first {drc keep changed} {
  set block [ord::get_db_block]
  set_thread_count $::env(ROUTE_THREADS)
  set cleared {}
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    # The router's log is kept to find the pin: the error's own message may
    # hold the code alone
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set scope "changed nets, $changed"
      if {[llength $cleared]} {
        append scope ", and again after removing the wires of [join $cleared {, }] (DRT-1231)"
      }
      return [list $scope [regexp -all -line {^\s*violation type} [read_file $drc]]]
    }
    puts "incremental detailed route stopped: $message"
    # Every pin that the router names is cleared before the next attempt:
    # B0's route on the A0 of commit 26e74e8 named two pins in one stop
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} "$message\n$log"]]
    set found 0
    foreach text $pins {
      regexp {Pin (\S+) does not} $text -> pin
      set iterm NULL
      foreach name [list $pin [string map {\\ {}} $pin]] {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
          break
        }
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        lappend cleared [$net getName]
        odb::dbWire_destroy [$net getWire]
        incr found
        continue
      }
      set around [nets_near [$iterm getInst] 1.5]
      if {[llength $around]} {
        lappend cleared "[llength $around] nets around [$net getName]"
        incr found
      }
    }
    if {!$found} {
      break
    }
  }
  return [list "every signal net along its guides, after the changed nets' route stopped: $message" \
            [route_along_guides $drc $keep]]
}

# Removes the wires of the signal nets that have a pin on a cell within
# margin um of inst (inst included), and returns their names
proc nets_near {inst margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set d [expr {round($margin * $dbu)}]
  set x1 [expr {[$box xMin] - $d}]
  set y1 [expr {[$box yMin] - $d}]
  set x2 [expr {[$box xMax] + $d}]
  set y2 [expr {[$box yMax] + $d}]
  set names {}
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] < $x1 || [$b xMin] > $x2 || [$b yMax] < $y1 || [$b yMin] > $y2} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      lappend names [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $names
}

# Nets over the transition limit at one corner, each with its worst pin's
# transition (ps), from the timer's violator report
proc slew_failures {corner} {
  set report [file join $::stage_dir slew_$corner.txt]
  utl::redirectFileBegin $report
  report_check_types -max_slew -violators -scenes $corner
  utl::redirectFileEnd
  set worst {}
  foreach line [split [read_file $report] \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew report names an unknown pin $name"
    }
    # A port's pin has no net on the timer's side
    set net [$pin net]
    if {$net ne "NULL"} {
      set key [[sta::sta_to_db_net $net] getName]
    } elseif {[set bterm [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
      set key [[$bterm getNet] getName]
    } else {
      error "slew report names pin $name, which has no net"
    }
    if {![dict exists $worst $key] || [dict get $worst $key] < $slew} {
      dict set worst $key $slew
    }
  }
  return $worst
}

# The nets over the limit at the corner, but those in skip (a dict by
# name), each with its driving instance ("" when a port drives it)
proc slow_nets {corner skip} {
  set block [ord::get_db_block]
  set found {}
  dict for {name slew} [slew_failures $corner] {
    if {[dict exists $skip $name]} {
      continue
    }
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend found $net $driver
  }
  return $found
}

# A net's worst transition (ps) over its pins and ports
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  foreach bterm [$net getBTerms] {
    set worst [expr {max($worst, [get_property [sta::find_pin [$bterm getName]] slew_max])}]
  }
  return $worst
}

# Stronger cells of the driver's own kind and flavour, smallest first
proc stronger_cells {master dont_use} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> family flavour]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_} $name -> other] || $other ne $family || [dict exists $found $name]} {
      continue
    }
    set usable 1
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable && [get_property $cell area] > $area} {
      dict set found $name [get_property $cell area]
    }
  }
  return [dict keys [lsort -stride 2 -index 1 -real $found]]
}

# Each net over target ps at the corner, but those in skip (a dict by name),
# gets the smallest stronger cell of its driver's kind and flavour that
# brings it to the target; flops, clock gates, macros and dont-touch cells
# keep theirs. A stronger driver is one change for a net, where a buffer
# tree is often several, and it adds no delay to a long critical net, where
# the repair's wire buffers added about 35 ps each (record "Timing-driven
# global route"). Returns the count of drivers changed.
proc upsize_slow_drivers {corner target skip dont_use} {
  set block [ord::get_db_block]
  set upsized 0
  foreach {net driver} [slow_nets $corner $skip] {
    if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]
        || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} {
      continue
    }
    set original [[$driver getMaster] getName]
    set sta_driver [get_cells [$driver getName]]
    set fixed 0
    foreach cell [stronger_cells $original $dont_use] {
      if {[replace_cell $sta_driver $cell] && [net_slew $net] <= $target} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      incr upsized
    } else {
      replace_cell $sta_driver $original
    }
  }
  return $upsized
}

# Each net still over target ps at the corner, but those in skip, gets one
# strong buffer for all its loads: the first of cells beside its driver, or
# the last of them halfway to the loads, that brings both nets to the
# target, or none. One buffer costs about 20 ps
# where the repair's chain of wire buffers along a long net cost about
# 100 ps (record "Routed-database ECO with timing-driven routing"). Nets
# driven from a port are left alone. Returns the count of buffers.
set slew_buffer_index 0
proc buffer_slow_nets {corner target skip cells} {
  set block [ord::get_db_block]
  set count 0
  foreach {net driver} [slow_nets $corner $skip] {
    if {$driver eq "" || [$driver isDoNotTouch]} {
      continue
    }
    # Beside the driver, or halfway to the loads' centre for a long net
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
      }
    }
    set tries {}
    foreach cell $cells {
      lappend tries $cell [list $x0 $y0]
    }
    if {[llength $xs]} {
      lappend tries [lindex $cells end] [list [expr {($x0 + [mean $xs]) / 2}] [expr {($y0 + [mean $ys]) / 2}]]
    }
    foreach {cell location} $tries {
      set loads {}
      foreach iterm [$net getITerms] {
        dict set loads [[$iterm getInst] getName] 1
      }
      set buffer_name "slew_buffer_[incr ::slew_buffer_index]"
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      # The new buffer is the one instance on the net that was not there
      set inst ""
      foreach iterm [$net getITerms] {
        if {![dict exists $loads [[$iterm getInst] getName]]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq ""} {
        error "insert_buffer left no $cell on [$net getName]"
      }
      # The buffer may take either side's name, so the net that keeps the
      # original name ($net) and the other one are told apart by object
      set in [[$inst findITerm A] getNet]
      set out [[$inst findITerm Y] getNet]
      if {[net_slew $in] <= $target && [net_slew $out] <= $target} {
        incr count
        break
      }
      # Undone by hand, keeping the original net: remove_buffers keeps the
      # buffer's output net, whose name may be the new one
      set other [expr {$in eq $net ? $out : $in}]
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      foreach iterm [$other getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      foreach bterm [$other getBTerms] {
        $bterm disconnect
        $bterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $other
    }
  }
  return $count
}

# Legalizes the cells that an ECO adds or gives a new size. Every cell of
# masters (a dict of instance name to its master before the ECO) that keeps
# its footprint, threshold swaps among them, is locked while the placer
# runs and gets its own status back afterwards. New and resized cells keep
# a site free on each side, so that they do not take the access to a
# neighbour's pins: the router stopped on such a pin (DRT-1231) in B0's
# first run and in A0's ECO stage of the build of commit c2aa923, where the
# retry started the route over.
proc place_changed_cells {masters} {
  set block [ord::get_db_block]
  set statuses {}
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set type [[$inst getMaster] getType]
    if {[dict exists $masters $name] && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } elseif {$type ni {CORE_SPACER CORE_WELLTAP} && ![[$inst getMaster] isBlock]} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
}

# Extraction into spef, read for both corners (ASAP7 has one rule set).
# Extraction drops the router's patches, so it comes after the database is
# written.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Hold endpoints that repair_timing leaves under the margin (RSZ-0064) get a
# delay cell of their own in front of the endpoint pin: the smallest of the
# given cells that brings the endpoint over the margin at both corners, or
# the largest. With setup_floor (ps), an endpoint whose setup slack at SS is
# under it keeps its path as it is, since the cell's delay would go to setup
# too; those are listed in ::hold_mend_skipped. Returns the number of cells
# inserted.
proc mend_hold {margin cells {setup_floor ""}} {
  set block [ord::get_db_block]
  set ::hold_mend_skipped {}
  # The endpoints as the timer's pin objects: the timer's names drop the
  # database's escapes before brackets, so a name alone finds no
  # terminal of a register in an array (every such endpoint was passed over
  # before, in B0's first slew stage 132 of them)
  set pins {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  set inserted 0
  dict for {name pin} $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "no database terminal for the hold endpoint $name"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {$setup_floor ne ""} {
      set setup 1e30
      foreach path [find_timing_paths -path_delay max -scenes ss -to $pin] {
        set setup [expr {min($setup, [get_property $path slack])}]
      }
      if {$setup < $setup_floor} {
        lappend ::hold_mend_skipped [format "%s (setup %.1f ps, hold %.1f ps)" $name $setup [hold_slack_ps $pin]]
        continue
      }
    }
    insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_mend_[incr inserted] -net_name hold_mend_net_$inserted
    # The cell now drives the endpoint's net; a larger one is swapped in while
    # the endpoint stays under the margin
    set buffer ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    # insert_buffer does not keep the given name when it has one load, so
    # the cell is known by its master and named here
    if {$buffer eq "" || [[$buffer getMaster] getName] ne [lindex $cells 0]} {
      error "no delay cell in front of $name after insert_buffer"
    }
    if {[$buffer getName] ne "hold_mend_$inserted"} {
      $buffer rename hold_mend_$inserted
    }
    foreach cell [lrange $cells 1 end] {
      if {[hold_slack_ps $pin] >= $margin} {
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    puts [format "hold mended at %s with %s, slack %.1f ps" $name [[$buffer getMaster] getName] [hold_slack_ps $pin]]
  }
  return $inserted
}

# Worst hold slack at an endpoint pin over both corners, in ps
proc hold_slack_ps {pin} {
  set worst 1e30
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# A stage whose route left markers keeps its database under another name,
# out of make's reach, for diagnosis, and stops
proc stop_on_markers {markers what} {
  if {$markers} {
    set odb [file join $::stage_dir bdec.odb]
    if {[file exists $odb]} {
      file rename -force $odb [file join $::stage_dir bdec_markers.odb]
    }
    error "$markers DRC markers after $what (database kept as bdec_markers.odb)"
  }
}
