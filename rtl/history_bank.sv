// ============================================================================
// history_bank.sv : decimator history bank with bus stages
// ============================================================================

module history_bank
  import arequipa_pkg::*;
#(
  parameter int BANK      = 0,
  parameter bit BUS_STAGE = 1'b1,
  parameter int READ_WAIT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic [47:0]  wcmd_in,
  output logic [47:0]  wcmd_out,
  input  logic [5:0]   jcmd_in,
  output logic [5:0]   jcmd_out,

  input  logic [134:0] rbus_in,
  output logic [134:0] rbus_out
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

  // ==========================================================================
  // Command bus stage
  // ==========================================================================

  logic [47:0] wcmd;
  logic [5:0]  jcmd;

  generate
    if (BUS_STAGE) begin : g_command_stage
      logic        wcmd_gclk;
      logic [1:0]  wcmd_control_q;
      logic [45:0] wcmd_fields_q;
      logic        jcmd_valid_q;
      logic [4:0]  jcmd_fields_q;

      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          wcmd_control_q <= 2'b00;
          jcmd_valid_q   <= 1'b0;
        end else begin
          wcmd_control_q <= wcmd_in[47:46];
          jcmd_valid_q   <= jcmd_in[5];
        end
      end

      clock_gate u_gate_wcmd (
        .clk         (clk),
        .enable      (wcmd_in[47] | wcmd_in[46]),
        .test_enable (scan_enable),
        .gclk        (wcmd_gclk)
      );

      always_ff @(posedge wcmd_gclk) begin
        wcmd_fields_q <= wcmd_in[45:0];
      end

      always_ff @(posedge clk) begin
        jcmd_fields_q <= jcmd_in[4:0];
      end

      assign wcmd = {wcmd_control_q, wcmd_fields_q};
      assign jcmd = {jcmd_valid_q, jcmd_fields_q};
    end else begin : g_command_pass
      assign wcmd = wcmd_in;
      assign jcmd = jcmd_in;
    end
  endgenerate

  assign wcmd_out = wcmd;
  assign jcmd_out = jcmd;

  // Command fields
  // Banks from SHARED_BANKS up hold one channel, and their upper half is
  // only ever written by initialization.
  localparam bit SHARED = BANK < SHARED_BANKS;
  localparam int HALVES = SHARED ? 2 : 1;

  logic        write_valid;
  logic        write_init;
  logic [3:0]  write_bank;
  logic [7:0]  write_addr;
  logic [1:0]  write_lane;
  logic [31:0] write_data;
  logic        job_valid;
  logic [3:0]  job_bank;
  logic        job_half;
  logic        write_half;

  assign write_valid = wcmd[47];
  assign write_init  = wcmd[46];
  assign write_bank  = wcmd[45:42];
  assign write_addr  = wcmd[41:34];
  assign write_lane  = wcmd[33:32];
  assign write_data  = wcmd[31:0];
  assign job_valid   = jcmd[5];
  assign job_bank    = jcmd[4:1];
  assign job_half    = SHARED ? jcmd[0] : 1'b0;
  assign write_half  = SHARED ? write_addr[7] : 1'b0;

  logic write_hit;
  logic job_hit;
  logic group_done;

  assign write_hit  = write_valid && write_bank == 4'(BANK);
  assign job_hit    = job_valid && job_bank == 4'(BANK);
  assign group_done = write_hit && write_addr[1:0] == 2'b11 && write_lane == 2'b11;

  // ==========================================================================
  // Read-modify-write
  // ==========================================================================

  logic        merge_valid_q;
  logic        merge_gclk;
  logic [7:0]  merge_addr_q;
  logic [1:0]  merge_lane_q;
  logic [31:0] merge_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= write_hit;
    end
  end

  clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (write_hit),
    .test_enable (scan_enable),
    .gclk        (merge_gclk)
  );

  always_ff @(posedge merge_gclk) begin
    merge_addr_q <= write_addr;
    merge_lane_q <= write_lane;
    merge_data_q <= write_data;
  end

  // Newest word of each channel
  logic [HALVES-1:0][6:0] last_word_q;

  always_ff @(posedge clk) begin
    if (write_hit) begin
      last_word_q[write_half] <= write_addr[6:0];
    end
  end

  // ==========================================================================
  // Job reads
  // ==========================================================================

  // The wait equalizes the bus latency, so that word j of every job reaches
  // the decimator the same number of cycles after the job command.
  logic       pending_valid_q;
  logic [3:0] pending_count_q;
  logic [7:0] pending_addr_q;
  logic       pending_fire;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pending_valid_q <= 1'b0;
    end else if (job_hit) begin
      pending_valid_q <= 1'b1;
    end else if (pending_fire) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_hit) begin
      pending_count_q <= 4'(READ_WAIT);
      pending_addr_q  <= {job_half, last_word_q[job_half] + 7'd1};
    end else if (pending_valid_q) begin
      pending_count_q <= pending_count_q - 4'd1;
    end
  end

  assign pending_fire = pending_valid_q && pending_count_q == 4'd0;

  // Read sequence
  // The sequence follows the decimator's tap cycles. A word is read only in
  // the cycles whose taps run past the previous word, three of every four.
  logic       read_active_q;
  logic [7:0] read_cycle_q;
  logic [1:0] read_position_q;
  logic [7:0] read_addr_q;
  logic       read_now;
  logic       read_last;
  logic [7:0] read_addr;

  assign read_now  = pending_fire || (read_active_q && reads_word(read_position_q));
  assign read_last = read_active_q && read_cycle_q == 8'(LAST_READ_CYCLE);
  assign read_addr = pending_fire ? pending_addr_q : read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_active_q <= 1'b0;
    end else if (pending_fire) begin
      read_active_q <= 1'b1;
    end else if (read_last) begin
      read_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_fire) begin
      read_cycle_q    <= 8'd1;
      read_position_q <= 2'(TAPS_PER_CYCLE);
    end else if (read_active_q) begin
      read_cycle_q    <= read_cycle_q + 8'd1;
      read_position_q <= read_position_q + 2'(TAPS_PER_CYCLE);
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_addr_q <= {read_addr[7], read_addr[6:0] + 7'd1};
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic         mem_ce_n;
  logic         mem_we_n;
  logic [7:0]   mem_addr_n;
  logic [127:0] mem_wdata_n;
  logic [127:0] mem_rdata;

  // Lane select for the merge
  logic [3:0]   lane_select;
  logic [31:0]  lane_data;
  logic [127:0] merged;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane] = write_init || merge_lane_q == 2'(lane);
    end
  end

  assign lane_data = write_init ? 32'd0 : merge_data_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged[32*lane +: 32] = lane_select[lane] ? lane_data : mem_rdata[32*lane +: 32];
    end
  end

  // Falling-edge inputs
  always_ff @(negedge clk) begin
    mem_ce_n    <= write_init || write_hit || merge_valid_q || read_now;
    mem_we_n    <= write_init || merge_valid_q;
    mem_wdata_n <= merged;
  end

  always_ff @(negedge clk) begin
    if (write_init || write_hit) begin
      mem_addr_n <= write_addr;
    end else if (merge_valid_q) begin
      mem_addr_n <= merge_addr_q;
    end else begin
      mem_addr_n <= read_addr;
    end
  end

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (mem_ce_n),
    .we    (mem_we_n),
    .addr  (mem_addr_n),
    .wdata (mem_wdata_n),
    .rdata (mem_rdata)
  );

  // ==========================================================================
  // Read bus and write reports
  // ==========================================================================

  logic read_data_q;
  logic read_data_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_data_q      <= 1'b0;
      read_data_last_q <= 1'b0;
    end else begin
      read_data_q      <= read_now;
      read_data_last_q <= read_last;
    end
  end

  // A report leaves READ_WAIT + 2 cycles after the group's last write
  // arrives, which puts every bank's report on the same latency.
  logic [READ_WAIT+1:0] report_valid_q;
  logic [READ_WAIT+1:0] report_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      report_valid_q <= '0;
    end else begin
      report_valid_q <= {report_valid_q[READ_WAIT:0], group_done};
    end
  end

  always_ff @(posedge clk) begin
    report_half_q <= {report_half_q[READ_WAIT:0], write_half};
  end

  // Bus merge
  logic [134:0] rbus_merge;

  assign rbus_merge[134]     = read_data_q || rbus_in[134];
  assign rbus_merge[133]     = report_valid_q[READ_WAIT+1] || rbus_in[133];
  assign rbus_merge[132:128] = report_valid_q[READ_WAIT+1] ? {report_half_q[READ_WAIT+1], 4'(BANK)}
                                                           : rbus_in[132:128];
  assign rbus_merge[127:0]   = read_data_q ? mem_rdata : rbus_in[127:0];

  generate
    if (BUS_STAGE) begin : g_read_stage
      logic         rbus_gclk;
      logic [6:0]   rbus_control_q;
      logic [127:0] rbus_data_q;

      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          rbus_control_q <= '0;
        end else begin
          rbus_control_q <= rbus_merge[134:128];
        end
      end

      clock_gate u_gate_rbus (
        .clk         (clk),
        .enable      (rbus_merge[134]),
        .test_enable (scan_enable),
        .gclk        (rbus_gclk)
      );

      always_ff @(posedge rbus_gclk) begin
        rbus_data_q <= rbus_merge[127:0];
      end

      assign rbus_out = {rbus_control_q, rbus_data_q};
    end else begin : g_read_pass
      assign rbus_out = rbus_merge;
    end
  endgenerate

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Reference copies of the newest sample and open windows
  logic [HALVES-1:0][31:0] last_sample_q;
  logic [HALVES-1:0]       window_held_q;
  logic                    job_half_q;

  always_ff @(posedge clk) begin
    if (write_hit) begin
      last_sample_q[write_half] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_fire) begin
      job_half_q <= pending_addr_q[7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      window_held_q <= '0;
    end else begin
      for (int half = 0; half < HALVES; half++) begin
        if (group_done && write_half == 1'(half)) begin
          window_held_q[half] <= 1'b1;
        end else if (read_last && job_half_q == 1'(half)) begin
          window_held_q[half] <= 1'b0;
        end
      end
    end
  end

  // Hazard rule 1: oldest word of a queued or running job
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(write_hit && window_held_q[write_half]
      && write_addr[6:0] == last_word_q[write_half] + 7'd1))
    else $error("bank %0d: sample written over the oldest word of a held window", BANK);

  // Hazard rule 2: no write while a job owns the bank
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(write_hit && (job_hit || pending_valid_q || read_active_q)))
    else $error("bank %0d: write command during a job", BANK);

  // R1: last word of a job holds the sample that completed the group
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !read_data_last_q || mem_rdata[127:96] == last_sample_q[job_half_q])
    else $error("bank %0d: job read a window without its newest sample", BANK);

  // One macro access per cycle
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(write_init && (write_hit || merge_valid_q || read_now))
    && !(write_hit && (merge_valid_q || read_now))
    && !(merge_valid_q && read_now))
    else $error("bank %0d: macro access conflict", BANK);

  // One job at a time
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(job_hit && (pending_valid_q || read_active_q)))
    else $error("bank %0d: job command while a job is running", BANK);

endmodule
