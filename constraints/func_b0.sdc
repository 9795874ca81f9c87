# Functional mode of the B0 stepping (ps, fF)

source constraints/func.sdc

# Aging margins of B0
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 75 [current_design]
