// ============================================================================
// gain_loop.sv : AGC, detector and squelch with state macros
// ============================================================================

module gain_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init,
  input  logic [7:0]   init_addr,
  input  logic         scan_enable,

  input  logic         nb_valid,
  input  logic [4:0]   nb_chan,
  input  logic         nb_proto,
  input  logic [24:0]  nb_i,
  input  logic [24:0]  nb_q,
  output logic         nb_ready,

  output logic         zb_valid,
  output logic [4:0]   zb_chan,
  output logic         zb_proto,
  output logic [15:0]  zb_i,
  output logic [15:0]  zb_q,
  input  logic         zb_ready,

  input  logic         cfg_agc_en,
  input  logic         cfg_sq_en,
  input  logic [15:0]  cfg_agc_ref,
  input  logic [3:0]   cfg_attack,
  input  logic [3:0]   cfg_decay,
  input  logic [3:0]   cfg_detect,
  input  logic [15:0]  cfg_floor,
  input  logic [15:0]  cfg_ceiling,
  input  logic [23:0]  cfg_sq_open,
  input  logic [23:0]  cfg_sq_close,
  input  logic [15:0]  cfg_sq_hang,

  input  logic         sto_req,
  input  logic [4:0]   sto_addr,
  output logic         sto_ack,
  output logic [91:0]  sto_rdata,

  output logic [1:0]   gain_proto_busy
);

  // ---------------------------------------------------------------------------
  // Local reset and initialization copy
  // ---------------------------------------------------------------------------

  // u_reset_core sits at the west end of the strip, so its outputs are
  // registered here beside the logic they control. Every unit takes exactly
  // one such stage, which keeps reset release and initialization in step.
  logic       rst_n_q;
  logic       init_q;
  logic [7:0] init_addr_q;

  always_ff @(posedge clk) begin
    rst_n_q     <= rst_n;
    init_q      <= init;
    init_addr_q <= init_addr;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    SAMPLE_READ,
    SAMPLE_WAIT,
    SCALE,
    SUM,
    SATURATE_I,
    SATURATE_Q,
    MEASURE,
    UPDATE,
    WRITE_BACK,
    STATE_READ,
    STATE_WAIT
  } step_t;

  step_t step;
  step_t step_next;

  logic  accept;
  logic  sample_active;
  logic  zb_done;

  assign accept  = nb_valid && nb_ready;
  assign zb_done = zb_valid && zb_ready;

  // The next sample is taken only after the previous one has left on zb_*,
  // so a state read never overtakes the write of the sample before it.
  always_comb begin
    step_next = step;
    case (step)
      IDLE: begin
        if (accept) begin
          step_next = SAMPLE_READ;
        end else if (sto_req && !sto_ack && !init_q) begin
          step_next = STATE_READ;
        end
      end
      SAMPLE_READ: step_next = SAMPLE_WAIT;
      SAMPLE_WAIT: step_next = SCALE;
      SCALE:       step_next = SUM;
      SUM:         step_next = SATURATE_I;
      SATURATE_I:  step_next = SATURATE_Q;
      SATURATE_Q:  step_next = MEASURE;
      MEASURE:     step_next = UPDATE;
      UPDATE:      step_next = WRITE_BACK;
      WRITE_BACK:  step_next = IDLE;
      STATE_READ:  step_next = STATE_WAIT;
      STATE_WAIT:  step_next = IDLE;
      default:     step_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      step          <= IDLE;
      nb_ready      <= 1'b0;
      sample_active <= 1'b0;
      zb_valid      <= 1'b0;
      sto_ack       <= 1'b0;
    end else begin
      step     <= step_next;
      nb_ready <= !init_q && step_next == IDLE && !sto_req && !sample_active;

      if (accept) begin
        sample_active <= 1'b1;
      end else if (zb_done) begin
        sample_active <= 1'b0;
      end

      if (step == UPDATE) begin
        zb_valid <= 1'b1;
      end else if (zb_done) begin
        zb_valid <= 1'b0;
      end

      sto_ack <= step == STATE_WAIT;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample capture
  // ---------------------------------------------------------------------------

  logic               sample_clk;
  logic signed [24:0] sample_i_q;
  logic signed [24:0] sample_q_q;
  logic [4:0]         chan_q;
  logic               proto_q;
  logic [4:0]         sto_addr_q;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i_q <= nb_i;
    sample_q_q <= nb_q;
    chan_q     <= nb_chan;
    proto_q    <= nb_proto;
  end

  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      sto_addr_q <= sto_addr;
    end
  end

  assign zb_chan  = chan_q;
  assign zb_proto = proto_q;

  assign gain_proto_busy[0] = sample_active && !proto_q;
  assign gain_proto_busy[1] = sample_active && proto_q;

  // ---------------------------------------------------------------------------
  // Peak input level
  // ---------------------------------------------------------------------------

  logic [24:0] magnitude_i;
  logic [24:0] magnitude_q;
  logic [24:0] magnitude_peak;
  logic [23:0] level_q;

  assign magnitude_i    = sample_i_q[24] ? 25'(-sample_i_q) : 25'(sample_i_q);
  assign magnitude_q    = sample_q_q[24] ? 25'(-sample_q_q) : 25'(sample_q_q);
  assign magnitude_peak = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;

  always_ff @(posedge clk) begin
    if (step == SAMPLE_READ) begin
      level_q <= magnitude_peak[24] ? 24'hFF_FFFF : magnitude_peak[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // State macros
  // ---------------------------------------------------------------------------

  localparam logic [91:0] RESET_STATE = 92'h1000;

  logic        state_ce;
  logic        state_we;
  logic [4:0]  state_addr;
  logic [91:0] state_wdata;
  logic        state_ce_n;
  logic        state_we_n;
  logic [4:0]  state_addr_n;
  logic [91:0] state_wdata_n;
  logic [45:0] state_rdata0;
  logic [45:0] state_rdata1;

  logic [15:0] gain_next_q;
  logic [31:0] detect_next_q;
  logic [15:0] hang_next_q;
  logic        open_next_q;

  // Only addresses 0 to 31 of the initialization sweep exist here
  always_comb begin
    state_ce    = 1'b0;
    state_we    = 1'b0;
    state_addr  = chan_q;
    state_wdata = {27'd0, open_next_q, hang_next_q, detect_next_q, gain_next_q};
    if (init_q) begin
      state_ce    = init_addr_q[7:5] == 3'd0;
      state_we    = 1'b1;
      state_addr  = init_addr_q[4:0];
      state_wdata = RESET_STATE;
    end else if (step == SAMPLE_READ) begin
      state_ce = 1'b1;
    end else if (step == WRITE_BACK) begin
      state_ce = 1'b1;
      state_we = 1'b1;
    end else if (step == STATE_READ) begin
      state_ce   = 1'b1;
      state_addr = sto_addr_q;
    end
  end

  always_ff @(negedge clk) begin
    state_ce_n    <= state_ce;
    state_we_n    <= state_we;
    state_addr_n  <= state_addr;
    state_wdata_n <= state_wdata;
  end

  sram_32x46 u_state0 (
    .clk   (clk),
    .ce    (state_ce_n),
    .we    (state_we_n),
    .addr  (state_addr_n),
    .wdata (state_wdata_n[45:0]),
    .rdata (state_rdata0)
  );

  sram_32x46 u_state1 (
    .clk   (clk),
    .ce    (state_ce_n),
    .we    (state_we_n),
    .addr  (state_addr_n),
    .wdata (state_wdata_n[91:46]),
    .rdata (state_rdata1)
  );

  // ---------------------------------------------------------------------------
  // State capture
  // ---------------------------------------------------------------------------

  logic        state_clk;
  logic [91:0] state_word_q;
  logic [15:0] gain_q;
  logic [31:0] detect_q;
  logic [15:0] hang_q;
  logic        open_q;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (step == SAMPLE_WAIT || step == STATE_WAIT),
    .test_enable (scan_enable),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_word_q <= {state_rdata1, state_rdata0};
  end

  assign gain_q    = state_word_q[15:0];
  assign detect_q  = state_word_q[47:16];
  assign hang_q    = state_word_q[63:48];
  assign open_q    = state_word_q[64];
  assign sto_rdata = state_word_q;

  // ---------------------------------------------------------------------------
  // Gain scaling
  // ---------------------------------------------------------------------------

  logic               slice_clk;
  logic               product_clk;
  logic signed [24:0] multiplicand;
  logic signed [28:0] slice_q [4];
  logic signed [40:0] product_q;

  // One multiplier serves both rails, I in SCALE and Q in SUM
  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (step == SCALE || step == SUM),
    .test_enable (scan_enable),
    .gclk        (slice_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (step == SUM || step == SATURATE_I),
    .test_enable (scan_enable),
    .gclk        (product_clk)
  );

  // The rail select is decoded a cycle early, so the state decode and its
  // fanout stay out of the multiplier's input path.
  logic rail_q_select;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rail_q_select <= 1'b0;
    end else begin
      rail_q_select <= step_next == SUM;
    end
  end

  assign multiplicand = rail_q_select ? sample_q_q : sample_i_q;

  // Four 25x4 slices of the gain
  always_ff @(posedge slice_clk) begin
    for (int k = 0; k < 4; k++) begin
      slice_q[k] <= multiplicand * $signed({1'b0, gain_q[4*k +: 4]});
    end
  end

  always_ff @(posedge product_clk) begin
    product_q <= 41'(slice_q[0])
               + (41'(slice_q[1]) <<< 4)
               + (41'(slice_q[2]) <<< 8)
               + (41'(slice_q[3]) <<< 12);
  end

  // ---------------------------------------------------------------------------
  // Scaled sample
  // ---------------------------------------------------------------------------

  function automatic logic signed [15:0] saturate16(input logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -29'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [28:0] scaled;
  logic signed [15:0] z_i_q;
  logic signed [15:0] z_q_q;

  // Rounding point, truncation
  assign scaled = 29'(product_q >>> 12);

  always_ff @(posedge clk) begin
    if (step == SATURATE_I) begin
      z_i_q <= saturate16(scaled);
    end
    if (step == SATURATE_Q) begin
      z_q_q <= saturate16(scaled);
    end
  end

  // ---------------------------------------------------------------------------
  // Detector
  // ---------------------------------------------------------------------------

  logic signed [32:0] detect_diff_q;
  logic [3:0]         detect_shift_q;
  logic [31:0]        detect_step;

  // DETECT is latched in the step that reads ATTACK and DECAY, so one sample
  // sees a single version of AGC_SHIFT.
  always_ff @(posedge clk) begin
    if (step == SCALE) begin
      detect_diff_q  <= $signed({1'b0, level_q, 8'd0}) - $signed({1'b0, detect_q});
      detect_shift_q <= cfg_detect;
    end
  end

  assign detect_step = 32'(detect_diff_q >>> detect_shift_q);

  always_ff @(posedge clk) begin
    if (step == SUM) begin
      detect_next_q <= detect_q + detect_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Squelch
  // ---------------------------------------------------------------------------

  logic [23:0] detect_level;

  assign detect_level = detect_next_q[31:8];

  always_ff @(posedge clk) begin
    if (step == SATURATE_I) begin
      if (detect_level >= cfg_sq_open) begin
        open_next_q <= 1'b1;
        hang_next_q <= cfg_sq_hang;
      end else if (open_q && detect_level >= cfg_sq_close) begin
        open_next_q <= 1'b1;
        hang_next_q <= cfg_sq_hang;
      end else if (open_q && hang_q != 16'd0) begin
        open_next_q <= 1'b1;
        hang_next_q <= hang_q - 16'd1;
      end else begin
        open_next_q <= 1'b0;
        hang_next_q <= 16'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gain update
  // ---------------------------------------------------------------------------

  logic [16:0] peak_z;
  logic [17:0] attack_gain;
  logic [17:0] decay_gain;
  logic [17:0] attack_gain_q;
  logic [17:0] decay_gain_q;
  logic        over_reference_q;
  logic [17:0] target_gain;
  logic [17:0] ceiling_gain;
  logic [15:0] gain_next;

  // |-32768| is 32768, so the magnitude is 17 bits wide
  function automatic logic [16:0] magnitude17(input logic signed [15:0] value);
    return value[15] ? {1'b0, 16'(-value)} : {1'b0, value};
  endfunction

  assign peak_z = (magnitude17(z_i_q) > magnitude17(z_q_q)) ? magnitude17(z_i_q) : magnitude17(z_q_q);

  always_comb begin
    attack_gain = {2'b00, gain_q} - {2'b00, gain_q >> cfg_attack};
    decay_gain  = {2'b00, gain_q} + {2'b00, gain_q >> cfg_decay} + 18'd1;

    target_gain = over_reference_q ? attack_gain_q : decay_gain_q;

    if (target_gain > {2'b00, cfg_ceiling}) begin
      ceiling_gain = {2'b00, cfg_ceiling};
    end else begin
      ceiling_gain = target_gain;
    end

    if (ceiling_gain < {2'b00, cfg_floor}) begin
      gain_next = cfg_floor;
    end else begin
      gain_next = ceiling_gain[15:0];
    end

    if (!cfg_agc_en) begin
      gain_next = gain_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step == SCALE) begin
      attack_gain_q <= attack_gain;
      decay_gain_q  <= decay_gain;
    end

    if (step == MEASURE) begin
      over_reference_q <= peak_z > {1'b0, cfg_agc_ref};
    end

    if (step == UPDATE) begin
      gain_next_q <= gain_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Squelched output
  // ---------------------------------------------------------------------------

  // SQ_EN is read in the same step as AGC_EN, since both sit in CTRL
  always_ff @(posedge clk) begin
    if (step == UPDATE) begin
      if (open_next_q || !cfg_sq_en) begin
        zb_i <= z_i_q;
        zb_q <= z_q_q;
      end else begin
        zb_i <= 16'd0;
        zb_q <= 16'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic        write_due;
  logic        last_valid;
  logic [4:0]  last_chan;
  logic [15:0] last_gain;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_due  <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (step == SAMPLE_READ) begin
        write_due <= 1'b1;
      end else if (step == WRITE_BACK) begin
        write_due  <= 1'b0;
        last_valid <= 1'b1;
      end
    end

    if (step == WRITE_BACK) begin
      last_chan <= chan_q;
      last_gain <= gain_next_q;
    end
  end

  // State read only after the previous write
  assert property (@(posedge clk)
    !rst_n_q || !(step == SAMPLE_READ || step == STATE_READ) || !write_due)
    else $error("state read issued before the previous sample was written back");

  // Next sample of a channel sees its new gain
  assert property (@(posedge clk)
    !rst_n_q || step != SCALE || !last_valid || chan_q != last_chan || gain_q == last_gain)
    else $error("sample scaled with a gain older than the one last written");

  // One sample at a time
  assert property (@(posedge clk)
    !rst_n_q || !accept || !sample_active)
    else $error("sample accepted while another is in the gain loop");

  // zb_* held until taken
  assert property (@(posedge clk)
    !rst_n_q || !zb_valid || step == WRITE_BACK || step == IDLE
    || step == STATE_READ || step == STATE_WAIT)
    else $error("zb_valid raised while the sample is still being computed");

endmodule
