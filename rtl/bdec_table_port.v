// Core side of the register ring
//
// The synchronized request qualifies a copy of the ring node's command
// register. A write then asks the lookup for a slot, and the acknowledge rises
// once that slot has left S11. A read answers from the control registers and
// counters. The copy stays unchanged from its load until the acknowledge, which
// makes its paths into the tables a two-cycle path within core_clk.
module bdec_table_port (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         cmd_req,
  input  wire         cmd_write,
  input  wire [3:0]   cmd_table,
  input  wire [15:0]  cmd_index,
  input  wire [255:0] cmd_data,
  output reg          cmd_ack,
  output reg  [31:0]  cmd_result,
  output reg          slot_request,
  input  wire         slot_grant,
  output reg  [3:0]   slot_table,
  output reg  [15:0]  slot_index,
  output reg  [255:0] slot_data,
  output reg          enable,
  output reg          raw_check,
  output wire [51:0]  aperture_base,
  output wire [51:0]  aperture_mask,
  input  wire [1:0]   count_corrected,
  input  wire [1:0]   count_uncorrectable,
  input  wire         count_unsupported,
  input  wire         count_dropped,
  input  wire         count_bad_response
);

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_SETTLE = 3'd1;
  localparam [2:0] STATE_SLOT   = 3'd2;
  localparam [2:0] STATE_FLIGHT = 3'd3;
  localparam [2:0] STATE_ACK    = 3'd4;

  localparam [3:0] TABLE_CONTROL = 4'd8;

  // The slot leaves S11 twelve cycles after the grant edge
  localparam [3:0] FLIGHT_CYCLES = 4'd11;

  // Request synchronizer
  wire req_sync;

  bdec_sync2 u_req_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (cmd_req),
    .sync_out (req_sync)
  );

  // Handshake state
  reg [2:0] state;
  reg [3:0] timer;
  reg       withdrawn;
  reg       copy_write;

  wire copy_load;
  wire granted;
  wire result_load;

  assign copy_load = (state == STATE_IDLE) & req_sync & ~cmd_ack;
  assign granted = slot_request & slot_grant;
  assign result_load = (state == STATE_SETTLE) & (timer == 4'd0) & ~copy_write;

  // A ring reset can withdraw the request mid-command. We finish the write
  // from the copy but never acknowledge it, so that a later command is not
  // acknowledged by this one.
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      timer <= 4'd0;
      withdrawn <= 1'b0;
      slot_request <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          withdrawn <= 1'b0;
          if (copy_load) begin
            state <= STATE_SETTLE;
            timer <= 4'd1;
          end
        end
        STATE_SETTLE: begin
          withdrawn <= withdrawn | ~req_sync;
          if (timer != 4'd0) begin
            timer <= timer - 4'd1;
          end else if (copy_write) begin
            state <= STATE_SLOT;
            slot_request <= 1'b1;
          end else begin
            state <= STATE_FLIGHT;
          end
        end
        STATE_SLOT: begin
          withdrawn <= withdrawn | ~req_sync;
          if (granted) begin
            state <= STATE_FLIGHT;
            timer <= FLIGHT_CYCLES;
            slot_request <= 1'b0;
          end
        end
        STATE_FLIGHT: begin
          withdrawn <= withdrawn | ~req_sync;
          if (timer != 4'd0) begin
            timer <= timer - 4'd1;
          end else if (withdrawn | ~req_sync) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_ACK;
            cmd_ack <= 1'b1;
          end
        end
        STATE_ACK: begin
          if (~req_sync) begin
            state <= STATE_IDLE;
            cmd_ack <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          cmd_ack <= 1'b0;
          slot_request <= 1'b0;
        end
      endcase
    end
  end

  // Core copy of the command (qualified crossing, no reset)
  wire copy_clk;

  bdec_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy_write <= cmd_write;
    slot_table <= cmd_table;
    slot_index <= cmd_index;
    slot_data <= cmd_data;
  end

  // Proof of the two-cycle path from the copy into the tables. The slot
  // request rises two edges or more after the copy loads, and the copy holds
  // from its load until the acknowledge rises or the state returns to idle.
  // The history below feeds only these assertions, so synthesis drops it.
  reg         history_valid;
  reg         request_before;
  reg         load_before;
  reg         load_twice_before;
  reg         hold_before;
  reg [276:0] copy_before;

  always @(posedge clk) begin
    history_valid <= ~reset;
    request_before <= slot_request;
    load_before <= copy_load;
    load_twice_before <= load_before;
    hold_before <= ~reset & (state != STATE_IDLE) & ~cmd_ack;
    copy_before <= {copy_write, slot_table, slot_index, slot_data};
  end

  always @(posedge clk) begin
    if (history_valid) begin
      assert (!slot_request || request_before || (!load_before && !load_twice_before))
        else $error("slot requested less than two cycles after the command copy loaded");
      assert (!hold_before || ({copy_write, slot_table, slot_index, slot_data} == copy_before))
        else $error("command copy changed while its write is in flight");
    end
  end

  // Control register writes take effect at the slot grant
  wire       control_write;
  wire [31:0] write_value;

  assign control_write = granted & (slot_table == TABLE_CONTROL);
  assign write_value = slot_data[31:0];

  always @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      raw_check <= 1'b0;
    end else if (control_write && (slot_index == 16'd0)) begin
      enable <= write_value[0];
      raw_check <= write_value[1];
    end
  end

  reg [19:0] base_high;
  reg [31:0] base_low;
  reg [19:0] mask_high;
  reg [31:0] mask_low;

  wire base_high_load;
  wire base_low_load;
  wire mask_high_load;
  wire mask_low_load;
  wire base_high_clk;
  wire base_low_clk;
  wire mask_high_clk;
  wire mask_low_clk;

  assign base_high_load = reset | (control_write & (slot_index == 16'd1));
  assign base_low_load = reset | (control_write & (slot_index == 16'd2));
  assign mask_high_load = reset | (control_write & (slot_index == 16'd3));
  assign mask_low_load = reset | (control_write & (slot_index == 16'd4));

  bdec_clock_gate u_base_high_gate (
    .clk         (clk),
    .enable      (base_high_load),
    .test_enable (scan_en),
    .gated_clk   (base_high_clk)
  );

  bdec_clock_gate u_base_low_gate (
    .clk         (clk),
    .enable      (base_low_load),
    .test_enable (scan_en),
    .gated_clk   (base_low_clk)
  );

  bdec_clock_gate u_mask_high_gate (
    .clk         (clk),
    .enable      (mask_high_load),
    .test_enable (scan_en),
    .gated_clk   (mask_high_clk)
  );

  bdec_clock_gate u_mask_low_gate (
    .clk         (clk),
    .enable      (mask_low_load),
    .test_enable (scan_en),
    .gated_clk   (mask_low_clk)
  );

  always @(posedge base_high_clk) begin
    if (reset)
      base_high <= 20'd0;
    else
      base_high <= write_value[19:0];
  end

  always @(posedge base_low_clk) begin
    if (reset)
      base_low <= 32'd0;
    else
      base_low <= write_value;
  end

  // Mask reset keeps address bits 63:44 inside the comparison
  always @(posedge mask_high_clk) begin
    if (reset)
      mask_high <= 20'hFFFFF;
    else
      mask_high <= write_value[19:0];
  end

  always @(posedge mask_low_clk) begin
    if (reset)
      mask_low <= 32'd0;
    else
      mask_low <= write_value;
  end

  assign aperture_base = {base_high, base_low};
  assign aperture_mask = {mask_high, mask_low};

  // Event counters
  reg [15:0] unsupported_count;
  reg [15:0] dropped_count;
  reg [15:0] corrected_count;
  reg [15:0] uncorrectable_count;
  reg [15:0] bad_response_count;

  wire unsupported_clk;
  wire dropped_clk;
  wire corrected_clk;
  wire uncorrectable_clk;
  wire bad_response_clk;

  bdec_clock_gate u_unsupported_gate (
    .clk         (clk),
    .enable      (reset | count_unsupported),
    .test_enable (scan_en),
    .gated_clk   (unsupported_clk)
  );

  bdec_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (reset | count_dropped),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  bdec_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (reset | (count_corrected != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  bdec_clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (reset | (count_uncorrectable != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  bdec_clock_gate u_bad_response_gate (
    .clk         (clk),
    .enable      (reset | count_bad_response),
    .test_enable (scan_en),
    .gated_clk   (bad_response_clk)
  );

  always @(posedge unsupported_clk) begin
    if (reset)
      unsupported_count <= 16'd0;
    else
      unsupported_count <= unsupported_count + 16'd1;
  end

  always @(posedge dropped_clk) begin
    if (reset)
      dropped_count <= 16'd0;
    else
      dropped_count <= dropped_count + 16'd1;
  end

  always @(posedge corrected_clk) begin
    if (reset)
      corrected_count <= 16'd0;
    else
      corrected_count <= corrected_count + {14'd0, count_corrected};
  end

  always @(posedge uncorrectable_clk) begin
    if (reset)
      uncorrectable_count <= 16'd0;
    else
      uncorrectable_count <= uncorrectable_count + {14'd0, count_uncorrectable};
  end

  always @(posedge bad_response_clk) begin
    if (reset)
      bad_response_count <= 16'd0;
    else
      bad_response_count <= bad_response_count + 16'd1;
  end

  // Read value; tables other than the control table read as 0
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (slot_table == TABLE_CONTROL) begin
      case (slot_index)
        16'd0:  read_value = {30'd0, raw_check, enable};
        16'd1:  read_value = {12'd0, base_high};
        16'd2:  read_value = base_low;
        16'd3:  read_value = {12'd0, mask_high};
        16'd4:  read_value = mask_low;
        16'd8:  read_value = {16'd0, unsupported_count};
        16'd9:  read_value = {16'd0, dropped_count};
        16'd10: read_value = {16'd0, corrected_count};
        16'd11: read_value = {16'd0, uncorrectable_count};
        16'd12: read_value = {16'd0, bad_response_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  wire result_clk;

  bdec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    cmd_result <= read_value;
  end

endmodule
