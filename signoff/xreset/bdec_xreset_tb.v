// Four-state reset check: no control output of pilotfish_bdec is X or Z once reset has acted
`timescale 1ns/1ps

module bdec_xreset_tb;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          req_valid = 1'b0;
  reg  [127:0] req_hdr = 128'd0;
  reg  [63:0]  req_data = 64'd0;
  reg  [9:0]   req_handle = 10'd0;
  reg          cpl_ready = 1'b1;
  reg          db_credit = 1'b0;
  reg          trap_ready = 1'b1;
  reg          fwr_valid = 1'b0;
  reg  [95:0]  fwr_data = 96'd0;
  reg  [33:0]  ring_in = 34'd0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         req_ready;
  wire         cpl_valid;
  wire [95:0]  cpl_hdr;
  wire [63:0]  cpl_data;
  wire         db_valid;
  wire [63:0]  db_data;
  wire         trap_valid;
  wire [191:0] trap_desc;
  wire         fwr_ready;
  wire [33:0]  ring_out;
  wire [15:0]  scan_out;

  pilotfish_bdec dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_hdr    (req_hdr),
    .req_data   (req_data),
    .req_handle (req_handle),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_hdr    (cpl_hdr),
    .cpl_data   (cpl_data),
    .db_valid   (db_valid),
    .db_data    (db_data),
    .db_credit  (db_credit),
    .trap_valid (trap_valid),
    .trap_ready (trap_ready),
    .trap_desc  (trap_desc),
    .fwr_valid  (fwr_valid),
    .fwr_ready  (fwr_ready),
    .fwr_data   (fwr_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks: core 1 ns, ring 4 ns
  always #0.5 core_clk = ~core_clk;
  always #2.0 ring_clk = ~ring_clk;

  // Checks at the falling edge of each domain's clock, once the domain has
  // seen two edges in reset
  integer core_edges = 0;
  integer ring_edges = 0;
  integer faults = 0;
  reg     core_released = 1'b0;
  reg     ring_released = 1'b0;

  task check;
    input [8*12-1:0] name;
    input [63:0]     value;
    input            released;
    begin
      if ((^value) === 1'bx) begin
        faults = faults + 1;
        if (faults <= 20)
          $display("X at %0t ps %0s: %0s = %h", $time, released ? "after reset" : "in reset", name, value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_edges > 2) begin
      check("req_ready", {63'd0, req_ready}, core_released);
      check("cpl_valid", {63'd0, cpl_valid}, core_released);
      check("db_valid", {63'd0, db_valid}, core_released);
      check("trap_valid", {63'd0, trap_valid}, core_released);
      check("fwr_ready", {63'd0, fwr_ready}, core_released);
      check("scan_out", {48'd0, scan_out}, core_released);
    end
  end

  always @(negedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (ring_edges > 2)
      check("ring_out", {30'd0, ring_out}, ring_released);
  end

  // Resets released apart from the clock edges, ring first
  integer core_reset_cycles = 20;
  integer run_cycles = 400;
  integer cycle;
  integer waited;
  integer completions = 0;

  always @(posedge core_clk)
    if (cpl_valid === 1'b1 && cpl_ready) begin
      completions = completions + 1;
      $display("completion at %0t ps: header %h", $time, cpl_hdr);
    end

  initial begin
    if ($value$plusargs("cycles=%d", run_cycles))
      $display("running %0d core cycles", run_cycles);
    #(16.3) ring_rst_n = 1'b1;
    #(core_reset_cycles - 16.3 + 0.2) core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_released = 1'b1;
    ring_released = 1'b1;

    // One memory read after reset, unsupported while ENABLE is clear
    repeat (50) @(posedge core_clk);
    #0.1;
    req_hdr = 128'd0;
    req_hdr[105:96] = 10'd1;
    req_hdr[95:80] = 16'h0100;
    req_hdr[79:72] = 8'h2a;
    req_hdr[67:64] = 4'hf;
    req_hdr[63:2] = 62'h0000_0000_0400_0000;
    req_valid = 1'b1;
    waited = 0;
    @(posedge core_clk);
    while (req_ready !== 1'b1 && waited < 50) begin
      waited = waited + 1;
      @(posedge core_clk);
    end
    #0.1 req_valid = 1'b0;
    if (waited >= 50) begin
      $display("request not taken in 50 cycles");
      faults = faults + 1;
    end

    for (cycle = 0; cycle < run_cycles - 80; cycle = cycle + 1)
      @(posedge core_clk);
    if (completions != 1) begin
      $display("request gave %0d completions, expected one", completions);
      faults = faults + 1;
    end
    $display("%0d core cycles, %0d ring cycles, %0d unknown control outputs", core_edges, ring_edges, faults);
    if (faults == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
