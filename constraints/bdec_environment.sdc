# Clock margins, derates, drivers and loads of every mode (ps, fF)

# The tree is propagated once it is built; the SDC is read again then
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells take 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fake*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fake*]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Transition limits
set_max_transition 100 [current_design]
set_max_transition 75 -clock_path [all_clocks]
