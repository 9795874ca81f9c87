# Holds the placed design and the flow's settings to the floorplan and scan targets
source [file join [file dirname [info script]] common.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
set log [open [file join $stage_dir check_floorplan.txt] w]

proc fault {message} {
  lappend ::faults $message
  puts $::log "FAIL $message"
}

proc pass {message} {
  puts $::log "pass $message"
}

# Utilization: cells, taps and macros over the core
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
lassign [core_box] x0 y0 x1 y1
set utilization [expr {100.0 * $cells / (($x1 - $x0) * ($y1 - $y0))}]
lassign $::env(CHECK_UTILIZATION) low high
if {$utilization < $low || $utilization > $high} {
  fault [format "utilization %.1f%% outside %s%% to %s%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Starting utilization, from the floorplan stage's report
set report [file join $::env(BUILD) floorplan floorplan.txt]
if {![file exists $report] || ![regexp -line {^utilization ([0-9.]+)%} [read_file $report] -> start]} {
  fault "starting utilization: no figure in $report"
} elseif {$start > $::env(START_UTILIZATION_MAX)} {
  # A miss stands open only while signoff/pending lists it with this figure
  set figure [format "%.1f%%" $start]
  set listed ""
  if {[file exists $::env(PENDING_FILE)]} {
    regexp -line {^start-utilization\s+(\S+)} [read_file $::env(PENDING_FILE)] -> listed
  }
  if {$listed eq $figure} {
    puts $log [format "open starting utilization %s above %s%%, listed in %s" $figure $::env(START_UTILIZATION_MAX) $::env(PENDING_FILE)]
  } else {
    fault [format "starting utilization %s above %s%% (listed figure: %s)" $figure $::env(START_UTILIZATION_MAX) \
      [expr {$listed eq "" ? "none" : $listed}]]
  }
} else {
  pass [format "starting utilization %.1f%%" $start]
}

# Keep-outs: no standard cell within a macro's halo
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
foreach macro [macros] {
  set box [$macro getBBox]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  if {$intruders} {
    fault "[$macro getName]: $intruders cells inside its halo"
  }
}
pass "halos checked on [llength [macros]] macros"

# Pin sides: every port of a group on its edge segment
set die [$block getDieArea]
foreach {patterns edge from to} [pin_plan] {
  set misplaced {}
  foreach name [port_names {*}$patterns] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set along [expr {$edge in {bottom top} ? $x : $y}]
    set on_edge [switch $edge {
      bottom {expr {[$box yMin] == [$die yMin]}}
      top    {expr {[$box yMax] == [$die yMax]}}
      left   {expr {[$box xMin] == [$die xMin]}}
      right  {expr {[$box xMax] == [$die xMax]}}
    }]
    if {!$on_edge || $along < $from - 0.01 || $along > $to + 0.01} {
      lappend misplaced $name
    }
  }
  if {[llength $misplaced]} {
    fault "$patterns: [llength $misplaced] pins off $edge [format %.1f-%.1f $from $to] ([lrange $misplaced 0 3])"
  } else {
    pass "$patterns on $edge [format %.1f-%.1f $from $to]"
  }
}

# Macro orientation and edge, as the floorplan places them
set expected [list \
  fakeram7_64x256    $::env(MACRO_L2)         {{north east {}}} \
  fakeram_256x128    $::env(MACRO_L3)         {{north south west} {south north west}} \
  fakeram7_2048x39   $::env(MACRO_RANGE)      {{north south west} {south north west}} \
  fakeram7_64x256    $::env(MACRO_CLASSIFIER) {{south west {}}} \
  fakeram_256x64     $::env(MACRO_SHADOW)     {{south west {}} {south west {}} {south west {}} {south west {}}} \
  fakeregfile_128x64 $::env(MACRO_TRAP)       {{north west {}} {north west {}} {north west {}}}]
foreach {master pattern placements} $expected {
  set found {}
  foreach macro [macros] {
    if {[[$macro getMaster] getName] eq $master && [string match $pattern [$macro getName]]} {
      lappend found $macro
    }
  }
  if {[llength $found] != [llength $placements]} {
    fault "$master $pattern: [llength $found] macros, expected [llength $placements]"
    continue
  }
  # Each expected placement must be taken by one macro
  foreach want $placements {
    lassign $want edge pins address
    set match ""
    foreach macro $found {
      set box [$macro getBBox]
      set flush [expr {$edge eq "north" ? [$box yMax] == [[$block getCoreArea] yMax] : [$box yMin] == [[$block getCoreArea] yMin]}]
      if {$flush && [pin_side $macro] eq $pins && ($address eq "" || [address_end $macro] eq $address)} {
        set match $macro
        break
      }
    }
    if {$match eq ""} {
      set wanted "against the $edge edge with pins $pins"
      if {$address ne ""} {
        append wanted " and the address at the $address end"
      }
      fault "$master $pattern: none $wanted"
    } else {
      set found [lsearch -all -inline -not -exact $found $match]
      pass "[$match getName] [$match getOrient] on $edge, pins $pins"
    }
  }
}

# Scan flops: every flop but the synchronizers' is a scan flop
set keep {}
foreach line [split [read_file $::env(BUILD)/synth/sync_flops.txt] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    dict set keep [string map {\\ {}} $name] 1
  }
}
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master] && ![dict exists $keep [string map {\\ {}} [$inst getName]]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fault "[llength $plain] flops without scan ([lrange $plain 0 3])"
} else {
  pass "$scan scan flops, [dict size $keep] synchronizer flops kept"
}

# Routing layers: the flow's top layer is the specification's, and no pin lies above it
set limits [read_file signoff/bdec.limits.toml]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
  fault "no routing top_layer in signoff/bdec.limits.toml"
  set top_layer ""
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fault "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top layer is $top_layer"
} else {
  pass "routing top layer $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
close $log
puts [read_file [file join $stage_dir check_floorplan.txt]]
if {[llength $faults]} {
  error "floorplan check failed: [llength $faults] faults"
}
