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
set core_copy [get_cells {u_table_port.copy_write* u_table_port.slot_table* u_table_port.slot_index* u_table_port.slot_data*}]
set core_request_sync [get_cells u_table_port.u_req_sync.stage1*]
set core_acknowledge [get_cells u_table_port.cmd_ack*]
set core_result [get_cells u_table_port.cmd_result*]

# cmd_req and cmd_ack each enter the other domain through a two-flop
# synchronizer. The wire to the first stage is bounded by the receiving
# period so that the synchronizer keeps its full resolution time.
set_max_delay 1000 -ignore_clock_latency -from $ring_request -to $core_request_sync
set_false_path -hold -from $ring_request -to $core_request_sync
set_max_delay 4000 -ignore_clock_latency -from $core_acknowledge -to $ring_acknowledge_sync
set_false_path -hold -from $core_acknowledge -to $ring_acknowledge_sync

# The ring command register is loaded only while request and acknowledge are
# both low, and the core copies it only after the synchronized request rises,
# at least two core cycles later. One core period bounds the data so that it
# settles before the request can arrive through its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $ring_command -to $core_copy
set_false_path -hold -from $ring_command -to $core_copy

# cmd_result is loaded before cmd_ack rises and held while it is high, and
# the ring node reads it two ring cycles after its synchronizer sees the
# acknowledge. One ring period bounds it for the same reason.
set_max_delay 4000 -ignore_clock_latency -from $core_result -to $ring_result
set_false_path -hold -from $core_result -to $ring_result

# Table writes from the core copy: the lookup's SRAM inputs and key flops
set table_write_ports [concat \
  [get_pins u_lookup.u_*.u_ram/*_in*] \
  [get_cells {u_lookup.l0_key*.key* u_lookup.l1_key*.key*}]]

# The core copy is stable from two cycles before the write slot's grant
# until cmd_ack rises, and the table port raises slot_request only two cycles
# after the copy loads, so the tables may take two cycles to capture it.
# An assertion in bdec_table_port checks that stability.
set_multicycle_path 2 -setup -from $core_copy -to $table_write_ports
set_multicycle_path 1 -hold -from $core_copy -to $table_write_ports
