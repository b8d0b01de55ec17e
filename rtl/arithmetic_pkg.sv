// ============================================================================
// arithmetic_pkg.sv : carry-save and product functions of the tap arrays
// ============================================================================

package arithmetic_pkg;

  // 3:2 compressor on 40-bit vectors, returned as {carry, sum} with the
  // carry already shifted
  function automatic logic [79:0] compress(input logic [39:0] a,
                                            input logic [39:0] b,
                                            input logic [39:0] c);
    logic [39:0] sum;
    logic [38:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]);
    return {carry, 1'b0, sum};
  endfunction

  // 3:2 compressor on the 32-bit product rows. Every row is non-negative and
  // the rows of one product sum to less than 2^32, so no carry leaves bit 31.
  function automatic logic [63:0] compress_row(input logic [31:0] a,
                                               input logic [31:0] b,
                                               input logic [31:0] c);
    logic [31:0] sum;
    logic [30:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    return {carry, 1'b0, sum};
  endfunction

  // Signed 16x16 product as a carry-save pair {carry, sum}. The rows are the
  // Baugh-Wooley form, so sum + carry = x * h + 2^31 - 2^16 and both words
  // stay unsigned.
  function automatic logic [63:0] product_pair(input logic [15:0] x,
                                               input logic [15:0] h);
    logic [31:0] row [16];
    logic [63:0] level1 [5];
    logic [63:0] level2 [3];
    logic [63:0] level3 [2];
    logic [63:0] level4 [2];
    logic [63:0] level5;

    // Partial product rows
    for (int k = 0; k < 15; k++) begin
      row[k] = 32'({!(h[k] && x[15]), x[14:0] & {15{h[k]}}}) << k;
    end
    row[15] = 32'({h[15] && x[15], ~(x[14:0] & {15{h[15]}})}) << 15;

    // Sixteen rows to two in six levels
    for (int group = 0; group < 5; group++) begin
      level1[group] = compress_row(row[3*group], row[3*group+1], row[3*group+2]);
    end
    level2[0] = compress_row(level1[0][31:0], level1[0][63:32], level1[1][31:0]);
    level2[1] = compress_row(level1[1][63:32], level1[2][31:0], level1[2][63:32]);
    level2[2] = compress_row(level1[3][31:0], level1[3][63:32], level1[4][31:0]);
    level3[0] = compress_row(level2[0][31:0], level2[0][63:32], level2[1][31:0]);
    level3[1] = compress_row(level2[1][63:32], level2[2][31:0], level2[2][63:32]);
    level4[0] = compress_row(level3[0][31:0], level3[0][63:32], level3[1][31:0]);
    level4[1] = compress_row(level3[1][63:32], level1[4][63:32], row[15]);
    level5    = compress_row(level4[0][31:0], level4[0][63:32], level4[1][31:0]);
    return compress_row(level5[31:0], level5[63:32], level4[1][63:32]);
  endfunction

  // Bias of one tap cycle's products
  // Every pair carries 2^31 - 2^16, so the sum of a tap cycle carries
  // TAPS_PER_CYCLE times that, removed as a constant row.
  localparam logic [39:0] PRODUCT_BIAS =
    40'(-(longint'(arequipa_pkg::TAPS_PER_CYCLE) * (64'sd2147483648 - 64'sd65536)));

  // Three product pairs and the bias, seven rows to two in four levels
  function automatic logic [79:0] sum_products(input logic [6:0][39:0] rows);
    logic [79:0] level1_a;
    logic [79:0] level1_b;
    logic [79:0] level2;
    logic [79:0] level3;
    level1_a = compress(rows[0], rows[1], rows[2]);
    level1_b = compress(rows[3], rows[4], rows[5]);
    level2   = compress(level1_a[39:0], level1_a[79:40], level1_b[39:0]);
    level3   = compress(level2[39:0], level2[79:40], level1_b[79:40]);
    return compress(level3[39:0], level3[79:40], rows[6]);
  endfunction

endpackage
