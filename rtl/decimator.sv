// ============================================================================
// decimator.sv : decimating tap array with coefficient memory
// ============================================================================

module decimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         job_valid,
  input  logic [4:0]   job_chan,
  input  logic         job_proto,
  output logic         slot_free,
  output logic         hold,
  output logic [1:0]   proto_active,

  input  logic         west_valid,
  input  logic [127:0] west_data,
  input  logic         east_valid,
  input  logic [127:0] east_data,

  output logic         nb_valid,
  input  logic         nb_ready,
  output logic [4:0]   nb_chan,
  output logic         nb_proto,
  output logic [24:0]  nb_i,
  output logic [24:0]  nb_q,

  input  logic         dco_req,
  input  logic         dco_we,
  input  logic [7:0]   dco_addr,
  input  logic [63:0]  dco_wdata,
  output logic         dco_ack,
  output logic [63:0]  dco_rdata
);

  // ==========================================================================
  // Local reset copy
  // ==========================================================================

  // u_reset_core sits at the west end of the strip, so its outputs are
  // registered here beside the logic they control. Every unit takes exactly
  // one such stage, which keeps reset release and initialization in step.
  logic       rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Coefficient word j is read COEF_WAIT + 1 cycles after the job command,
  // so that it reaches the input registers together with history word j.
  localparam int COEF_WAIT = 8;

  // ==========================================================================
  // Coefficient access port
  // ==========================================================================

  // The request is registered on arrival because u_config sits at the far
  // end of the strip. The registered level is ignored in the acknowledge
  // cycle and the one after, since it falls only two cycles after the
  // acknowledge.
  logic        dco_req_q;
  logic        dco_gclk;
  logic        dco_we_q;
  logic [7:0]  dco_addr_q;
  logic [63:0] dco_wdata_q;
  logic        dco_busy_q;
  logic        dco_ack_q;
  logic        dco_ack_late_q;
  logic        dco_pending;
  logic        dco_go;
  logic        coef_read;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      dco_req_q      <= 1'b0;
      dco_busy_q     <= 1'b0;
      dco_ack_q      <= 1'b0;
      dco_ack_late_q <= 1'b0;
    end else begin
      dco_req_q      <= dco_req;
      dco_busy_q     <= dco_go;
      dco_ack_q      <= dco_busy_q;
      dco_ack_late_q <= dco_ack_q;
    end
  end

  clock_gate u_gate_dco (
    .clk         (clk),
    .enable      (dco_req),
    .test_enable (scan_enable),
    .gclk        (dco_gclk)
  );

  always_ff @(posedge dco_gclk) begin
    dco_we_q    <= dco_we;
    dco_addr_q  <= dco_addr;
    dco_wdata_q <= dco_wdata;
  end

  assign dco_pending = dco_req_q && !dco_busy_q && !dco_ack_q && !dco_ack_late_q;
  assign dco_go      = dco_pending && !coef_read;
  assign hold        = dco_pending || dco_busy_q;
  assign dco_ack     = dco_ack_q;

  // ==========================================================================
  // Coefficient sequence
  // ==========================================================================

  logic       pending_valid_q;
  logic [3:0] pending_count_q;
  logic       pending_proto_q;
  logic       pending_fire;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pending_valid_q <= 1'b0;
    end else if (job_valid) begin
      pending_valid_q <= 1'b1;
    end else if (pending_fire) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      pending_count_q <= 4'(COEF_WAIT);
      pending_proto_q <= job_proto;
    end else if (pending_valid_q) begin
      pending_count_q <= pending_count_q - 4'd1;
    end
  end

  assign pending_fire = pending_valid_q && pending_count_q == 4'd0;

  logic       sequence_active_q;
  logic [6:0] sequence_left_q;
  logic [7:0] sequence_addr_q;
  logic       sequence_last;
  logic [7:0] coef_addr;

  assign coef_read     = pending_fire || sequence_active_q;
  assign sequence_last = sequence_active_q && sequence_left_q == 7'd0;
  assign coef_addr     = pending_fire ? {pending_proto_q, 7'd0} : sequence_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sequence_active_q <= 1'b0;
    end else if (pending_fire) begin
      sequence_active_q <= 1'b1;
    end else if (sequence_last) begin
      sequence_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_fire) begin
      sequence_left_q <= 7'd126;
    end else if (sequence_active_q) begin
      sequence_left_q <= sequence_left_q - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_read) begin
      sequence_addr_q <= {coef_addr[7], coef_addr[6:0] + 7'd1};
    end
  end

  // ==========================================================================
  // Coefficient macro
  // ==========================================================================

  logic        coef_ce_n;
  logic        coef_we_n;
  logic [7:0]  coef_addr_n;
  logic [63:0] coef_wdata_n;
  logic [63:0] coef_rdata;

  always_ff @(negedge clk) begin
    coef_ce_n    <= coef_read || dco_go;
    coef_we_n    <= dco_go && dco_we_q;
    coef_addr_n  <= dco_go ? dco_addr_q : coef_addr;
    coef_wdata_n <= dco_wdata_q;
  end

  sram_256x64 u_coef (
    .clk   (clk),
    .ce    (coef_ce_n),
    .we    (coef_we_n),
    .addr  (coef_addr_n),
    .wdata (coef_wdata_n),
    .rdata (coef_rdata)
  );

  // ==========================================================================
  // Tap control
  // ==========================================================================

  // Stage 1 macro read, 2 input registers, 3 product pairs, 4 carry-save
  // sums, 5 accumulators
  logic       macro_read_q;
  logic [4:2] tap_valid_q;
  logic       tap_first_q1;
  logic [4:2] tap_first_q;
  logic [5:1] tap_last_q;
  logic       tap_valid_q1;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      macro_read_q <= 1'b0;
      tap_valid_q1 <= 1'b0;
      tap_valid_q  <= '0;
      tap_last_q   <= '0;
    end else begin
      macro_read_q <= coef_read || dco_go;
      tap_valid_q1 <= coef_read;
      tap_valid_q  <= {tap_valid_q[3:2], tap_valid_q1};
      tap_last_q   <= {tap_last_q[4:1], sequence_last};
    end
  end

  always_ff @(posedge clk) begin
    tap_first_q1 <= pending_fire;
    tap_first_q  <= {tap_first_q[3:2], tap_first_q1};
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         history_gclk;
  logic         coef_gclk;
  logic [127:0] history_q;
  logic [63:0]  coef_q;

  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (west_valid || east_valid),
    .test_enable (scan_enable),
    .gclk        (history_gclk)
  );

  always_ff @(posedge history_gclk) begin
    history_q <= west_valid ? west_data : east_data;
  end

  clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (macro_read_q),
    .test_enable (scan_enable),
    .gclk        (coef_gclk)
  );

  always_ff @(posedge coef_gclk) begin
    coef_q <= coef_rdata;
  end

  assign dco_rdata = coef_q;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each product leaves this stage as a carry-save pair. Its carry
  // propagation waits for the accumulator's adder.
  logic              product_gclk;
  logic [7:0][31:0]  product_sum_q;
  logic [7:0][31:0]  product_carry_q;
  logic [7:0][63:0]  product;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (tap_valid_q[2]),
    .test_enable (scan_enable),
    .gclk        (product_gclk)
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int part = 0; part < 2; part++) begin
        product[2*lane+part] = arithmetic_pkg::product_pair(history_q[32*lane+16*part +: 16], coef_q[16*lane +: 16]);
      end
    end
  end

  always_ff @(posedge product_gclk) begin
    for (int index = 0; index < 8; index++) begin
      product_sum_q[index]   <= product[index][31:0];
      product_carry_q[index] <= product[index][63:32];
    end
  end

  // ==========================================================================
  // Carry-save sums
  // ==========================================================================

  logic        sum_gclk;
  logic [1:0][39:0] sum_q;
  logic [1:0][39:0] carry_q;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (tap_valid_q[3]),
    .test_enable (scan_enable),
    .gclk        (sum_gclk)
  );

  // Four pairs and the row bias per part, reduced to two in four levels.
  // PRODUCT_BIAS removes the 2^31 - 2^16 that each pair carries.
  localparam logic [39:0] PRODUCT_BIAS = 40'hFE_0004_0000;

  logic [39:0] term       [2][8];
  logic [79:0] level1_a   [2];
  logic [79:0] level1_b   [2];
  logic [79:0] level1_c   [2];
  logic [79:0] level2_a   [2];
  logic [79:0] level2_b   [2];
  logic [79:0] level3     [2];
  logic [79:0] level4     [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int lane = 0; lane < 4; lane++) begin
        term[part][2*lane]   = 40'(product_sum_q[2*lane+part]);
        term[part][2*lane+1] = 40'(product_carry_q[2*lane+part]);
      end
      level1_a[part] = arithmetic_pkg::compress(term[part][0], term[part][1], term[part][2]);
      level1_b[part] = arithmetic_pkg::compress(term[part][3], term[part][4], term[part][5]);
      level1_c[part] = arithmetic_pkg::compress(term[part][6], term[part][7], PRODUCT_BIAS);
      level2_a[part] = arithmetic_pkg::compress(level1_a[part][39:0], level1_a[part][79:40], level1_b[part][39:0]);
      level2_b[part] = arithmetic_pkg::compress(level1_b[part][79:40], level1_c[part][39:0], level1_c[part][79:40]);
      level3[part]   = arithmetic_pkg::compress(level2_a[part][39:0], level2_a[part][79:40], level2_b[part][39:0]);
      level4[part]   = arithmetic_pkg::compress(level3[part][39:0], level3[part][79:40], level2_b[part][79:40]);
    end
  end

  always_ff @(posedge sum_gclk) begin
    for (int part = 0; part < 2; part++) begin
      sum_q[part]   <= level4[part][39:0];
      carry_q[part] <= level4[part][79:40];
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic        accumulator_gclk;
  logic [1:0][39:0] accumulator_q;
  logic [79:0] merge         [2];

  clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (tap_valid_q[4]),
    .test_enable (scan_enable),
    .gclk        (accumulator_gclk)
  );

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      merge[part] = arithmetic_pkg::compress(tap_first_q[4] ? 40'd0 : accumulator_q[part], sum_q[part], carry_q[part]);
    end
  end

  always_ff @(posedge accumulator_gclk) begin
    for (int part = 0; part < 2; part++) begin
      accumulator_q[part] <= merge[part][39:0] + merge[part][79:40];
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // At most two jobs are started and not yet taken, so two entries of job
  // and result data never overflow.
  logic [1:0]       job_entry_valid_q;
  logic [1:0][4:0]  job_entry_chan_q;
  logic [1:0]       job_entry_proto_q;
  logic             job_write_q;
  logic             job_read_q;
  logic [1:0]       result_count_q;
  logic             result_write_q;
  logic             result_read_q;
  logic [1:0][24:0] result_i_q;
  logic [1:0][24:0] result_q_q;
  logic             take;

  assign take = nb_valid && nb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      job_entry_valid_q <= 2'b00;
      job_write_q       <= 1'b0;
      job_read_q        <= 1'b0;
      result_count_q    <= 2'd0;
      result_write_q    <= 1'b0;
      result_read_q     <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (job_valid && job_write_q == 1'(entry)) begin
          job_entry_valid_q[entry] <= 1'b1;
        end else if (take && job_read_q == 1'(entry)) begin
          job_entry_valid_q[entry] <= 1'b0;
        end
      end
      if (job_valid) begin
        job_write_q <= !job_write_q;
      end
      if (take) begin
        job_read_q    <= !job_read_q;
        result_read_q <= !result_read_q;
      end
      if (tap_last_q[5]) begin
        result_write_q <= !result_write_q;
      end
      result_count_q <= result_count_q + 2'(tap_last_q[5]) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_entry_chan_q[job_write_q]  <= job_chan;
      job_entry_proto_q[job_write_q] <= job_proto;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_last_q[5]) begin
      result_i_q[result_write_q] <= accumulator_q[0][39:15];
      result_q_q[result_write_q] <= accumulator_q[1][39:15];
    end
  end

  assign nb_valid = result_count_q != 2'd0;
  assign nb_chan  = job_entry_chan_q[job_read_q];
  assign nb_proto = job_entry_proto_q[job_read_q];
  assign nb_i     = result_i_q[result_read_q];
  assign nb_q     = result_q_q[result_read_q];

  assign slot_free = !(&job_entry_valid_q);

  always_comb begin
    proto_active = 2'b00;
    for (int entry = 0; entry < 2; entry++) begin
      if (job_entry_valid_q[entry]) begin
        proto_active[job_entry_proto_q[entry]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // History word arrives with its coefficient word
  assert property (@(posedge clk) disable iff (!rst_n_q)
    tap_valid_q1 == (west_valid || east_valid))
    else $error("history word and coefficient word out of step");

  // One bus half at a time
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(west_valid && east_valid))
    else $error("history words from both bus halves in one cycle");

  // Job start only with a free result slot
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(job_valid && &job_entry_valid_q))
    else $error("job started with both result slots in use");

  // Coefficient sequences do not overlap
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(pending_fire && sequence_active_q))
    else $error("coefficient sequence started while one runs");

  // Result held while not taken
  logic        stalled_q;
  logic [54:0] stalled_result_q;

  always_ff @(posedge clk) begin
    stalled_q        <= rst_n_q && nb_valid && !nb_ready;
    stalled_result_q <= {nb_chan, nb_i, nb_q};
  end

  assert property (@(posedge clk) disable iff (!rst_n_q)
    !stalled_q || (nb_valid && {nb_chan, nb_i, nb_q} == stalled_result_q))
    else $error("narrowband result changed before it was taken");

endmodule
