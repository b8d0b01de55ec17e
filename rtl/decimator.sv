// ============================================================================
// decimator.sv : decimating tap array with coefficient memory
// ============================================================================

module decimator
  import arequipa_pkg::*;
(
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

  // One tap cycle a clock for JOB_CYCLES clocks. A word is read in the
  // cycles that need one, up to LAST_READ_CYCLE.
  logic       sequence_active_q;
  logic [7:0] sequence_cycle_q;
  logic [1:0] sequence_position_q;
  logic [7:0] sequence_addr_q;
  logic       sequence_last;
  logic       tap_read;
  logic [1:0] tap_position;
  logic [7:0] coef_addr;

  assign coef_read     = pending_fire || sequence_active_q;
  assign tap_position  = pending_fire ? 2'd0 : sequence_position_q;
  assign sequence_last = sequence_active_q && sequence_cycle_q == 8'(JOB_CYCLES - 1);
  assign tap_read      = pending_fire
                      || (sequence_active_q && reads_word(sequence_position_q)
                          && sequence_cycle_q <= 8'(LAST_READ_CYCLE));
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
      sequence_cycle_q    <= 8'd1;
      sequence_position_q <= 2'(TAPS_PER_CYCLE);
    end else if (sequence_active_q) begin
      sequence_cycle_q    <= sequence_cycle_q + 8'd1;
      sequence_position_q <= sequence_position_q + 2'(TAPS_PER_CYCLE);
    end
  end

  always_ff @(posedge clk) begin
    if (tap_read) begin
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
    coef_ce_n    <= tap_read || dco_go;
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

  // Stage 1 macro read, 2 word registers, 3 window, 4 product pairs,
  // 5 carry-save sums, 6 accumulators
  logic       macro_read_q;
  logic       word_read_q;
  logic       tap_valid_q1;
  logic       tap_first_q1;
  logic       tap_last_q1;
  logic [5:2] tap_valid_q;
  logic [5:2] tap_first_q;
  logic [6:2] tap_last_q;
  logic [1:0] tap_position_q1;
  logic [2:0] window_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      macro_read_q <= 1'b0;
      word_read_q  <= 1'b0;
      tap_valid_q1 <= 1'b0;
      tap_last_q1  <= 1'b0;
      tap_valid_q  <= '0;
      tap_last_q   <= '0;
    end else begin
      macro_read_q <= tap_read || dco_go;
      word_read_q  <= tap_read;
      tap_valid_q1 <= coef_read;
      tap_last_q1  <= sequence_last;
      tap_valid_q  <= {tap_valid_q[4:2], tap_valid_q1};
      tap_last_q   <= {tap_last_q[5:2], tap_last_q1};
    end
  end

  always_ff @(posedge clk) begin
    tap_first_q1    <= pending_fire;
    tap_first_q     <= {tap_first_q[4:2], tap_first_q1};
    tap_position_q1 <= tap_position;
    window_start_q  <= window_start(tap_position_q1, word_read_q);
  end

  // ==========================================================================
  // Word registers
  // ==========================================================================

  // Each array keeps the word before the newest one, since a tap cycle can
  // take lanes from both.
  logic         history_gclk;
  logic         coef_gclk;
  logic         coef_prev_gclk;
  logic [127:0] history_q;
  logic [127:0] history_prev_q;
  logic [63:0]  coef_q;
  logic [63:0]  coef_prev_q;

  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (west_valid || east_valid),
    .test_enable (scan_enable),
    .gclk        (history_gclk)
  );

  always_ff @(posedge history_gclk) begin
    history_q      <= west_valid ? west_data : east_data;
    history_prev_q <= history_q;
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

  clock_gate u_gate_coef_prev (
    .clk         (clk),
    .enable      (word_read_q),
    .test_enable (scan_enable),
    .gclk        (coef_prev_gclk)
  );

  always_ff @(posedge coef_prev_gclk) begin
    coef_prev_q <= coef_q;
  end

  assign dco_rdata = coef_q;

  // ==========================================================================
  // Window
  // ==========================================================================

  // Lanes above the newest word read zero and fill the empty slot of a
  // job's last tap cycle.
  localparam int WINDOW_LANES = 2 * LANES + TAPS_PER_CYCLE - 1;

  logic                            window_gclk;
  logic [WINDOW_LANES-1:0][31:0]   history_lanes;
  logic [WINDOW_LANES-1:0][15:0]   coef_lanes;
  logic [TAPS_PER_CYCLE-1:0][31:0] history_window_q;
  logic [TAPS_PER_CYCLE-1:0][15:0] coef_window_q;

  always_comb begin
    history_lanes = '0;
    coef_lanes    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      history_lanes[lane]         = history_prev_q[32*lane +: 32];
      history_lanes[LANES + lane] = history_q[32*lane +: 32];
      coef_lanes[lane]            = coef_prev_q[16*lane +: 16];
      coef_lanes[LANES + lane]    = coef_q[16*lane +: 16];
    end
  end

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (tap_valid_q[2]),
    .test_enable (scan_enable),
    .gclk        (window_gclk)
  );

  always_ff @(posedge window_gclk) begin
    for (int tap = 0; tap < TAPS_PER_CYCLE; tap++) begin
      history_window_q[tap] <= history_lanes[int'(window_start_q) + tap];
      coef_window_q[tap]    <= coef_lanes[int'(window_start_q) + tap];
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each product leaves this stage as a carry-save pair. Its carry
  // propagation waits for the accumulator's adder.
  localparam int PRODUCTS = 2 * TAPS_PER_CYCLE;

  logic                      product_gclk;
  logic [PRODUCTS-1:0][31:0] product_sum_q;
  logic [PRODUCTS-1:0][31:0] product_carry_q;
  logic [PRODUCTS-1:0][63:0] product;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (tap_valid_q[3]),
    .test_enable (scan_enable),
    .gclk        (product_gclk)
  );

  always_comb begin
    for (int tap = 0; tap < TAPS_PER_CYCLE; tap++) begin
      for (int part = 0; part < 2; part++) begin
        product[2*tap+part] = arithmetic_pkg::product_pair(history_window_q[tap][16*part +: 16], coef_window_q[tap]);
      end
    end
  end

  always_ff @(posedge product_gclk) begin
    for (int index = 0; index < PRODUCTS; index++) begin
      product_sum_q[index]   <= product[index][31:0];
      product_carry_q[index] <= product[index][63:32];
    end
  end

  // ==========================================================================
  // Carry-save sums
  // ==========================================================================

  // The pairs of each part and PRODUCT_BIAS, which removes the 2^31 - 2^16
  // that each pair carries
  logic                  sum_gclk;
  logic [1:0][39:0]      sum_q;
  logic [1:0][39:0]      carry_q;
  logic [1:0][6:0][39:0] rows;
  logic [1:0][79:0]      reduced;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (tap_valid_q[4]),
    .test_enable (scan_enable),
    .gclk        (sum_gclk)
  );

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int tap = 0; tap < TAPS_PER_CYCLE; tap++) begin
        rows[part][2*tap]   = 40'(product_sum_q[2*tap+part]);
        rows[part][2*tap+1] = 40'(product_carry_q[2*tap+part]);
      end
      rows[part][2*TAPS_PER_CYCLE] = arithmetic_pkg::PRODUCT_BIAS;
      reduced[part] = arithmetic_pkg::sum_products(rows[part]);
    end
  end

  always_ff @(posedge sum_gclk) begin
    for (int part = 0; part < 2; part++) begin
      sum_q[part]   <= reduced[part][39:0];
      carry_q[part] <= reduced[part][79:40];
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic             accumulator_gclk;
  logic [1:0][39:0] accumulator_q;
  logic [79:0]      merge [2];

  clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (tap_valid_q[5]),
    .test_enable (scan_enable),
    .gclk        (accumulator_gclk)
  );

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      merge[part] = arithmetic_pkg::compress(tap_first_q[5] ? 40'd0 : accumulator_q[part], sum_q[part], carry_q[part]);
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
      if (tap_last_q[6]) begin
        result_write_q <= !result_write_q;
      end
      result_count_q <= result_count_q + 2'(tap_last_q[6]) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_entry_chan_q[job_write_q]  <= job_chan;
      job_entry_proto_q[job_write_q] <= job_proto;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_last_q[6]) begin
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
    word_read_q == (west_valid || east_valid))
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
