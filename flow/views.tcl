# Hand-off views of the routed block: abstract, netlist, constraints and parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners $::env(BUILD)/route/bdec.odb

write_abstract_lef -bloat_occupied_layers [file join $stage_dir bdec.lef]
write_verilog [file join $stage_dir bdec.v]
write_sdc [file join $stage_dir bdec.sdc]

# ASAP7 has one set of extraction rules, so the SS and FF files hold the
# same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {ss ff} {
  write_spef [file join $stage_dir bdec_$corner.spef]
}
