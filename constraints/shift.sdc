# Scan shift mode of pilotfish_bdec (ps, fF)

# Both clocks at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Every flop shifts
set_case_analysis 1 [get_ports scan_en]

source constraints/bdec_environment.sdc

# Half of the shift period outside on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set core_in [get_ports {req_* cpl_ready db_credit trap_ready fwr_valid fwr_data[*] scan_in[*]}]
set core_out [get_ports {req_ready cpl_valid cpl_hdr[*] cpl_data[*] db_valid db_data[*] trap_valid trap_desc[*] fwr_ready scan_out[*]}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

set_input_delay {*}$ring -max 5000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

source constraints/bdec_exceptions.sdc
