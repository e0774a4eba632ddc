// -----------------------------------------------------------------------------
// cfg_bridge.sv
// Register port request/acknowledge clock crossing
// -----------------------------------------------------------------------------

module cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register port, cfg_clk domain
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // register access, clk domain
  output logic        access,
  output logic        write,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  logic        req_q;
  logic        ack_q;
  logic        req_sync;
  logic        ack_sync;
  logic [31:0] rdata_q;

  // ===========================================================================
  // cfg_clk side
  // ===========================================================================

  logic        req_pin;
  logic        port_idle;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        clk_hold;
  logic        clk_rdata;

  assign port_idle = !req_q && !cfg_ack;

  // request out, then acknowledge held until the requester lowers cfg_req
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_pin <= 1'b0;
      req_q   <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      req_pin <= cfg_req;
      if (port_idle) begin
        req_q <= req_pin && !ack_sync;
      end else if (req_q && ack_sync) begin
        req_q   <= 1'b0;
        cfg_ack <= 1'b1;
      end else if (cfg_ack && !req_pin) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // The request fields follow the pins while the port is idle and are held
  // from the edge that raises req_q until the acknowledge.
  clock_gate u_cg_hold (
    .clk         (cfg_clk),
    .enable      (port_idle),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // open in reset as well, like the configuration registers
  clock_gate u_cg_rdata (
    .clk         (cfg_clk),
    .enable      ((req_q && ack_sync) || !cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= rdata_q;
    end
  end

  sync_2ff #(
    .WIDTH (1),
    .RESET (1)
  ) u_sync_ack (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // ===========================================================================
  // clk side
  // ===========================================================================

  logic clk_read;

  // The request synchronizer, ack_q and rdata_q take no reset. An access
  // that was acknowledged before rst_n asserted completes with its data,
  // and rst_n only keeps a new request from being recognized.
  sync_2ff #(
    .WIDTH (1),
    .RESET (0)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_q),
    .q     (req_sync)
  );

  assign access = req_sync && !ack_q && rst_n;
  assign write  = write_q;
  assign addr   = addr_q;
  assign wdata  = wdata_q;

  always_ff @(posedge clk) begin
    ack_q <= req_sync && (ack_q || rst_n);
  end

  clock_gate u_cg_read (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rdata_q <= rdata;
  end

endmodule
