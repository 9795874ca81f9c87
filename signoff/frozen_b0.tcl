# Macro places and the power grid's wires of B0 against A0's routed database
source [file join [file dirname [info script]] .. flow common.tcl]

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Each macro by name: master, origin, orientation and status
proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] \
        "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  return $places
}

# Every shape of the supply nets' special wiring: layer or via, box, shape
# and wire type
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set what "via [$via getName]"
        } else {
          set what "[[$box getTechLayer] getName] [$box getWireShapeType]"
        }
        lappend shapes "[$net getName] $what [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

set a0 [load $::env(FROZEN_FROM)]
set b0 [load $::env(FROZEN_TO)]
set faults {}

set a0_macros [macro_places $a0]
set b0_macros [macro_places $b0]
dict for {name place} $a0_macros {
  if {![dict exists $b0_macros $name]} {
    lappend faults "macro $name is missing"
  } elseif {[dict get $b0_macros $name] ne $place} {
    lappend faults "macro $name was $place, is [dict get $b0_macros $name]"
  }
}
dict for {name place} $b0_macros {
  if {![dict exists $a0_macros $name]} {
    lappend faults "macro $name is new"
  }
}

set a0_grid [grid_shapes $a0]
set b0_grid [grid_shapes $b0]
if {[llength $a0_grid] == 0} {
  lappend faults "A0 has no supply wiring"
}
set missing 0
set extra 0
set a0_set {}
foreach shape $a0_grid {
  dict set a0_set $shape 1
}
set b0_set {}
foreach shape $b0_grid {
  dict set b0_set $shape 1
  if {![dict exists $a0_set $shape]} {
    if {[incr extra] <= 5} {
      lappend faults "grid shape added: $shape"
    }
  }
}
foreach shape $a0_grid {
  if {![dict exists $b0_set $shape]} {
    if {[incr missing] <= 5} {
      lappend faults "grid shape removed or changed: $shape"
    }
  }
}

set report [file join $stage_dir frozen_b0.txt]
set out [open $report w]
puts $out "A0 $::env(FROZEN_FROM)"
puts $out "B0 $::env(FROZEN_TO)"
puts $out [format "macros %d in A0, %d in B0" [dict size $a0_macros] [dict size $b0_macros]]
puts $out [format "supply shapes %d in A0, %d in B0, %d of A0's missing, %d new" \
             [llength $a0_grid] [llength $b0_grid] $missing $extra]
foreach fault $faults {
  puts $out "FAIL  $fault"
}
puts $out [expr {[llength $faults] ? "FAIL" : "PASS"}]
close $out
puts [read_file $report]
if {[llength $faults]} {
  error "B0 changed what A0 freezes"
}
