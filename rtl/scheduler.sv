// ============================================================================
// scheduler.sv : decimation job queue and bank ownership
// ============================================================================

module scheduler
  import arequipa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [CHANNELS-1:0] cfg_proto_sel,

  input  logic [5:0]  report_west,
  input  logic [5:0]  report_east,
  input  logic        wcmd_valid,
  input  logic [3:0]  wcmd_bank,

  input  logic        dec_slot_free,
  input  logic        dec_hold,
  input  logic [1:0]  dec_proto_active,

  output logic        job_start,
  output logic [3:0]  job_start_bank,
  output logic [15:0] bank_owned,
  output logic        release_valid,
  output logic [4:0]  release_chan,

  output logic [5:0]  jcmd_out,
  output logic        job_valid,
  output logic [4:0]  job_chan,
  output logic        job_proto,

  output logic [1:0]  dec_proto_busy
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

  // Prototype select copy
  // PROTO_SEL comes from u_config at the west end and is registered here on
  // arrival. u_config computes PROTO_IDLE from a copy of the same age.
  logic [CHANNELS-1:0] proto_sel_q;

  always_ff @(posedge clk) begin
    proto_sel_q <= cfg_proto_sel;
  end

  // Jobs start at least JOB_CYCLES apart. A job owns its bank from its
  // command to cycle OWN_LAST after it, which covers the last read of the
  // nearest pair (command at +1, wait 6, reads to LAST_READ_CYCLE) plus one
  // cycle of write command issue.
  localparam int OWN_LAST = LAST_READ_CYCLE + 6;

  // ==========================================================================
  // Write reports
  // ==========================================================================

  logic       report_valid_q;
  logic [4:0] report_chan_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      report_valid_q <= 1'b0;
    end else begin
      report_valid_q <= report_west[5] || report_east[5];
    end
  end

  always_ff @(posedge clk) begin
    report_chan_q <= report_west[5] ? report_west[4:0] : report_east[4:0];
  end

  // ==========================================================================
  // Job queue
  // ==========================================================================

  // A channel is queued at most once, so CHANNELS entries always suffice
  logic [4:0]          queue_q [CHANNELS];
  logic [4:0]          queue_write_q;
  logic [4:0]          queue_read_q;
  logic [4:0]          queue_count_q;
  logic                next_valid_q;
  logic [4:0]          next_chan_q;
  logic                queue_pop;
  logic [CHANNELS-1:0] queued_q;

  function automatic logic [4:0] queue_next(input logic [4:0] position);
    return (position == 5'(CHANNELS - 1)) ? 5'd0 : position + 5'd1;
  endfunction

  assign queue_pop = (!next_valid_q || job_start) && queue_count_q != 5'd0;

  always_ff @(posedge clk) begin
    if (report_valid_q) begin
      queue_q[queue_write_q] <= report_chan_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      queue_write_q <= 5'd0;
      queue_read_q  <= 5'd0;
      queue_count_q <= 5'd0;
      next_valid_q  <= 1'b0;
    end else begin
      if (report_valid_q) begin
        queue_write_q <= queue_next(queue_write_q);
      end
      if (queue_pop) begin
        queue_read_q <= queue_next(queue_read_q);
      end
      queue_count_q <= queue_count_q + 5'(report_valid_q) - 5'(queue_pop);
      if (queue_pop) begin
        next_valid_q <= 1'b1;
      end else if (job_start) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      next_chan_q <= queue_q[queue_read_q];
    end
  end

  // Queued channels
  always_ff @(posedge clk) begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      if (!rst_n_q) begin
        queued_q[chan] <= 1'b0;
      end else if (report_valid_q && report_chan_q == 5'(chan)) begin
        queued_q[chan] <= 1'b1;
      end else if (job_start && next_chan_q == 5'(chan)) begin
        queued_q[chan] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Job start
  // ==========================================================================

  logic [7:0]  since_start_q;
  logic [BANKS-1:0] bank_owned_q;
  logic [3:0]  next_bank;

  assign next_bank = next_chan_q[3:0];

  assign job_start = next_valid_q
                  && since_start_q >= 8'(JOB_CYCLES - 1)
                  && dec_slot_free
                  && !dec_hold
                  && !bank_owned_q[next_bank]
                  && !(wcmd_valid && wcmd_bank == next_bank);

  assign job_start_bank = next_bank;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      since_start_q <= 8'hff;
    end else if (job_start) begin
      since_start_q <= 8'd0;
    end else if (since_start_q != 8'hff) begin
      since_start_q <= since_start_q + 8'd1;
    end
  end

  // Job command
  logic       job_valid_q;
  logic [4:0] job_chan_q;
  logic       job_proto_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= job_start;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_chan_q  <= next_chan_q;
      job_proto_q <= proto_sel_q[next_chan_q];
    end
  end

  assign jcmd_out  = {job_valid_q, job_chan_q[3:0], job_chan_q[4]};
  assign job_valid = job_valid_q;
  assign job_chan  = job_chan_q;
  assign job_proto = job_proto_q;

  // ==========================================================================
  // Bank ownership
  // ==========================================================================

  // Two slots suffice, since a job starts at least JOB_CYCLES after the
  // previous one and owns its bank for OWN_LAST + 1 cycles.
  logic [1:0] slot_valid_q;
  logic [1:0][4:0] slot_chan_q;
  logic [7:0] slot_age_q [2];
  logic [1:0] slot_release;
  logic       slot_pick;

  assign slot_pick = slot_valid_q[0];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_release[slot] = slot_valid_q[slot] && slot_age_q[slot] == 8'(OWN_LAST);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n_q) begin
        slot_valid_q[slot] <= 1'b0;
      end else if (job_start && slot_pick == 1'(slot)) begin
        slot_valid_q[slot] <= 1'b1;
      end else if (slot_release[slot]) begin
        slot_valid_q[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (job_start && slot_pick == 1'(slot)) begin
        slot_chan_q[slot] <= next_chan_q;
        slot_age_q[slot]  <= 8'd0;
      end else if (slot_valid_q[slot]) begin
        slot_age_q[slot] <= slot_age_q[slot] + 8'd1;
      end
    end
  end

  assign release_valid = |slot_release;
  assign release_chan  = slot_release[1] ? slot_chan_q[1] : slot_chan_q[0];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n_q) begin
        bank_owned_q[bank] <= 1'b0;
      end else if (job_start && next_bank == 4'(bank)) begin
        bank_owned_q[bank] <= 1'b1;
      end else if (release_valid && release_chan[3:0] == 4'(bank)) begin
        bank_owned_q[bank] <= 1'b0;
      end
    end
  end

  assign bank_owned = bank_owned_q;

  // ==========================================================================
  // Prototype use
  // ==========================================================================

  logic [1:0] proto_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      proto_busy_q <= 2'b00;
    end else begin
      proto_busy_q[0] <= |(queued_q & ~proto_sel_q) || (job_valid_q && !job_proto_q) || dec_proto_active[0];
      proto_busy_q[1] <= |(queued_q & proto_sel_q) || (job_valid_q && job_proto_q) || dec_proto_active[1];
    end
  end

  assign dec_proto_busy = proto_busy_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // One job per channel in the queue
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(report_valid_q && queued_q[report_chan_q]))
    else $error("channel %0d queued twice", report_chan_q);

  // No report for a channel whose job still owns its bank
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(report_valid_q && slot_valid_q[0] && slot_chan_q[0] == report_chan_q)
    && !(report_valid_q && slot_valid_q[1] && slot_chan_q[1] == report_chan_q))
    else $error("channel %0d reported while its job runs", report_chan_q);

  // Reports arrive one at a time
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(report_west[5] && report_east[5]))
    else $error("write reports from both bus halves in one cycle");

  // Queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(report_valid_q && queue_count_q == 5'(CHANNELS)))
    else $error("decimation queue overflow");

  // Two ownership slots suffice
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(job_start && &slot_valid_q))
    else $error("job start with both ownership slots in use");

endmodule
