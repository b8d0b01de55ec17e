// ============================================================================
// core_reset.sv : core reset synchronizer and initialization counter
// ============================================================================

module core_reset (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  output logic        rst_n,
  output logic        port_rst_n,
  output logic        init,
  output logic [7:0]  init_addr,
  output logic        core_ready
);

  logic rst_sync_n;
  logic port_sync_n;

  // Reset synchronizer
  // The units reset synchronously from rst_n, so both its edges pass the
  // synchronizer.
  sync2 u_sync_rst (
    .clk (clk),
    .d   (core_rst_n),
    .q   (rst_sync_n)
  );

  // Port handshake reset
  // in_ready and out_valid clear asynchronously from port_rst_n, so neither
  // stream takes a transfer at any edge while core_rst_n is low. It falls
  // with core_rst_n and rises at the second edge after it, no earlier than
  // rst_n, and the units' registered copy of rst_n then holds both registers
  // clear for one more edge.
  reset_sync u_sync_port (
    .clk   (clk),
    .rst_n (core_rst_n),
    .q     (port_sync_n)
  );

  // Scan bypass
  // The raw port drives both core resets in scan_mode, so the tester controls
  // them directly. The constraints select the synchronized legs in func mode.
  assign rst_n      = scan_mode ? core_rst_n : rst_sync_n;
  assign port_rst_n = scan_mode ? core_rst_n : port_sync_n;

  // Initialization counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init      <= 1'b1;
      init_addr <= 8'd0;
    end else if (init) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init <= 1'b0;
      end
    end
  end

  // Core ready
  // Every unit registers rst_n and init once before use, so core_ready
  // follows init by one cycle and rises with the units' own copies.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !init;
    end
  end

  // Initialization length
  assert property (@(posedge clk) disable iff (!rst_n)
    !$fell(init) || ($past(init_addr) == 8'd255 && init_addr == 8'd0))
    else $error("init ended away from address 255");

endmodule
