// ============================================================================
// input_stage.sv : channelizer port and history write commands
// ============================================================================

module input_stage
  import arequipa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        init,
  input  logic [7:0]  init_addr,
  input  logic        scan_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [4:0]  in_chan,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  output logic        frame_tick,
  output logic        chan_drop,

  input  logic        job_start,
  input  logic [3:0]  job_start_bank,
  input  logic [15:0] bank_owned,
  input  logic        release_valid,
  input  logic [4:0]  release_chan,

  output logic [47:0] wcmd_out
);

  // ==========================================================================
  // Local reset and initialization copy
  // ==========================================================================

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

  // ==========================================================================
  // Port register
  // ==========================================================================

  // Write buffer depth. The cycle model in model/write_buffer.py finds at
  // most six samples waiting in frame order at 76.8 Msps. Two entries cover
  // the samples that in_ready lets in as it falls, and three are margin for
  // what the model leaves out.
  localparam int DEPTH = 11;

  logic        in_ready_q;
  logic        accept;
  logic        accept_kept;
  logic        head_valid_q;
  logic        chan_drop_q;
  logic [4:0]  head_chan_q;
  logic [31:0] head_data_q;
  logic        head_gclk;

  // Tags from CHANNELS up are taken and dropped here, before any pointer
  // or bank, and only flag STATUS.CHAN_DROP.
  assign accept      = in_valid && in_ready_q;
  assign accept_kept = accept && in_chan < 5'(CHANNELS);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head_valid_q <= 1'b0;
      chan_drop_q  <= 1'b0;
    end else begin
      head_valid_q <= accept_kept;
      chan_drop_q  <= accept && !accept_kept;
    end
  end

  assign chan_drop = chan_drop_q;

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (accept_kept),
    .test_enable (scan_enable),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_chan_q <= in_chan;
    head_data_q <= {in_q, in_i};
  end

  assign in_ready = in_ready_q;

  // ==========================================================================
  // Frame counter
  // ==========================================================================

  logic [4:0] frame_count_q;
  logic       frame_tick_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      frame_count_q <= 5'd0;
      frame_tick_q  <= 1'b0;
    end else begin
      frame_tick_q <= accept_kept && frame_count_q == 5'(FRAME_SAMPLES - 1);
      if (accept_kept) begin
        frame_count_q <= (frame_count_q == 5'(FRAME_SAMPLES - 1)) ? 5'd0 : frame_count_q + 5'd1;
      end
    end
  end

  assign frame_tick = frame_tick_q;

  // ==========================================================================
  // Write pointers
  // ==========================================================================

  logic [8:0]  pointer_q [CHANNELS];
  logic [8:0]  head_pointer;

  assign head_pointer = pointer_q[head_chan_q];

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (!rst_n_q) begin
        pointer_q[chan] <= 9'(stagger(chan));
      end else if (head_valid_q && head_chan_q == 5'(chan)) begin
        pointer_q[chan] <= pointer_q[chan] + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  // Entries are kept oldest first in positions 0 .. DEPTH-1, and the valid
  // bits form a thermometer code. An entry holds bank, channel half, word,
  // lane and sample.
  logic [DEPTH-1:0]       entry_valid_q;
  logic [DEPTH-1:0][3:0]  entry_bank_q;
  logic [DEPTH-1:0]       entry_half_q;
  logic [DEPTH-1:0][6:0]  entry_word_q;
  logic [DEPTH-1:0][1:0]  entry_lane_q;
  logic [DEPTH-1:0][31:0] entry_data_q;

  logic [CHANNELS-1:0]    busy_q;
  logic [DEPTH-1:0]       older_same_bank;
  logic [DEPTH-1:0]       eligible;
  logic [DEPTH-1:0]       select;
  logic [DEPTH-1:0]       shift;
  logic [DEPTH-1:0]       valid_kept;
  logic [DEPTH-1:0]       insert;
  logic [DEPTH-1:0]       valid_next;
  logic                   issue;

  function automatic int channel_of(input logic half, input logic [3:0] bank);
    return half ? BANKS + int'(bank) : int'(bank);
  endfunction

  // Each bank's writes leave in the order accepted
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      older_same_bank[entry] = 1'b0;
      for (int older = 0; older < entry; older++) begin
        if (entry_valid_q[older] && entry_bank_q[older] == entry_bank_q[entry]) begin
          older_same_bank[entry] = 1'b1;
        end
      end
    end
  end

  // A write waits while its bank is owned or about to be, while its bank
  // took a write in the previous cycle, and while its channel is busy. A
  // channel is busy from its group-completing write until the last history
  // read of its job, so no sample lands on the job's oldest word.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      eligible[entry] = entry_valid_q[entry]
                     && !older_same_bank[entry]
                     && !busy_q[channel_of(entry_half_q[entry], entry_bank_q[entry])]
                     && !bank_owned[entry_bank_q[entry]]
                     && !(job_start && job_start_bank == entry_bank_q[entry])
                     && !(wcmd_out[47] && wcmd_out[45:42] == entry_bank_q[entry]);
    end
  end

  // Oldest eligible entry
  always_comb begin
    select = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (eligible[entry]) begin
        select = '0;
        select[entry] = 1'b1;
      end
    end
  end

  assign issue = |eligible;

  // Entries above the issued one move down by one
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      shift[entry] = 1'b0;
      for (int below = 0; below <= entry; below++) begin
        shift[entry] = shift[entry] | select[below];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (shift[entry]) begin
        valid_kept[entry] = entry < DEPTH - 1 ? entry_valid_q[(entry + 1) % DEPTH] : 1'b0;
      end else begin
        valid_kept[entry] = entry_valid_q[entry];
      end
    end
  end

  // The new sample takes the first free position
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      insert[entry] = head_valid_q && !valid_kept[entry]
                   && (entry == 0 || valid_kept[(entry + DEPTH - 1) % DEPTH]);
    end
  end

  assign valid_next = valid_kept | insert;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= valid_next;
    end
  end

  // Entry fields, each position on its own gated clock
  generate
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_gclk;
      logic entry_load;
      logic from_above;

      assign from_above = entry < DEPTH - 1 && shift[entry] && entry_valid_q[(entry + 1) % DEPTH];
      assign entry_load = insert[entry] || from_above;

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_enable),
        .gclk        (entry_gclk)
      );

      logic [3:0]  bank_q;
      logic        half_q;
      logic [6:0]  word_q;
      logic [1:0]  lane_q;
      logic [31:0] data_q;

      always_ff @(posedge entry_gclk) begin
        if (insert[entry]) begin
          bank_q <= head_chan_q[3:0];
          half_q <= head_chan_q[4];
          word_q <= head_pointer[8:2];
          lane_q <= head_pointer[1:0];
          data_q <= head_data_q;
        end else begin
          bank_q <= entry_bank_q[(entry + 1) % DEPTH];
          half_q <= entry_half_q[(entry + 1) % DEPTH];
          word_q <= entry_word_q[(entry + 1) % DEPTH];
          lane_q <= entry_lane_q[(entry + 1) % DEPTH];
          data_q <= entry_data_q[(entry + 1) % DEPTH];
        end
      end

      assign entry_bank_q[entry] = bank_q;
      assign entry_half_q[entry] = half_q;
      assign entry_word_q[entry] = word_q;
      assign entry_lane_q[entry] = lane_q;
      assign entry_data_q[entry] = data_q;
    end
  endgenerate

  // Port ready
  // A sample accepted now enters the buffer two cycles later, so in_ready
  // counts the port register and the sample that may arrive next.
  // port_rst_n clears it at once when core_rst_n falls, and rst_n_q holds it
  // clear until the unit leaves reset.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      in_ready_q <= 1'b0;
    end else if (!rst_n_q) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= !init_q && !valid_next[DEPTH-1] && !(accept_kept && valid_next[DEPTH-2]);
    end
  end

  // Issued entry
  logic [3:0]  issue_bank;
  logic        issue_half;
  logic [6:0]  issue_word;
  logic [1:0]  issue_lane;
  logic [31:0] issue_data;
  logic        issue_completes;

  always_comb begin
    issue_bank = '0;
    issue_half = '0;
    issue_word = '0;
    issue_lane = '0;
    issue_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      issue_bank = issue_bank | ({4{select[entry]}} & entry_bank_q[entry]);
      issue_half = issue_half | (select[entry] & entry_half_q[entry]);
      issue_word = issue_word | ({7{select[entry]}} & entry_word_q[entry]);
      issue_lane = issue_lane | ({2{select[entry]}} & entry_lane_q[entry]);
      issue_data = issue_data | ({32{select[entry]}} & entry_data_q[entry]);
    end
  end

  assign issue_completes = issue_word[1:0] == 2'b11 && issue_lane == 2'b11;

  // Busy channels
  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (!rst_n_q) begin
        busy_q[chan] <= 1'b0;
      end else if (issue && issue_completes && {issue_half, issue_bank} == 5'(chan)) begin
        busy_q[chan] <= 1'b1;
      end else if (release_valid && release_chan == 5'(chan)) begin
        busy_q[chan] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Write command
  // ==========================================================================

  logic        wcmd_valid_q;
  logic        wcmd_init_q;
  logic        wcmd_gclk;
  logic [3:0]  wcmd_bank_q;
  logic [7:0]  wcmd_addr_q;
  logic [1:0]  wcmd_lane_q;
  logic [31:0] wcmd_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wcmd_valid_q <= 1'b0;
      wcmd_init_q  <= 1'b0;
    end else begin
      wcmd_valid_q <= issue;
      wcmd_init_q  <= init_q;
    end
  end

  clock_gate u_gate_wcmd (
    .clk         (clk),
    .enable      (issue || init_q),
    .test_enable (scan_enable),
    .gclk        (wcmd_gclk)
  );

  // Initialization writes zeros at init_addr_q in every bank
  always_ff @(posedge wcmd_gclk) begin
    wcmd_bank_q <= issue_bank;
    wcmd_addr_q <= init_q ? init_addr_q : {issue_half, issue_word};
    wcmd_lane_q <= issue_lane;
    wcmd_data_q <= issue_data;
  end

  assign wcmd_out = {wcmd_valid_q, wcmd_init_q, wcmd_bank_q, wcmd_addr_q, wcmd_lane_q, wcmd_data_q};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Port accepts nothing in reset or initialization
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(init_q && in_ready_q))
    else $error("in_ready high during initialization");

  // Release only for a busy channel
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !release_valid || busy_q[release_chan])
    else $error("release of channel %0d that is not busy", release_chan);

  // The buffer has room for every accepted sample
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(head_valid_q && &valid_kept))
    else $error("write buffer overflow");

endmodule
