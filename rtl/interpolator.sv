// ============================================================================
// interpolator.sv : interpolating tap array and combiner stream
// ============================================================================

module interpolator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init,
  input  logic [7:0]   init_addr,
  input  logic         scan_enable,

  input  logic         zb_valid,
  input  logic [4:0]   zb_chan,
  input  logic         zb_proto,
  input  logic [15:0]  zb_i,
  input  logic [15:0]  zb_q,
  output logic         zb_ready,

  input  logic         frame_tick,

  output logic         out_valid,
  output logic [4:0]   out_chan,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,
  input  logic         out_ready,

  input  logic         ico_req,
  input  logic         ico_we,
  input  logic [7:0]   ico_addr,
  input  logic [63:0]  ico_wdata,
  output logic         ico_ack,
  output logic [63:0]  ico_rdata,

  output logic [1:0]   int_proto_busy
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
  // Slot kinds
  // ---------------------------------------------------------------------------

  // A slot is one array cycle. Coefficient reads happen in the issue slot and
  // history reads two cycles later, because each history word needs the
  // coefficient word after the one read with it.
  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_OUTPUT,
    SLOT_COEF,
    SLOT_HIST_READ,
    SLOT_HIST_WRITE
  } slot_t;

  // ---------------------------------------------------------------------------
  // Channel state
  // ---------------------------------------------------------------------------

  logic [4:0]  newest_q  [32];
  logic [4:0]  pending_q [32];
  logic [31:0] credit_q;
  logic [31:0] proto_q;
  logic [31:0] pending_any;
  logic [31:0] sample_waiting;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      pending_any[c]    = pending_q[c] != 5'd0;
      sample_waiting[c] = zb_valid && zb_chan == 5'(c);
    end
  end

  // ---------------------------------------------------------------------------
  // Sample input
  // ---------------------------------------------------------------------------

  logic        held_valid;
  logic        held_issued;
  logic [4:0]  held_chan;
  logic        held_proto;
  logic [31:0] held_sample;
  logic        zb_accept;

  assign zb_ready  = !init_q && !held_valid && !pending_any[zb_chan];
  assign zb_accept = zb_valid && zb_ready;

  always_ff @(posedge clk) begin
    if (zb_accept) begin
      held_chan   <= zb_chan;
      held_proto  <= zb_proto;
      held_sample <= {zb_q, zb_i};
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin choice
  // ---------------------------------------------------------------------------

  logic [31:0] eligible;
  logic [31:0] eligible_upper;
  logic [31:0] eligible_pick;
  logic [31:0] eligible_first;
  logic [4:0]  choice_index;
  logic [4:0]  last_served_q;
  logic [4:0]  choice_q;
  logic        choice_valid_q;

  // A channel without credit may still go when its next sample waits, so
  // that the sample can be taken once the old phases are out. That channel
  // goes first, because u_gain and the decimator behind it stop until the
  // sample is taken.
  logic [31:0] eligible_waiting;

  assign eligible         = pending_any & (credit_q | sample_waiting);
  assign eligible_waiting = pending_any & sample_waiting;
  assign eligible_upper   = eligible & ~((32'd2 << last_served_q) - 32'd1);
  assign eligible_pick    = (eligible_waiting != 32'd0) ? eligible_waiting
                          : (eligible_upper != 32'd0)   ? eligible_upper
                          : eligible;
  assign eligible_first = eligible_pick & (~eligible_pick + 32'd1);

  always_comb begin
    choice_index = 5'd0;
    for (int c = 0; c < 32; c++) begin
      if (eligible_first[c]) begin
        choice_index = choice_index | 5'(c);
      end
    end
  end

  // The choice is one cycle old when used. Nothing that clears eligibility
  // can happen in that cycle, since only a start spends credit or phases.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      choice_valid_q <= 1'b0;
    end else begin
      choice_valid_q <= eligible != 32'd0;
    end
    choice_q <= choice_index;
  end

  // ---------------------------------------------------------------------------
  // Slot issue
  // ---------------------------------------------------------------------------

  slot_t       issue_kind;
  logic [2:0]  issue_word;
  logic [4:0]  issue_chan;
  logic        issue_proto;
  logic [3:0]  issue_phase;
  logic [4:0]  issue_index;

  slot_t       fetch_kind;
  logic [2:0]  fetch_word;
  logic [4:0]  fetch_chan;
  logic [4:0]  fetch_index;

  slot_t       read_kind;
  logic [2:0]  read_word;
  logic [4:0]  read_chan;
  logic [4:0]  read_index;

  logic        rotate_valid;
  logic        rotate_first;
  logic        rotate_last;
  logic [1:0]  rotate_lane;
  logic [4:0]  rotate_chan;

  logic        multiply_valid;
  logic        multiply_first;
  logic        multiply_last;
  logic [4:0]  multiply_chan;

  logic        compress_valid;
  logic        compress_first;
  logic        compress_last;
  logic [4:0]  compress_chan;

  logic        acc_valid;
  logic        acc_first;
  logic        acc_last;
  logic [4:0]  acc_chan;

  logic        result_valid;
  logic [4:0]  result_chan;

  slot_t       issue_kind_next;
  logic [2:0]  issue_word_next;
  logic [4:0]  issue_chan_next;
  logic        issue_proto_next;
  logic [3:0]  issue_phase_next;
  logic [4:0]  issue_index_next;

  logic        ico_busy;
  logic [1:0]  outstanding;
  logic        output_start;
  logic        output_taken;

  always_comb begin
    issue_kind_next  = SLOT_NONE;
    issue_word_next  = 3'd0;
    issue_chan_next  = issue_chan;
    issue_proto_next = issue_proto;
    issue_phase_next = issue_phase;
    issue_index_next = issue_index;
    output_start     = 1'b0;

    if (issue_kind == SLOT_OUTPUT && issue_word != 3'd7) begin
      issue_kind_next = SLOT_OUTPUT;
      issue_word_next = issue_word + 3'd1;
    end else if (issue_kind == SLOT_HIST_READ) begin
      issue_kind_next = SLOT_HIST_WRITE;
    end else if (init_q) begin
      issue_kind_next = SLOT_NONE;
    end else if (ico_req && !ico_busy) begin
      issue_kind_next = SLOT_COEF;
    end else if (held_valid && !held_issued) begin
      issue_kind_next  = SLOT_HIST_READ;
      issue_chan_next  = held_chan;
      issue_index_next = newest_q[held_chan] + 5'd1;
    end else if (choice_valid_q && outstanding != 2'd3) begin
      issue_kind_next  = SLOT_OUTPUT;
      issue_chan_next  = choice_q;
      issue_proto_next = proto_q[choice_q];
      issue_phase_next = 4'(5'd16 - pending_q[choice_q]);
      issue_index_next = newest_q[choice_q];
      output_start     = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      issue_kind <= SLOT_NONE;
    end else begin
      issue_kind <= issue_kind_next;
    end
    issue_word  <= issue_word_next;
    issue_chan  <= issue_chan_next;
    issue_proto <= issue_proto_next;
    issue_phase <= issue_phase_next;
    issue_index <= issue_index_next;
  end

  // ---------------------------------------------------------------------------
  // Channel state update
  // ---------------------------------------------------------------------------

  logic hist_write_issue;

  assign hist_write_issue = issue_kind == SLOT_HIST_READ;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int c = 0; c < 32; c++) begin
        newest_q[c]  <= 5'd31;
        pending_q[c] <= 5'd0;
      end
      credit_q      <= 32'd0;
      last_served_q <= 5'd31;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (output_start && choice_q == 5'(c)) begin
          pending_q[c] <= pending_q[c] - 5'd1;
        end else if (hist_write_issue && issue_chan == 5'(c)) begin
          pending_q[c] <= 5'd16;
          newest_q[c]  <= issue_index;
        end

        if (frame_tick) begin
          credit_q[c] <= 1'b1;
        end else if (output_start && choice_q == 5'(c)) begin
          credit_q[c] <= 1'b0;
        end
      end

      if (output_start) begin
        last_served_q <= choice_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      if (hist_write_issue && issue_chan == 5'(c)) begin
        proto_q[c] <= held_proto;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      held_valid  <= 1'b0;
      held_issued <= 1'b0;
    end else if (zb_accept) begin
      held_valid  <= 1'b1;
      held_issued <= 1'b0;
    end else begin
      if (issue_kind_next == SLOT_HIST_READ) begin
        held_issued <= 1'b1;
      end
      if (read_kind == SLOT_HIST_WRITE) begin
        held_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient request capture
  // ---------------------------------------------------------------------------

  logic        request_clk;
  logic        request_we_q;
  logic [7:0]  request_addr_q;
  logic [63:0] request_wdata_q;

  // The request is held stable while ico_req is high, so the copy taken in
  // the cycle of the decision is the one used in the slot.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ico_req),
    .test_enable (scan_enable),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we_q    <= ico_we;
    request_addr_q  <= ico_addr;
    request_wdata_q <= ico_wdata;
  end

  // ---------------------------------------------------------------------------
  // Coefficient macro
  // ---------------------------------------------------------------------------

  logic        coef_ce;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic        coef_ce_n;
  logic        coef_we_n;
  logic [7:0]  coef_addr_n;
  logic [63:0] coef_wdata_n;
  logic [63:0] coef_rdata;

  assign coef_ce   = issue_kind == SLOT_OUTPUT || issue_kind == SLOT_COEF;
  assign coef_we   = issue_kind == SLOT_COEF && request_we_q;
  assign coef_addr = (issue_kind == SLOT_COEF) ? request_addr_q : {issue_proto, issue_phase, issue_word};

  always_ff @(negedge clk) begin
    coef_ce_n    <= coef_ce;
    coef_we_n    <= coef_we;
    coef_addr_n  <= coef_addr;
    coef_wdata_n <= request_wdata_q;
  end

  sram_256x64 u_coef (
    .clk   (clk),
    .ce    (coef_ce_n),
    .we    (coef_we_n),
    .addr  (coef_addr_n),
    .wdata (coef_wdata_n),
    .rdata (coef_rdata)
  );

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fetch_kind     <= SLOT_NONE;
      read_kind      <= SLOT_NONE;
      rotate_valid   <= 1'b0;
      multiply_valid <= 1'b0;
      compress_valid <= 1'b0;
      acc_valid      <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      fetch_kind     <= issue_kind;
      read_kind      <= fetch_kind;
      rotate_valid   <= read_kind == SLOT_OUTPUT;
      multiply_valid <= rotate_valid;
      compress_valid <= multiply_valid;
      acc_valid      <= compress_valid;
      result_valid   <= acc_valid && acc_last;
    end

    fetch_word  <= issue_word;
    fetch_chan  <= issue_chan;
    fetch_index <= issue_index;

    read_word  <= fetch_word;
    read_chan  <= fetch_chan;
    read_index <= fetch_index;

    rotate_first <= read_word == 3'd0;
    rotate_last  <= read_word == 3'd7;
    rotate_lane  <= read_index[1:0];
    rotate_chan  <= read_chan;

    multiply_first <= rotate_first;
    multiply_last  <= rotate_last;
    multiply_chan  <= rotate_chan;

    compress_first <= multiply_first;
    compress_last  <= multiply_last;
    compress_chan  <= multiply_chan;

    acc_first <= compress_first;
    acc_last  <= compress_last;
    acc_chan  <= compress_chan;

    result_chan <= acc_chan;
  end

  // ---------------------------------------------------------------------------
  // History macro
  // ---------------------------------------------------------------------------

  logic         hist_ce;
  logic         hist_we;
  logic [7:0]   hist_addr;
  logic [127:0] hist_wdata;
  logic         hist_ce_n;
  logic         hist_we_n;
  logic [7:0]   hist_addr_n;
  logic [127:0] hist_wdata_n;
  logic [127:0] hist_rdata;

  // Output reads go newest word first but start one word in, at k = 1, and
  // end with k = 0, which pairs with the kept first coefficient word.
  always_comb begin
    hist_ce    = 1'b0;
    hist_we    = 1'b0;
    hist_addr  = {read_chan, read_index[4:2]};
    hist_wdata = hist_rdata;

    if (init_q) begin
      hist_ce    = 1'b1;
      hist_we    = 1'b1;
      hist_addr  = init_addr_q;
      hist_wdata = 128'd0;
    end else begin
      case (read_kind)
        SLOT_OUTPUT: begin
          hist_ce   = 1'b1;
          hist_addr = {read_chan, read_index[4:2] - (read_word + 3'd1)};
        end
        SLOT_HIST_READ: begin
          hist_ce = 1'b1;
        end
        SLOT_HIST_WRITE: begin
          hist_ce = 1'b1;
          hist_we = 1'b1;
          for (int l = 0; l < 4; l++) begin
            if (read_index[1:0] == 2'(l)) begin
              hist_wdata[32*l +: 32] = held_sample;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(negedge clk) begin
    hist_ce_n    <= hist_ce;
    hist_we_n    <= hist_we;
    hist_addr_n  <= hist_addr;
    hist_wdata_n <= hist_wdata;
  end

  sram_256x128 u_history (
    .clk   (clk),
    .ce    (hist_ce_n),
    .we    (hist_we_n),
    .addr  (hist_addr_n),
    .wdata (hist_wdata_n),
    .rdata (hist_rdata)
  );

  // ---------------------------------------------------------------------------
  // Coefficient window
  // ---------------------------------------------------------------------------

  logic        coef_clk;
  logic        prev_clk;
  logic        first_clk;
  logic [63:0] coef_q;
  logic [63:0] coef_prev_q;
  logic [63:0] coef_first_q;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (fetch_kind == SLOT_OUTPUT || fetch_kind == SLOT_COEF),
    .test_enable (scan_enable),
    .gclk        (coef_clk)
  );

  clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (read_kind == SLOT_OUTPUT || read_kind == SLOT_COEF),
    .test_enable (scan_enable),
    .gclk        (prev_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (read_kind == SLOT_OUTPUT && read_word == 3'd0),
    .test_enable (scan_enable),
    .gclk        (first_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_q <= coef_rdata;
  end

  always_ff @(posedge prev_clk) begin
    coef_prev_q <= coef_q;
  end

  always_ff @(posedge first_clk) begin
    coef_first_q <= coef_q;
  end

  assign ico_rdata = coef_q;

  // ---------------------------------------------------------------------------
  // Coefficient rotation
  // ---------------------------------------------------------------------------

  logic         rotate_clk;
  logic [127:0] window;
  logic [63:0]  coef_rotated;
  logic [63:0]  coef_rot_q;
  logic [127:0] hist_q;

  clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .test_enable (scan_enable),
    .gclk        (rotate_clk)
  );

  // Lanes 0 to 3 of the window hold the previous word and lanes 4 to 7 the
  // current one. History lane l takes window lane 4 + r - l, where r is the
  // newest sample's lane.
  assign window = {rotate_last ? coef_first_q : coef_q, coef_prev_q};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      coef_rotated[16*l +: 16] = window[16*(4 + int'(rotate_lane) - l) +: 16];
    end
  end

  always_ff @(posedge rotate_clk) begin
    coef_rot_q <= coef_rotated;
    hist_q     <= hist_rdata;
  end

  // ---------------------------------------------------------------------------
  // Product pairs
  // ---------------------------------------------------------------------------

  logic        product_clk;
  logic [63:0] pair_i   [4];
  logic [63:0] pair_q   [4];
  logic [3:0][63:0] pair_i_q;
  logic [3:0][63:0] pair_q_q;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_enable),
    .gclk        (product_clk)
  );

  // The carry propagation of each product waits for the accumulator's adder
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pair_i[l] = arithmetic_pkg::product_pair(hist_q[32*l +: 16], coef_rot_q[16*l +: 16]);
      pair_q[l] = arithmetic_pkg::product_pair(hist_q[32*l + 16 +: 16], coef_rot_q[16*l +: 16]);
    end
  end

  always_ff @(posedge product_clk) begin
    for (int l = 0; l < 4; l++) begin
      pair_i_q[l] <= pair_i[l];
      pair_q_q[l] <= pair_q[l];
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save sum
  // ---------------------------------------------------------------------------

  // Four pairs and the row bias, reduced to two in four levels. PRODUCT_BIAS
  // removes the 2^31 - 2^16 that each pair carries.
  localparam logic [39:0] PRODUCT_BIAS = 40'hFE_0004_0000;

  function automatic logic [79:0] sum_terms(input logic [319:0] terms);
    logic [79:0] level1a;
    logic [79:0] level1b;
    logic [79:0] level1c;
    logic [79:0] level2a;
    logic [79:0] level2b;
    logic [79:0] level3;
    level1a = arithmetic_pkg::compress(terms[0 +: 40], terms[40 +: 40], terms[80 +: 40]);
    level1b = arithmetic_pkg::compress(terms[120 +: 40], terms[160 +: 40], terms[200 +: 40]);
    level1c = arithmetic_pkg::compress(terms[240 +: 40], terms[280 +: 40], PRODUCT_BIAS);
    level2a = arithmetic_pkg::compress(level1a[39:0], level1a[79:40], level1b[39:0]);
    level2b = arithmetic_pkg::compress(level1b[79:40], level1c[39:0], level1c[79:40]);
    level3  = arithmetic_pkg::compress(level2a[39:0], level2a[79:40], level2b[39:0]);
    return arithmetic_pkg::compress(level3[39:0], level3[79:40], level2b[79:40]);
  endfunction

  logic         sum_clk;
  logic [319:0] terms_i;
  logic [319:0] terms_q;
  logic [79:0]  partial_i_q;
  logic [79:0]  partial_q_q;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (compress_valid),
    .test_enable (scan_enable),
    .gclk        (sum_clk)
  );

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      terms_i[80*l      +: 40] = 40'(pair_i_q[l][31:0]);
      terms_i[80*l + 40 +: 40] = 40'(pair_i_q[l][63:32]);
      terms_q[80*l      +: 40] = 40'(pair_q_q[l][31:0]);
      terms_q[80*l + 40 +: 40] = 40'(pair_q_q[l][63:32]);
    end
  end

  always_ff @(posedge sum_clk) begin
    partial_i_q <= sum_terms(terms_i);
    partial_q_q <= sum_terms(terms_q);
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  logic        acc_clk;
  logic [39:0] acc_i_q;
  logic [39:0] acc_q_q;
  logic [79:0] merge_i;
  logic [79:0] merge_q;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_enable),
    .gclk        (acc_clk)
  );

  assign merge_i = arithmetic_pkg::compress(acc_first ? 40'd0 : acc_i_q, partial_i_q[39:0], partial_i_q[79:40]);
  assign merge_q = arithmetic_pkg::compress(acc_first ? 40'd0 : acc_q_q, partial_q_q[39:0], partial_q_q[79:40]);

  always_ff @(posedge acc_clk) begin
    acc_i_q <= merge_i[39:0] + merge_i[79:40];
    acc_q_q <= merge_q[39:0] + merge_q[79:40];
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7FFF;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [15:0] result_i;
  logic [15:0] result_q;
  logic [36:0] result_entry;
  logic        head_free;
  logic [1:0]  queue_count;
  logic [36:0] queue_entry [2];
  logic        queue_pop;
  logic        queue_push;
  logic        queue_slot;

  assign result_i     = saturate16($signed(acc_i_q[39:15]));
  assign result_q     = saturate16($signed(acc_q_q[39:15]));
  assign result_entry = {result_chan, result_q, result_i};

  // The output registers and a two-entry queue behind them hold three
  // results, one more than the two outputs in flight when the combiner
  // stops, so the array can issue back to back at full rate.
  assign head_free    = !out_valid || out_ready;
  assign output_taken = out_valid && out_ready;
  assign queue_pop    = head_free && queue_count != 2'd0;
  assign queue_push   = result_valid && !(head_free && queue_count == 2'd0);
  assign queue_slot   = queue_count == 2'd2 || (queue_count == 2'd1 && !queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid   <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (head_free) begin
        out_valid <= queue_count != 2'd0 || result_valid;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {out_chan, out_q, out_i} <= queue_entry[0];
    end else if (head_free) begin
      {out_chan, out_q, out_i} <= result_entry;
    end

    if (queue_pop) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (queue_push) begin
      queue_entry[queue_slot] <= result_entry;
    end
  end

  // Outputs started and not yet taken never exceed the three output registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + 2'(output_start) - 2'(output_taken);
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ico_busy <= 1'b0;
      ico_ack  <= 1'b0;
    end else begin
      if (issue_kind_next == SLOT_COEF) begin
        ico_busy <= 1'b1;
      end else if (ico_ack) begin
        ico_busy <= 1'b0;
      end
      ico_ack <= fetch_kind == SLOT_COEF;
    end
  end

  // ---------------------------------------------------------------------------
  // Prototype usage
  // ---------------------------------------------------------------------------

  logic [31:0] pending_proto1;
  logic [31:0] pending_proto0;

  assign pending_proto1 = pending_any & proto_q;
  assign pending_proto0 = pending_any & ~proto_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      int_proto_busy <= 2'b00;
    end else begin
      int_proto_busy[0] <= pending_proto0 != 32'd0
                        || (zb_valid && !zb_proto)
                        || (held_valid && !held_proto)
                        || (issue_kind == SLOT_OUTPUT && !issue_proto);
      int_proto_busy[1] <= pending_proto1 != 32'd0
                        || (zb_valid && zb_proto)
                        || (held_valid && held_proto)
                        || (issue_kind == SLOT_OUTPUT && issue_proto);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Eight array cycles per output
  assert property (@(posedge clk)
    !rst_n_q || issue_kind != SLOT_OUTPUT || issue_word == 3'd7
    || (issue_kind_next == SLOT_OUTPUT && issue_word_next == issue_word + 3'd1))
    else $error("interpolated output did not take eight consecutive array cycles");

  // Outputs start on their first word
  assert property (@(posedge clk)
    !rst_n_q || !output_start || issue_word_next == 3'd0)
    else $error("interpolated output started away from its first coefficient word");

  // No history write to a channel with pending phases
  assert property (@(posedge clk)
    !rst_n_q || issue_kind != SLOT_HIST_READ || !pending_any[issue_chan])
    else $error("history write issued to a channel with pending phases");

  // No sample taken over pending phases
  assert property (@(posedge clk)
    !rst_n_q || !zb_accept || !pending_any[zb_chan])
    else $error("narrowband sample accepted while its channel has pending phases");

  // Credit or waiting sample for every output
  assert property (@(posedge clk)
    !rst_n_q || !output_start || credit_q[choice_q] || sample_waiting[choice_q])
    else $error("output started without credit and without a waiting sample");

  // Output started only on a pending phase
  assert property (@(posedge clk)
    !rst_n_q || !output_start || pending_any[choice_q])
    else $error("output started for a channel without pending phases");

  // No result lost at the output
  assert property (@(posedge clk)
    !rst_n_q || !queue_push || queue_count != 2'd2 || queue_pop)
    else $error("interpolated output arrived with every output register full");

endmodule
