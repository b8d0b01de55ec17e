// ============================================================================
// register_bank.sv : control registers and memory access for AHB-Lite
// ============================================================================

module register_bank
  import arequipa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init,
  input  logic         scan_enable,
  input  logic         fab_rst_n_q,
  input  logic         req,
  input  logic         req_write,
  // Byte address bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]  req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  rsp_rdata,
  output logic [CHANNELS-1:0] cfg_proto_sel,
  output logic         cfg_agc_en,
  output logic         cfg_sq_en,
  output logic [15:0]  cfg_agc_ref,
  output logic [3:0]   cfg_attack,
  output logic [3:0]   cfg_decay,
  output logic [3:0]   cfg_detect,
  output logic [15:0]  cfg_floor,
  output logic [15:0]  cfg_ceiling,
  output logic [23:0]  cfg_sq_open,
  output logic [23:0]  cfg_sq_close,
  output logic [15:0]  cfg_sq_hang,
  input  logic [1:0]   dec_proto_busy,
  input  logic [1:0]   gain_proto_busy,
  input  logic [1:0]   int_proto_busy,
  input  logic         chan_drop,
  output logic         dco_req,
  output logic         dco_we,
  output logic [7:0]   dco_addr,
  output logic [63:0]  dco_wdata,
  input  logic         dco_ack,
  input  logic [63:0]  dco_rdata,
  output logic         ico_req,
  output logic         ico_we,
  output logic [7:0]   ico_addr,
  output logic [63:0]  ico_wdata,
  input  logic         ico_ack,
  input  logic [63:0]  ico_rdata,
  output logic         sto_req,
  output logic [4:0]   sto_addr,
  input  logic         sto_ack,
  // State bits 91..65 are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [91:0]  sto_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ==========================================================================
  // Local reset and initialization copy
  // ==========================================================================

  // Every unit registers the outputs of u_reset_core once before use, the
  // far ones for distance. This unit takes the same stage so that its reset
  // release and initialization stay in step with the others.
  logic       rst_n_q;
  logic       init_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    init_q  <= init;
  end

  // ==========================================================================
  // Crossing and access sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_DECODE,
    ST_MACRO,
    ST_RESPOND
  } state_t;

  state_t       state;
  logic         req_sync;
  logic         fab_rst_sync_n;
  logic         req_armed;
  logic         abandoned;
  logic         access_start;
  logic         access_clk;
  logic         access_write;
  logic [13:2]  access_addr;
  logic [31:0]  access_wdata;

  // Crossing synchronizers
  sync2 u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync2 u_sync_fab_rst (
    .clk (clk),
    .d   (fab_rst_n_q),
    .q   (fab_rst_sync_n)
  );

  // Request arming
  // A request is taken only after req has been seen low since the last one,
  // so a level left over from before a reset of either domain is never
  // served twice.
  assign access_start = (state == ST_IDLE) && req_sync && req_armed && fab_rst_sync_n && !init_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_armed <= 1'b0;
    end else if (!req_sync) begin
      req_armed <= 1'b1;
    end else if (access_start) begin
      req_armed <= 1'b0;
    end
  end

  // Access capture
  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_enable),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= req_write;
    access_addr  <= req_addr[13:2];
    access_wdata <= req_wdata;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        is_control;
  logic        is_channel;
  logic        is_dcoef;
  logic        is_icoef;
  logic [3:0]  control_index;
  logic [1:0]  channel_field;
  logic        high_half;
  logic        macro_needed;
  logic        performing;
  logic        control_write;
  logic        staging_write;
  logic        macro_start;
  logic        macro_ack;
  logic        macro_done;

  assign is_control    = access_addr[13:6] == 8'h00;
  assign is_channel    = access_addr[13:9] == 5'b00010 && access_addr[8:4] < 5'(CHANNELS);
  assign is_dcoef      = access_addr[13:11] == 3'b010;
  assign is_icoef      = access_addr[13:11] == 3'b100;
  assign control_index = access_addr[5:2];
  assign channel_field = access_addr[3:2];
  assign high_half     = access_addr[2];

  // Memory access needed
  always_comb begin
    if (is_dcoef || is_icoef) begin
      macro_needed = !access_write || high_half;
    end else if (is_channel) begin
      macro_needed = !access_write && channel_field != 2'd3;
    end else begin
      macro_needed = 1'b0;
    end
  end

  assign performing    = (state == ST_DECODE) && fab_rst_sync_n;
  assign control_write = performing && access_write && is_control;
  assign staging_write = performing && access_write && (is_dcoef || is_icoef) && !high_half;
  assign macro_start   = performing && macro_needed;
  assign macro_ack     = (dco_req && dco_ack) || (ico_req && ico_ack) || (sto_req && sto_ack);
  assign macro_done    = (state == ST_MACRO) && macro_ack;

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state     <= ST_IDLE;
      abandoned <= 1'b0;
      ack       <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (access_start) begin
            state <= ST_DECODE;
          end
        end

        ST_DECODE: begin
          abandoned <= 1'b0;
          if (!fab_rst_sync_n) begin
            state <= ST_IDLE;
          end else if (macro_needed) begin
            state <= ST_MACRO;
          end else begin
            state <= ST_RESPOND;
            ack   <= 1'b1;
          end
        end

        // A memory request cannot be withdrawn once raised, so a fabric
        // reset only marks the access, and its result is discarded.
        ST_MACRO: begin
          if (!fab_rst_sync_n) begin
            abandoned <= 1'b1;
          end
          if (macro_ack) begin
            if (abandoned || !fab_rst_sync_n) begin
              state <= ST_IDLE;
            end else begin
              state <= ST_RESPOND;
              ack   <= 1'b1;
            end
          end
        end

        ST_RESPOND: begin
          if (!req_sync || !fab_rst_sync_n) begin
            state <= ST_IDLE;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic config_clk;
  logic [1:0] proto_idle;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (control_write || !rst_n_q),
    .test_enable (scan_enable),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n_q) begin
      cfg_agc_en    <= 1'b1;
      cfg_sq_en     <= 1'b1;
      cfg_proto_sel <= '0;
      cfg_agc_ref   <= 16'h2000;
      cfg_attack    <= 4'd2;
      cfg_decay     <= 4'd8;
      cfg_detect    <= 4'd4;
      cfg_floor     <= 16'h0100;
      cfg_ceiling   <= 16'hFFFF;
      cfg_sq_open   <= 24'h00_0200;
      cfg_sq_close  <= 24'h00_0100;
      cfg_sq_hang   <= 16'h0040;
    end else begin
      case (control_index)
        4'h0: begin
          cfg_agc_en <= access_wdata[0];
          cfg_sq_en  <= access_wdata[1];
        end
        4'h3: begin
          cfg_proto_sel <= access_wdata[CHANNELS-1:0];
        end
        4'h4: begin
          cfg_agc_ref <= access_wdata[15:0];
        end
        4'h5: begin
          cfg_attack <= access_wdata[3:0];
          cfg_decay  <= access_wdata[11:8];
          cfg_detect <= access_wdata[19:16];
        end
        4'h6: begin
          cfg_floor   <= access_wdata[15:0];
          cfg_ceiling <= access_wdata[31:16];
        end
        4'h7: begin
          cfg_sq_open <= access_wdata[23:0];
        end
        4'h8: begin
          cfg_sq_close <= access_wdata[23:0];
        end
        4'h9: begin
          cfg_sq_hang <= access_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Dropped channel flag
  // A drop in the same cycle as a write of 1 to STATUS.CHAN_DROP sets the
  // flag, so no drop goes unseen.
  logic chan_drop_q;
  logic chan_drop_clear;

  assign chan_drop_clear = control_write && control_index == 4'h1 && access_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      chan_drop_q <= 1'b0;
    end else begin
      chan_drop_q <= chan_drop || (chan_drop_q && !chan_drop_clear);
    end
  end

  // Prototype idle flags
  // u_scheduler uses PROTO_SEL one cycle late, from its own register, so the
  // flags take a copy of the same age.
  logic [CHANNELS-1:0] proto_sel_q;

  always_ff @(posedge clk) begin
    proto_sel_q   <= cfg_proto_sel;
    proto_idle[0] <= (&proto_sel_q) && !dec_proto_busy[0] && !gain_proto_busy[0] && !int_proto_busy[0];
    proto_idle[1] <= !(|proto_sel_q) && !dec_proto_busy[1] && !gain_proto_busy[1] && !int_proto_busy[1];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] control_rdata;
  logic [31:0] decode_rdata;
  logic [63:0] coef_rdata;
  logic [31:0] macro_rdata;
  logic [31:0] state_rdata;
  logic        response_clk;

  always_comb begin
    case (control_index)
      4'h0:    control_rdata = {30'd0, cfg_sq_en, cfg_agc_en};
      4'h1:    control_rdata = {29'd0, chan_drop_q, proto_idle};
      4'h2:    control_rdata = 32'd0;
      4'h3:    control_rdata = 32'(cfg_proto_sel);
      4'h4:    control_rdata = {16'd0, cfg_agc_ref};
      4'h5:    control_rdata = {12'd0, cfg_detect, 4'd0, cfg_decay, 4'd0, cfg_attack};
      4'h6:    control_rdata = {cfg_ceiling, cfg_floor};
      4'h7:    control_rdata = {8'd0, cfg_sq_open};
      4'h8:    control_rdata = {8'd0, cfg_sq_close};
      4'h9:    control_rdata = {16'd0, cfg_sq_hang};
      default: control_rdata = 32'd0;
    endcase
  end

  assign decode_rdata = is_control ? control_rdata : 32'd0;

  // Memory read data
  assign coef_rdata = dco_req ? dco_rdata : ico_rdata;

  always_comb begin
    case (channel_field)
      2'd0:    state_rdata = {16'd0, sto_rdata[15:0]};
      2'd1:    state_rdata = sto_rdata[47:16];
      default: state_rdata = {15'd0, sto_rdata[64], sto_rdata[63:48]};
    endcase
  end

  always_comb begin
    if (sto_req) begin
      macro_rdata = state_rdata;
    end else if (high_half) begin
      macro_rdata = coef_rdata[63:32];
    end else begin
      macro_rdata = coef_rdata[31:0];
    end
  end

  // Response register
  // rsp_rdata is not reset and is loaded only by an access, so a read whose
  // acknowledge overlaps a core reset still returns its own data.
  clock_gate u_gate_response (
    .clk         (clk),
    .enable      ((state == ST_DECODE) || macro_done),
    .test_enable (scan_enable),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata <= (state == ST_MACRO) ? macro_rdata : decode_rdata;
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  logic [31:0] staging;
  logic [31:0] wdata_clamped;
  logic        staging_clk;
  logic        macro_clk;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // Coefficient clamp
  // Each lane of 0x8000 is stored as 0x8001, which keeps 512 full-scale
  // products inside the 40-bit accumulators.
  assign wdata_clamped[15:0]  = access_wdata[15:0] | {15'd0, access_wdata[15:0] == 16'h8000};
  assign wdata_clamped[31:16] = access_wdata[31:16] | {15'd0, access_wdata[31:16] == 16'h8000};

  // Low-half staging
  clock_gate u_gate_staging (
    .clk         (clk),
    .enable      (staging_write),
    .test_enable (scan_enable),
    .gclk        (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= wdata_clamped;
  end

  // Request address and data
  clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (macro_start),
    .test_enable (scan_enable),
    .gclk        (macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    macro_we    <= access_write;
    macro_addr  <= is_channel ? {3'd0, access_addr[8:4]} : access_addr[10:3];
    macro_wdata <= {wdata_clamped, staging};
  end

  // Request levels
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      dco_req <= 1'b0;
      ico_req <= 1'b0;
      sto_req <= 1'b0;
    end else if (macro_start) begin
      dco_req <= is_dcoef;
      ico_req <= is_icoef;
      sto_req <= is_channel;
    end else if (macro_ack) begin
      dco_req <= 1'b0;
      ico_req <= 1'b0;
      sto_req <= 1'b0;
    end
  end

  assign dco_we    = macro_we;
  assign dco_addr  = macro_addr;
  assign dco_wdata = macro_wdata;
  assign ico_we    = macro_we;
  assign ico_addr  = macro_addr;
  assign ico_wdata = macro_wdata;
  assign sto_addr  = macro_addr[4:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No memory request during initialization
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !init_q || (!dco_req && !ico_req && !sto_req))
    else $error("memory request raised during initialization");

  // One memory request at a time
  assert property (@(posedge clk) disable iff (!rst_n_q)
    $onehot0({dco_req, ico_req, sto_req}))
    else $error("more than one memory request raised");

  // Requests held until acknowledged
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !$past(dco_req && !dco_ack) || (dco_req && $stable(dco_we) && $stable(dco_addr) && $stable(dco_wdata)))
    else $error("dco request changed before its acknowledge");

  assert property (@(posedge clk) disable iff (!rst_n_q)
    !$past(ico_req && !ico_ack) || (ico_req && $stable(ico_we) && $stable(ico_addr) && $stable(ico_wdata)))
    else $error("ico request changed before its acknowledge");

  assert property (@(posedge clk) disable iff (!rst_n_q)
    !$past(sto_req && !sto_ack) || (sto_req && $stable(sto_addr)))
    else $error("sto request changed before its acknowledge");

  // Response held while acknowledged
  assert property (@(posedge clk) disable iff (!rst_n_q)
    !(ack && $past(ack)) || $stable(rsp_rdata))
    else $error("rsp_rdata changed while ack was high");

endmodule
