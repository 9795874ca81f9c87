// Pilotfish-BDEC: host BAR decoder and register-window dispatcher
module pilotfish_bdec #(
  parameter TRACKER_DEPTH = 68
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [127:0] req_hdr,
  input  wire [63:0]  req_data,
  input  wire [9:0]   req_handle,

  output wire         cpl_valid,
  input  wire         cpl_ready,
  output wire [95:0]  cpl_hdr,
  output wire [63:0]  cpl_data,

  output wire         db_valid,
  output wire [63:0]  db_data,
  input  wire         db_credit,

  output wire         trap_valid,
  input  wire         trap_ready,
  output wire [191:0] trap_desc,

  input  wire         fwr_valid,
  output wire         fwr_ready,
  input  wire [95:0]  fwr_data,

  input  wire [33:0]  ring_in,
  output wire [33:0]  ring_out,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Reset synchronizers
  wire core_reset;
  wire ring_reset;

  bdec_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  bdec_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // Port handshakes are quiet from the moment a reset pin falls. The
  // synchronizer output rises asynchronously, while the port flops only clear
  // at the next edge, so without this gate the first edge in reset could
  // still complete a transfer.
  wire        req_ready_flop;
  wire        cpl_valid_flop;
  wire        db_valid_flop;
  wire        trap_valid_flop;
  wire        fwr_ready_flop;
  wire [33:0] ring_out_flop;

  assign req_ready  = req_ready_flop & ~core_reset;
  assign cpl_valid  = cpl_valid_flop & ~core_reset;
  assign db_valid   = db_valid_flop & ~core_reset;
  assign trap_valid = trap_valid_flop & ~core_reset;
  assign fwr_ready  = fwr_ready_flop & ~core_reset;
  assign ring_out   = ring_out_flop & {34{~ring_reset}};

  // Ring command handshake
  wire         cmd_req;
  wire         cmd_write;
  wire [3:0]   cmd_table;
  wire [15:0]  cmd_index;
  wire [255:0] cmd_data;
  wire         cmd_ack;
  wire [31:0]  cmd_result;

  bdec_ring_node u_ring_node (
    .clk        (ring_clk),
    .reset      (ring_reset),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .ring_in    (ring_in),
    .ring_out   (ring_out_flop),
    .cmd_req    (cmd_req),
    .cmd_write  (cmd_write),
    .cmd_table  (cmd_table),
    .cmd_index  (cmd_index),
    .cmd_data   (cmd_data),
    .cmd_ack    (cmd_ack),
    .cmd_result (cmd_result)
  );

  // Core side of the ring: command copy, write slots, registers, counters
  wire         slot_request;
  wire         slot_grant;
  wire [3:0]   slot_table;
  wire [15:0]  slot_index;
  wire [255:0] slot_data;
  wire         enable;
  wire         raw_check;
  wire [51:0]  aperture_base;
  wire [51:0]  aperture_mask;
  wire [1:0]   count_corrected;
  wire [1:0]   count_uncorrectable;
  wire         count_unsupported;
  wire         count_dropped;
  wire         count_bad_response;

  bdec_table_port u_table_port (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .cmd_req             (cmd_req),
    .cmd_write           (cmd_write),
    .cmd_table           (cmd_table),
    .cmd_index           (cmd_index),
    .cmd_data            (cmd_data),
    .cmd_ack             (cmd_ack),
    .cmd_result          (cmd_result),
    .slot_request        (slot_request),
    .slot_grant          (slot_grant),
    .slot_table          (slot_table),
    .slot_index          (slot_index),
    .slot_data           (slot_data),
    .enable              (enable),
    .raw_check           (raw_check),
    .aperture_base       (aperture_base),
    .aperture_mask       (aperture_mask),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_unsupported   (count_unsupported),
    .count_dropped       (count_dropped),
    .count_bad_response  (count_bad_response)
  );

  // Ingress and lookup pipeline, S0 to S9
  wire         s9_valid;
  wire         s9_slot;
  wire [1:0]   s9_outcome;
  wire         s9_write;
  wire [11:0]  s8_function;
  wire [11:0]  s9_function;
  wire [2:0]   s9_bar;
  wire [29:0]  s9_offset;
  wire [9:0]   s9_length;
  wire [7:0]   s9_byte_enables;
  wire [15:0]  s9_requester;
  wire [7:0]   s9_tag;
  wire [63:0]  s9_data;
  wire [9:0]   s9_handle;
  wire [9:0]   s9_shadow_word;
  wire         s9_posted;
  wire [2:0]   s9_traffic_class;
  wire [2:0]   s9_attributes;
  wire [1:0]   s9_count_rule;
  wire [4:0]   wait_free;
  wire         bubble_request;

  bdec_lookup u_lookup (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready_flop),
    .req_hdr             (req_hdr),
    .req_data            (req_data),
    .req_handle          (req_handle),
    .slot_request        (slot_request),
    .slot_grant          (slot_grant),
    .slot_table          (slot_table),
    .slot_index          (slot_index),
    .slot_data           (slot_data),
    .enable              (enable),
    .raw_check           (raw_check),
    .aperture_base       (aperture_base),
    .aperture_mask       (aperture_mask),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .wait_free           (wait_free),
    .bubble_request      (bubble_request),
    .s8_function         (s8_function),
    .s9_valid            (s9_valid),
    .s9_slot             (s9_slot),
    .s9_outcome          (s9_outcome),
    .s9_write            (s9_write),
    .s9_function         (s9_function),
    .s9_bar              (s9_bar),
    .s9_offset           (s9_offset),
    .s9_length           (s9_length),
    .s9_byte_enables     (s9_byte_enables),
    .s9_requester        (s9_requester),
    .s9_tag              (s9_tag),
    .s9_data             (s9_data),
    .s9_handle           (s9_handle),
    .s9_shadow_word      (s9_shadow_word),
    .s9_posted           (s9_posted),
    .s9_traffic_class    (s9_traffic_class),
    .s9_attributes       (s9_attributes),
    .s9_count_rule       (s9_count_rule)
  );

  // Ordering and dispatch, S10 onwards
  bdec_dispatch #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_dispatch (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .s8_function        (s8_function),
    .s9_valid           (s9_valid),
    .s9_slot            (s9_slot),
    .s9_outcome         (s9_outcome),
    .s9_write           (s9_write),
    .s9_function        (s9_function),
    .s9_bar             (s9_bar),
    .s9_offset          (s9_offset),
    .s9_length          (s9_length),
    .s9_byte_enables    (s9_byte_enables),
    .s9_requester       (s9_requester),
    .s9_tag             (s9_tag),
    .s9_data            (s9_data),
    .s9_handle          (s9_handle),
    .s9_shadow_word     (s9_shadow_word),
    .s9_posted          (s9_posted),
    .s9_traffic_class   (s9_traffic_class),
    .s9_attributes      (s9_attributes),
    .s9_count_rule      (s9_count_rule),
    .wait_free          (wait_free),
    .bubble_request     (bubble_request),
    .count_unsupported  (count_unsupported),
    .count_dropped      (count_dropped),
    .count_bad_response (count_bad_response),
    .cpl_valid          (cpl_valid_flop),
    .cpl_ready          (cpl_ready),
    .cpl_hdr            (cpl_hdr),
    .cpl_data           (cpl_data),
    .db_valid           (db_valid_flop),
    .db_data            (db_data),
    .db_credit          (db_credit),
    .trap_valid         (trap_valid_flop),
    .trap_ready         (trap_ready),
    .trap_desc          (trap_desc),
    .fwr_valid          (fwr_valid),
    .fwr_ready          (fwr_ready_flop),
    .fwr_data           (fwr_data)
  );

  // Chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
