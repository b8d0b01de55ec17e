// ============================================================================
// xcheck_tb.v : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_LOW_NS      = 0.470;
  localparam real CORE_HIGH_NS     = 0.471;
  localparam real FAB_HALF_NS      = 2.0;
  localparam real CORE_RESET_NS    = 16.0;
  localparam integer FAB_RESET_EDGES  = 2;
  localparam integer SETTLE_CYCLES    = 8;
  localparam integer FIRST_CYCLES     = 2000;
  localparam integer AFTER_CORE_RESET = 600;
  localparam integer AFTER_FAB_RESET  = 200;
  localparam integer REPORT_LIMIT     = 20;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  reg core_clk = 1'b0;
  reg fab_clk  = 1'b0;

  always begin
    #(CORE_LOW_NS)  core_clk = 1'b1;
    #(CORE_HIGH_NS) core_clk = 1'b0;
  end

  always #(FAB_HALF_NS) fab_clk = !fab_clk;

  // ==========================================================================
  // Inputs, all held
  // ==========================================================================

  reg         core_rst_n  = 1'b0;
  reg         fab_rst_n   = 1'b0;
  reg         in_valid    = 1'b1;
  reg  [4:0]  in_chan     = 5'd3;
  reg  [15:0] in_i        = 16'h1234;
  reg  [15:0] in_q        = 16'hedcb;
  reg         out_ready   = 1'b1;
  reg         ahb_hsel    = 1'b0;
  reg  [13:0] ahb_haddr   = 14'h0000;
  reg  [1:0]  ahb_htrans  = 2'b00;
  reg         ahb_hwrite  = 1'b0;
  reg  [2:0]  ahb_hsize   = 3'b010;
  reg  [31:0] ahb_hwdata  = 32'h0000_0000;
  reg         ahb_hready  = 1'b1;
  reg         scan_enable = 1'b0;
  reg         scan_mode   = 1'b0;
  reg  [7:0]  scan_in     = 8'h00;

  wire        in_ready;
  wire        out_valid;
  wire [4:0]  out_chan;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [7:0]  scan_out;

  arequipa_agc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_chan       (in_chan),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_chan      (out_chan),
    .out_i         (out_i),
    .out_q         (out_q),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks at each falling core_clk edge
  // ==========================================================================

  reg     checking = 1'b0;
  integer cycles = 0;
  integer control_errors = 0;
  integer unknown_in_ready = 0;
  integer unknown_out_valid = 0;
  integer unknown_hreadyout = 0;
  integer unknown_hresp = 0;
  integer unknown_scan_out = 0;
  integer unknown_out_chan = 0;
  integer unknown_out_i = 0;
  integer unknown_out_q = 0;
  integer unknown_hrdata = 0;
  integer valid_outputs = 0;

  task report_control;
    input [8*16-1:0] name;
    input [7:0]      value;
    input integer    width;
    begin
      control_errors = control_errors + 1;
      if (control_errors <= REPORT_LIMIT && width == 1) begin
        $display("  %10.3f ns  cycle %4d  %0s = %b", $realtime, cycles, name, value[0]);
      end else if (control_errors <= REPORT_LIMIT) begin
        $display("  %10.3f ns  cycle %4d  %0s = %b", $realtime, cycles, name, value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycles = cycles + 1;

      if (^in_ready === 1'bx) begin
        unknown_in_ready = unknown_in_ready + 1;
        report_control("in_ready", {7'd0, in_ready}, 1);
      end
      if (^out_valid === 1'bx) begin
        unknown_out_valid = unknown_out_valid + 1;
        report_control("out_valid", {7'd0, out_valid}, 1);
      end
      if (^ahb_hreadyout === 1'bx) begin
        unknown_hreadyout = unknown_hreadyout + 1;
        report_control("ahb_hreadyout", {7'd0, ahb_hreadyout}, 1);
      end
      if (^ahb_hresp === 1'bx) begin
        unknown_hresp = unknown_hresp + 1;
        report_control("ahb_hresp", {7'd0, ahb_hresp}, 1);
      end
      if (^scan_out === 1'bx) begin
        unknown_scan_out = unknown_scan_out + 1;
        report_control("scan_out", scan_out, 8);
      end

      if (^out_chan === 1'bx) unknown_out_chan = unknown_out_chan + 1;
      if (^out_i === 1'bx) unknown_out_i = unknown_out_i + 1;
      if (^out_q === 1'bx) unknown_out_q = unknown_out_q + 1;
      if (^ahb_hrdata === 1'bx) unknown_hrdata = unknown_hrdata + 1;
      if (out_valid === 1'b1) valid_outputs = valid_outputs + 1;
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // fab_rst_n is released just after a rising fab_clk edge, as its source
  // deasserts it synchronously, and core_rst_n at an arbitrary time.
  task release_fab_reset;
    integer edges;
    begin
      for (edges = 0; edges < FAB_RESET_EDGES; edges = edges + 1) begin
        @(posedge fab_clk);
      end
      #0.1 fab_rst_n = 1'b1;
    end
  endtask

  task wait_core_cycles;
    input integer count;
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        @(posedge core_clk);
      end
    end
  endtask

  initial begin
    $display("four-state reset simulation, every register unknown at start");

    // both resets from the start
    fork
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      release_fab_reset;
    join
    $display("  %10.3f ns  both resets released", $realtime);
    wait_core_cycles(SETTLE_CYCLES);
    @(negedge core_clk);
    checking = 1'b1;
    wait_core_cycles(FIRST_CYCLES);

    // core reset alone
    #0.3 core_rst_n = 1'b0;
    #(CORE_RESET_NS) core_rst_n = 1'b1;
    $display("  %10.3f ns  core_rst_n pulsed alone", $realtime);
    wait_core_cycles(AFTER_CORE_RESET);

    // fab reset alone
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    release_fab_reset;
    $display("  %10.3f ns  fab_rst_n pulsed alone", $realtime);
    wait_core_cycles(AFTER_FAB_RESET);
    @(negedge core_clk);
    checking = 1'b0;

    // results
    $display("");
    $display("  output          kind     unknown in cycles (of %0d)", cycles);
    $display("  in_ready        control  %0d", unknown_in_ready);
    $display("  out_valid       control  %0d", unknown_out_valid);
    $display("  ahb_hreadyout   control  %0d", unknown_hreadyout);
    $display("  ahb_hresp       control  %0d", unknown_hresp);
    $display("  scan_out        control  %0d", unknown_scan_out);
    $display("  out_chan        data     %0d", unknown_out_chan);
    $display("  out_i           data     %0d", unknown_out_i);
    $display("  out_q           data     %0d", unknown_out_q);
    $display("  ahb_hrdata      data     %0d", unknown_hrdata);
    $display("  out_valid high in %0d cycles", valid_outputs);
    $display("");
    if (control_errors == 0 && cycles > 0) begin
      $display("XCHECK PASS: no control output unknown in %0d core cycles", cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown control output samples in %0d core cycles", control_errors, cycles);
    end
    $finish;
  end

endmodule
