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
# on a pin without an access point (DRT-1231). If the pin's net still has its
# wires, they are removed and the route runs again (up to three times);
# otherwise every signal net but those in keep is routed again along its
# guides. Returns the scope and the router's marker count.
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
    set net NULL
    if {[regexp {Pin (\S+) does not have access point} "$message\n$log" -> pin]} {
      foreach name [list $pin [string map {\\ {}} $pin]] {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      break
    }
    lappend cleared [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  return [list "every signal net along its guides, after the changed nets' route stopped: $message" \
            [route_along_guides $drc $keep]]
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
# the largest. Returns the number of cells inserted.
proc mend_hold {margin cells} {
  set block [ord::get_db_block]
  set pins {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      dict set pins [get_full_name [get_property $path endpoint]] 1
    }
  }
  set inserted 0
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    insert_buffer -buffer_cell [get_lib_cells [lindex $cells 0]] -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_mend_[incr inserted] -net_name hold_mend_net_$inserted
    # The cell now drives the endpoint's net; a larger one is swapped in while
    # the endpoint stays under the margin
    set buffer ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq "" || ![string match hold_mend_* [$buffer getName]]} {
      error "no delay cell in front of $name after insert_buffer"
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
