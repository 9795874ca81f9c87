# B0's report on its finished database (route stage: fill, extraction):
# instances changed against A0's over every B0 stage, and B0's margins by
# class on the route stage's extraction. Stops above B0_CHANGE_MAX_PCT.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow eco_common.tcl]
source [file join [file dirname [info script]] b0_common.tcl]

# The SDC after the extraction, as in the route stage
read_corner_libraries
read_db [file join $stage_dir bdec.odb]
set ::clock_tree_built 1
set_parasitics
foreach corner {ss ff} {
  read_spef -corner $corner [file join $stage_dir bdec.spef]
}
read_constraints
trace_clock_network
trace_scan_enable

set counts [count_changes $::env(B0_CELLS)]
set stages {}
foreach {stage report} {eco eco.txt slew slew.txt slew2 slew.txt final final.txt} {
  set path [file join $::env(BUILD) $stage $report]
  if {![file exists $path]} {
    error "B0 stage report $path is missing"
  }
  lappend stages $stage $path
}
write_report b0.txt {
  puts $out "B0 after every stage (repair and route, slew stage, threshold swaps, fill), extracted"
  puts $out [format_changes $counts]
  puts $out "base: A0's instances without fill and tap cells (standard cells and macros)"
  foreach {stage path} $stages {
    foreach line [split [read_file $path] \n] {
      if {[regexp {^(changed instances|nets routed again|router DRC markers|nets selected|nets changed|hold endpoints mended|setup target|endpoints at SS|hold endpoints at SS)} $line]} {
        puts $out "$stage: $line"
      }
    }
  }
  report_margins $out
  report_hold_buffers $out
}
puts [read_file [file join $stage_dir b0.txt]]
if {[dict get $counts pct] > $::env(B0_CHANGE_MAX_PCT)} {
  error [format "%.2f%% of instances changed, above %s%%" [dict get $counts pct] $::env(B0_CHANGE_MAX_PCT)]
}
