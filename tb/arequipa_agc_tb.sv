// ============================================================================
// arequipa_agc_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module arequipa_agc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHANNELS            = 24;
  localparam int  CHANNEL_TAGS        = 32;
  localparam int  MAX_INPUTS          = 131072;
  localparam int  MAX_OUTPUTS         = 131072;
  localparam int  MAX_REGISTER_WRITES = 256;
  localparam int  MAX_PER_CHANNEL     = 4096;
  localparam int  MAX_TRANSFERS       = 1100;
  localparam int  PROBE_SLOT          = MAX_TRANSFERS - 1;

  localparam int  RESET_GRACE         = 4;
  localparam int  INIT_FIRST_READY    = 257;
  localparam int  INIT_LAST_READY     = 263;
  localparam int  PACING_SLACK        = 64;
  localparam int  DROP_SETTLE         = 8;
  localparam int  CLEAR_LEAD          = 24;
  localparam int  CLEAR_SWEEP         = 48;
  localparam int  FRAME_CYCLES        = 332;
  localparam int  FORMED_SETTLE       = 64;
  localparam int  ACCESS_BOUND_CORE   = 183;
  localparam int  ACCESS_BOUND_FAB    = 8;
  localparam int  ACCESS_TIMEOUT_FAB  = 4000;
  localparam int  PROGRESS_LIMIT      = 200000;
  localparam int  DRAIN_QUIET         = 2000;
  localparam int  DRAIN_LIMIT         = 60000;
  localparam int  IDLE_CYCLES         = 20480;

  localparam int  CORE_RESET_EDGES    = 16;
  localparam real CORE_RESET_NS       = 16.0;
  localparam int  FAB_RESET_EDGES     = 2;
  localparam real FAB_PERIOD_NS       = 4.0;
  localparam real FAB_SKEW_NS         = 0.5;

  // 76.8 Msps is one sample every 10^7 / 768 ps, so the rate accumulator
  // adds 768 times the clock period in ps and wraps at 10^7.
  localparam int  RATE_SCALE          = 768;
  localparam int  RATE_WRAP           = 10_000_000;
  localparam real RATE_MSPS           = 76.8;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam logic [2:0] SIZE_BYTE    = 3'b000;
  localparam logic [2:0] SIZE_HALF    = 3'b001;
  localparam logic [2:0] SIZE_WORD    = 3'b010;
  localparam logic [2:0] SIZE_DOUBLE  = 3'b011;

  // register map
  localparam logic [13:0] ADDR_CTRL       = 14'h0000;
  localparam logic [13:0] ADDR_STATUS     = 14'h0004;
  localparam logic [13:0] ADDR_OVERLOAD   = 14'h0008;
  localparam logic [13:0] ADDR_PROTO_SEL  = 14'h000C;
  localparam logic [13:0] ADDR_AGC_REF    = 14'h0010;
  localparam logic [13:0] ADDR_AGC_SHIFT  = 14'h0014;
  localparam logic [13:0] ADDR_GAIN_LIMIT = 14'h0018;
  localparam logic [13:0] ADDR_SQ_OPEN    = 14'h001C;
  localparam logic [13:0] ADDR_SQ_CLOSE   = 14'h0020;
  localparam logic [13:0] ADDR_SQ_HANG    = 14'h0024;
  localparam logic [13:0] ADDR_CH_GAIN    = 14'h0400;
  localparam logic [13:0] ADDR_CH_DETECT  = 14'h0404;
  localparam logic [13:0] ADDR_CH_SQUELCH = 14'h0408;
  localparam logic [13:0] ADDR_DCOEF      = 14'h1000;
  localparam logic [13:0] ADDR_ICOEF      = 14'h2000;

  // register defaults
  localparam logic [31:0] RESET_CTRL       = 32'h0000_0003;
  localparam logic [31:0] RESET_AGC_REF    = 32'h0000_2000;
  localparam logic [31:0] RESET_AGC_SHIFT  = 32'h0004_0802;
  localparam logic [31:0] RESET_GAIN_LIMIT = 32'hFFFF_0100;
  localparam logic [31:0] RESET_SQ_OPEN    = 32'h0000_0200;
  localparam logic [31:0] RESET_SQ_CLOSE   = 32'h0000_0100;
  localparam logic [31:0] RESET_SQ_HANG    = 32'h0000_0040;
  localparam logic [31:0] RESET_CH_GAIN    = 32'h0000_1000;

  // stream orders
  localparam int ORDER_ROUND    = 0;
  localparam int ORDER_PAIRED   = 1;
  localparam int ORDER_SHUFFLED = 2;
  localparam int ORDER_MIRRORED = 3;
  localparam int ORDER_COUPLED  = 4;
  localparam int ORDER_SPLIT    = 5;
  localparam int ORDER_SAME     = 6;
  localparam int ORDER_SWAPPED  = 7;
  localparam int ORDER_CASE     = 8;

  // input stall rules
  localparam int STALL_FREE  = 0;
  localparam int STALL_NEVER = 1;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        fab_clk;
  logic        fab_rst_n;

  logic        in_valid;
  logic        in_ready;
  logic [4:0]  in_chan;
  logic [15:0] in_i;
  logic [15:0] in_q;

  logic        out_valid;
  logic        out_ready;
  logic [4:0]  out_chan;
  logic [15:0] out_i;
  logic [15:0] out_q;

  logic        ahb_hsel;
  logic [13:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_enable;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Single slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  arequipa_agc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_chan       (in_chan),
    .in_i          (in_i),
    .in_q          (in_q),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_chan      (out_chan),
    .out_i         (out_i),
    .out_q         (out_q),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_enable   (scan_enable),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string       test_name;
  int          frames_override;

  // A variable loop bound keeps the simulator from unrolling channel loops
  // at every call site.
  int          channel_count;
  int unsigned random_state;
  real         core_period_ns;
  int          error_count;
  int          error_limit;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // xorshift, so a run repeats for a given seed whatever $urandom does
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    real    period_plusarg;
    int     period_ps;
    real    high_ns;
    real    low_ns;

    core_clk = 1'b0;
    core_period_ns = 0.941;
    if ($value$plusargs("period_ns=%f", period_plusarg)) begin
      core_period_ns = period_plusarg;
    end
    period_ps = int'(core_period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(1.3);
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  case_sizes [0:3];
  logic [47:0]  case_regs  [0:MAX_REGISTER_WRITES-1];
  logic [63:0]  case_dcoef [0:255];
  logic [63:0]  case_icoef [0:255];
  logic [39:0]  input_memory  [0:MAX_INPUTS-1];
  logic [39:0]  output_memory [0:MAX_OUTPUTS-1];
  logic [100:0] state_memory  [0:MAX_OUTPUTS/16-1];

  string case_name;
  int    input_total;
  int    output_total;
  int    register_total;
  int    case_parameter;
  int    expected_first  [CHANNELS];
  int    expected_total  [CHANNELS];
  int    channel_samples [CHANNELS];
  int    channel_index   [CHANNELS][MAX_PER_CHANNEL];
  int    state_first     [CHANNELS];
  int    state_total     [CHANNELS];
  int    dropped_total;

  // Channels 16 to 23 take the odd phases, so channel 2k + 1 and channel
  // 16 + k complete their groups in the same frame.
  function automatic int phase_of(input int channel);
    return (channel < 16) ? channel : 2 * (channel - 16) + 1;
  endfunction

  function automatic logic [15:0] clamp_lane(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h8001 : value;
  endfunction

  function automatic logic [31:0] clamp_half(input logic [31:0] value);
    return {clamp_lane(value[31:16]), clamp_lane(value[15:0])};
  endfunction

  function automatic logic [63:0] clamp_word(input logic [63:0] value);
    return {clamp_half(value[63:32]), clamp_half(value[31:0])};
  endfunction

  // per-channel sample lists and output groups
  task automatic index_case();
    int channel;
    int previous;

    for (int c = 0; c < channel_count; c++) begin
      channel_samples[c] = 0;
      expected_first[c]  = 0;
      expected_total[c]  = 0;
    end

    dropped_total = 0;
    for (int index = 0; index < input_total; index++) begin
      channel = int'(input_memory[index][36:32]);
      if (channel >= CHANNELS) begin
        dropped_total++;
        continue;
      end
      if (channel_samples[channel] >= MAX_PER_CHANNEL) begin
        fail($sformatf("case %s: more than %0d samples on channel %0d", case_name, MAX_PER_CHANNEL, channel));
        finish_run();
      end
      channel_index[channel][channel_samples[channel]] = index;
      channel_samples[channel]++;
    end

    previous = -1;
    for (int index = 0; index < output_total; index++) begin
      channel = int'(output_memory[index][36:32]);
      if (channel >= CHANNELS) begin
        fail($sformatf("case %s: out.hex holds an output tagged %0d at line %0d", case_name, channel, index));
        finish_run();
      end
      if (channel < previous) begin
        fail($sformatf("case %s: out.hex is not grouped by channel at line %0d", case_name, index));
      end
      if (channel != previous) begin
        expected_first[channel] = index;
      end
      expected_total[channel]++;
      previous = channel;
    end

    for (int c = 0; c < channel_count; c++) begin
      state_first[c] = expected_first[c] / 16;
      state_total[c] = expected_total[c] / 16;
    end
  endtask

  task automatic load_case(input string name);
    string root;

    case_name = name;
    // +cases=FOLDER/ names another folder of cases, such as a revision's
    if (!$value$plusargs("cases=%s", root)) root = "tests/cases/";
    root = {root, name, "/"};

    $readmemh({root, "sizes.hex"}, case_sizes);
    input_total    = int'(case_sizes[0]);
    output_total   = int'(case_sizes[1]);
    register_total = int'(case_sizes[2]);
    case_parameter = int'(case_sizes[3]);
    if (input_total > MAX_INPUTS || output_total > MAX_OUTPUTS || register_total > MAX_REGISTER_WRITES) begin
      fail($sformatf("case %s is larger than the testbench arrays", name));
      finish_run();
    end

    if (register_total > 0) begin
      $readmemh({root, "regs.hex"}, case_regs, 0, register_total - 1);
    end
    $readmemh({root, "dcoef.hex"}, case_dcoef);
    $readmemh({root, "icoef.hex"}, case_icoef);
    if (input_total > 0) begin
      $readmemh({root, "in.hex"}, input_memory, 0, input_total - 1);
    end
    if (output_total > 0) begin
      $readmemh({root, "out.hex"}, output_memory, 0, output_total - 1);
      $readmemh({root, "state.hex"}, state_memory, 0, output_total / 16 - 1);
    end
    index_case();
    for (int c = 0; c < channel_count; c++) begin
      if (state_total[c] > 0 && (int'(state_memory[state_first[c]][100:96]) != c ||
                                 int'(state_memory[state_first[c] + state_total[c] - 1][100:96]) != c)) begin
        fail($sformatf("case %s: state.hex does not follow out.hex for channel %0d", name, c));
      end
    end
    note($sformatf("case %s: %0d inputs (%0d tagged 24 to 31), %0d outputs, %0d register writes, parameter %0d",
                   name, input_total, dropped_total, output_total, register_total, case_parameter));
  endtask

  // last value that regs.hex writes to an address
  function automatic logic [31:0] case_register(input logic [13:0] address, input logic [31:0] default_value);
    logic [31:0] value;
    value = default_value;
    for (int index = 0; index < register_total; index++) begin
      if (case_regs[index][45:32] == address) begin
        value = case_regs[index][31:0];
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Stream order
  // ==========================================================================

  int  order_list [MAX_INPUTS];
  byte order_kind [MAX_INPUTS];
  int  order_length;
  int  order_next [CHANNELS];
  int  order_kind_now;

  function automatic string kind_name(input int kind);
    case (kind)
      ORDER_PAIRED:   return "paired";
      ORDER_SHUFFLED: return "shuffled";
      ORDER_MIRRORED: return "mirrored";
      ORDER_COUPLED:  return "coupled";
      ORDER_SPLIT:    return "split-pair";
      ORDER_SAME:     return "same-phase";
      ORDER_SWAPPED:  return "swapped round-robin";
      ORDER_CASE:     return "case";
      default:        return "round-robin";
    endcase
  endfunction

  function automatic void order_clear();
    order_length   = 0;
    order_kind_now = ORDER_ROUND;
    for (int c = 0; c < channel_count; c++) begin
      order_next[c] = 0;
    end
  endfunction

  function automatic void order_take(input int channel);
    if (order_next[channel] < channel_samples[channel]) begin
      order_list[order_length] = channel_index[channel][order_next[channel]];
      order_kind[order_length] = byte'(order_kind_now);
      order_length++;
      order_next[channel]++;
    end
  endfunction

  // in.hex as it stands, tags 24 to 31 included
  function automatic void order_case();
    order_kind_now = ORDER_CASE;
    for (int index = 0; index < input_total; index++) begin
      order_list[order_length] = index;
      order_kind[order_length] = byte'(ORDER_CASE);
      order_length++;
    end
    for (int c = 0; c < channel_count; c++) begin
      order_next[c] = channel_samples[c];
    end
  endfunction

  int frame_slots [CHANNELS];
  int frames_shuffled;
  int frames_mirrored;
  int frames_coupled;
  int frames_split;
  int frames_same;

  function automatic void frame_shuffle(input int count);
    int pick;
    int swap;

    for (int position = count - 1; position > 0; position--) begin
      pick = random_range(0, position);
      swap = frame_slots[position];
      frame_slots[position] = frame_slots[pick];
      frame_slots[pick] = swap;
    end
  endfunction

  function automatic void frame_take(input bit reversed);
    for (int position = 0; position < channel_count; position++) begin
      order_take(frame_slots[reversed ? channel_count - 1 - position : position]);
    end
  endfunction

  function automatic void frame_round();
    for (int position = 0; position < channel_count; position++) begin
      frame_slots[position] = position;
    end
  endfunction

  function automatic void order_frames(input int kind, input int frames);
    order_kind_now = kind;
    for (int frame = 0; frame < frames; frame++) begin
      for (int position = 0; position < channel_count; position++) begin
        if (kind == ORDER_PAIRED) begin
          frame_slots[position] = (position < 16) ? (position >> 1) + 16 * (position & 1) : position - 8;
        end else begin
          frame_slots[position] = position;
        end
      end
      if (kind == ORDER_SHUFFLED) begin
        frame_shuffle(channel_count);
      end
      frame_take(1'b0);
    end
  endfunction

  // Round-robin frames with the same-phase pair of channel 2k + 1 made
  // adjacent by swapping channel 16 + k with channel 2k + 2 (k = pair), or
  // every pair adjacent at once (pair below 0).
  function automatic void order_swapped(input int pair, input int frames);
    int swap;

    order_kind_now = ORDER_SWAPPED;
    for (int frame = 0; frame < frames; frame++) begin
      if (pair >= 0) begin
        frame_round();
        swap = frame_slots[2 * pair + 2];
        frame_slots[2 * pair + 2] = 16 + pair;
        frame_slots[16 + pair] = swap;
      end else begin
        for (int k = 0; k < 8; k++) begin
          frame_slots[3 * k]     = 2 * k;
          frame_slots[3 * k + 1] = 2 * k + 1;
          frame_slots[3 * k + 2] = 16 + k;
        end
      end
      frame_take(1'b0);
    end
  endfunction

  // ==========================================================================
  // Frame units
  // ==========================================================================

  // A coupled frame keeps bank partners (k, 16 + k) together, and a
  // same-phase or split-pair frame keeps the pairs (2k + 1, 16 + k) that
  // complete their groups in the same frame together. Other channels stand
  // alone.
  int unit_first  [CHANNELS];
  int unit_second [CHANNELS];
  int unit_total;

  function automatic void units_build(input int kind);
    unit_total = 0;
    for (int k = 0; k < 8; k++) begin
      unit_first[unit_total]  = (kind == ORDER_COUPLED) ? k : 2 * k + 1;
      unit_second[unit_total] = 16 + k;
      unit_total++;
    end
    for (int k = 0; k < 8; k++) begin
      unit_first[unit_total]  = (kind == ORDER_COUPLED) ? 8 + k : 2 * k;
      unit_second[unit_total] = -1;
      unit_total++;
    end
  endfunction

  function automatic bit completes(input int channel, input int due);
    return channel >= 0 && (order_next[channel] + phase_of(channel) + due) % 16 == 15;
  endfunction

  function automatic void unit_swap(input int first, input int second);
    int swap;
    swap = unit_first[first];
    unit_first[first] = unit_first[second];
    unit_first[second] = swap;
    swap = unit_second[first];
    unit_second[first] = unit_second[second];
    unit_second[second] = swap;
  endfunction

  function automatic void units_shuffle();
    for (int position = unit_total - 1; position > 0; position--) begin
      unit_swap(position, random_range(0, position));
    end
  endfunction

  // Move the unit that completes a group due frames from now (modulo 16)
  // to position target, searching from position start
  function automatic bit unit_place(input int due, input int target, input int start);
    for (int position = start; position < unit_total; position++) begin
      if (completes(unit_first[position], due) || completes(unit_second[position], due)) begin
        unit_swap(position, target);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Expand the units into the frame, each pair in a random order
  function automatic void units_expand();
    int position;
    bit upper;

    position = 0;
    for (int unit = 0; unit < unit_total; unit++) begin
      if (unit_second[unit] < 0) begin
        frame_slots[position] = unit_first[unit];
        position++;
      end else begin
        upper = random_range(0, 1);
        frame_slots[position]     = upper ? unit_second[unit] : unit_first[unit];
        frame_slots[position + 1] = upper ? unit_first[unit] : unit_second[unit];
        position += 2;
      end
    end
  endfunction

  // Units shuffled, the unit completing in this frame at its end, so the
  // reversed frame after it puts the same channels' next samples right
  // behind them.
  //
  // A split-pair frame has one or two other samples (gap) between the two
  // channels of the completing pair, so the first one's job starts while
  // the second one's write waits, and the unit of the next frame, placed
  // just ahead, queues its job before the second. A split-pair frame that
  // follows another one opens with the units of the two frames before it.
  function automatic void frame_units(input int kind, input int gap, input bit follows);
    int first;
    int last;

    units_build(kind);
    units_shuffle();
    last = unit_total - 1;
    void'(unit_place(0, last, 0));
    if (gap > 0) begin
      void'(unit_place(1, last - 2, 0));
    end
    if (gap > 0 && follows) begin
      void'(unit_place(14, 0, 0));
      void'(unit_place(15, 1, 1));
    end
    units_expand();

    first = frame_slots[channel_count - 2];
    for (int position = channel_count - 2; position > channel_count - 2 - gap; position--) begin
      frame_slots[position] = frame_slots[position - 1];
    end
    frame_slots[channel_count - 2 - gap] = first;
  endfunction

  function automatic int bank_partner(input int channel);
    if (channel < 8) return channel + 16;
    if (channel >= 16) return channel - 16;
    return -1;
  endfunction

  function automatic bit pair_due();
    int count;
    count = 0;
    for (int c = 0; c < channel_count; c++) begin
      count += int'(completes(c, 0));
    end
    return count >= 2;
  endfunction

  // The same-phase pair that completes in this frame ends it, and the
  // reversed frame behind it opens with the pair again, then the bank
  // partners of the pair and the channel that completes in that frame.
  // The pair's second job, the job queued behind it and every write to
  // their banks then meet at once.
  function automatic void frame_same();
    int  tail [8];
    int  tail_total;
    int  pair [2];
    int  pair_total;
    int  rest;
    int  partner;
    int  pick;
    int  swap;
    bit  placed [CHANNELS];

    for (int c = 0; c < channel_count; c++) begin
      placed[c] = 1'b0;
    end
    pair_total = 0;
    tail_total = 0;
    for (int c = 0; c < channel_count; c++) begin
      if (completes(c, 0) && pair_total < 2) begin
        pair[pair_total] = c;
        pair_total++;
        placed[c] = 1'b1;
      end
    end
    for (int c = 0; c < channel_count; c++) begin
      if (completes(c, 1) && !placed[c]) begin
        tail[tail_total] = c;
        tail_total++;
        placed[c] = 1'b1;
      end
    end
    for (int index = 0; index < pair_total + 1; index++) begin
      partner = bank_partner(index < pair_total ? pair[index] : tail[0]);
      if (partner >= 0 && !placed[partner]) begin
        tail[tail_total] = partner;
        tail_total++;
        placed[partner] = 1'b1;
      end
    end

    rest = 0;
    for (int c = 0; c < channel_count; c++) begin
      if (!placed[c]) begin
        frame_slots[rest] = c;
        rest++;
      end
    end
    frame_shuffle(rest);
    for (int index = tail_total - 1; index > 0; index--) begin
      pick = random_range(0, index);
      swap = tail[index];
      tail[index] = tail[pick];
      tail[pick] = swap;
    end
    for (int index = 0; index < tail_total; index++) begin
      frame_slots[rest + index] = tail[index];
    end
    pick = random_range(0, 1);
    for (int index = 0; index < pair_total; index++) begin
      frame_slots[rest + tail_total + index] = pair[(index + pick) % pair_total];
    end
  endfunction

  // Shuffled frames, mixed with frames followed by their own reverse.
  // Split-pair and same-phase frames come in runs of up to four couples.
  function automatic void order_mixed(input int frames);
    int kind;
    int frame;
    int repeats;
    bit follows;

    frames_shuffled = 0;
    frames_mirrored = 0;
    frames_coupled  = 0;
    frames_split    = 0;
    frames_same     = 0;
    frame = 0;
    while (frame < frames) begin
      kind = (frame == frames - 1) ? ORDER_SHUFFLED : random_range(ORDER_SHUFFLED, ORDER_SAME);
      order_kind_now = kind;
      if (kind == ORDER_SHUFFLED) begin
        order_frames(ORDER_SHUFFLED, 1);
        frames_shuffled++;
        frame++;
      end

      repeats = (kind == ORDER_SPLIT || kind == ORDER_SAME) ? random_range(1, 4) : 1;
      follows = 1'b0;

      // same-phase couples start on a frame that completes a pair
      if (kind == ORDER_SAME && !pair_due() && frame + 3 <= frames) begin
        order_frames(ORDER_SHUFFLED, 1);
        order_kind_now = kind;
        frames_shuffled++;
        frame++;
      end
      while (kind != ORDER_SHUFFLED && repeats > 0 && frame + 2 <= frames) begin
        case (kind)
          ORDER_MIRRORED: begin
            frame_round();
            frame_shuffle(channel_count);
            frames_mirrored += 2;
          end
          ORDER_COUPLED: begin
            frame_units(ORDER_COUPLED, 0, 1'b0);
            frames_coupled += 2;
          end
          ORDER_SAME: begin
            frame_same();
            frames_same += 2;
          end
          default: begin
            frame_units(ORDER_SPLIT, random_range(1, 2), follows);
            frames_split += 2;
          end
        endcase
        frame_take(1'b0);
        frame_take(1'b1);
        frame += 2;
        repeats--;
        follows = 1'b1;
      end
    end
  endfunction

  // 16 samples of one channel, channel after channel
  function automatic void order_bursts(input int groups);
    order_kind_now = ORDER_ROUND;
    for (int group = 0; group < groups; group++) begin
      for (int c = 0; c < channel_count; c++) begin
        for (int sample = 0; sample < 16; sample++) begin
          order_take(c);
        end
      end
    end
  endfunction

  function automatic void order_burst(input int channel, input int samples);
    order_kind_now = ORDER_ROUND;
    for (int sample = 0; sample < samples; sample++) begin
      order_take(channel);
    end
  endfunction

  // Some cases leave channels empty, so a frame holds each channel that
  // still has samples.
  function automatic int case_frames();
    int frames;
    frames = 0;
    for (int c = 0; c < channel_count; c++) begin
      if (channel_samples[c] > frames) begin
        frames = channel_samples[c];
      end
    end
    return frames;
  endfunction

  function automatic int frames_for(input int default_frames);
    int frames;
    frames = (frames_override > 0) ? frames_override : default_frames;
    if (frames > case_frames()) begin
      frames = case_frames();
    end
    return frames;
  endfunction

  // ==========================================================================
  // Channelizer stream driver
  // ==========================================================================

  bit          drive_enable;
  bit          drive_rate;
  bit          drive_probe;
  bit          drive_fill;
  bit          drive_filler;
  bit          drive_stray;
  int          drive_position;
  int          drive_limit;
  int          rate_step;
  int          rate_accumulator;
  int          rate_backlog;
  int          rate_backlog_max;
  int unsigned filler_state;

  function automatic bit dropped_at(input int position);
    return int'(input_memory[order_list[position]][36:32]) >= CHANNELS;
  endfunction

  // Samples tagged 24 to 31 need no rate token: they go out as soon as they
  // are next in the order. With drive_fill, every cycle without a due sample
  // carries a filler tagged 24 to 31, and drive_stray puts one filler on
  // the port for one cycle.
  always @(posedge core_clk) begin
    if (in_valid && in_ready && !drive_probe && !drive_filler) begin
      if (drive_rate && rate_backlog > 0 && !dropped_at(drive_position)) begin
        rate_backlog--;
      end
      drive_position++;
    end

    if (drive_rate && drive_enable && drive_position + rate_backlog < drive_limit) begin
      rate_accumulator += rate_step;
      if (rate_accumulator >= RATE_WRAP) begin
        rate_accumulator -= RATE_WRAP;
        rate_backlog++;
        if (rate_backlog > rate_backlog_max) begin
          rate_backlog_max = rate_backlog;
        end
      end
    end

    filler_state = filler_state ^ (filler_state << 13);
    filler_state = filler_state ^ (filler_state >> 17);
    filler_state = filler_state ^ (filler_state << 5);

    drive_filler <= 1'b0;
    if (drive_probe) begin
      in_valid <= 1'b1;
      {in_chan, in_i, in_q} <= input_memory[order_list[0]][36:0];
    end else if (drive_enable && drive_position < drive_limit &&
                 (!drive_rate || rate_backlog > 0 || dropped_at(drive_position))) begin
      in_valid <= 1'b1;
      {in_chan, in_i, in_q} <= input_memory[order_list[drive_position]][36:0];
    end else if (drive_stray || (drive_fill && drive_enable && drive_position < drive_limit)) begin
      in_valid     <= 1'b1;
      in_chan      <= 5'(CHANNELS + int'(filler_state % (CHANNEL_TAGS - CHANNELS)));
      in_i         <= filler_state[31:16];
      in_q         <= filler_state[15:0] ^ 16'h5A5A;
      drive_filler <= 1'b1;
      drive_stray  =  1'b0;
    end else begin
      in_valid <= 1'b0;
    end
  end

  task automatic stream_start(input int limit, input bit rate);
    rate_step        = int'(core_period_ns * 1000.0) * RATE_SCALE;
    drive_position   = 0;
    drive_limit      = limit;
    drive_rate       = rate;
    rate_accumulator = 0;
    rate_backlog     = 0;
    rate_backlog_max = 0;
    drive_enable     = 1'b1;
  endtask

  task automatic stream_stop();
    drive_enable = 1'b0;
    drive_rate   = 1'b0;
    drive_fill   = 1'b0;
  endtask

  task automatic wait_position(input int position);
    while (drive_position < position) begin
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Combiner ready pattern
  // ==========================================================================

  bit     ready_random;
  bit     ready_stall;
  longint stall_end_cycle;
  int     ready_segment;
  int     ready_kind;

  always @(posedge core_clk) begin
    if (ready_stall) begin
      out_ready <= 1'b0;
    end else if (!ready_random) begin
      out_ready <= 1'b1;
    end else begin
      if (ready_segment == 0) begin
        ready_kind = random_range(0, 9);
        if (ready_kind == 0) begin
          ready_segment = random_range(1500, 4000);
        end else begin
          ready_segment = random_range(20, 400);
        end
      end
      ready_segment--;
      case (ready_kind)
        0:       out_ready <= 1'b0;
        1, 2:    out_ready <= 1'b1;
        3:       out_ready <= (random_next() % 8) == 0;
        default: out_ready <= (random_next() & 1) != 0;
      endcase
    end
  end

  // ==========================================================================
  // Stream monitor
  // ==========================================================================

  longint core_cycle;
  longint fab_cycle;

  int     reset_edges;
  bit     core_in_init;
  bit     core_ready;
  int     init_edges;

  int     accepted_count   [CHANNELS];
  int     received_count   [CHANNELS];
  int     credit_outputs   [CHANNELS];
  longint last_credit      [CHANNELS];
  longint group_cycle      [CHANNELS];
  int     total_accepted;
  int     total_received;
  int     frame_ticks;
  longint last_tick_cycle;
  longint last_accept_cycle;
  longint last_output_cycle;
  longint last_progress_cycle;

  // samples tagged 24 to 31 and STATUS.CHAN_DROP
  int     dropped_accepted;
  longint last_drop_cycle;
  longint drop_after_clear;
  longint clear_start_cycle;
  longint clear_end_cycle;

  bit     pace_strict;
  int     stall_rule;
  int     stall_cycles;

  bit     previous_valid;
  bit     previous_ready;
  logic [36:0] previous_output;

  // throughput window
  int     window_start_count;
  int     window_end_count;
  realtime window_start_time;
  realtime window_end_time;
  int     window_start_outputs;
  int     window_end_outputs;

  function automatic void monitor_clear();
    for (int c = 0; c < channel_count; c++) begin
      accepted_count[c] = 0;
      received_count[c] = 0;
      credit_outputs[c] = 0;
      last_credit[c]    = -1;
      group_cycle[c]    = -1;
    end
    total_accepted    = 0;
    total_received    = 0;
    frame_ticks       = 0;
    last_tick_cycle   = -1;
    stall_cycles      = 0;
    previous_valid    = 1'b0;
  endfunction

  function automatic int formed_samples(input int channel);
    return (accepted_count[channel] + phase_of(channel)) / 16;
  endfunction

  function automatic void check_output();
    int     channel;
    int     index;
    int     sample;
    bit     waiting;
    logic [36:0] expected;

    channel = int'(out_chan);
    if (channel >= CHANNELS) begin
      fail($sformatf("output tagged %0d (i %h q %h): no channel above %0d has outputs", channel, out_i, out_q, CHANNELS - 1));
      return;
    end
    index   = received_count[channel];
    if (index >= expected_total[channel]) begin
      fail($sformatf("output %0d of channel %0d was not expected (i %h q %h), case %s has %0d for it",
                     index, channel, out_i, out_q, case_name, expected_total[channel]));
    end else begin
      expected = output_memory[expected_first[channel] + index][36:0];
      if ({out_chan, out_i, out_q} != expected) begin
        fail($sformatf("channel %0d output %0d: expected i %h q %h, got i %h q %h",
                       channel, index, expected[31:16], expected[15:0], out_i, out_q));
      end
    end
    if (index >= 16 * formed_samples(channel)) begin
      fail($sformatf("channel %0d output %0d precedes its narrowband sample (%0d inputs accepted)",
                     channel, index, accepted_count[channel]));
    end

    // output pacing
    sample  = index / 16;
    waiting = accepted_count[channel] >= 16 * sample + 32 - phase_of(channel);
    if (!waiting) begin
      credit_outputs[channel]++;
      if (credit_outputs[channel] > frame_ticks + 1) begin
        fail($sformatf("channel %0d: %0d paced outputs after %0d frame ticks",
                       channel, credit_outputs[channel], frame_ticks));
      end
      if (pace_strict && last_credit[channel] >= 0 && last_tick_cycle <= last_credit[channel] - PACING_SLACK) begin
        fail($sformatf("channel %0d: second output in one frame (previous at core cycle %0d, last tick at %0d)",
                       channel, last_credit[channel], last_tick_cycle));
      end
      last_credit[channel] = core_cycle;
    end

    received_count[channel]++;
    total_received++;
    last_output_cycle   = core_cycle;
    last_progress_cycle = core_cycle;
  endfunction

  // The hazard rules hold samples in the write buffer behind the port, so
  // acceptance itself is only counted. The output comparison shows that no
  // held sample was lost, reordered or written early.
  function automatic void check_accept();
    int channel;

    channel = int'(in_chan);
    if (channel >= CHANNELS) begin
      dropped_accepted++;
      last_drop_cycle = core_cycle;
      if (drop_after_clear < 0 && clear_end_cycle >= 0) begin
        drop_after_clear = core_cycle;
      end
      last_progress_cycle = core_cycle;
      return;
    end
    accepted_count[channel]++;
    total_accepted++;
    if ((accepted_count[channel] + phase_of(channel)) % 16 == 0) begin
      group_cycle[channel] = core_cycle;
    end else begin
      group_cycle[channel] = -1;
    end
    if (total_accepted % CHANNELS == 0) begin
      frame_ticks++;
      last_tick_cycle = core_cycle;
    end
    last_accept_cycle   = core_cycle;
    last_progress_cycle = core_cycle;

    if (total_accepted == window_start_count) begin
      window_start_time    = $realtime;
      window_start_outputs = total_received;
    end
    if (total_accepted == window_end_count) begin
      window_end_time    = $realtime;
      window_end_outputs = total_received;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;

    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        clear_start_cycle = core_cycle;
      end
      core_in_init = 1'b1;
      core_ready   = 1'b0;
      init_edges   = 0;
      // Transfers while core_rst_n is low are not judged: they may come
      // from a random start state before the reset has acted.
      if (reset_edges > RESET_GRACE) begin
        if (in_ready) begin
          fail("in_ready high while core_rst_n is low");
        end
        if (out_valid) begin
          fail("out_valid high while core_rst_n is low");
        end
        monitor_clear();
      end
    end else begin
      reset_edges = 0;

      if (core_in_init) begin
        init_edges++;
        if (out_valid) begin
          fail("out_valid high before initialization ends");
        end
        if (in_ready) begin
          if (init_edges < INIT_FIRST_READY) begin
            fail($sformatf("in_ready rose %0d core cycles after core_rst_n, before initialization can end", init_edges));
          end
          core_in_init     = 1'b0;
          core_ready       = 1'b1;
          clear_end_cycle  = core_cycle;
          drop_after_clear = -1;
        end else if (init_edges == INIT_LAST_READY + 1) begin
          fail($sformatf("in_ready still low %0d core cycles after core_rst_n rose", INIT_LAST_READY));
        end
      end else begin
        if (in_valid && in_ready) begin
          check_accept();
        end

        if (stall_rule == STALL_NEVER && !in_ready) begin
          if (in_valid) begin
            fail($sformatf("in_ready low after initialization, channel %0d sample offered at stream position %0d in a %s frame",
                           in_chan, drive_position, kind_name(order_kind[drive_position])));
          end else begin
            fail($sformatf("in_ready low after initialization, next sample at stream position %0d in a %s frame",
                           drive_position, kind_name(order_kind[drive_position])));
          end
        end

        if (in_valid && !in_ready && !drive_probe) begin
          stall_cycles++;
        end

        if (out_valid && out_ready) begin
          check_output();
        end

        if (previous_valid && !previous_ready) begin
          if (!out_valid) begin
            fail("out_valid fell while out_ready was low");
          end else if ({out_chan, out_i, out_q} != previous_output) begin
            fail("output changed while out_ready was low");
          end
        end
      end

      previous_valid  = out_valid;
      previous_ready  = out_ready;
      previous_output = {out_chan, out_i, out_q};
    end
  end

  // AHB-Lite outputs as the design saw them at the last rising edge
  logic        seen_hreadyout;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;
  logic        seen_fab_rst_n;

  always @(posedge fab_clk) begin
    fab_cycle++;
    seen_hreadyout = ahb_hreadyout;
    seen_hresp     = ahb_hresp;
    seen_hrdata    = ahb_hrdata;
    seen_fab_rst_n = fab_rst_n;
  end

  // A process woken by a clock edge runs ahead of the clocked blocks of that
  // edge in this simulator, so bench processes act a fixed skew after the
  // edge and read the values sampled above.
  task automatic fab_step();
    @(posedge fab_clk);
    #(FAB_SKEW_NS);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint watchdog_limit_ns;

  always @(posedge core_clk) begin
    if (core_cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d core cycles", PROGRESS_LIMIT));
      finish_run();
    end
    if ($realtime > real'(watchdog_limit_ns)) begin
      fail($sformatf("watchdog: run exceeded %0d ns", watchdog_limit_ns));
      finish_run();
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic        transfer_write   [MAX_TRANSFERS];
  logic [13:0] transfer_address [MAX_TRANSFERS];
  logic [31:0] transfer_wdata   [MAX_TRANSFERS];
  logic [2:0]  transfer_size    [MAX_TRANSFERS];
  logic [1:0]  transfer_kind    [MAX_TRANSFERS];
  logic        transfer_select  [MAX_TRANSFERS];
  logic [31:0] transfer_rdata   [MAX_TRANSFERS];
  logic        transfer_error   [MAX_TRANSFERS];
  bit          transfer_done    [MAX_TRANSFERS];
  realtime     transfer_start   [MAX_TRANSFERS];
  realtime     transfer_end     [MAX_TRANSFERS];
  int          transfer_total;
  bit          transfer_pipelined;
  bit          transfer_idle_select;
  bit          ahb_aborted;
  bit          ahb_busy;
  int          ahb_accesses;

  function automatic void transfer_clear();
    transfer_total       = 0;
    transfer_pipelined   = 1'b1;
    transfer_idle_select = 1'b0;
  endfunction

  function automatic void transfer_put(input int slot, input logic write, input logic [13:0] address,
                                       input logic [31:0] wdata, input logic [2:0] size, input logic [1:0] kind,
                                       input logic select);
    transfer_write[slot]   = write;
    transfer_address[slot] = address;
    transfer_wdata[slot]   = wdata;
    transfer_size[slot]    = size;
    transfer_kind[slot]    = kind;
    transfer_select[slot]  = select;
  endfunction

  function automatic void transfer_add(input logic write, input logic [13:0] address, input logic [31:0] wdata);
    transfer_put(transfer_total, write, address, wdata, SIZE_WORD, TRANS_NONSEQ, 1'b1);
    transfer_total++;
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel   = transfer_idle_select;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = SIZE_WORD;
  endfunction

  function automatic void ahb_present(input int last, inout int next, inout int address_index);
    if (next <= last) begin
      ahb_hsel   = transfer_select[next];
      ahb_htrans = transfer_kind[next];
      ahb_haddr  = transfer_address[next];
      ahb_hwrite = transfer_write[next];
      ahb_hsize  = transfer_size[next];
      transfer_start[next] = $realtime;
      address_index = next;
      next++;
    end else begin
      ahb_drive_idle();
    end
  endfunction

  // Runs transfers first..first+count-1. Call it through fab_step: the first
  // address phase occupies the cycle that the last rising edge started.
  task automatic ahb_execute(input int first, input int count);
    int last;
    int next;
    int address_index;
    int data_index;
    bit error_seen;
    int wait_cycles;

    last          = first + count - 1;
    next          = first;
    address_index = -1;
    data_index    = -1;
    error_seen    = 1'b0;
    wait_cycles   = 0;
    ahb_aborted   = 1'b0;
    ahb_busy      = 1'b1;
    for (int slot = first; slot <= last; slot++) begin
      transfer_done[slot] = 1'b0;
    end

    ahb_present(last, next, address_index);

    while (address_index >= 0 || data_index >= 0) begin
      fab_step();

      if (!seen_fab_rst_n) begin
        ahb_drive_idle();
        ahb_aborted = 1'b1;
        break;
      end

      if (data_index >= 0) begin
        if (seen_hreadyout) begin
          transfer_rdata[data_index] = seen_hrdata;
          transfer_error[data_index] = seen_hresp;
          transfer_done[data_index]  = 1'b1;
          transfer_end[data_index]   = $realtime;
          if (seen_hresp && !error_seen) begin
            fail($sformatf("AHB-Lite ERROR at address %h without its first cycle", transfer_address[data_index]));
          end
          if (!seen_hresp && error_seen) begin
            fail($sformatf("AHB-Lite ERROR at address %h ends with OKAY", transfer_address[data_index]));
          end
          ahb_accesses++;
          last_progress_cycle = core_cycle;
          error_seen  = 1'b0;
          data_index  = -1;
          wait_cycles = 0;
        end else begin
          if (error_seen) begin
            fail($sformatf("AHB-Lite ERROR at address %h: first cycle repeated or withdrawn", transfer_address[data_index]));
          end
          error_seen = seen_hresp;
          wait_cycles++;
        end
      end else if (!seen_hreadyout || seen_hresp) begin
        fail("AHB-Lite slave not ready with OKAY outside a data phase");
        wait_cycles++;
      end

      if (wait_cycles > ACCESS_TIMEOUT_FAB) begin
        fail("AHB-Lite access does not complete");
        ahb_drive_idle();
        break;
      end

      if (seen_hreadyout) begin
        if (address_index >= 0) begin
          if (transfer_select[address_index] && transfer_kind[address_index][1]) begin
            data_index = address_index;
            ahb_hwdata = transfer_write[data_index] ? transfer_wdata[data_index] : ~transfer_wdata[data_index];
          end else begin
            transfer_done[address_index] = 1'b1;
            transfer_end[address_index]  = $realtime;
          end
          address_index = -1;
        end
        if (transfer_pipelined || data_index < 0) begin
          ahb_present(last, next, address_index);
        end else begin
          ahb_drive_idle();
        end
      end
    end
    ahb_busy = 1'b0;
  endtask

  // The simulator copies a task into each of its callers, so the transfer
  // engine runs in one server process and callers only post requests to it.
  int request_first;
  int request_count;
  bit request_now;
  int request_id;
  int served_id;
  int start_count;

  task automatic ahb_server();
    forever begin
      wait (request_id != served_id);
      if (!request_now) begin
        fab_step();
      end
      start_count++;
      ahb_execute(request_first, request_count);
      served_id = request_id;
    end
  endtask

  function automatic bit ahb_idle();
    return request_id == served_id;
  endfunction

  // now: the caller is at fab_step skew and the address phase starts at once
  task automatic ahb_call(input int first, input int count, input bit now);
    request_first = first;
    request_count = count;
    request_now   = now;
    request_id++;
    wait (served_id == request_id);
  endtask

  task automatic ahb_run_list();
    ahb_call(0, transfer_total, 1'b0);
  endtask

  task automatic ahb_access(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    transfer_clear();
    transfer_put(0, write, address, wdata, size, TRANS_NONSEQ, 1'b1);
    transfer_total = 1;
    ahb_run_list();
    rdata = transfer_rdata[0];
    error = transfer_error[0];
    if (!transfer_done[0]) begin
      error = 1'b1;
    end
  endtask

  // A write of 1 to STATUS.CHAN_DROP is recorded for the flag's expectation
  task automatic ahb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    longint      start;

    start = core_cycle;
    ahb_access(1'b1, address, data, SIZE_WORD, unused, error);
    if (error) begin
      fail($sformatf("AHB-Lite write %h to %h: ERROR", data, address));
    end else if (address == ADDR_STATUS && data[2]) begin
      clear_start_cycle = start;
      clear_end_cycle   = core_cycle;
      drop_after_clear  = -1;
    end
  endtask

  task automatic ahb_read(input logic [13:0] address, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, address, 32'h0, SIZE_WORD, data, error);
    if (error) begin
      fail($sformatf("AHB-Lite read of %h: ERROR", address));
    end
  endtask

  task automatic ahb_expect(input logic [13:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
    end
  endtask

  function automatic logic [13:0] coefficient_address(input logic [13:0] window, input int word, input int half);
    return window + 14'(8 * word + 4 * half);
  endfunction

  // coefficients as two half writes per word, low half first, then regs.hex
  task automatic load_coefficients();
    transfer_clear();
    for (int word = 0; word < 256; word++) begin
      transfer_add(1'b1, coefficient_address(ADDR_DCOEF, word, 0), case_dcoef[word][31:0]);
      transfer_add(1'b1, coefficient_address(ADDR_DCOEF, word, 1), case_dcoef[word][63:32]);
    end
    for (int word = 0; word < 256; word++) begin
      transfer_add(1'b1, coefficient_address(ADDR_ICOEF, word, 0), case_icoef[word][31:0]);
      transfer_add(1'b1, coefficient_address(ADDR_ICOEF, word, 1), case_icoef[word][63:32]);
    end
    ahb_run_list();
    for (int slot = 0; slot < transfer_total; slot++) begin
      if (!transfer_done[slot] || transfer_error[slot]) begin
        fail($sformatf("coefficient write to %h not completed with OKAY", transfer_address[slot]));
      end
    end
  endtask

  task automatic load_registers();
    transfer_clear();
    for (int index = 0; index < register_total; index++) begin
      transfer_add(1'b1, case_regs[index][45:32], case_regs[index][31:0]);
    end
    if (transfer_total > 0) begin
      ahb_run_list();
    end
    for (int slot = 0; slot < transfer_total; slot++) begin
      if (!transfer_done[slot] || transfer_error[slot]) begin
        fail($sformatf("register write to %h not completed with OKAY", transfer_address[slot]));
      end
    end
  endtask

  task automatic load_all();
    load_coefficients();
    load_registers();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int ahb_probes;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // The fabric side sees the end of initialization through a synchronizer,
  // so accesses start a few fab_clk cycles after in_ready rises.
  task automatic wait_ready();
    while (!core_ready) begin
      @(posedge core_clk);
    end
    repeat (4) fab_step();
  endtask

  // Both clocks run, so 16 ns covers 16 core cycles and 4 fab_clk cycles.
  task automatic hold_core_reset();
    realtime start;
    int      edges;
    start = $realtime;
    edges = 0;
    while (edges < CORE_RESET_EDGES || $realtime - start < CORE_RESET_NS) begin
      @(posedge core_clk);
      edges++;
    end
    #(core_period_ns * real'(random_range(10, 80)) / 100.0);
  endtask

  // core_rst_n alone at its minimum length, then an access in the first
  // fab_clk cycle after it rises, which must end with ERROR
  task automatic core_reset_pulse(input bit probe);
    logic [31:0] data;

    core_rst_n = 1'b0;
    hold_core_reset();
    core_rst_n = 1'b1;
    if (probe) begin
      fab_step();
      if (ahb_idle()) begin
        transfer_put(PROBE_SLOT, 1'b0, ADDR_AGC_REF, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
        ahb_call(PROBE_SLOT, 1, 1'b1);
        if (!transfer_done[PROBE_SLOT] || !transfer_error[PROBE_SLOT]) begin
          fail("AHB-Lite access in the first fab_clk cycle after core_rst_n not ended with ERROR");
        end
        ahb_probes++;
      end
    end
  endtask

  // fab_rst_n alone for its minimum length, called at fab_step skew; an
  // optional transfer starts in the cycle in which fab_rst_n rises
  task automatic fab_reset_pulse(input bit probe, input logic write, input logic [13:0] address, input logic [31:0] wdata);
    fab_rst_n = 1'b0;
    repeat (FAB_RESET_EDGES) fab_step();
    fab_rst_n = 1'b1;
    if (probe) begin
      transfer_put(PROBE_SLOT, write, address, wdata, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      ahb_call(PROBE_SLOT, 1, 1'b1);
      ahb_probes++;
    end
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(0.2);
    repeat (FAB_RESET_EDGES) fab_step();
    fab_rst_n = 1'b1;
    hold_core_reset();
    core_rst_n = 1'b1;
    $asserton;
    wait_ready();
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================

  // The quiet time counts from the end of a combiner stall too, since no
  // output can leave during one.
  task automatic wait_drain();
    longint start;
    while (drive_enable && drive_position < drive_limit) begin
      @(posedge core_clk);
    end
    start = core_cycle;
    while (core_cycle - last_output_cycle < DRAIN_QUIET || core_cycle - last_accept_cycle < DRAIN_QUIET ||
           core_cycle - stall_end_cycle < DRAIN_QUIET) begin
      @(posedge core_clk);
      if (core_cycle - start > DRAIN_LIMIT) begin
        fail("outputs keep coming long after the last input");
        break;
      end
    end
  endtask

  // Once input stops, only the 16 phases of each channel's last narrowband
  // sample may wait for frame ticks. Every earlier phase leaves, because the
  // sample behind it waits at the interpolator's input.
  task automatic check_complete(input string what);
    int minimum;
    int missing;
    missing = 0;
    for (int c = 0; c < channel_count; c++) begin
      minimum = 16 * formed_samples(c);
      if (minimum > expected_total[c]) begin
        note($sformatf("case %s: channel %0d has %0d expected outputs for %0d narrowband samples",
                       case_name, c, expected_total[c], formed_samples(c)));
        minimum = expected_total[c];
      end
      minimum -= 16;
      if (received_count[c] < minimum) begin
        fail($sformatf("%s: channel %0d received %0d outputs, at least %0d expected",
                       what, c, received_count[c], minimum));
        missing++;
      end
    end
    note($sformatf("%s: %0d inputs accepted, %0d outputs checked, %0d input stall cycles",
                   what, total_accepted, total_received, stall_cycles));
  endtask

  task automatic run_order(input int limit, input bit rate, input string what);
    stream_start(limit, rate);
    wait_drain();
    stream_stop();
    check_complete(what);
  endtask

  // ==========================================================================
  // Synthetic cases
  // ==========================================================================

  // These cases are computed here from the specification, sections 2.2 to
  // 2.4, with the register reset values and the prototypes that
  // sample_prototype gives: a DC case whose state registers are checked
  // exactly after traffic, and a noise case.

  bit          synthetic_squelch_enable;
  logic [31:0] synthetic_gain    [CHANNELS];
  logic [31:0] synthetic_detect  [CHANNELS];
  logic [31:0] synthetic_squelch [CHANNELS];

  function automatic longint lane_value(input logic [15:0] value);
    return (value == 16'h8000) ? -64'sd32767 : longint'($signed(value));
  endfunction

  function automatic longint decimator_tap(input int prototype, input int k);
    int word;
    int lane;
    word = (511 - k) >> 2;
    lane = (511 - k) & 3;
    return lane_value(case_dcoef[128 * prototype + word][16 * lane +: 16]);
  endfunction

  function automatic longint interpolator_tap(input int prototype, input int q, input int phase);
    return lane_value(case_icoef[128 * prototype + 8 * phase + q / 4][16 * (q % 4) +: 16]);
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint sample_part(input int index, input bit quadrature);
    return quadrature ? longint'($signed(input_memory[index][15:0])) : longint'($signed(input_memory[index][31:16]));
  endfunction

  task automatic build_synthetic_case(input int frames, input bit noise);
    longint level_i [CHANNELS];
    longint level_q [CHANNELS];
    longint z_i [64];
    longint z_q [64];
    int     prototype [64];
    longint tap;
    longint y_i;
    longint y_q;
    longint p_i;
    longint p_q;
    longint s_i;
    longint s_q;
    longint a;
    longint d;
    longint d_next;
    longint e;
    longint g;
    longint t;
    longint hang;
    longint level;
    longint acc_i;
    longint acc_q;
    bit     open;
    int     formed;
    int     n;

    case_name = noise ? "noise" : "dc";
    for (int c = 0; c < channel_count; c++) begin
      level_i[c] = 0;
      level_q[c] = 0;
    end
    level_i[2]  = 12000;   level_q[2]  = -9000;
    level_i[9]  = -30000;  level_q[9]  = 25000;
    level_i[17] = 3000;    level_q[17] = 1000;
    level_i[20] = 400;     level_q[20] = -300;
    level_i[23] = -32768;  level_q[23] = -32768;

    input_total = frames * CHANNELS;
    for (int frame = 0; frame < frames; frame++) begin
      for (int c = 0; c < channel_count; c++) begin
        if (noise) begin
          level_i[c] = random_range(-20000, 20000);
          level_q[c] = random_range(-20000, 20000);
        end
        input_memory[frame * CHANNELS + c] = {3'b000, 5'(c), 16'(level_i[c]), 16'(level_q[c])};
      end
    end

    output_total = 0;
    for (int c = 0; c < channel_count; c++) begin
      formed = (frames + phase_of(c)) / 16;
      g = 64'h1000;
      d = 0;
      hang = 0;
      open = 1'b0;
      for (int m = 0; m < formed; m++) begin
        n = 16 * m + 15 - phase_of(c);
        prototype[m] = sample_prototype(c, m);
        acc_i = 0;
        acc_q = 0;
        for (int k = 0; k <= n && k < 512; k++) begin
          tap = decimator_tap(prototype[m], k);
          acc_i += tap * sample_part((n - k) * CHANNELS + c, 1'b0);
          acc_q += tap * sample_part((n - k) * CHANNELS + c, 1'b1);
        end
        y_i = acc_i >>> 15;
        y_q = acc_q >>> 15;

        p_i = y_i * g;
        p_q = y_q * g;
        s_i = saturate16(p_i >>> 12);
        s_q = saturate16(p_q >>> 12);

        a = (magnitude(y_i) > magnitude(y_q)) ? magnitude(y_i) : magnitude(y_q);
        if (a > 64'hFF_FFFF) a = 64'hFF_FFFF;
        d_next = d + (((a << 8) - d) >>> RESET_AGC_SHIFT[19:16]);
        e = d_next >> 8;
        if (e >= longint'(RESET_SQ_OPEN)) begin
          open = 1'b1;
          hang = RESET_SQ_HANG;
        end else if (open && e >= longint'(RESET_SQ_CLOSE)) begin
          hang = RESET_SQ_HANG;
        end else if (open && hang != 0) begin
          hang = hang - 1;
        end else begin
          open = 1'b0;
          hang = 0;
        end
        d = d_next;

        level = (magnitude(s_i) > magnitude(s_q)) ? magnitude(s_i) : magnitude(s_q);
        if (level > longint'(RESET_AGC_REF)) begin
          t = g - (g >> RESET_AGC_SHIFT[3:0]);
        end else begin
          t = g + (g >> RESET_AGC_SHIFT[11:8]) + 1;
        end
        if (t > longint'(RESET_GAIN_LIMIT[31:16])) t = longint'(RESET_GAIN_LIMIT[31:16]);
        if (t < longint'(RESET_GAIN_LIMIT[15:0])) t = longint'(RESET_GAIN_LIMIT[15:0]);
        g = t;

        z_i[m] = (open || !synthetic_squelch_enable) ? s_i : 0;
        z_q[m] = (open || !synthetic_squelch_enable) ? s_q : 0;
      end

      expected_first[c] = output_total;
      for (int m = 0; m < formed; m++) begin
        for (int phase = 0; phase < 16; phase++) begin
          acc_i = 0;
          acc_q = 0;
          for (int q = 0; q < 32 && q <= m; q++) begin
            acc_i += interpolator_tap(prototype[m], q, phase) * z_i[m - q];
            acc_q += interpolator_tap(prototype[m], q, phase) * z_q[m - q];
          end
          output_memory[output_total] = {3'b000, 5'(c), 16'(saturate16(acc_i >>> 15)), 16'(saturate16(acc_q >>> 15))};
          output_total++;
        end
      end
      synthetic_gain[c]    = 32'(g);
      synthetic_detect[c]  = 32'(d);
      synthetic_squelch[c] = {15'b0, open, 16'(hang)};
    end
    index_case();
  endtask

  // ==========================================================================
  // Prototype-idle expectation
  // ==========================================================================

  logic [31:0] select_now;
  logic [31:0] select_first;
  bit          switch_case;
  int          switch_sample;

  function automatic int sample_prototype(input int channel, input int sample);
    if (switch_case) begin
      return (sample <= switch_sample) ? int'(select_first[channel]) : int'(!select_first[channel]);
    end
    return int'(select_now[channel]);
  endfunction

  // settled: leave out samples formed in the last FORMED_SETTLE cycles
  function automatic bit prototype_pending(input int prototype, input bit settled);
    int last;
    for (int c = 0; c < channel_count; c++) begin
      last = formed_samples(c) - 1;
      if (settled && last >= 0 && group_cycle[c] >= 0 && core_cycle - group_cycle[c] < FORMED_SETTLE) begin
        last--;
      end
      for (int m = received_count[c] / 16; m <= last; m++) begin
        if (sample_prototype(c, m) == prototype) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit prototype_selected(input int prototype);
    for (int c = 0; c < channel_count; c++) begin
      if (int'(select_now[c]) == prototype) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int          status_checks;
  logic [31:0] status_data;

  // STATUS.CHAN_DROP must read 1 once a sample tagged 24 to 31 was taken
  // after the last clear ended and before the read was issued, and 0 when
  // none was taken from the issue of the last clear (or the start of the
  // last core reset) to the end of the read. Other reads are not judged.
  int drop_reads_set;
  int drop_reads_clear;

  function automatic int drop_expected(input longint read_start);
    if (drop_after_clear >= 0 && drop_after_clear < read_start) begin
      return 1;
    end
    if (clear_end_cycle >= 0 && last_drop_cycle < clear_start_cycle) begin
      return 0;
    end
    return -1;
  endfunction

  task automatic check_status(input string what);
    bit          busy_before [2];
    bit          free_before [2];
    logic [31:0] data;
    longint      start;
    int          drop;

    for (int p = 0; p < 2; p++) begin
      busy_before[p] = prototype_selected(p) || prototype_pending(p, 1'b1);
      free_before[p] = !prototype_selected(p) && !prototype_pending(p, 1'b0);
    end
    start = core_cycle;
    ahb_read(ADDR_STATUS, data);
    status_data = data;
    if (data[31:3] != 0) begin
      fail($sformatf("%s: STATUS reserved bits read %h", what, data));
    end
    drop = drop_expected(start);
    if (drop >= 0 && int'(data[2]) != drop) begin
      fail($sformatf("%s: STATUS.CHAN_DROP reads %0d, expected %0d (last tag 24 to 31 at core cycle %0d, last clear %0d to %0d, read from %0d)",
                     what, data[2], drop, last_drop_cycle, clear_start_cycle, clear_end_cycle, start));
    end
    if (drop == 1) begin
      drop_reads_set++;
    end else if (drop == 0) begin
      drop_reads_clear++;
    end
    for (int p = 0; p < 2; p++) begin
      if (busy_before[p] && (prototype_selected(p) || prototype_pending(p, 1'b0)) && data[p]) begin
        fail($sformatf("%s: STATUS.PROTO_IDLE[%0d] reads 1 while prototype %0d is selected or in use", what, p, p));
      end
      if (free_before[p] && !prototype_pending(p, 1'b0) && !data[p]) begin
        fail($sformatf("%s: STATUS.PROTO_IDLE[%0d] reads 0 while prototype %0d is unused", what, p, p));
      end
    end
    status_checks++;
  endtask

  // ==========================================================================
  // Accesses under load
  // ==========================================================================

  bit      poll_run;
  realtime access_worst;
  int      access_count;

  task automatic timed_read(input logic [13:0] address, input logic [31:0] expected, input bit exact,
                            output logic [31:0] data);
    realtime     bound;
    realtime     duration;

    ahb_read(address, data);
    duration = transfer_end[0] - transfer_start[0];
    bound = core_period_ns * ACCESS_BOUND_CORE + FAB_PERIOD_NS * ACCESS_BOUND_FAB;
    if (duration > access_worst) begin
      access_worst = duration;
    end
    access_count++;
    if (duration > bound) begin
      fail($sformatf("AHB-Lite read of %h took %0.1f ns under load, bound %0.1f ns", address, duration, bound));
    end
    if (exact && data !== expected) begin
      fail($sformatf("AHB-Lite read of %h under load: %h, expected %h", address, data, expected));
    end
  endtask

  task automatic poll_under_load();
    int          word;
    int          channel;
    logic [31:0] data;
    logic [31:0] limit;
    logic [31:0] floor_value;
    logic [31:0] ceiling_value;

    limit         = case_register(ADDR_GAIN_LIMIT, RESET_GAIN_LIMIT);
    floor_value   = {16'b0, limit[15:0]};
    ceiling_value = {16'b0, limit[31:16]};
    while (poll_run) begin
      word = random_range(0, 255);
      timed_read(coefficient_address(ADDR_DCOEF, word, word & 1),
                 (word & 1) ? clamp_half(case_dcoef[word][63:32]) : clamp_half(case_dcoef[word][31:0]), 1'b1, data);
      word = random_range(0, 255);
      timed_read(coefficient_address(ADDR_ICOEF, word, 0), clamp_half(case_icoef[word][31:0]), 1'b1, data);
      channel = random_range(0, CHANNELS - 1);
      timed_read(ADDR_CH_GAIN + 14'(16 * channel), 32'h0, 1'b0, data);
      if (data != RESET_CH_GAIN && (data < floor_value || data > ceiling_value)) begin
        fail($sformatf("CH_GAIN[%0d] reads %h, outside GAIN_LIMIT", channel, data));
      end
      check_status("under load");
    end
  endtask

  // ==========================================================================
  // Channel state reads
  // ==========================================================================

  localparam int FIELD_GAIN    = 0;
  localparam int FIELD_DETECT  = 1;
  localparam int FIELD_SQUELCH = 2;

  int state_seen [CHANNELS];
  int state_reads;

  function automatic void state_clear();
    for (int c = 0; c < channel_count; c++) begin
      state_seen[c] = 0;
    end
    state_reads = 0;
  endfunction

  function automatic string field_name(input int field);
    case (field)
      FIELD_GAIN:   return "CH_GAIN";
      FIELD_DETECT: return "CH_DETECT";
      default:      return "CH_SQUELCH";
    endcase
  endfunction

  // state after the first count narrowband samples of a channel, from state.hex
  function automatic logic [31:0] state_field(input int channel, input int count, input int field);
    logic [100:0] word;
    word = (count == 0) ? 101'h1000 : state_memory[state_first[channel] + count - 1];
    case (field)
      FIELD_GAIN:   return {16'b0, word[15:0]};
      FIELD_DETECT: return word[47:16];
      default:      return {15'b0, word[64], word[63:48]};
    endcase
  endfunction

  // An output of a narrowband sample leaves only after the sample's state
  // is written, so these samples are written for certain.
  function automatic int state_written(input int channel);
    return (received_count[channel] + 15) / 16;
  endfunction

  // The read must return the state after some count of samples, from those
  // written when it was issued (or seen by an earlier read) to those formed
  // when it completed.
  function automatic void check_state_read(input int channel, input int field, input int low, input int high,
                                           input logic [31:0] data, input string what);
    int first;
    int last;
    int found;

    first = (low > state_seen[channel]) ? low : state_seen[channel];
    last  = (high < state_total[channel]) ? high : state_total[channel];
    found = -1;
    for (int count = first; count <= last; count++) begin
      if (state_field(channel, count, field) == data) begin
        found = count;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: %s[%0d] reads %h, which is not its state after %0d to %0d narrowband samples",
                     what, field_name(field), channel, data, first, last));
    end else begin
      state_seen[channel] = found;
    end
    state_reads++;
  endfunction

  task automatic check_final_state(input string what);
    logic [31:0] gain    [CHANNELS];
    logic [31:0] detect  [CHANNELS];
    logic [31:0] squelch [CHANNELS];
    int          count;

    for (int c = 0; c < channel_count; c++) begin
      count = formed_samples(c);
      if (count > state_total[c]) begin
        fail($sformatf("%s: channel %0d formed %0d narrowband samples, state.hex has %0d",
                       what, c, count, state_total[c]));
        count = state_total[c];
      end
      gain[c]    = state_field(c, count, FIELD_GAIN);
      detect[c]  = state_field(c, count, FIELD_DETECT);
      squelch[c] = state_field(c, count, FIELD_SQUELCH);
    end
    check_channel_registers(gain, detect, squelch, what);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    int      frames;
    real     msps;
    longint  first_cycle;

    load_case("workload");
    load_all();
    order_clear();
    frames = frames_for(MAX_PER_CHANNEL);
    order_frames(ORDER_ROUND, frames);
    window_start_count = order_length / 4;
    window_end_count   = (order_length * 9) / 10;
    first_cycle = core_cycle;
    run_order(order_length, 1'b0, "workload");
    if (window_end_time > window_start_time && window_start_time > 0.0) begin
      msps = real'(window_end_outputs - window_start_outputs) * 1000.0 / (window_end_time - window_start_time);
      $display("FIGURE throughput_msps %0.2f", msps);
      if (msps < RATE_MSPS) begin
        fail($sformatf("combiner stream rate %0.2f Msps is below %0.1f Msps", msps, RATE_MSPS));
      end
    end else begin
      fail("no throughput window measured");
    end
    $display("FIGURE cycles %0d", core_cycle - first_cycle);
  endtask

  // ==========================================================================
  // Run: rate
  // ==========================================================================

  task automatic test_rate();
    real msps;
    longint start;

    load_case("workload");
    load_all();
    order_clear();
    order_frames(ORDER_ROUND, frames_for(320));
    stall_rule = STALL_NEVER;
    start = core_cycle;
    stream_start(order_length, 1'b1);
    wait_position(order_length);
    msps = real'(order_length) * 1000.0 / core_period_ns / real'(core_cycle - start);
    wait_drain();
    stream_stop();
    stall_rule = STALL_FREE;
    check_complete("rate");
    note($sformatf("rate: %0d samples offered at %0.2f Msps, largest backlog %0d samples",
                   order_length, msps, rate_backlog_max));
  endtask

  // ==========================================================================
  // Run: orders
  // ==========================================================================

  // Moves the end of the running stream to the end of the order list
  task automatic stream_extend(input bit rate);
    drive_limit      = order_length;
    drive_rate       = rate;
    rate_accumulator = 0;
    rate_backlog     = 0;
    rate_backlog_max = 0;
    drive_enable     = 1'b1;
  endtask

  // The buffer case holds the frame order in which the write buffer model
  // found the most samples waiting, and its parameter gives that count. It
  // runs from the reset state, as the model starts.
  task automatic play_buffer_case();
    load_case("buffer");
    load_all();
    order_clear();
    order_case();
    stall_rule   = STALL_NEVER;
    stall_cycles = 0;
    stream_start(order_length, 1'b1);
    wait_position(order_length);
    wait_drain();
    stream_stop();
    stall_rule = STALL_FREE;
    note($sformatf("orders: buffer case, %0d frames at 76.8 Msps, %0d samples waiting in the model, largest backlog %0d samples",
                   order_length / CHANNELS, case_parameter, rate_backlog_max));
    check_complete("buffer case");
  endtask

  task automatic test_orders();
    int      paired_frames;
    int      swapped_frames;
    int      swapped_each;
    int      mixed_frames;
    int      paired_end;
    longint  start;
    real     msps;

    play_buffer_case();
    core_reset_pulse(1'b0);
    wait_ready();

    load_case("workload");
    load_all();
    paired_frames  = frames_for(64);
    swapped_frames = frames_for(paired_frames + 96) - paired_frames;
    swapped_each   = swapped_frames / 12;
    mixed_frames   = frames_for(paired_frames + swapped_frames + 448) - paired_frames - swapped_frames;
    order_clear();
    order_frames(ORDER_PAIRED, paired_frames);
    paired_end = order_length;
    for (int pair = 0; pair < 8; pair++) begin
      order_swapped(pair, swapped_each);
    end
    order_swapped(-1, swapped_frames - 8 * swapped_each);
    order_mixed(mixed_frames);

    // paired order as fast as in_ready allows
    start = core_cycle;
    stream_start(paired_end, 1'b0);
    wait_position(paired_end);
    msps = real'(paired_end) * 1000.0 / core_period_ns / real'(core_cycle - start);
    note($sformatf("orders: %0d paired frames accepted at %0.2f Msps, %0d stall cycles",
                   paired_frames, msps, stall_cycles));

    // Once input stops, at most one job per channel and one per buffered
    // sample remain, each holding its bank for about 176 cycles and waiting
    // in u_gain for at most 16 outputs of 11 cycles, so 20,480 cycles leave
    // the write buffer and the job queue empty.
    wait_drain();
    while (core_cycle - last_accept_cycle < IDLE_CYCLES) begin
      @(posedge core_clk);
    end
    note($sformatf("orders: idle after the paired frames, %0d outputs checked", total_received));

    // same-phase pairs in round-robin frames, then mixed frame orders, all
    // at exactly 76.8 Msps
    note($sformatf("orders: offering %0d round-robin frames with same-phase pairs adjacent, then %0d shuffled, %0d mirrored, %0d coupled, %0d split-pair and %0d same-phase frames",
                   swapped_frames, frames_shuffled, frames_mirrored, frames_coupled, frames_split, frames_same));
    stall_rule   = STALL_NEVER;
    stall_cycles = 0;
    start        = core_cycle;
    stream_extend(1'b1);
    wait_position(order_length);
    msps = real'(order_length - paired_end) * 1000.0 / core_period_ns / real'(core_cycle - start);
    wait_drain();
    stream_stop();
    stall_rule = STALL_FREE;
    note($sformatf("orders: %0d frames accepted at %0.2f Msps, %0d stall cycles, largest backlog %0d samples",
                   swapped_frames + mixed_frames, msps, stall_cycles, rate_backlog_max));
    check_complete("orders");
  endtask

  // ==========================================================================
  // Run: burst
  // ==========================================================================

  // 64 samples of one channel in a row between round-robin frames. The
  // burst stops the stream, so no frame tick comes until its channel's
  // waiting samples have been served.
  task automatic one_channel_burst(input int channel, input int frames_before, input int frames_after,
                                   input string what);
    longint start;

    order_frames(ORDER_ROUND, frames_before);
    order_burst(channel, 64);
    order_frames(ORDER_ROUND, frames_after);
    start = core_cycle;
    stream_extend(1'b0);
    wait_drain();
    note($sformatf("%s: channel %0d sent 64 samples in a row, stream of %0d samples done in %0d cycles",
                   what, channel, order_length, core_cycle - start));
    check_complete(what);
  endtask

  task automatic test_burst();
    int      groups;
    realtime start;
    real     msps;

    load_case("workload");
    load_all();
    groups = frames_for(128) / 16;
    order_clear();
    order_bursts(groups);
    start = $realtime;
    stream_start(order_length, 1'b0);
    wait_position(order_length);
    msps = real'(order_length) * 1000.0 / ($realtime - start);
    wait_drain();
    note($sformatf("burst: %0d samples in bursts of 16 at %0.2f Msps, %0d stall cycles",
                   order_length, msps, stall_cycles));
    $display("burst rate %0.2f Msps", msps);
    check_complete("burst");

    one_channel_burst(19, 24, 0, "burst at the end of the stream");
    one_channel_burst(4, 24, 24, "burst in mid-stream");
    stream_stop();

    // The cases leave the last taps at zero, which hides a sample written
    // over the oldest word of a window. Noise bursts with a nonzero h[511]
    // show it in the outputs.
    core_reset_pulse(1'b1);
    wait_ready();
    case_dcoef[0] = 64'h2000_C001_4000_7FFF;
    write_coefficient(ADDR_DCOEF, 0, case_dcoef[0]);
    ahb_write(ADDR_CTRL, 32'h0000_0001);
    synthetic_squelch_enable = 1'b0;
    build_synthetic_case(64, 1'b1);
    order_clear();
    order_bursts(4);
    run_order(order_length, 1'b0, "noise bursts");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic combiner_stall(input int frames, input string what);
    longint start;
    int     position;

    position = drive_position;
    ready_stall = 1'b1;
    start = core_cycle;
    wait_core(frames * FRAME_CYCLES);
    ready_stall = 1'b0;
    stall_end_cycle = core_cycle;
    note($sformatf("%s: out_ready low for %0d frames (%0d cycles), %0d samples taken meanwhile",
                   what, frames, core_cycle - start, drive_position - position));
  endtask

  task automatic test_backpressure();
    int last_frame;

    load_case("workload");
    load_all();
    order_clear();
    order_frames(ORDER_ROUND, frames_for(128));
    pace_strict   = 1'b0;
    ready_segment = 0;
    ready_random  = 1'b1;
    stream_start(order_length, 1'b0);
    while (drive_position < order_length) begin
      @(posedge core_clk);
    end
    ready_random = 1'b0;
    stall_end_cycle = core_cycle;
    wait_drain();
    check_complete("backpressure");

    // combiner stalls of several frames at 76.8 Msps, the last one over
    // the end of the stream
    order_frames(ORDER_ROUND, frames_for(128 + 96) - 128);
    last_frame = order_length - CHANNELS;
    stream_extend(1'b1);
    wait_position(drive_position + 6 * CHANNELS);
    combiner_stall(3, "stall");
    wait_position(drive_position + 12 * CHANNELS);
    combiner_stall(8, "stall");
    wait_position(drive_position + 12 * CHANNELS);
    combiner_stall(20, "stall");
    wait_position(last_frame);
    combiner_stall(12, "stall over the end of the stream");
    wait_drain();
    stream_stop();
    check_complete("combiner stalls");
  endtask

  // ==========================================================================
  // Run: chandrop
  // ==========================================================================

  // STATUS read whose CHAN_DROP the bench must be able to judge
  task automatic expect_drop(input int value, input string what);
    int set_before;
    int clear_before;

    set_before   = drop_reads_set;
    clear_before = drop_reads_clear;
    check_status(what);
    if ((value == 1 && drop_reads_set == set_before) || (value == 0 && drop_reads_clear == clear_before)) begin
      fail($sformatf("%s: STATUS.CHAN_DROP cannot be judged as %0d here", what, value));
    end
  endtask

  task automatic send_stray();
    drive_stray = 1'b1;
    wait (drive_stray == 1'b0);
    wait_core(DROP_SETTLE);
  endtask

  // STATUS polled and cleared now and then while traffic runs
  task automatic poll_drop(input string what);
    int polls;
    polls = 0;
    while (drive_position < drive_limit) begin
      check_status(what);
      if (polls % 3 == 2) begin
        ahb_write(ADDR_STATUS, 32'h0000_0004);
      end
      polls++;
    end
  endtask

  task automatic test_chandrop();
    int     zeros;
    int     ones;
    int     first_one;
    int     last_zero;
    int     started;
    longint start;
    real    msps;

    select_now = 32'h0;
    expect_drop(0, "after the first reset");

    load_case("chandrop");
    load_all();
    select_now = case_register(ADDR_PROTO_SEL, 32'h0) & 32'h00FF_FFFF;
    if (dropped_total != case_parameter) begin
      fail($sformatf("chandrop: %0d samples tagged 24 to 31, the case states %0d", dropped_total, case_parameter));
    end

    // the case's own order at exactly 76.8 Msps of channels 0 to 23, each
    // tag sent as soon as it is next
    order_clear();
    order_case();
    stall_rule = STALL_NEVER;
    start = core_cycle;
    stream_start(order_length, 1'b1);
    poll_drop("tags in case order");
    msps = real'(order_length - dropped_total) * 1000.0 / core_period_ns / real'(last_accept_cycle - start);
    wait_drain();
    stream_stop();
    stall_rule = STALL_FREE;
    check_complete("chandrop in case order");
    note($sformatf("chandrop: %0d samples of channels 0 to 23 at %0.2f Msps with %0d tagged 24 to 31, %0d taken",
                   order_length - dropped_total, msps, dropped_total, dropped_accepted));
    if (dropped_accepted != dropped_total) begin
      fail($sformatf("chandrop: %0d samples tagged 24 to 31 taken, %0d offered", dropped_accepted, dropped_total));
    end

    // writes of 0 to CHAN_DROP, and to the read-only bits, change nothing
    send_stray();
    expect_drop(1, "after a tag 24 to 31");
    ahb_write(ADDR_STATUS, 32'h0000_0000);
    expect_drop(1, "after a write of 0 to STATUS");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFB);
    expect_drop(1, "after a write of 1 to every other STATUS bit");
    ahb_write(ADDR_STATUS, 32'h0000_0004);
    expect_drop(0, "after a write of 1 to STATUS.CHAN_DROP");

    // One tag sent in each core cycle around a clear write, from before its
    // request to after its end. The cycle in which the clear acts cannot be
    // seen at the ports, so the sweep shows that early tags are cleared and
    // late ones kept, and passes through the cycle where set and clear meet
    // without knowing which offset that is.
    zeros     = 0;
    ones      = 0;
    first_one = -CLEAR_LEAD - 1;
    last_zero = -CLEAR_LEAD - 1;
    for (int offset = -CLEAR_LEAD; offset < CLEAR_SWEEP; offset++) begin
      send_stray();
      if (offset < 0) begin
        drive_stray = 1'b1;
        wait (drive_stray == 1'b0);
        repeat (-offset) @(posedge core_clk);
        ahb_write(ADDR_STATUS, 32'h0000_0004);
      end else begin
        started = start_count;
        fork
          ahb_write(ADDR_STATUS, 32'h0000_0004);
          begin
            wait (start_count != started);
            repeat (offset) @(posedge core_clk);
            drive_stray = 1'b1;
          end
        join
      end
      wait_core(DROP_SETTLE);
      check_status("tag against a clear");
      if (status_data[2]) begin
        ones++;
        if (first_one < -CLEAR_LEAD) first_one = offset;
      end else begin
        zeros++;
        last_zero = offset;
      end
    end
    note($sformatf("chandrop: clear sweep, %0d kept and %0d cleared, cleared up to %0d cycles and kept from %0d cycles after the address phase",
                   ones, zeros, last_zero, first_one));
    if (zeros == 0 || ones == 0) begin
      fail("chandrop: the clear sweep does not show both outcomes");
    end

    // a core reset clears the flag
    send_stray();
    expect_drop(1, "before a core reset");
    core_reset_pulse(1'b1);
    wait_ready();
    select_now = 32'h0;
    expect_drop(0, "after a core reset");

    // round-robin order at exactly 76.8 Msps with a tag in every free cycle
    load_registers();
    select_now = case_register(ADDR_PROTO_SEL, 32'h0) & 32'h00FF_FFFF;
    order_clear();
    order_frames(ORDER_ROUND, case_frames());
    stall_rule = STALL_NEVER;
    dropped_accepted = 0;
    stream_start(order_length, 1'b1);
    drive_fill = 1'b1;
    poll_drop("tags in every free cycle");
    wait_drain();
    stream_stop();
    stall_rule = STALL_FREE;
    check_complete("chandrop with tags in every free cycle");
    note($sformatf("chandrop: %0d fillers tagged 24 to 31 taken; %0d STATUS reads judged set, %0d judged clear",
                   dropped_accepted, drop_reads_set, drop_reads_clear));
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  logic [13:0] register_address [10];
  logic [31:0] register_reset   [10];
  logic [31:0] register_mask    [10];
  bit          register_writable[10];
  logic [31:0] register_model   [10];

  function automatic void register_table();
    register_address[0] = ADDR_CTRL;       register_reset[0] = RESET_CTRL;       register_mask[0] = 32'h0000_0003; register_writable[0] = 1;
    register_address[1] = ADDR_STATUS;     register_reset[1] = 32'h0;            register_mask[1] = 32'h0000_0007; register_writable[1] = 0;
    register_address[2] = ADDR_OVERLOAD;   register_reset[2] = 32'h0;            register_mask[2] = 32'h0;         register_writable[2] = 0;
    register_address[3] = ADDR_PROTO_SEL;  register_reset[3] = 32'h0;            register_mask[3] = 32'h00FF_FFFF; register_writable[3] = 1;
    register_address[4] = ADDR_AGC_REF;    register_reset[4] = RESET_AGC_REF;    register_mask[4] = 32'h0000_FFFF; register_writable[4] = 1;
    register_address[5] = ADDR_AGC_SHIFT;  register_reset[5] = RESET_AGC_SHIFT;  register_mask[5] = 32'h000F_0F0F; register_writable[5] = 1;
    register_address[6] = ADDR_GAIN_LIMIT; register_reset[6] = RESET_GAIN_LIMIT; register_mask[6] = 32'hFFFF_FFFF; register_writable[6] = 1;
    register_address[7] = ADDR_SQ_OPEN;    register_reset[7] = RESET_SQ_OPEN;    register_mask[7] = 32'h00FF_FFFF; register_writable[7] = 1;
    register_address[8] = ADDR_SQ_CLOSE;   register_reset[8] = RESET_SQ_CLOSE;   register_mask[8] = 32'h00FF_FFFF; register_writable[8] = 1;
    register_address[9] = ADDR_SQ_HANG;    register_reset[9] = RESET_SQ_HANG;    register_mask[9] = 32'h0000_FFFF; register_writable[9] = 1;
    for (int index = 0; index < 10; index++) begin
      register_model[index] = register_reset[index];
    end
  endfunction

  // STATUS follows PROTO_SEL while the core is idle
  task automatic check_registers(input string what);
    logic [31:0] data;
    for (int index = 0; index < 10; index++) begin
      if (register_address[index] == ADDR_STATUS) begin
        select_now = register_model[3];
        check_status(what);
      end else begin
        ahb_read(register_address[index], data);
        if (data !== register_model[index]) begin
          fail($sformatf("%s: register %h reads %h, expected %h", what, register_address[index], data, register_model[index]));
        end
      end
    end
  endtask

  task automatic check_channel_registers(input logic [31:0] gain [CHANNELS], input logic [31:0] detect [CHANNELS],
                                         input logic [31:0] squelch [CHANNELS], input string what);
    transfer_clear();
    for (int c = 0; c < channel_count; c++) begin
      transfer_add(1'b0, ADDR_CH_GAIN + 14'(16 * c), 32'h0);
      transfer_add(1'b0, ADDR_CH_DETECT + 14'(16 * c), 32'h0);
      transfer_add(1'b0, ADDR_CH_SQUELCH + 14'(16 * c), 32'h0);
    end
    ahb_run_list();
    for (int c = 0; c < channel_count; c++) begin
      if (transfer_error[3 * c] || transfer_rdata[3 * c] !== gain[c]) begin
        fail($sformatf("%s: CH_GAIN[%0d] reads %h, expected %h", what, c, transfer_rdata[3 * c], gain[c]));
      end
      if (transfer_error[3 * c + 1] || transfer_rdata[3 * c + 1] !== detect[c]) begin
        fail($sformatf("%s: CH_DETECT[%0d] reads %h, expected %h", what, c, transfer_rdata[3 * c + 1], detect[c]));
      end
      if (transfer_error[3 * c + 2] || transfer_rdata[3 * c + 2] !== squelch[c]) begin
        fail($sformatf("%s: CH_SQUELCH[%0d] reads %h, expected %h", what, c, transfer_rdata[3 * c + 2], squelch[c]));
      end
    end
  endtask

  task automatic check_size_error(input logic write, input logic [13:0] address, input logic [2:0] size);
    logic [31:0] data;
    logic        error;
    ahb_access(write, address, 32'h0000_5A5A, size, data, error);
    if (!error) begin
      fail($sformatf("HSIZE %0d %s at %h: OKAY, expected ERROR", size, write ? "write" : "read", address));
    end
  endtask

  task automatic check_coefficient(input logic [13:0] window, input int word, input logic [63:0] expected, input string what);
    ahb_expect(coefficient_address(window, word, 0), expected[31:0], what);
    ahb_expect(coefficient_address(window, word, 1), expected[63:32], what);
  endtask

  task automatic write_coefficient(input logic [13:0] window, input int word, input logic [63:0] value);
    ahb_write(coefficient_address(window, word, 0), value[31:0]);
    ahb_write(coefficient_address(window, word, 1), value[63:32]);
  endtask

  task automatic test_staging(input logic [13:0] window, input int word, input logic [63:0] original);
    logic [31:0] unused;
    logic        error;

    write_coefficient(window, word, 64'h1111_2222_3333_4444);
    check_coefficient(window, word, 64'h1111_2222_3333_4444, "coefficient write");

    // a staged low half is not visible until the high half is written
    ahb_write(coefficient_address(window, word, 0), 32'h5555_6666);
    check_coefficient(window, word, 64'h1111_2222_3333_4444, "staged low half");
    ahb_expect(ADDR_AGC_REF, register_model[4], "read between halves");
    ahb_write(coefficient_address(window, word, 1), 32'h7777_0000);
    check_coefficient(window, word, 64'h7777_0000_5555_6666, "high half with staged low half");

    // an ERROR write leaves the staging register alone
    ahb_write(coefficient_address(window, word, 0), 32'h0102_0304);
    ahb_access(1'b1, coefficient_address(window, word, 0), 32'hDEAD_BEEF, SIZE_HALF, unused, error);
    if (!error) begin
      fail("halfword coefficient write not ended with ERROR");
    end
    ahb_write(coefficient_address(window, word, 1), 32'h0506_0708);
    check_coefficient(window, word, 64'h0506_0708_0102_0304, "staging after an ERROR write");

    // 0x8000 is stored as 0x8001 and no other value changes
    write_coefficient(window, word, 64'h8000_8000_8000_8000);
    check_coefficient(window, word, 64'h8001_8001_8001_8001, "0x8000 coefficients");
    write_coefficient(window, word, 64'h7FFF_8001_FFFF_0000);
    check_coefficient(window, word, 64'h7FFF_8001_FFFF_0000, "extreme coefficients");
    write_coefficient(window, word, 64'h8000_7FFF_0001_8000);
    check_coefficient(window, word, 64'h8001_7FFF_0001_8001, "mixed 0x8000 coefficients");

    write_coefficient(window, word, original);
    check_coefficient(window, word, clamp_word(original), "restored coefficient");
  endtask

  task automatic test_register_map();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [13:0] unmapped [16];
    logic [31:0] reset_gain    [CHANNELS];
    logic [31:0] reset_detect  [CHANNELS];
    logic [31:0] reset_squelch [CHANNELS];

    register_table();
    select_now = 32'h0;
    switch_case = 1'b0;

    // reset values
    check_registers("reset value");
    for (int c = 0; c < channel_count; c++) begin
      reset_gain[c]    = RESET_CH_GAIN;
      reset_detect[c]  = 32'h0;
      reset_squelch[c] = 32'h0;
    end
    check_channel_registers(reset_gain, reset_detect, reset_squelch, "reset state");

    // every bit of the writable registers
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    for (int index = 0; index < 10; index++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        ahb_write(register_address[index], patterns[pattern]);
        if (register_writable[index]) begin
          register_model[index] = patterns[pattern] & register_mask[index];
        end
        if (register_address[index] == ADDR_STATUS) begin
          select_now = register_model[3];
          check_status("write to STATUS");
        end else begin
          ahb_expect(register_address[index], register_model[index], "register read after write");
        end
      end
      check_registers("after register writes");
    end
    for (int index = 0; index < 10; index++) begin
      if (register_writable[index]) begin
        ahb_write(register_address[index], register_reset[index]);
        register_model[index] = register_reset[index];
      end
    end

    // prototype-idle flags on an idle core
    ahb_write(ADDR_PROTO_SEL, 32'hFFFF_FFFF);
    select_now = 32'hFFFF_FFFF;
    check_status("all channels on prototype 1");
    ahb_write(ADDR_PROTO_SEL, 32'h0001_0000);
    select_now = 32'h0001_0000;
    check_status("one channel on prototype 1");
    ahb_write(ADDR_PROTO_SEL, 32'h0);
    select_now = 32'h0;
    check_status("all channels on prototype 0");

    // channel state registers are read-only
    for (int c = 0; c < CHANNELS; c += 7) begin
      ahb_write(ADDR_CH_GAIN + 14'(16 * c), 32'h0000_0123);
      ahb_write(ADDR_CH_DETECT + 14'(16 * c), 32'h0000_0456);
      ahb_write(ADDR_CH_SQUELCH + 14'(16 * c), 32'h0001_0789);
    end
    check_channel_registers(reset_gain, reset_detect, reset_squelch, "state after writes");

    // unmapped addresses
    unmapped[0]  = 14'h0028;
    unmapped[1]  = 14'h0100;
    unmapped[2]  = 14'h03FC;
    unmapped[3]  = 14'h040C;
    unmapped[4]  = 14'h05FC;
    unmapped[5]  = 14'h0600;
    unmapped[6]  = 14'h0FFC;
    unmapped[7]  = 14'h1800;
    unmapped[8]  = 14'h1FFC;
    unmapped[9]  = 14'h2800;
    unmapped[10] = 14'h3000;
    unmapped[11] = 14'h3FFC;
    unmapped[12] = ADDR_CH_GAIN + 14'(16 * CHANNELS);
    unmapped[13] = ADDR_CH_DETECT + 14'(16 * (CHANNELS + 3));
    unmapped[14] = ADDR_CH_SQUELCH + 14'(16 * (CHANNEL_TAGS - 1));
    unmapped[15] = ADDR_CH_GAIN + 14'(16 * (CHANNEL_TAGS - 1));
    for (int index = 0; index < 16; index++) begin
      ahb_write(unmapped[index], 32'hFFFF_FFFF);
      ahb_expect(unmapped[index], 32'h0, "unmapped address");
    end
    check_registers("after unmapped writes");
    check_channel_registers(reset_gain, reset_detect, reset_squelch, "state after unmapped writes");

    // sizes other than a word
    check_size_error(1'b1, ADDR_AGC_REF, SIZE_BYTE);
    check_size_error(1'b1, ADDR_AGC_REF, SIZE_HALF);
    check_size_error(1'b1, ADDR_SQ_HANG, SIZE_DOUBLE);
    check_size_error(1'b0, ADDR_AGC_REF, SIZE_BYTE);
    check_size_error(1'b0, ADDR_CTRL, SIZE_HALF);
    check_size_error(1'b0, ADDR_CH_GAIN, SIZE_DOUBLE);
    check_registers("after HSIZE errors");

    // pipelined transfers, IDLE with HSEL high and a deselected transfer
    transfer_clear();
    transfer_add(1'b1, ADDR_AGC_REF, 32'h0000_1111);
    transfer_add(1'b0, ADDR_AGC_REF, 32'h0);
    transfer_add(1'b1, ADDR_AGC_REF, 32'h0000_2222);
    transfer_add(1'b0, ADDR_AGC_REF, 32'h0);
    transfer_add(1'b1, ADDR_SQ_HANG, 32'h0000_0033);
    transfer_add(1'b0, ADDR_SQ_HANG, 32'h0);
    transfer_put(6, 1'b1, ADDR_SQ_HANG, 32'h0000_7777, SIZE_WORD, TRANS_NONSEQ, 1'b0);
    transfer_put(7, 1'b0, ADDR_SQ_HANG, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
    transfer_total = 8;
    ahb_run_list();
    if (transfer_rdata[1] !== 32'h0000_1111 || transfer_rdata[3] !== 32'h0000_2222 ||
        transfer_rdata[5] !== 32'h0000_0033 || transfer_rdata[7] !== 32'h0000_0033) begin
      fail($sformatf("pipelined write and read: read %h %h %h %h, expected 1111 2222 33 33",
                     transfer_rdata[1], transfer_rdata[3], transfer_rdata[5], transfer_rdata[7]));
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (slot != 6 && (transfer_error[slot] || !transfer_done[slot])) begin
        fail($sformatf("pipelined transfer %0d not completed with OKAY", slot));
      end
    end
    transfer_clear();
    transfer_idle_select = 1'b1;
    transfer_pipelined   = 1'b0;
    transfer_add(1'b1, ADDR_AGC_REF, RESET_AGC_REF);
    transfer_add(1'b1, ADDR_SQ_HANG, RESET_SQ_HANG);
    transfer_add(1'b0, ADDR_AGC_REF, 32'h0);
    ahb_run_list();
    if (transfer_rdata[2] !== RESET_AGC_REF) begin
      fail("write and read separated by IDLE transfers with HSEL high");
    end
    check_registers("after pipelined transfers");
  endtask

  task automatic test_coefficient_windows();
    logic [31:0] expected;

    // every word of both windows, pipelined
    for (int window = 0; window < 2; window++) begin
      transfer_clear();
      for (int word = 0; word < 256; word++) begin
        transfer_add(1'b0, coefficient_address(window ? ADDR_ICOEF : ADDR_DCOEF, word, 0), 32'h0);
        transfer_add(1'b0, coefficient_address(window ? ADDR_ICOEF : ADDR_DCOEF, word, 1), 32'h0);
      end
      ahb_run_list();
      for (int slot = 0; slot < 512; slot++) begin
        expected = window ? clamp_half(case_icoef[slot / 2][32 * (slot % 2) +: 32])
                          : clamp_half(case_dcoef[slot / 2][32 * (slot % 2) +: 32]);
        if (transfer_error[slot] || transfer_rdata[slot] !== expected) begin
          fail($sformatf("%s word %0d half %0d reads %h, expected %h", window ? "ICOEF" : "DCOEF",
                         slot / 2, slot % 2, transfer_rdata[slot], expected));
        end
      end
    end

    // a burst of SEQ reads
    transfer_clear();
    for (int beat = 0; beat < 4; beat++) begin
      transfer_put(beat, 1'b0, ADDR_DCOEF + 14'(8 * 40 + 4 * beat), 32'h0, SIZE_WORD, beat == 0 ? TRANS_NONSEQ : TRANS_SEQ, 1'b1);
    end
    transfer_total = 4;
    ahb_run_list();
    for (int beat = 0; beat < 4; beat++) begin
      expected = clamp_half(case_dcoef[40 + beat / 2][32 * (beat % 2) +: 32]);
      if (transfer_error[beat] || transfer_rdata[beat] !== expected) begin
        fail($sformatf("SEQ read beat %0d: %h, expected %h", beat, transfer_rdata[beat], expected));
      end
    end

    test_staging(ADDR_DCOEF, 5, case_dcoef[5]);
    test_staging(ADDR_DCOEF, 200, case_dcoef[200]);
    test_staging(ADDR_ICOEF, 147, case_icoef[147]);
    test_staging(ADDR_ICOEF, 8, case_icoef[8]);
  endtask

  task automatic test_state_readback();
    int frames;

    frames = 88;
    synthetic_squelch_enable = 1'b1;
    build_synthetic_case(frames, 1'b0);
    order_clear();
    order_frames(ORDER_ROUND, frames);
    run_order(order_length, 1'b0, "dc state");
    check_channel_registers(synthetic_gain, synthetic_detect, synthetic_squelch, "state after traffic");
  endtask

  task automatic test_protoswitch();
    int pause_position;

    load_case("protoswitch");
    load_registers();
    select_first  = case_register(ADDR_PROTO_SEL, 32'h0);
    select_now    = select_first;
    switch_case   = 1'b1;
    switch_sample = case_parameter;
    check_status("protoswitch start");

    order_clear();
    order_frames(ORDER_ROUND, case_frames());
    pause_position = CHANNELS * 16 * (case_parameter + 1);
    if (pause_position > order_length) begin
      fail("protoswitch: the case is shorter than its switch point");
      pause_position = order_length;
    end

    stream_start(pause_position, 1'b0);
    poll_run = 1'b1;
    fork
      poll_under_load();
      begin
        wait_position(pause_position);
        poll_run = 1'b0;
      end
    join
    wait_core(2000);
    check_status("before the prototype switch");
    ahb_write(ADDR_PROTO_SEL, ~select_first);
    select_now = ~select_first;
    check_status("after the prototype switch");

    drive_limit = order_length;
    poll_run = 1'b1;
    fork
      poll_under_load();
      begin
        wait_position(order_length);
        poll_run = 1'b0;
      end
    join
    wait_drain();
    stream_stop();
    check_status("after protoswitch traffic");
    check_complete("protoswitch");
    note($sformatf("ahb: %0d reads under load, longest %0.1f ns; %0d STATUS checks",
                   access_count, access_worst, status_checks));
    if (access_count == 0) begin
      fail("no access measured under load");
    end
  endtask

  // Every channel leaves prototype 1 in mid-stream. PROTO_IDLE[1] must read
  // 0 while an output of a sample decimated with it can still leave, and 1
  // once the last one has left, with traffic on prototype 0 going on.
  task automatic test_proto_release();
    int frames;
    int pause_position;
    int busy_reads;
    int idle_reads;

    ahb_write(ADDR_CTRL, 32'h0000_0001);
    ahb_write(ADDR_PROTO_SEL, 32'hFFFF_FFFF);
    select_first  = 32'hFFFF_FFFF;
    select_now    = select_first;
    switch_case   = 1'b1;
    switch_sample = 5;
    synthetic_squelch_enable = 1'b0;
    frames = 160;
    build_synthetic_case(frames, 1'b1);
    order_clear();
    order_frames(ORDER_ROUND, frames);
    pause_position = CHANNELS * 16 * (switch_sample + 1);

    stream_start(pause_position, 1'b0);
    wait_position(pause_position);
    wait_core(2000);
    check_status("before the release of prototype 1");
    ahb_write(ADDR_PROTO_SEL, 32'h0);
    select_now = 32'h0;

    busy_reads = 0;
    idle_reads = 0;
    drive_limit = order_length;
    while (drive_position < order_length) begin
      check_status("release of prototype 1");
      if (status_data[1]) begin
        idle_reads++;
      end else if (prototype_pending(1, 1'b0)) begin
        busy_reads++;
      end
    end
    wait_drain();
    stream_stop();
    check_status("after the release of prototype 1");
    check_complete("prototype release");
    note($sformatf("prototype release: %0d STATUS reads with outputs of prototype 1 pending, %0d with PROTO_IDLE[1] set",
                   busy_reads, idle_reads));
    if (busy_reads == 0) begin
      fail("prototype release: no STATUS read while outputs of prototype 1 were pending");
    end
    if (idle_reads == 0) begin
      fail("prototype release: PROTO_IDLE[1] never read 1 during traffic on prototype 0");
    end
    switch_case = 1'b0;
    synthetic_squelch_enable = 1'b1;
  endtask

  task automatic test_ahb();
    test_register_map();

    // CHAN_DROP on an idle core
    send_stray();
    expect_drop(1, "ahb: after a tag 24 to 31");
    ahb_write(ADDR_STATUS, 32'h0000_0004);
    expect_drop(0, "ahb: after a write of 1 to STATUS.CHAN_DROP");
    load_case("protoswitch");
    load_coefficients();
    test_coefficient_windows();

    core_reset_pulse(1'b1);
    wait_ready();
    switch_case = 1'b0;
    select_now  = 32'h0;
    test_state_readback();

    core_reset_pulse(1'b1);
    wait_ready();
    test_protoswitch();

    core_reset_pulse(1'b1);
    wait_ready();
    test_proto_release();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  // core_rst_n falls a given number of core cycles after the address phase
  task automatic core_sweep_step(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                                 input int offset, output logic [31:0] rdata, output logic error, output bit finished_before);
    int started;
    transfer_clear();
    transfer_put(0, write, address, wdata, SIZE_WORD, TRANS_NONSEQ, 1'b1);
    transfer_total = 1;
    finished_before = 1'b0;
    started = start_count;
    fork
      ahb_call(0, 1, 1'b0);
      begin
        wait (start_count != started);
        repeat (offset) @(posedge core_clk);
        #(core_period_ns / 4.0);
        finished_before = ahb_idle();
        core_reset_pulse(1'b1);
      end
    join
    rdata = transfer_rdata[0];
    error = transfer_error[0] || !transfer_done[0];
    wait_ready();
  endtask

  task automatic core_reset_sweeps();
    logic [31:0] rdata;
    logic        error;
    bit          finished;
    int          finished_offset;
    int          okay_count;
    int          error_count_seen;
    logic [63:0] stored;
    logic [63:0] value;
    logic [31:0] data_low;
    logic [31:0] data_high;
    int          word;

    // read of a coefficient half, which keeps its value through the reset
    word = 77;
    stored = clamp_word(case_dcoef[word]);
    finished_offset = -1;
    okay_count = 0;
    error_count_seen = 0;
    for (int offset = 0; offset < 400; offset++) begin
      core_sweep_step(1'b0, coefficient_address(ADDR_DCOEF, word, 1), 32'h0, offset, rdata, error, finished);
      if (!error) begin
        okay_count++;
        if (rdata !== stored[63:32]) begin
          fail($sformatf("read with core_rst_n at cycle %0d: OKAY with %h, expected %h", offset, rdata, stored[63:32]));
        end
      end else begin
        error_count_seen++;
      end
      if (finished && finished_offset < 0) begin
        finished_offset = offset;
      end
      if (finished_offset >= 0 && offset >= finished_offset + 48) begin
        break;
      end
    end
    note($sformatf("core_reset: read sweep over %0d cycles, %0d OKAY, %0d ERROR",
                   finished_offset + 49, okay_count, error_count_seen));
    if (error_count_seen == 0) begin
      fail("core_reset: no read overlapping a core reset ended with ERROR");
    end

    // write of a coefficient high half, low half staged beforehand
    word = 141;
    stored = clamp_word(case_dcoef[word]);
    finished_offset = -1;
    okay_count = 0;
    error_count_seen = 0;
    for (int offset = 0; offset < 400; offset++) begin
      value = {16'(offset), 16'hC0DE ^ 16'(offset), 16'h1234 + 16'(offset), 16'(offset * 3)};
      value = clamp_word(value);
      ahb_write(coefficient_address(ADDR_DCOEF, word, 0), value[31:0]);
      core_sweep_step(1'b1, coefficient_address(ADDR_DCOEF, word, 1), value[63:32], offset, rdata, error, finished);
      ahb_read(coefficient_address(ADDR_DCOEF, word, 0), data_low);
      ahb_read(coefficient_address(ADDR_DCOEF, word, 1), data_high);
      if (!error) begin
        okay_count++;
        if ({data_high, data_low} !== value) begin
          fail($sformatf("write with core_rst_n at cycle %0d: OKAY but word reads %h, expected %h",
                         offset, {data_high, data_low}, value));
        end
      end else begin
        error_count_seen++;
        if ({data_high, data_low} !== value && {data_high, data_low} !== stored) begin
          fail($sformatf("write with core_rst_n at cycle %0d: word reads %h, neither %h nor %h",
                         offset, {data_high, data_low}, stored, value));
        end
      end
      stored = {data_high, data_low};
      if (finished && finished_offset < 0) begin
        finished_offset = offset;
      end
      if (finished_offset >= 0 && offset >= finished_offset + 48) begin
        break;
      end
    end
    note($sformatf("core_reset: write sweep over %0d cycles, %0d OKAY, %0d ERROR",
                   finished_offset + 49, okay_count, error_count_seen));
    if (error_count_seen == 0) begin
      fail("core_reset: no write overlapping a core reset ended with ERROR");
    end
    write_coefficient(ADDR_DCOEF, word, case_dcoef[word]);
    check_coefficient(ADDR_DCOEF, word, clamp_word(case_dcoef[word]), "coefficient restored after sweep");
  endtask

  localparam int OFFER_WAIT_LIMIT = 20000;

  // At full rate, core_rst_n falls part of a cycle after an edge at which
  // both streams offer a transfer, once in each quarter of the cycle.
  task automatic core_reset_offered();
    int percent;
    int waited;
    int input_seen;
    int output_seen;
    int input_transfers;
    int output_transfers;

    input_transfers  = 0;
    output_transfers = 0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      load_registers();
      stream_start(order_length, 1'b0);

      // both handshakes offered
      percent = random_range(25 * quarter + 5, 25 * quarter + 20);
      waited  = 0;
      do begin
        @(posedge core_clk);
        #(core_period_ns * real'(percent) / 100.0);
        waited++;
      end while (!(in_valid && in_ready && out_valid && out_ready) && waited < OFFER_WAIT_LIMIT);
      if (!(in_valid && in_ready && out_valid && out_ready)) begin
        fail($sformatf("core_reset: no cycle with both handshakes offered in %0d cycles at full rate", waited));
      end

      // transfers while core_rst_n is low
      input_seen  = 0;
      output_seen = 0;
      fork
        core_reset_pulse(1'b0);
        begin
          // Both ports are read before the next edge, since they must clear
          // without one.
          #(core_period_ns / 100.0);
          if (in_ready || out_valid) begin
            fail($sformatf("core_reset: in_ready %b and out_valid %b after core_rst_n fell %0d%% of a cycle after an edge",
                           in_ready, out_valid, percent));
          end
          @(posedge core_clk);
          while (!core_rst_n) begin
            input_seen  += int'(in_valid && in_ready);
            output_seen += int'(out_valid && out_ready);
            @(posedge core_clk);
          end
        end
      join
      stream_stop();
      if (input_seen > 0 || output_seen > 0) begin
        fail($sformatf("core_reset: %0d input and %0d output transfers while core_rst_n was low, fall %0d%% of a cycle after an edge",
                       input_seen, output_seen, percent));
      end
      input_transfers  += input_seen;
      output_transfers += output_seen;
      wait_ready();
    end
    note($sformatf("core_reset: 4 resets with both handshakes offered at full rate, %0d input and %0d output transfers while core_rst_n was low",
                   input_transfers, output_transfers));
  endtask

  task automatic check_ready_held(input int cycles, input string what);
    repeat (cycles) begin
      @(posedge core_clk);
      if (!in_ready) begin
        fail($sformatf("%s: in_ready low on an idle core", what));
        break;
      end
    end
  endtask

  // With scan_mode high and scan_enable low, core_rst_n drives the core
  // reset directly, and the core runs as usual while it is high.
  task automatic scan_mode_reset(input int frames);
    logic [31:0] select;
    logic [31:0] data;
    logic        error;

    select = case_register(ADDR_PROTO_SEL, 32'h0);
    scan_enable = 1'b0;
    scan_mode   = 1'b1;
    check_ready_held(300, "scan_mode raised");
    ahb_expect(ADDR_PROTO_SEL, select, "PROTO_SEL after scan_mode rose");

    core_reset_pulse(1'b1);
    wait_core(100);
    ahb_access(1'b0, ADDR_AGC_REF, 32'h0, SIZE_WORD, data, error);
    if (!error) begin
      fail("scan_mode: access during initialization not ended with ERROR");
    end
    wait_ready();
    ahb_expect(ADDR_PROTO_SEL, 32'h0, "PROTO_SEL after a core reset in scan_mode");
    load_registers();
    run_order(CHANNELS * frames, 1'b0, "scan_mode traffic after core reset");

    scan_mode = 1'b0;
    check_ready_held(300, "scan_mode lowered");
    ahb_expect(ADDR_PROTO_SEL, select, "PROTO_SEL after scan_mode fell");
  endtask

  task automatic test_core_reset();
    int      frames;
    int      reset_position;
    realtime offer_start;

    load_case("workload");
    load_all();
    order_clear();
    frames = frames_for(48);
    order_frames(ORDER_ROUND, case_frames());

    // reset from a random point of the traffic
    reset_position = random_range(CHANNELS * 20, CHANNELS * 60);
    stream_start(reset_position + CHANNELS * 40, 1'b0);
    wait_position(reset_position);
    wait_core(random_range(0, 9));
    #(core_period_ns * real'(random_range(5, 95)) / 100.0);
    note($sformatf("core_rst_n in mid-traffic after %0d samples", drive_position));

    // a sample stays offered through reset and initialization and is not taken
    stream_stop();
    drive_probe = 1'b1;
    fork
      core_reset_pulse(1'b1);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        wait_core(200);
        drive_probe = 1'b0;
      end
    join
    wait_ready();
    load_registers();
    run_order(CHANNELS * frames, 1'b0, "after mid-traffic core reset");

    core_reset_sweeps();

    core_reset_offered();

    load_registers();
    run_order(CHANNELS * frames, 1'b0, "after core reset sweeps");

    scan_mode_reset(frames);

    // a core reset clears CHAN_DROP
    select_now = case_register(ADDR_PROTO_SEL, 32'h0) & 32'h00FF_FFFF;
    send_stray();
    expect_drop(1, "core_reset: before the reset");
    core_reset_pulse(1'b1);
    wait_ready();
    select_now = 32'h0;
    expect_drop(0, "core_reset: after the reset");

    if (ahb_probes == 0) begin
      fail("core_reset: no access was made in the first cycle after core_rst_n");
    end
    note($sformatf("core_reset: %0d accesses in the first fab_clk cycle after core_rst_n", ahb_probes));
  endtask

  // ==========================================================================
  // Run: fab_reset
  // ==========================================================================

  // fab_rst_n falls a given number of fab_clk cycles after the first address
  // phase; a read of check_address follows in the cycle in which it rises
  task automatic fab_sweep_step(input int offset, input int count, input logic [13:0] check_address,
                                input logic [31:0] check_value, output bit finished_before);
    int started;
    finished_before = 1'b0;
    started = start_count;
    fork
      ahb_call(0, count, 1'b0);
      begin
        wait (start_count != started);
        repeat (offset) fab_step();
        finished_before = ahb_idle();
        fab_reset_pulse(1'b1, 1'b0, check_address, 32'h0);
        if (!transfer_done[PROBE_SLOT] || transfer_error[PROBE_SLOT] || transfer_rdata[PROBE_SLOT] !== check_value) begin
          fail($sformatf("read in the first cycle after fab_rst_n (fall at cycle %0d): %s %h, expected OKAY %h",
                         offset, transfer_error[PROBE_SLOT] ? "ERROR" : "OKAY", transfer_rdata[PROBE_SLOT], check_value));
        end
      end
    join
  endtask

  task automatic test_fab_reset();
    bit          finished;
    int          finished_offset;
    int          word;
    logic [63:0] stored;
    logic [31:0] agc_ref;
    logic [31:0] data;

    load_case("workload");
    load_all();
    order_clear();
    order_frames(ORDER_ROUND, frames_for(160));
    agc_ref = case_register(ADDR_AGC_REF, RESET_AGC_REF);
    stream_start(order_length, 1'b1);
    wait_position(random_range(CHANNELS * 8, CHANNELS * 24));

    // a pulse at a random point of the traffic
    repeat (random_range(1, 8)) fab_step();
    fab_reset_pulse(1'b1, 1'b0, ADDR_AGC_REF, 32'h0);
    if (transfer_error[PROBE_SLOT] || transfer_rdata[PROBE_SLOT] !== agc_ref) begin
      fail($sformatf("read in the first cycle after fab_rst_n: %h, expected %h", transfer_rdata[PROBE_SLOT], agc_ref));
    end

    // coefficient write of the stored value, so traffic is unaffected
    word = 99;
    stored = clamp_word(case_dcoef[word]);
    finished_offset = -1;
    for (int offset = 0; offset < 200; offset++) begin
      transfer_clear();
      transfer_add(1'b1, coefficient_address(ADDR_DCOEF, word, 0), stored[31:0]);
      transfer_add(1'b1, coefficient_address(ADDR_DCOEF, word, 1), stored[63:32]);
      fab_sweep_step(offset, 2, ADDR_AGC_REF, agc_ref, finished);
      write_coefficient(ADDR_DCOEF, word, stored);
      check_coefficient(ADDR_DCOEF, word, stored, "coefficient after fab_rst_n during its write");
      if (finished && finished_offset < 0) begin
        finished_offset = offset;
      end
      if (finished_offset >= 0 && offset >= finished_offset + 8) begin
        break;
      end
    end
    note($sformatf("fab_reset: write sweep over %0d fab_clk cycles", finished_offset + 9));

    // coefficient read, then a read of another address must not see its data
    finished_offset = -1;
    for (int offset = 0; offset < 200; offset++) begin
      transfer_clear();
      transfer_add(1'b0, coefficient_address(ADDR_DCOEF, word, 1), 32'h0);
      fab_sweep_step(offset, 1, ADDR_AGC_REF, agc_ref, finished);
      if (transfer_done[0] && !transfer_error[0] && transfer_rdata[0] !== stored[63:32]) begin
        fail($sformatf("read with fab_rst_n at cycle %0d: %h, expected %h", offset, transfer_rdata[0], stored[63:32]));
      end
      if (finished && finished_offset < 0) begin
        finished_offset = offset;
      end
      if (finished_offset >= 0 && offset >= finished_offset + 8) begin
        break;
      end
    end
    note($sformatf("fab_reset: read sweep over %0d fab_clk cycles", finished_offset + 9));
    if (drive_position >= order_length) begin
      fail("fab_reset: traffic ended before the sweeps did; raise the frame count");
    end

    wait_drain();
    stream_stop();
    check_complete("fab_reset");

    // a write in the first cycle after fab_rst_n rises takes effect
    fab_step();
    fab_reset_pulse(1'b1, 1'b1, ADDR_SQ_HANG, 32'h0000_1357);
    if (!transfer_done[PROBE_SLOT] || transfer_error[PROBE_SLOT]) begin
      fail("write in the first cycle after fab_rst_n not completed with OKAY");
    end
    ahb_expect(ADDR_SQ_HANG, 32'h0000_1357, "write in the first cycle after fab_rst_n");
    fab_step();
    fab_reset_pulse(1'b1, 1'b0, ADDR_SQ_HANG, 32'h0);
    if (!transfer_done[PROBE_SLOT] || transfer_error[PROBE_SLOT] || transfer_rdata[PROBE_SLOT] !== 32'h0000_1357) begin
      fail("read in the first cycle after fab_rst_n with the core idle");
    end
    ahb_write(ADDR_SQ_HANG, case_register(ADDR_SQ_HANG, RESET_SQ_HANG));
    ahb_read(ADDR_AGC_REF, data);
    if (data !== agc_ref) begin
      fail("AGC_REF changed across fab_rst_n pulses");
    end
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic test_resets();
    int          reset_position;
    logic [31:0] data;
    bit          core_done;
    int          started;

    load_case("workload");
    load_all();
    order_clear();
    order_frames(ORDER_ROUND, case_frames());

    // traffic after both resets from the start, then both in mid-traffic
    // with a read in flight
    reset_position = random_range(CHANNELS * 24, CHANNELS * 40);
    stream_start(order_length, 1'b0);
    wait_position(reset_position);
    note($sformatf("both resets after %0d samples, %0d outputs checked", reset_position, total_received));
    transfer_clear();
    transfer_add(1'b0, ADDR_AGC_REF, 32'h0);
    started = start_count;
    fork
      ahb_call(0, 1, 1'b0);
      begin
        wait (start_count != started);
        repeat (random_range(0, 4)) fab_step();
        stream_stop();
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        core_done = 1'b0;
        fork
          begin
            hold_core_reset();
            core_rst_n = 1'b1;
            core_done = 1'b1;
          end
          begin
            repeat (FAB_RESET_EDGES) fab_step();
            fab_rst_n = 1'b1;
            transfer_put(PROBE_SLOT, 1'b0, ADDR_AGC_REF, 32'h0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
            ahb_call(PROBE_SLOT, 1, 1'b1);
            if (!core_done && (!transfer_done[PROBE_SLOT] || !transfer_error[PROBE_SLOT])) begin
              fail("access in the first cycle after both resets, core still in reset: not ERROR");
            end
          end
        join
      end
    join
    if (transfer_done[0] && !transfer_error[0] && transfer_rdata[0] !== case_register(ADDR_AGC_REF, RESET_AGC_REF)) begin
      fail($sformatf("read overlapping both resets: OKAY with %h", transfer_rdata[0]));
    end
    wait_ready();
    ahb_expect(ADDR_AGC_REF, RESET_AGC_REF, "AGC_REF after both resets");
    load_registers();
    run_order(CHANNELS * frames_for(64), 1'b0, "after both resets in mid-traffic");
  endtask

  // ==========================================================================
  // Run: agc
  // ==========================================================================

  task automatic run_agc_case(input string name);
    logic [31:0] limit;
    logic [31:0] floor_value;
    logic [31:0] ceiling_value;
    logic [31:0] hang_value;
    logic [31:0] gain;
    logic [31:0] squelch;
    logic [31:0] gain_low  [CHANNELS];
    logic [31:0] gain_high [CHANNELS];
    int          squelch_phase [CHANNELS];
    int          written       [CHANNELS];
    bit          floor_seen;
    bit          ceiling_seen;
    bit          reopen_seen;
    int          sweeps;

    load_case(name);
    load_all();
    limit         = case_register(ADDR_GAIN_LIMIT, RESET_GAIN_LIMIT);
    floor_value   = {16'b0, limit[15:0]};
    ceiling_value = {16'b0, limit[31:16]};
    hang_value    = case_register(ADDR_SQ_HANG, RESET_SQ_HANG) & 32'hFFFF;
    for (int c = 0; c < channel_count; c++) begin
      gain_low[c]      = 32'hFFFF_FFFF;
      gain_high[c]     = 32'h0;
      squelch_phase[c] = 0;
    end

    state_clear();
    order_clear();
    order_frames(ORDER_ROUND, case_frames());
    stream_start(order_length, 1'b1);
    sweeps = 0;
    while (drive_position < order_length) begin
      transfer_clear();
      for (int c = 0; c < channel_count; c++) begin
        transfer_add(1'b0, ADDR_CH_GAIN + 14'(16 * c), 32'h0);
        transfer_add(1'b0, ADDR_CH_SQUELCH + 14'(16 * c), 32'h0);
        written[c] = state_written(c);
      end
      ahb_run_list();
      sweeps++;
      for (int c = 0; c < channel_count; c++) begin
        gain    = transfer_rdata[2 * c];
        squelch = transfer_rdata[2 * c + 1];
        if (transfer_error[2 * c] || transfer_error[2 * c + 1]) begin
          fail($sformatf("%s: channel %0d state read ended with ERROR", name, c));
        end else begin
          check_state_read(c, FIELD_GAIN, written[c], formed_samples(c), gain, name);
          check_state_read(c, FIELD_SQUELCH, written[c], formed_samples(c), squelch, name);
        end
        if (gain != RESET_CH_GAIN && (gain < floor_value || gain > ceiling_value)) begin
          fail($sformatf("%s: CH_GAIN[%0d] reads %h outside %h..%h", name, c, gain, floor_value, ceiling_value));
        end
        if (squelch[31:17] != 0 || squelch[15:0] > hang_value) begin
          fail($sformatf("%s: CH_SQUELCH[%0d] reads %h", name, c, squelch));
        end
        if (gain < gain_low[c]) gain_low[c] = gain;
        if (gain > gain_high[c]) gain_high[c] = gain;
        // squelch phases: 1 open, 2 closed after open, 3 open again
        if (squelch[16] && (squelch_phase[c] == 0 || squelch_phase[c] == 2)) begin
          squelch_phase[c]++;
        end else if (!squelch[16] && squelch_phase[c] == 1) begin
          squelch_phase[c] = 2;
        end
      end
    end
    wait_drain();
    stream_stop();
    check_complete(name);
    check_final_state({name, ": state after traffic"});

    floor_seen = 1'b0;
    ceiling_seen = 1'b0;
    reopen_seen = 1'b0;
    for (int c = 0; c < channel_count; c++) begin
      if (gain_low[c] == floor_value) floor_seen = 1'b1;
      if (gain_high[c] == ceiling_value) ceiling_seen = 1'b1;
      if (squelch_phase[c] == 3) reopen_seen = 1'b1;
    end
    note($sformatf("%s: %0d state sweeps, floor %s, ceiling %s, squelch reopened %s", name, sweeps,
                   floor_seen ? "reached" : "not reached", ceiling_seen ? "reached" : "not reached",
                   reopen_seen ? "yes" : "no"));
    if (name == "agc") begin
      if (!floor_seen) fail("agc: no CH_GAIN read reached GAIN_LIMIT.FLOOR");
      if (!ceiling_seen) fail("agc: no CH_GAIN read reached GAIN_LIMIT.CEILING");
      if (!reopen_seen) fail("agc: no channel seen open, closed and open again in CH_SQUELCH");
    end
  endtask

  // Single reads of random channels and fields, back to back while the
  // workload runs at full rate
  task automatic run_state_reads(input string name);
    int          channel;
    int          field;
    int          written;
    logic [31:0] data;

    load_case(name);
    load_all();
    state_clear();
    order_clear();
    order_frames(ORDER_ROUND, case_frames());
    stream_start(order_length, 1'b0);
    while (drive_position < order_length) begin
      channel = random_range(0, CHANNELS - 1);
      field   = random_range(FIELD_GAIN, FIELD_SQUELCH);
      written = state_written(channel);
      ahb_read(ADDR_CH_GAIN + 14'(16 * channel + 4 * field), data);
      check_state_read(channel, field, written, formed_samples(channel), data, {name, " state reads"});
    end
    wait_drain();
    stream_stop();
    check_complete({name, " state reads"});
    check_final_state({name, ": state after traffic"});
    note($sformatf("%s: %0d channel state reads during traffic", name, state_reads));
    if (state_reads < 1000) begin
      fail($sformatf("%s: only %0d channel state reads during traffic", name, state_reads));
    end
  endtask

  task automatic test_agc();
    run_agc_case("agc");
    core_reset_pulse(1'b1);
    wait_ready();
    run_agc_case("fullscale");
    core_reset_pulse(1'b1);
    wait_ready();
    run_agc_case("carry");
    core_reset_pulse(1'b1);
    wait_ready();
    run_state_reads("workload");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int seed;

    // The design's own assertions judge nothing until the first reset has
    // acted, because a random start state breaks their invariants.
    $assertoff;

    channel_count        = CHANNELS;
    error_count          = 0;
    core_cycle           = 0;
    fab_cycle            = 0;
    reset_edges          = 0;
    init_edges           = 0;
    core_in_init         = 1'b1;
    core_ready           = 1'b0;
    last_accept_cycle    = 0;
    last_output_cycle    = 0;
    last_progress_cycle  = 0;
    pace_strict          = 1'b1;
    stall_rule           = STALL_FREE;
    drive_enable         = 1'b0;
    drive_rate           = 1'b0;
    drive_probe          = 1'b0;
    drive_position       = 0;
    drive_limit          = 0;
    rate_accumulator     = 0;
    rate_backlog         = 0;
    rate_backlog_max     = 0;
    ready_random         = 1'b0;
    ready_stall          = 1'b0;
    stall_end_cycle      = 0;
    drive_fill           = 1'b0;
    drive_filler         = 1'b0;
    drive_stray          = 1'b0;
    rate_step            = 0;
    dropped_total        = 0;
    dropped_accepted     = 0;
    last_drop_cycle      = -1_000_000;
    drop_after_clear     = -1;
    clear_start_cycle    = -1;
    clear_end_cycle      = -1;
    drop_reads_set       = 0;
    drop_reads_clear     = 0;
    frames_same          = 0;
    ready_segment        = 0;
    ready_kind           = 0;
    window_start_count   = -1;
    window_end_count     = -1;
    window_start_time    = 0.0;
    window_end_time      = 0.0;
    window_start_outputs = 0;
    window_end_outputs   = 0;
    ahb_busy             = 1'b0;
    ahb_aborted          = 1'b0;
    ahb_accesses         = 0;
    ahb_probes           = 0;
    poll_run             = 1'b0;
    access_worst         = 0.0;
    access_count         = 0;
    status_checks        = 0;
    switch_case          = 1'b0;
    switch_sample        = 0;
    select_now           = 32'h0;
    select_first         = 32'h0;
    previous_valid       = 1'b0;
    previous_ready       = 1'b0;
    previous_output      = '0;
    case_name            = "none";
    input_total          = 0;
    output_total         = 0;
    register_total       = 0;
    for (int c = 0; c < channel_count; c++) begin
      expected_first[c] = 0;
      expected_total[c] = 0;
      channel_samples[c] = 0;
    end
    monitor_clear();
    transfer_clear();
    request_first        = 0;
    request_count        = 0;
    request_now          = 1'b0;
    request_id           = 0;
    served_id            = 0;
    start_count          = 0;

    in_valid    = 1'b0;
    in_chan     = 5'd0;
    in_i        = 16'd0;
    in_q        = 16'd0;
    out_ready   = 1'b1;
    ahb_hsel    = 1'b0;
    ahb_haddr   = 14'd0;
    ahb_htrans  = TRANS_IDLE;
    ahb_hwrite  = 1'b0;
    ahb_hsize   = SIZE_WORD;
    ahb_hwdata  = 32'd0;
    scan_enable = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 8'd0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    synthetic_squelch_enable = 1'b1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    filler_state = 32'h2545_F491 ^ (seed << 7);
    if (filler_state == 0) begin
      filler_state = 1;
    end
    frames_override = 0;
    void'($value$plusargs("frames=%d", frames_override));
    error_limit = 20;
    void'($value$plusargs("error_limit=%d", error_limit));
    watchdog_limit_ns = 5_000_000;

    fork
      ahb_server();
    join_none

    initial_reset();
    note($sformatf("run %s, seed %0d", test_name, seed));

    case (test_name)
      "workload":     test_workload();
      "rate":         test_rate();
      "orders":       test_orders();
      "burst":        test_burst();
      "backpressure": test_backpressure();
      "ahb":          test_ahb();
      "core_reset":   test_core_reset();
      "fab_reset":    test_fab_reset();
      "resets":       test_resets();
      "agc":          test_agc();
      "chandrop":     test_chandrop();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
