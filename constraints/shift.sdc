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

# The resets keep their asynchronous bound, and scan_en is held by case analysis
set core_in {}
foreach port [all_inputs -no_clocks] {
  if {![string match {ring_*} [get_name $port]] && [get_name $port] ni {core_rst_n scan_en}} {
    lappend core_in $port
  }
}
set core_out {}
foreach port [all_outputs] {
  if {![string match {ring_*} [get_name $port]]} {
    lappend core_out $port
  }
}
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

set_input_delay {*}$ring -max 5000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

source constraints/bdec_exceptions.sdc
