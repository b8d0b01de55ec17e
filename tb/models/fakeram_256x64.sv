// ============================================================================
// fakeram_256x64.sv : behavioural model of the fakeram_256x64 macro
// ============================================================================

// The platform's own model ORs each write into the old word, so the
// testbench uses this one, which writes the word and reads before writing.
// Read data is unknown after a cycle in which ce_in is low.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
