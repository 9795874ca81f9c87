# Shapes for the layout picture: outline, macros, cells by kind, clock nets
source [file join [file dirname [info script]] common.tcl]

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(PICTURE_SHAPES) w]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_line {kind name box} {
  return "$kind $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

puts $out [box_line die [$block getName] [$block getDieArea]]

# Cells by kind; fill, taps and decaps are left out
set hold_buffers [split $::env(HOLD_BUFFERS)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[string match {*DFF*} $name] || [string match SDF* $name]} {
    set kind flop
  } elseif {[lsearch -exact $hold_buffers $name] >= 0} {
    set kind hold
  } else {
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
  }
  set label [expr {$kind eq "macro" ? [$inst getName] : "-"}]
  puts $out [box_line $kind $label [$inst getBBox]]
}

# Clock nets as lines from the driver to each sink: branches end on
# buffers and gates, leaves on registers and macros
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match SDF* [$master getName]]} {
      lappend sinks [list $x $y leaf]
    } else {
      lappend sinks [list $x $y branch]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  foreach sink $sinks {
    lassign $sink x y kind
    puts $out "$kind [$net getName] [um [lindex $driver 0]] [um [lindex $driver 1]] [um $x] [um $y]"
  }
}
close $out
