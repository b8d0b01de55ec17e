// ============================================================================
// interpolator.sv : interpolating tap array and combiner stream
// ============================================================================

module interpolator
  import arequipa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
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
  // Slot kinds and output schedule
  // ---------------------------------------------------------------------------

  // A slot is one array cycle, and an output takes OUTPUT_CYCLES slots. Slot
  // s computes tap cycle s - 1, and the output's last tap cycle rides on the
  // slot after it, which reads no history. Both macros are read in the
  // issue slot.
  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_OUTPUT,
    SLOT_COEF,
    SLOT_HIST_READ,
    SLOT_HIST_WRITE
  } slot_t;

  localparam int LAST_SLOT       = OUTPUT_CYCLES - 1;
  localparam int LAST_READ_TAP   = (OUTPUT_WORDS - 1) * LANES / TAPS_PER_CYCLE;
  localparam int WINDOW_LANES    = 2 * LANES + TAPS_PER_CYCLE - 1;
  localparam int COEF_WORDS_HELD = 3;
  localparam int COEF_ZERO_LANE  = COEF_WORDS_HELD * LANES;

  // Coefficient window lane of one product
  // History lane l of output word w pairs with tap q = 4 (w + 1) + r - l,
  // where r is the lane of the newest sample. Coefficient word w + 1 lands
  // with history word w, word 0 one slot before, and the kept word 0 again
  // with history word 7, so a tap cycle finds its taps among the three
  // latest words. Window lanes 8 to 11 hold the latest word, and lane 12
  // reads zero. extra marks a last tap cycle whose next slot landed a word.
  function automatic logic [3:0] coef_select(input logic [3:0] tap,
                                             input logic [1:0] newest_lane,
                                             input logic       extra,
                                             input int         product);
    int flat;
    int coef_tap;
    int latest;
    int age;
    flat = TAPS_PER_CYCLE * int'(tap) + product;
    if (flat >= INTERPOLATION_TAPS) begin
      return 4'(COEF_ZERO_LANE);
    end
    coef_tap = LANES * (flat / LANES + 1) + int'(newest_lane) - flat % LANES;
    latest   = (TAPS_PER_CYCLE * int'(tap) + TAPS_PER_CYCLE - 1 < INTERPOLATION_TAPS
                ? TAPS_PER_CYCLE * int'(tap) + TAPS_PER_CYCLE - 1
                : INTERPOLATION_TAPS - 1) / LANES + 1 + int'(extra);
    age      = latest - coef_tap / LANES;
    return 4'(LANES * (COEF_WORDS_HELD - 1 - age) + coef_tap % LANES);
  endfunction

  // History window start of a tap cycle
  function automatic logic [2:0] history_select(input logic [3:0] tap);
    logic [1:0] position;
    position = 2'(TAPS_PER_CYCLE * int'(tap));
    return window_start(position, reads_word(position) && int'(tap) <= LAST_READ_TAP);
  endfunction

  // ---------------------------------------------------------------------------
  // Channel state
  // ---------------------------------------------------------------------------

  logic [4:0]          newest_q  [CHANNELS];
  logic [4:0]          pending_q [CHANNELS];
  logic [CHANNELS-1:0] credit_q;
  logic [CHANNELS-1:0] proto_q;
  logic [CHANNELS-1:0] pending_any;
  logic [CHANNELS-1:0] sample_waiting;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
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

  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] eligible_upper;
  logic [CHANNELS-1:0] eligible_pick;
  logic [CHANNELS-1:0] eligible_first;
  logic [4:0]          choice_index;
  logic [4:0]          last_served_q;
  logic [4:0]          choice_q;
  logic                choice_valid_q;

  // A channel without credit may still go when its next sample waits, so
  // that the sample can be taken once the old phases are out. That channel
  // goes first, because u_gain and the decimator behind it stop until the
  // sample is taken.
  logic [CHANNELS-1:0] eligible_waiting;

  assign eligible         = pending_any & (credit_q | sample_waiting);
  assign eligible_waiting = pending_any & sample_waiting;
  assign eligible_upper   = eligible & ~((CHANNELS'(2) << last_served_q) - CHANNELS'(1));
  assign eligible_pick    = (eligible_waiting != '0) ? eligible_waiting
                          : (eligible_upper != '0)   ? eligible_upper
                          : eligible;
  assign eligible_first = eligible_pick & (~eligible_pick + CHANNELS'(1));

  always_comb begin
    choice_index = 5'd0;
    for (int c = 0; c < CHANNELS; c++) begin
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
      choice_valid_q <= eligible != '0;
    end
    choice_q <= choice_index;
  end

  // ---------------------------------------------------------------------------
  // Slot issue
  // ---------------------------------------------------------------------------

  slot_t       issue_kind;
  logic [3:0]  issue_slot;
  logic [1:0]  issue_position;
  logic        issue_hist_read;
  logic [2:0]  issue_hist_word;
  logic [4:0]  issue_chan;
  logic        issue_proto;
  logic [3:0]  issue_phase;
  logic [4:0]  issue_index;

  slot_t       issue_kind_next;
  logic [3:0]  issue_slot_next;
  logic [1:0]  issue_position_next;
  logic        issue_hist_read_next;
  logic [2:0]  issue_hist_word_next;
  logic [4:0]  issue_chan_next;
  logic        issue_proto_next;
  logic [3:0]  issue_phase_next;
  logic [4:0]  issue_index_next;

  logic        ico_busy;
  logic [1:0]  outstanding;
  logic        output_start;
  logic        output_taken;

  // issue_position is the lane position of the slot's tap cycle, so slot 0
  // starts one step before lane 0.
  always_comb begin
    issue_kind_next      = SLOT_NONE;
    issue_slot_next      = 4'd0;
    issue_position_next  = 2'(LANES - TAPS_PER_CYCLE);
    issue_hist_word_next = 3'd0;
    issue_chan_next      = issue_chan;
    issue_proto_next     = issue_proto;
    issue_phase_next     = issue_phase;
    issue_index_next     = issue_index;
    output_start         = 1'b0;

    if (issue_kind == SLOT_OUTPUT && issue_slot != 4'(LAST_SLOT)) begin
      issue_kind_next      = SLOT_OUTPUT;
      issue_slot_next      = issue_slot + 4'd1;
      issue_position_next  = issue_position + 2'(TAPS_PER_CYCLE);
      issue_hist_word_next = issue_hist_word + 3'(issue_hist_read);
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
      issue_phase_next = 4'(5'(DECIMATION) - pending_q[choice_q]);
      issue_index_next = newest_q[choice_q];
      output_start     = 1'b1;
    end

    issue_hist_read_next = issue_kind_next == SLOT_OUTPUT && issue_slot_next != 4'd0
                        && reads_word(issue_position_next)
                        && issue_slot_next <= 4'(LAST_READ_TAP + 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      issue_kind      <= SLOT_NONE;
      issue_hist_read <= 1'b0;
    end else begin
      issue_kind      <= issue_kind_next;
      issue_hist_read <= issue_hist_read_next;
    end
    issue_slot      <= issue_slot_next;
    issue_position  <= issue_position_next;
    issue_hist_word <= issue_hist_word_next;
    issue_chan      <= issue_chan_next;
    issue_proto     <= issue_proto_next;
    issue_phase     <= issue_phase_next;
    issue_index     <= issue_index_next;
  end

  // Coefficient words of an output slot
  // Word 0 is read in slot 0 and word w + 1 with history word w. The slot of
  // history word 7 takes the kept word 0 instead.
  logic       output_slot;
  logic       coef_fetch;
  logic       coef_reuse;
  logic [2:0] coef_word;

  assign output_slot = issue_kind == SLOT_OUTPUT;
  assign coef_fetch  = output_slot && (issue_slot == 4'd0 || (issue_hist_read && issue_hist_word != 3'(OUTPUT_WORDS - 1)));
  assign coef_reuse  = output_slot && issue_hist_read && issue_hist_word == 3'(OUTPUT_WORDS - 1);
  assign coef_word   = (issue_slot == 4'd0) ? 3'd0 : issue_hist_word + 3'd1;

  // ---------------------------------------------------------------------------
  // Channel state update
  // ---------------------------------------------------------------------------

  logic hist_write_issue;

  assign hist_write_issue = issue_kind == SLOT_HIST_READ;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int c = 0; c < CHANNELS; c++) begin
        newest_q[c]  <= 5'd31;
        pending_q[c] <= 5'd0;
      end
      credit_q      <= '0;
      last_served_q <= 5'(CHANNELS - 1);
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (output_start && choice_q == 5'(c)) begin
          pending_q[c] <= pending_q[c] - 5'd1;
        end else if (hist_write_issue && issue_chan == 5'(c)) begin
          pending_q[c] <= 5'(DECIMATION);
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
    for (int c = 0; c < CHANNELS; c++) begin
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
      if (issue_kind == SLOT_HIST_WRITE) begin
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

  assign coef_ce   = coef_fetch || issue_kind == SLOT_COEF;
  assign coef_we   = issue_kind == SLOT_COEF && request_we_q;
  assign coef_addr = (issue_kind == SLOT_COEF) ? request_addr_q : {issue_proto, issue_phase, coef_word};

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

  // Output reads go from the newest slot back, starting one word in at
  // k = 1 and ending with the newest slot itself at k = 8, whose old lanes
  // pair with the kept coefficient word 0. ~issue_hist_word is -1 - w.
  always_comb begin
    hist_ce    = 1'b0;
    hist_we    = 1'b0;
    hist_addr  = {issue_chan, issue_index[4:2]};
    hist_wdata = hist_rdata;

    if (init_q) begin
      hist_ce    = 1'b1;
      hist_we    = 1'b1;
      hist_addr  = init_addr_q;
      hist_wdata = 128'd0;
    end else begin
      case (issue_kind)
        SLOT_OUTPUT: begin
          hist_ce   = issue_hist_read;
          hist_addr = {issue_chan, issue_index[4:2] + ~issue_hist_word};
        end
        SLOT_HIST_READ: begin
          hist_ce = 1'b1;
        end
        SLOT_HIST_WRITE: begin
          hist_ce = 1'b1;
          hist_we = 1'b1;
          for (int l = 0; l < LANES; l++) begin
            if (issue_index[1:0] == 2'(l)) begin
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
  // Slot pipeline
  // ---------------------------------------------------------------------------

  // Stages: issue, fetch (macro data), select, multiply, compress,
  // accumulate, result
  slot_t       fetch_kind;
  logic [3:0]  fetch_slot;
  logic        fetch_hist_read;
  logic        fetch_coef_land;
  logic        fetch_coef_reuse;
  logic [1:0]  fetch_lane;
  logic [4:0]  fetch_chan;

  logic        select_output;
  logic [3:0]  select_slot;
  logic [1:0]  select_lane;
  logic [4:0]  select_chan;

  logic        tap_valid;
  logic [3:0]  tap;
  logic [1:0]  tap_lane;
  logic [4:0]  tap_chan;
  logic        tap_extra;

  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic [4:0]  select_tap_chan;
  logic [2:0]  select_history;
  logic [TAPS_PER_CYCLE-1:0][3:0] select_coef;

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

  // Tap cycle entering the select stage
  // An output slot s >= 1 carries tap cycle s - 1. The output's last tap
  // cycle follows its last slot, whatever the next slot is, and sees one
  // more coefficient word if that slot landed one.
  always_comb begin
    tap_valid = 1'b0;
    tap       = fetch_slot - 4'd1;
    tap_lane  = fetch_lane;
    tap_chan  = fetch_chan;
    tap_extra = 1'b0;
    if (fetch_kind == SLOT_OUTPUT && fetch_slot != 4'd0) begin
      tap_valid = 1'b1;
    end else if (select_output && select_slot == 4'(LAST_SLOT)) begin
      tap_valid = 1'b1;
      tap       = 4'(OUTPUT_CYCLES - 1);
      tap_lane  = select_lane;
      tap_chan  = select_chan;
      tap_extra = fetch_coef_land;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fetch_kind      <= SLOT_NONE;
      fetch_hist_read <= 1'b0;
      fetch_coef_land <= 1'b0;
      select_output   <= 1'b0;
      select_valid    <= 1'b0;
      multiply_valid  <= 1'b0;
      compress_valid  <= 1'b0;
      acc_valid       <= 1'b0;
      result_valid    <= 1'b0;
    end else begin
      fetch_kind      <= issue_kind;
      fetch_hist_read <= output_slot && issue_hist_read;
      fetch_coef_land <= coef_ce || coef_reuse;
      select_output   <= fetch_kind == SLOT_OUTPUT;
      select_valid    <= tap_valid;
      multiply_valid  <= select_valid;
      compress_valid  <= multiply_valid;
      acc_valid       <= compress_valid;
      result_valid    <= acc_valid && acc_last;
    end

    fetch_slot       <= issue_slot;
    fetch_coef_reuse <= coef_reuse;
    fetch_lane       <= issue_index[1:0];
    fetch_chan       <= issue_chan;

    select_slot <= fetch_slot;
    select_lane <= fetch_lane;
    select_chan <= fetch_chan;

    select_first    <= tap == 4'd0;
    select_last     <= tap == 4'(OUTPUT_CYCLES - 1);
    select_tap_chan <= tap_chan;
    select_history  <= history_select(tap);
    for (int product = 0; product < TAPS_PER_CYCLE; product++) begin
      select_coef[product] <= coef_select(tap, tap_lane, tap_extra, product);
    end

    multiply_first <= select_first;
    multiply_last  <= select_last;
    multiply_chan  <= select_tap_chan;

    compress_first <= multiply_first;
    compress_last  <= multiply_last;
    compress_chan  <= multiply_chan;

    acc_first <= compress_first;
    acc_last  <= compress_last;
    acc_chan  <= compress_chan;

    result_chan <= acc_chan;
  end

  // ---------------------------------------------------------------------------
  // Word registers
  // ---------------------------------------------------------------------------

  // The three latest coefficient words shift on every word that lands,
  // including an AHB-Lite access, which the last tap cycle's extra allows
  // for. The history pair shifts on output reads only.
  logic         coef_clk;
  logic         first_clk;
  logic         hist_clk;
  logic [63:0]  coef_q;
  logic [63:0]  coef_prev_q;
  logic [63:0]  coef_oldest_q;
  logic [63:0]  coef_first_q;
  logic [127:0] hist_q;
  logic [127:0] hist_prev_q;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (fetch_coef_land),
    .test_enable (scan_enable),
    .gclk        (coef_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (fetch_kind == SLOT_OUTPUT && fetch_slot == 4'd0),
    .test_enable (scan_enable),
    .gclk        (first_clk)
  );

  clock_gate u_hist_gate (
    .clk         (clk),
    .enable      (fetch_hist_read),
    .test_enable (scan_enable),
    .gclk        (hist_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_q        <= fetch_coef_reuse ? coef_first_q : coef_rdata;
    coef_prev_q   <= coef_q;
    coef_oldest_q <= coef_prev_q;
  end

  always_ff @(posedge first_clk) begin
    coef_first_q <= coef_rdata;
  end

  always_ff @(posedge hist_clk) begin
    hist_q      <= hist_rdata;
    hist_prev_q <= hist_q;
  end

  assign ico_rdata = coef_q;

  // ---------------------------------------------------------------------------
  // Window select
  // ---------------------------------------------------------------------------

  // One registered selection does both the three-lane window and the
  // rotation by the newest sample's lane.
  logic                                 window_clk;
  logic [WINDOW_LANES-1:0][31:0]        hist_lanes;
  logic [COEF_ZERO_LANE:0][15:0]        coef_lanes;
  logic [TAPS_PER_CYCLE-1:0][31:0]      hist_window_q;
  logic [TAPS_PER_CYCLE-1:0][15:0]      coef_window_q;

  always_comb begin
    hist_lanes = '0;
    coef_lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      hist_lanes[l]             = hist_prev_q[32*l +: 32];
      hist_lanes[LANES + l]     = hist_q[32*l +: 32];
      coef_lanes[l]             = coef_oldest_q[16*l +: 16];
      coef_lanes[LANES + l]     = coef_prev_q[16*l +: 16];
      coef_lanes[2 * LANES + l] = coef_q[16*l +: 16];
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_enable),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int product = 0; product < TAPS_PER_CYCLE; product++) begin
      hist_window_q[product] <= hist_lanes[int'(select_history) + product];
      coef_window_q[product] <= coef_lanes[select_coef[product]];
    end
  end

  // ---------------------------------------------------------------------------
  // Product pairs
  // ---------------------------------------------------------------------------

  logic                            product_clk;
  logic [TAPS_PER_CYCLE-1:0][63:0] pair_i;
  logic [TAPS_PER_CYCLE-1:0][63:0] pair_q;
  logic [TAPS_PER_CYCLE-1:0][63:0] pair_i_q;
  logic [TAPS_PER_CYCLE-1:0][63:0] pair_q_q;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_enable),
    .gclk        (product_clk)
  );

  // The carry propagation of each product waits for the accumulator's adder
  always_comb begin
    for (int product = 0; product < TAPS_PER_CYCLE; product++) begin
      pair_i[product] = arithmetic_pkg::product_pair(hist_window_q[product][15:0], coef_window_q[product]);
      pair_q[product] = arithmetic_pkg::product_pair(hist_window_q[product][31:16], coef_window_q[product]);
    end
  end

  always_ff @(posedge product_clk) begin
    pair_i_q <= pair_i;
    pair_q_q <= pair_q;
  end

  // ---------------------------------------------------------------------------
  // Carry-save sum
  // ---------------------------------------------------------------------------

  logic             sum_clk;
  logic [6:0][39:0] rows_i;
  logic [6:0][39:0] rows_q;
  logic [79:0]      partial_i_q;
  logic [79:0]      partial_q_q;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (compress_valid),
    .test_enable (scan_enable),
    .gclk        (sum_clk)
  );

  always_comb begin
    for (int product = 0; product < TAPS_PER_CYCLE; product++) begin
      rows_i[2*product]     = 40'(pair_i_q[product][31:0]);
      rows_i[2*product + 1] = 40'(pair_i_q[product][63:32]);
      rows_q[2*product]     = 40'(pair_q_q[product][31:0]);
      rows_q[2*product + 1] = 40'(pair_q_q[product][63:32]);
    end
    rows_i[2*TAPS_PER_CYCLE] = arithmetic_pkg::PRODUCT_BIAS;
    rows_q[2*TAPS_PER_CYCLE] = arithmetic_pkg::PRODUCT_BIAS;
  end

  always_ff @(posedge sum_clk) begin
    partial_i_q <= arithmetic_pkg::sum_products(rows_i);
    partial_q_q <= arithmetic_pkg::sum_products(rows_q);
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
  // results, as many as outputs may be started and not taken, so the array
  // can issue back to back at full rate.
  assign head_free    = !out_valid || out_ready;
  assign output_taken = out_valid && out_ready;
  assign queue_pop    = head_free && queue_count != 2'd0;
  assign queue_push   = result_valid && !(head_free && queue_count == 2'd0);
  assign queue_slot   = queue_count == 2'd2 || (queue_count == 2'd1 && !queue_pop);

  // port_rst_n clears out_valid at once when core_rst_n falls, and rst_n_q
  // holds it clear until the unit leaves reset.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else if (!rst_n_q) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= queue_count != 2'd0 || result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      queue_count <= 2'd0;
    end else begin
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

  logic [CHANNELS-1:0] pending_proto1;
  logic [CHANNELS-1:0] pending_proto0;

  assign pending_proto1 = pending_any & proto_q;
  assign pending_proto0 = pending_any & ~proto_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      int_proto_busy <= 2'b00;
    end else begin
      int_proto_busy[0] <= pending_proto0 != '0
                        || (zb_valid && !zb_proto)
                        || (held_valid && !held_proto)
                        || (issue_kind == SLOT_OUTPUT && !issue_proto);
      int_proto_busy[1] <= pending_proto1 != '0
                        || (zb_valid && zb_proto)
                        || (held_valid && held_proto)
                        || (issue_kind == SLOT_OUTPUT && issue_proto);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // OUTPUT_CYCLES array cycles per output
  assert property (@(posedge clk)
    !rst_n_q || issue_kind != SLOT_OUTPUT || issue_slot == 4'(LAST_SLOT)
    || (issue_kind_next == SLOT_OUTPUT && issue_slot_next == issue_slot + 4'd1))
    else $error("interpolated output did not take %0d consecutive array cycles", OUTPUT_CYCLES);

  // Every output reads all its history and coefficient words
  assert property (@(posedge clk)
    !rst_n_q || issue_kind != SLOT_OUTPUT || issue_slot != 4'(LAST_SLOT)
    || (issue_hist_read && issue_hist_word == 3'(OUTPUT_WORDS - 1) && coef_reuse))
    else $error("interpolated output ended before its last history word");

  // Outputs start on their first word
  assert property (@(posedge clk)
    !rst_n_q || !output_start || issue_slot_next == 4'd0)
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
