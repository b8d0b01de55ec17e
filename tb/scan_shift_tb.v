// ============================================================================
// scan_shift_tb.v : shift test through the eight scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam integer CHAINS    = 8;
  localparam integer EXTRA     = 16;
  localparam integer PREAMBLE  = 4;
  localparam integer MAX_BITS  = 16384;
  localparam real    PERIOD_NS = 10.0;
  localparam real    RISE_NS   = 2.5;
  localparam real    FALL_NS   = 7.5;
  localparam real    STROBE_NS = 9.0;

  // ==========================================================================
  // Ports, shift mode held
  // ==========================================================================

  reg         core_clk    = 1'b0;
  reg         fab_clk     = 1'b0;
  reg  [7:0]  scan_in     = 8'h00;
  wire [7:0]  scan_out;

  wire        in_ready;
  wire        out_valid;
  wire [4:0]  out_chan;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;

  arequipa_agc dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_chan       (5'd0),
    .in_i          (16'd0),
    .in_q          (16'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
    .out_chan      (out_chan),
    .out_i         (out_i),
    .out_q         (out_q),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_enable   (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chain lengths and polarity from the trace
  // ==========================================================================

  integer length [0:CHAINS-1];
  reg     invert [0:CHAINS-1];
  integer bits;
  integer longest;
  integer chain;
  integer value;
  integer seed;

  reg [CHAINS-1:0] pattern [0:MAX_BITS-1];
  reg [31:0]       lfsr;

  integer compared   [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_bad  [0:CHAINS-1];

  integer cycle;
  integer position;
  integer failures;
  reg     expected;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      invert[chain] = 1'b0;
      case (chain)
        0: if ($value$plusargs("length0=%d", value)) length[0] = value;
        1: if ($value$plusargs("length1=%d", value)) length[1] = value;
        2: if ($value$plusargs("length2=%d", value)) length[2] = value;
        3: if ($value$plusargs("length3=%d", value)) length[3] = value;
        4: if ($value$plusargs("length4=%d", value)) length[4] = value;
        5: if ($value$plusargs("length5=%d", value)) length[5] = value;
        6: if ($value$plusargs("length6=%d", value)) length[6] = value;
        7: if ($value$plusargs("length7=%d", value)) length[7] = value;
      endcase
      case (chain)
        0: if ($value$plusargs("invert0=%d", value)) invert[0] = value[0];
        1: if ($value$plusargs("invert1=%d", value)) invert[1] = value[0];
        2: if ($value$plusargs("invert2=%d", value)) invert[2] = value[0];
        3: if ($value$plusargs("invert3=%d", value)) invert[3] = value[0];
        4: if ($value$plusargs("invert4=%d", value)) invert[4] = value[0];
        5: if ($value$plusargs("invert5=%d", value)) invert[5] = value[0];
        6: if ($value$plusargs("invert6=%d", value)) invert[6] = value[0];
        7: if ($value$plusargs("invert7=%d", value)) invert[7] = value[0];
      endcase
      if (length[chain] > longest) longest = length[chain];
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end
    bits = longest + EXTRA;
    if (bits > MAX_BITS) begin
      $display("SCAN FAIL: %0d pattern bits exceed the testbench limit of %0d", bits, MAX_BITS);
      $finish;
    end

    // Pseudo-random pattern
    // One 32-bit Galois LFSR fills all chains, so neighbouring chains get
    // different bits in every cycle.
    seed = 1;
    if ($value$plusargs("seed=%d", value)) seed = value;
    lfsr = 32'h1357_9bdf ^ seed;
    for (position = 0; position < bits; position = position + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
        pattern[position][chain] = lfsr[0];
      end
    end
  end

  // ==========================================================================
  // Shift cycles
  // ==========================================================================

  // Each 10 ns cycle drives scan_in at its start, pulses both clocks (rising
  // at 2.5 ns, falling at 7.5 ns) and strobes scan_out at 9 ns. A bit applied
  // in cycle j leaves a chain of length L at the strobe of cycle j + L - 1,
  // whatever the mix of rising- and falling-edge flip-flops, as long as the
  // falling-edge ones come first. The preamble keeps the first clock edge
  // away from the pattern.
  initial begin
    #0.1;
    for (cycle = 0; cycle < PREAMBLE + bits + longest; cycle = cycle + 1) begin
      position = cycle - PREAMBLE;
      if (position >= 0 && position < bits) begin
        scan_in = pattern[position];
      end else begin
        scan_in = 8'h00;
      end

      #(RISE_NS);
      core_clk = 1'b1;
      fab_clk  = 1'b1;
      #(FALL_NS - RISE_NS);
      core_clk = 1'b0;
      fab_clk  = 1'b0;
      #(STROBE_NS - FALL_NS);

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - PREAMBLE - (length[chain] - 1);
        if (length[chain] > 0 && position >= 0 && position < bits) begin
          expected = pattern[position][chain] ^ invert[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = position;
          end
        end
      end

      #(PERIOD_NS - STROBE_NS);
    end

    // Results
    failures = 0;
    $display("");
    $display("  chain  length  inverting  bits  mismatches  first bad bit  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > 0 && compared[chain] == bits && mismatches[chain] == 0) begin
        $display("  %5d  %6d  %9s  %4d  %10d  %13s  PASS",
                 chain, length[chain], invert[chain] ? "yes" : "no", compared[chain],
                 mismatches[chain], "-");
      end else begin
        failures = failures + 1;
        $display("  %5d  %6d  %9s  %4d  %10d  %13d  FAIL",
                 chain, length[chain], invert[chain] ? "yes" : "no", compared[chain],
                 mismatches[chain], first_bad[chain]);
      end
    end
    $display("");
    if (failures == 0) begin
      $display("SCAN PASS: %0d bits through each of %0d chains", bits, CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
