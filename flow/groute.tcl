# Global route: pin access and grid connection of the macros, and overflow
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(BUILD)/detail/bdec.odb
set block [ord::get_db_block]
set faults {}
set out [open [file join $stage_dir groute.txt] w]

# Grid connection: vias onto the M4 supply stripes of every macro, both nets
foreach macro [macros] {
  set box [$macro getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    puts $out [format "%-58s %-4s %-6s %5d vias on M4" [$macro getName] $net [$macro getOrient] $vias]
    if {$vias == 0} {
      lappend faults "[$macro getName] $net has no via to the grid"
    }
  }
}

# Pin access: every connected macro pin needs an access point
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
foreach macro [macros] {
  set pins 0
  set blocked {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    if {![llength [$iterm getPrefAccessPoints]]} {
      lappend blocked [[$iterm getMTerm] getName]
    }
  }
  puts $out [format "%-58s %-6s %4d pins, %d without access" [$macro getName] [$macro getOrient] $pins [llength $blocked]]
  if {[llength $blocked]} {
    lappend faults "[$macro getName]: no access to [lrange $blocked 0 5]"
  }
}

# Routing
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose

estimate_parasitics -global_routing
report_timing_paths
report_timing_summary $out
foreach fault $faults {
  puts $out "FAULT $fault"
}
close $out
write_stage
if {[llength $faults]} {
  error "macro access or grid:\n[join $faults \n]"
}
