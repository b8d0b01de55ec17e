// ============================================================================
// input_stage.sv : channelizer port and history write commands
// ============================================================================

module input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic [7:0]  init_addr,
  input  logic        scan_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [4:0]  in_chan,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  output logic        frame_tick,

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
  // Port and skid registers
  // ==========================================================================

  logic        in_ready_q;
  logic        accept;

  logic        head_valid_q;
  logic [4:0]  head_chan_q;
  logic [31:0] head_data_q;
  logic        skid_valid_q;
  logic [4:0]  skid_chan_q;
  logic [31:0] skid_data_q;

  logic        issue;
  logic        head_free;
  logic        skid_valid_next;

  assign accept          = in_valid && in_ready_q;
  assign head_free       = !head_valid_q || issue;
  assign skid_valid_next = !head_free && (skid_valid_q || accept);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_ready_q   <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      in_ready_q   <= !init_q && !skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (head_free) begin
        head_valid_q <= skid_valid_q || accept;
      end
    end
  end

  // Head and skid data
  logic head_gclk;
  logic skid_gclk;
  logic head_load;
  logic skid_load;

  assign head_load = head_free && (skid_valid_q || accept);
  assign skid_load = !head_free && accept;

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gclk        (head_gclk)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (skid_valid_q) begin
      head_chan_q <= skid_chan_q;
      head_data_q <= skid_data_q;
    end else begin
      head_chan_q <= in_chan;
      head_data_q <= {in_q, in_i};
    end
  end

  always_ff @(posedge skid_gclk) begin
    skid_chan_q <= in_chan;
    skid_data_q <= {in_q, in_i};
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
      frame_tick_q <= accept && frame_count_q == 5'd31;
      if (accept) begin
        frame_count_q <= frame_count_q + 5'd1;
      end
    end
  end

  assign frame_tick = frame_tick_q;

  // ==========================================================================
  // Write pointers and channel hold
  // ==========================================================================

  logic [8:0]  pointer_q [32];
  logic [31:0] busy_q;
  logic [8:0]  head_pointer;
  logic [3:0]  head_bank;
  logic        head_completes;
  logic        hold;

  assign head_pointer   = pointer_q[head_chan_q];
  assign head_bank      = head_chan_q[3:0];
  assign head_completes = head_pointer[3:0] == 4'd15;

  // A channel stays busy from its group-completing write until the last
  // history read of its job, so no sample lands on the job's oldest word.
  assign hold = busy_q[head_chan_q]
             || bank_owned[head_bank]
             || (wcmd_out[47] && wcmd_out[45:42] == head_bank)
             || (job_start && job_start_bank == head_bank);

  assign issue = head_valid_q && !hold;

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < 32; chan++) begin
      if (!rst_n_q) begin
        pointer_q[chan] <= 9'(chan % 16);
      end else if (issue && head_chan_q == 5'(chan)) begin
        pointer_q[chan] <= pointer_q[chan] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int chan = 0; chan < 32; chan++) begin
      if (!rst_n_q) begin
        busy_q[chan] <= 1'b0;
      end else if (issue && head_completes && head_chan_q == 5'(chan)) begin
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
    wcmd_bank_q <= head_bank;
    wcmd_addr_q <= init_q ? init_addr_q : {head_chan_q[4], head_pointer[8:2]};
    wcmd_lane_q <= head_pointer[1:0];
    wcmd_data_q <= head_data_q;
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

endmodule
