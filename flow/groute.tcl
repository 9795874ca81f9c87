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
# pin_access stops with DRT-0073 at the first pin without an access point
# in each distinct master and orientation, so a fault names that pin only and
# the pins after it may lack access too
utl::teeStringBegin
set failed [catch {pin_access} message]
set access_log [utl::teeStringEnd]
foreach line [split $access_log \n] {
  if {[regexp {DRT-0073\] No access point for (\S+)} $line -> pin]} {
    lappend faults "no access point for $pin"
  }
}
if {$failed} {
  lappend faults "pin_access: $message"
} else {
  foreach macro [macros] {
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    puts $out [format "%-58s %-6s %4d signal pins with access" [$macro getName] [$macro getOrient] $pins]
  }
}

# Routing
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The clock nets get their trees in the next stage, so nets above 1,000 pins
# are left out here
global_route -congestion_report_file [file join $stage_dir congestion.rpt] -skip_large_fanout_nets 1000 -verbose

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
