# Liberty view of the routed block at one corner (VIEW_CORNER ss or ff)
source [file join [file dirname [info script]] common.tcl]

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold at the top level
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SS_LIBS ff FF_LIBS} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/route/bdec.odb

# The port drivers stay out of the view: write_timing_model would count
# them into every arc, and the top level brings its own drivers.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

read_spef [file join $stage_dir bdec_$corner.spef]
write_timing_model -library_name pilotfish_bdec_$corner -cell_name pilotfish_bdec \
  [file join $stage_dir bdec_$corner.lib]
