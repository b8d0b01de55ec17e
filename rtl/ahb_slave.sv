// ============================================================================
// ahb_slave.sv : AHB-Lite slave and request side of the crossing
// ============================================================================

module ahb_slave (
  input  logic         clk,
  input  logic         fab_rst_n,
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  // HTRANS[0] only separates SEQ from NONSEQ, which this slave treats alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         req,
  output logic         req_write,
  output logic [13:0]  req_addr,
  output logic [31:0]  req_wdata,
  input  logic         ack,
  input  logic [31:0]  rsp_rdata,
  input  logic         core_ready,
  output logic         fab_rst_n_q,
  input  logic         scan_enable
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_DATA,
    ST_WAIT,
    ST_ERROR
  } state_t;

  state_t state;
  logic   size_error;
  logic   ack_sync;
  logic   core_ready_sync;
  logic   address_phase;
  logic   request_start;
  logic   response_load;
  logic   address_clk;
  logic   wdata_clk;
  logic   rdata_clk;

  // Crossing synchronizers
  sync2 u_sync_ack (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync2 u_sync_core_ready (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // Fabric reset copy for the core
  // The core's synchronizer takes fab_rst_n from this register rather than
  // from the port, so the port's input delay stays out of the crossing bound.
  // A reset of two fab_clk cycles still reaches the core as two cycles.
  always_ff @(posedge clk) begin
    fab_rst_n_q <= fab_rst_n;
  end

  // Transfer decode
  assign address_phase = (state == ST_IDLE) && ahb_hsel && ahb_htrans[1] && ahb_hready;

  // A request waits in the data phase until the previous acknowledge has
  // been seen low, because after fab_rst_n the core may still hold it.
  assign request_start = (state == ST_DATA) && !size_error && core_ready_sync && !ack_sync;

  assign response_load = (state == ST_WAIT) && ack_sync;

  // Transfer control
  always_ff @(posedge clk) begin
    if (!fab_rst_n) begin
      state         <= ST_IDLE;
      size_error    <= 1'b0;
      req           <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            state         <= ST_DATA;
            size_error    <= ahb_hsize != 3'b010;
            ahb_hreadyout <= 1'b0;
          end
        end

        ST_DATA: begin
          if (size_error || !core_ready_sync) begin
            state     <= ST_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= ST_WAIT;
            req   <= 1'b1;
          end
        end

        ST_WAIT: begin
          if (ack_sync) begin
            state         <= ST_IDLE;
            req           <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (!core_ready_sync) begin
            state     <= ST_ERROR;
            req       <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        ST_ERROR: begin
          state         <= ST_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Request holding registers
  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (address_phase),
    .test_enable (scan_enable),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    req_write <= ahb_hwrite;
    req_addr  <= ahb_haddr;
  end

  clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (request_start),
    .test_enable (scan_enable),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    req_wdata <= ahb_hwdata;
  end

  // Response data
  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_enable),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ahb_hrdata <= rsp_rdata;
  end

  // Request after acknowledge low
  assert property (@(posedge clk) disable iff (!fab_rst_n)
    !$rose(req) || !$past(ack_sync))
    else $error("req raised while the synchronized ack was high");

  // Request held stable
  assert property (@(posedge clk) disable iff (!fab_rst_n)
    !(req && $past(req)) || ($stable(req_addr) && $stable(req_write) && $stable(req_wdata)))
    else $error("request holding registers changed while req was high");

  // Two-cycle error response
  assert property (@(posedge clk) disable iff (!fab_rst_n)
    !$past(ahb_hresp && !ahb_hreadyout) || (ahb_hresp && ahb_hreadyout))
    else $error("ERROR response not completed in its second cycle");

endmodule
