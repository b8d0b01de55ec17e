// ============================================================================
// reset_sync.sv : two-stage reset synchronizer
// ============================================================================

// The output falls with the raw reset, at once and without a clock, and rises
// at the second clock edge after the raw reset rises. Both stages clear
// asynchronously, so ASAP7 maps them to its only flip-flop with a clear.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
