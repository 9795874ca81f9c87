# Timing exceptions of every mode, each with its reason

# Reset inputs
set reset_sync_flops [get_cells {u_core_reset_sync.stage* u_ring_reset_sync.stage*}]

# core_rst_n and ring_rst_n assert asynchronously and are released through
# their two-flop reset synchronizers, so the port-to-synchronizer wire only
# needs a bound within one period of its clock, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.stage*]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.stage*]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to $reset_sync_flops

# Command handshake between ring_clk and core_clk
set ring_command [get_cells {u_ring_node.cmd_write* u_ring_node.cmd_table* u_ring_node.cmd_index* u_ring_node.body_word*}]
set ring_request [get_cells u_ring_node.cmd_req*]
set ring_acknowledge_sync [get_cells u_ring_node.u_ack_sync.stage1*]
set ring_result [get_cells u_ring_node.read_value*]
set ring_core_reset_sync [get_cells u_ring_node.u_core_sync.stage1*]
set core_copy [get_cells {u_table_port.copy_write* u_table_port.slot_table* u_table_port.slot_index* u_table_port.slot_data*}]
set core_request_sync [get_cells u_table_port.u_req_sync.stage1*]
set core_acknowledge [get_cells u_table_port.cmd_ack*]
set core_result [get_cells u_table_port.cmd_result*]
set core_reset_flop [get_cells u_core_reset_sync.stage2*]

# cmd_req, cmd_ack and the core reset that the ring node watches each enter
# the other domain through a two-flop synchronizer. The wire to the first
# stage is bounded by the receiving period so that the synchronizer keeps its
# full resolution time.
set_max_delay 1000 -ignore_clock_latency -from $ring_request -to $core_request_sync
set_false_path -hold -from $ring_request -to $core_request_sync
set_max_delay 4000 -ignore_clock_latency -from $core_acknowledge -to $ring_acknowledge_sync
set_false_path -hold -from $core_acknowledge -to $ring_acknowledge_sync
set_max_delay 4000 -ignore_clock_latency -from $core_reset_flop -to $ring_core_reset_sync
set_false_path -hold -from $core_reset_flop -to $ring_core_reset_sync

# The ring command register is loaded only while request and acknowledge are
# both low, and the core copies it only after the synchronized request rises,
# at least two core cycles later. One core period bounds the data so that it
# settles before the request can arrive through its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $ring_command -to $core_copy
set_false_path -hold -from $ring_command -to $core_copy

# cmd_result is loaded one core cycle before cmd_ack rises, and the ring node
# captures it into read_value two ring cycles or more after that rise, at the
# edge that drops its request. The core loads it again only with its next
# copy of a command, which needs the request to fall and rise again, or to be
# still high when the core leaves reset. The node drops its request within
# three ring cycles of a core reset, and core_rst_n stays low for three ring
# periods at least, so the second case does not arise. One ring period bounds
# the path so that the value settles well before the capture.
set_max_delay 4000 -ignore_clock_latency -from $core_result -to $ring_result
set_false_path -hold -from $core_result -to $ring_result

# Table writes from the core copy: the lookup's SRAM inputs and key flops
set table_write_ports [concat \
  [get_pins u_lookup.u_*.u_ram/*_in*] \
  [get_cells {u_lookup.l0_key*.key* u_lookup.l1_key*.key*}]]

# slot_request rises two edges or more after the core copy loads, and the
# slot enters S0 at the edge after that, so no table port captures the copy
# within two cycles of its change. The copy then holds until cmd_ack rises
# or the table port returns to idle, both after the slot has left S11.
# Assertions in bdec_table_port check both, and either fails a bench run.
set_multicycle_path 2 -setup -from $core_copy -to $table_write_ports
set_multicycle_path 1 -hold -from $core_copy -to $table_write_ports
