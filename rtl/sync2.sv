// ============================================================================
// sync2.sv : two-stage level synchronizer
// ============================================================================

module sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset on either stage, so a reset of the receiving domain never
  // hides the level that the sending domain still drives.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
