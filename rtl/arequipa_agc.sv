// ============================================================================
// arequipa_agc.sv : channel filter, AGC and squelch top level
// ============================================================================

module arequipa_agc
  import arequipa_pkg::*;
(
  input  logic         core_clk,
  // core_rst_n resets the units through a level synchronizer and clears the
  // two stream handshake registers asynchronously through a reset
  // synchronizer, so it is both a synchronous and an asynchronous reset.
  // verilator lint_off SYNCASYNCNET
  input  logic         core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [4:0]   in_chan,
  input  logic [15:0]  in_i,
  input  logic [15:0]  in_q,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [4:0]   out_chan,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q,

  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_enable,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Core reset and initialization
  logic         rst_n;
  logic         port_rst_n;
  logic         init;
  logic [7:0]   init_addr;
  logic         core_ready;

  // AHB-Lite crossing
  logic         req;
  logic         req_write;
  logic [13:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  rsp_rdata;
  logic         fab_rst_n_q;

  // Configuration
  logic [CHANNELS-1:0] cfg_proto_sel;
  logic         cfg_agc_en;
  logic         cfg_sq_en;
  logic [15:0]  cfg_agc_ref;
  logic [3:0]   cfg_attack;
  logic [3:0]   cfg_decay;
  logic [3:0]   cfg_detect;
  logic [15:0]  cfg_floor;
  logic [15:0]  cfg_ceiling;
  logic [23:0]  cfg_sq_open;
  logic [23:0]  cfg_sq_close;
  logic [15:0]  cfg_sq_hang;
  logic [1:0]   dec_proto_busy;
  logic [1:0]   gain_proto_busy;
  logic [1:0]   int_proto_busy;

  // Macro access ports
  logic         dco_req;
  logic         dco_we;
  logic [7:0]   dco_addr;
  logic [63:0]  dco_wdata;
  logic         dco_ack;
  logic [63:0]  dco_rdata;
  logic         ico_req;
  logic         ico_we;
  logic [7:0]   ico_addr;
  logic [63:0]  ico_wdata;
  logic         ico_ack;
  logic [63:0]  ico_rdata;
  logic         sto_req;
  logic [4:0]   sto_addr;
  logic         sto_ack;
  logic [91:0]  sto_rdata;

  // Input staging and scheduling
  logic         frame_tick;
  logic         chan_drop;
  logic         job_start;
  logic [3:0]   job_start_bank;
  logic [15:0]  bank_owned;
  logic         release_valid;
  logic [4:0]   release_chan;
  logic         job_valid;
  logic [4:0]   job_chan;
  logic         job_proto;
  logic         dec_slot_free;
  logic         dec_hold;
  logic [1:0]   dec_proto_active;

  // History buses, whose outermost command outputs are left open
  logic [47:0]          input_wcmd;
  logic [5:0]           job_jcmd;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0][47:0]    bank_wcmd;
  logic [15:0][5:0]     bank_jcmd;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0][134:0]   bank_rbus;

  // Narrowband and gain-scaled samples
  logic         nb_valid;
  logic         nb_ready;
  logic [4:0]   nb_chan;
  logic         nb_proto;
  logic [24:0]  nb_i;
  logic [24:0]  nb_q;
  logic         zb_valid;
  logic         zb_ready;
  logic [4:0]   zb_chan;
  logic         zb_proto;
  logic [15:0]  zb_i;
  logic [15:0]  zb_q;

  // Scan chains are stitched on the netlist
  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset, AHB-Lite and registers
  // ==========================================================================

  core_reset u_reset_core (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .init       (init),
    .init_addr  (init_addr),
    .core_ready (core_ready)
  );

  ahb_slave u_ahb (
    .clk           (fab_clk),
    .fab_rst_n     (fab_rst_n),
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
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .core_ready    (core_ready),
    .fab_rst_n_q   (fab_rst_n_q),
    .scan_enable   (scan_enable)
  );

  register_bank u_config (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .init            (init),
    .scan_enable     (scan_enable),
    .fab_rst_n_q     (fab_rst_n_q),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .rsp_rdata       (rsp_rdata),
    .cfg_proto_sel   (cfg_proto_sel),
    .cfg_agc_en      (cfg_agc_en),
    .cfg_sq_en       (cfg_sq_en),
    .cfg_agc_ref     (cfg_agc_ref),
    .cfg_attack      (cfg_attack),
    .cfg_decay       (cfg_decay),
    .cfg_detect      (cfg_detect),
    .cfg_floor       (cfg_floor),
    .cfg_ceiling     (cfg_ceiling),
    .cfg_sq_open     (cfg_sq_open),
    .cfg_sq_close    (cfg_sq_close),
    .cfg_sq_hang     (cfg_sq_hang),
    .dec_proto_busy  (dec_proto_busy),
    .gain_proto_busy (gain_proto_busy),
    .int_proto_busy  (int_proto_busy),
    .chan_drop       (chan_drop),
    .dco_req         (dco_req),
    .dco_we          (dco_we),
    .dco_addr        (dco_addr),
    .dco_wdata       (dco_wdata),
    .dco_ack         (dco_ack),
    .dco_rdata       (dco_rdata),
    .ico_req         (ico_req),
    .ico_we          (ico_we),
    .ico_addr        (ico_addr),
    .ico_wdata       (ico_wdata),
    .ico_ack         (ico_ack),
    .ico_rdata       (ico_rdata),
    .sto_req         (sto_req),
    .sto_addr        (sto_addr),
    .sto_ack         (sto_ack),
    .sto_rdata       (sto_rdata)
  );

  // ==========================================================================
  // Input staging and scheduling
  // ==========================================================================

  input_stage u_input (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .init           (init),
    .init_addr      (init_addr),
    .scan_enable    (scan_enable),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_chan        (in_chan),
    .in_i           (in_i),
    .in_q           (in_q),
    .frame_tick     (frame_tick),
    .chan_drop      (chan_drop),
    .job_start      (job_start),
    .job_start_bank (job_start_bank),
    .bank_owned     (bank_owned),
    .release_valid  (release_valid),
    .release_chan   (release_chan),
    .wcmd_out       (input_wcmd)
  );

  scheduler u_scheduler (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cfg_proto_sel    (cfg_proto_sel),
    .report_west      (bank_rbus[7][133:128]),
    .report_east      (bank_rbus[8][133:128]),
    .wcmd_valid       (input_wcmd[47]),
    .wcmd_bank        (input_wcmd[45:42]),
    .dec_slot_free    (dec_slot_free),
    .dec_hold         (dec_hold),
    .dec_proto_active (dec_proto_active),
    .job_start        (job_start),
    .job_start_bank   (job_start_bank),
    .bank_owned       (bank_owned),
    .release_valid    (release_valid),
    .release_chan     (release_chan),
    .jcmd_out         (job_jcmd),
    .job_valid        (job_valid),
    .job_chan         (job_chan),
    .job_proto        (job_proto),
    .dec_proto_busy   (dec_proto_busy)
  );

  // ==========================================================================
  // History banks
  // ==========================================================================

  // Commands run outward from the centre and read data inward, with one
  // register stage per facing pair (u_bank7, 5, 3, 1 to the west and
  // u_bank8, 10, 12, 14 to the east). READ_WAIT is 2 cycles per pair nearer
  // the centre, so every job's words reach u_decimator with one latency.

  history_bank #(
    .BANK      (0),
    .BUS_STAGE (1'b0),
    .READ_WAIT (0)
  ) u_bank0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[1]),
    .wcmd_out    (bank_wcmd[0]),
    .jcmd_in     (bank_jcmd[1]),
    .jcmd_out    (bank_jcmd[0]),
    .rbus_in     (135'd0),
    .rbus_out    (bank_rbus[0])
  );

  history_bank #(
    .BANK      (1),
    .BUS_STAGE (1'b1),
    .READ_WAIT (0)
  ) u_bank1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[2]),
    .wcmd_out    (bank_wcmd[1]),
    .jcmd_in     (bank_jcmd[2]),
    .jcmd_out    (bank_jcmd[1]),
    .rbus_in     (bank_rbus[0]),
    .rbus_out    (bank_rbus[1])
  );

  history_bank #(
    .BANK      (2),
    .BUS_STAGE (1'b0),
    .READ_WAIT (2)
  ) u_bank2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[3]),
    .wcmd_out    (bank_wcmd[2]),
    .jcmd_in     (bank_jcmd[3]),
    .jcmd_out    (bank_jcmd[2]),
    .rbus_in     (bank_rbus[1]),
    .rbus_out    (bank_rbus[2])
  );

  history_bank #(
    .BANK      (3),
    .BUS_STAGE (1'b1),
    .READ_WAIT (2)
  ) u_bank3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[4]),
    .wcmd_out    (bank_wcmd[3]),
    .jcmd_in     (bank_jcmd[4]),
    .jcmd_out    (bank_jcmd[3]),
    .rbus_in     (bank_rbus[2]),
    .rbus_out    (bank_rbus[3])
  );

  history_bank #(
    .BANK      (4),
    .BUS_STAGE (1'b0),
    .READ_WAIT (4)
  ) u_bank4 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[5]),
    .wcmd_out    (bank_wcmd[4]),
    .jcmd_in     (bank_jcmd[5]),
    .jcmd_out    (bank_jcmd[4]),
    .rbus_in     (bank_rbus[3]),
    .rbus_out    (bank_rbus[4])
  );

  history_bank #(
    .BANK      (5),
    .BUS_STAGE (1'b1),
    .READ_WAIT (4)
  ) u_bank5 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[6]),
    .wcmd_out    (bank_wcmd[5]),
    .jcmd_in     (bank_jcmd[6]),
    .jcmd_out    (bank_jcmd[5]),
    .rbus_in     (bank_rbus[4]),
    .rbus_out    (bank_rbus[5])
  );

  history_bank #(
    .BANK      (6),
    .BUS_STAGE (1'b0),
    .READ_WAIT (6)
  ) u_bank6 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[7]),
    .wcmd_out    (bank_wcmd[6]),
    .jcmd_in     (bank_jcmd[7]),
    .jcmd_out    (bank_jcmd[6]),
    .rbus_in     (bank_rbus[5]),
    .rbus_out    (bank_rbus[6])
  );

  history_bank #(
    .BANK      (7),
    .BUS_STAGE (1'b1),
    .READ_WAIT (6)
  ) u_bank7 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (input_wcmd),
    .wcmd_out    (bank_wcmd[7]),
    .jcmd_in     (job_jcmd),
    .jcmd_out    (bank_jcmd[7]),
    .rbus_in     (bank_rbus[6]),
    .rbus_out    (bank_rbus[7])
  );

  history_bank #(
    .BANK      (8),
    .BUS_STAGE (1'b1),
    .READ_WAIT (6)
  ) u_bank8 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (input_wcmd),
    .wcmd_out    (bank_wcmd[8]),
    .jcmd_in     (job_jcmd),
    .jcmd_out    (bank_jcmd[8]),
    .rbus_in     (bank_rbus[9]),
    .rbus_out    (bank_rbus[8])
  );

  history_bank #(
    .BANK      (9),
    .BUS_STAGE (1'b0),
    .READ_WAIT (6)
  ) u_bank9 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[8]),
    .wcmd_out    (bank_wcmd[9]),
    .jcmd_in     (bank_jcmd[8]),
    .jcmd_out    (bank_jcmd[9]),
    .rbus_in     (bank_rbus[10]),
    .rbus_out    (bank_rbus[9])
  );

  history_bank #(
    .BANK      (10),
    .BUS_STAGE (1'b1),
    .READ_WAIT (4)
  ) u_bank10 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[9]),
    .wcmd_out    (bank_wcmd[10]),
    .jcmd_in     (bank_jcmd[9]),
    .jcmd_out    (bank_jcmd[10]),
    .rbus_in     (bank_rbus[11]),
    .rbus_out    (bank_rbus[10])
  );

  history_bank #(
    .BANK      (11),
    .BUS_STAGE (1'b0),
    .READ_WAIT (4)
  ) u_bank11 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[10]),
    .wcmd_out    (bank_wcmd[11]),
    .jcmd_in     (bank_jcmd[10]),
    .jcmd_out    (bank_jcmd[11]),
    .rbus_in     (bank_rbus[12]),
    .rbus_out    (bank_rbus[11])
  );

  history_bank #(
    .BANK      (12),
    .BUS_STAGE (1'b1),
    .READ_WAIT (2)
  ) u_bank12 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[11]),
    .wcmd_out    (bank_wcmd[12]),
    .jcmd_in     (bank_jcmd[11]),
    .jcmd_out    (bank_jcmd[12]),
    .rbus_in     (bank_rbus[13]),
    .rbus_out    (bank_rbus[12])
  );

  history_bank #(
    .BANK      (13),
    .BUS_STAGE (1'b0),
    .READ_WAIT (2)
  ) u_bank13 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[12]),
    .wcmd_out    (bank_wcmd[13]),
    .jcmd_in     (bank_jcmd[12]),
    .jcmd_out    (bank_jcmd[13]),
    .rbus_in     (bank_rbus[14]),
    .rbus_out    (bank_rbus[13])
  );

  history_bank #(
    .BANK      (14),
    .BUS_STAGE (1'b1),
    .READ_WAIT (0)
  ) u_bank14 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[13]),
    .wcmd_out    (bank_wcmd[14]),
    .jcmd_in     (bank_jcmd[13]),
    .jcmd_out    (bank_jcmd[14]),
    .rbus_in     (bank_rbus[15]),
    .rbus_out    (bank_rbus[14])
  );

  history_bank #(
    .BANK      (15),
    .BUS_STAGE (1'b0),
    .READ_WAIT (0)
  ) u_bank15 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .wcmd_in     (bank_wcmd[14]),
    .wcmd_out    (bank_wcmd[15]),
    .jcmd_in     (bank_jcmd[14]),
    .jcmd_out    (bank_jcmd[15]),
    .rbus_in     (135'd0),
    .rbus_out    (bank_rbus[15])
  );

  // ==========================================================================
  // Tap arrays and gain
  // ==========================================================================

  decimator u_decimator (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .job_valid    (job_valid),
    .job_chan     (job_chan),
    .job_proto    (job_proto),
    .slot_free    (dec_slot_free),
    .hold         (dec_hold),
    .proto_active (dec_proto_active),
    .west_valid   (bank_rbus[7][134]),
    .west_data    (bank_rbus[7][127:0]),
    .east_valid   (bank_rbus[8][134]),
    .east_data    (bank_rbus[8][127:0]),
    .nb_valid     (nb_valid),
    .nb_ready     (nb_ready),
    .nb_chan      (nb_chan),
    .nb_proto     (nb_proto),
    .nb_i         (nb_i),
    .nb_q         (nb_q),
    .dco_req      (dco_req),
    .dco_we       (dco_we),
    .dco_addr     (dco_addr),
    .dco_wdata    (dco_wdata),
    .dco_ack      (dco_ack),
    .dco_rdata    (dco_rdata)
  );

  gain_loop u_gain (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .init            (init),
    .init_addr       (init_addr),
    .scan_enable     (scan_enable),
    .nb_valid        (nb_valid),
    .nb_chan         (nb_chan),
    .nb_proto        (nb_proto),
    .nb_i            (nb_i),
    .nb_q            (nb_q),
    .nb_ready        (nb_ready),
    .zb_valid        (zb_valid),
    .zb_chan         (zb_chan),
    .zb_proto        (zb_proto),
    .zb_i            (zb_i),
    .zb_q            (zb_q),
    .zb_ready        (zb_ready),
    .cfg_agc_en      (cfg_agc_en),
    .cfg_sq_en       (cfg_sq_en),
    .cfg_agc_ref     (cfg_agc_ref),
    .cfg_attack      (cfg_attack),
    .cfg_decay       (cfg_decay),
    .cfg_detect      (cfg_detect),
    .cfg_floor       (cfg_floor),
    .cfg_ceiling     (cfg_ceiling),
    .cfg_sq_open     (cfg_sq_open),
    .cfg_sq_close    (cfg_sq_close),
    .cfg_sq_hang     (cfg_sq_hang),
    .sto_req         (sto_req),
    .sto_addr        (sto_addr),
    .sto_ack         (sto_ack),
    .sto_rdata       (sto_rdata),
    .gain_proto_busy (gain_proto_busy)
  );

  interpolator u_interpolator (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .init           (init),
    .init_addr      (init_addr),
    .scan_enable    (scan_enable),
    .zb_valid       (zb_valid),
    .zb_chan        (zb_chan),
    .zb_proto       (zb_proto),
    .zb_i           (zb_i),
    .zb_q           (zb_q),
    .zb_ready       (zb_ready),
    .frame_tick     (frame_tick),
    .out_valid      (out_valid),
    .out_chan       (out_chan),
    .out_i          (out_i),
    .out_q          (out_q),
    .out_ready      (out_ready),
    .ico_req        (ico_req),
    .ico_we         (ico_we),
    .ico_addr       (ico_addr),
    .ico_wdata      (ico_wdata),
    .ico_ack        (ico_ack),
    .ico_rdata      (ico_rdata),
    .int_proto_busy (int_proto_busy)
  );

endmodule
