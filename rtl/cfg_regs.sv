// -----------------------------------------------------------------------------
// cfg_regs.sv
// Configuration and status registers
// -----------------------------------------------------------------------------

module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the bridge
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // status sources
  input  logic        bad_op,
  input  logic        res_taken,
  input  logic        idle,

  output logic [6:0]  cancel_bits
);

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CANCEL_BITS = 8'h01;
  localparam logic [7:0]  ADDR_STATUS      = 8'h02;
  localparam logic [7:0]  ADDR_RESULTS     = 8'h03;
  localparam logic [7:0]  ADDR_SCRATCH     = 8'h04;

  localparam logic [31:0] ID_VALUE         = 32'h4450_5531;
  localparam logic [6:0]  CANCEL_RESET     = 7'd40;

  logic write_cancel;
  logic write_status;
  logic write_scratch;

  assign write_cancel  = access && write && (addr == ADDR_CANCEL_BITS);
  assign write_status  = access && write && (addr == ADDR_STATUS);
  assign write_scratch = access && write && (addr == ADDR_SCRATCH);

  // ===========================================================================
  // CANCEL_BITS and SCRATCH
  // ===========================================================================

  logic [31:0] scratch;
  logic        clk_cancel;
  logic        clk_scratch;

  // The gates also open while rst_n is asserted, so the reset values are
  // loaded by a clock edge as well. A two-state simulation whose reset never
  // falls would otherwise leave these registers at their initial value.
  clock_gate u_cg_cancel (
    .clk         (clk),
    .enable      (write_cancel || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_cancel)
  );

  clock_gate u_cg_scratch (
    .clk         (clk),
    .enable      (write_scratch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_scratch)
  );

  always_ff @(posedge clk_cancel or negedge rst_n) begin
    if (!rst_n) begin
      cancel_bits <= CANCEL_RESET;
    end else begin
      cancel_bits <= wdata[6:0];
    end
  end

  always_ff @(posedge clk_scratch or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= wdata;
    end
  end

  // ===========================================================================
  // STATUS and RESULTS
  // ===========================================================================

  logic        idle_q;
  logic        bad_op_q;
  logic [31:0] results;
  logic        clk_results;

  // a new BAD_OP event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q   <= 1'b0;
      bad_op_q <= 1'b0;
    end else begin
      idle_q   <= idle;
      bad_op_q <= bad_op || (bad_op_q && !(write_status && wdata[1]));
    end
  end

  clock_gate u_cg_results (
    .clk         (clk),
    .enable      (res_taken || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_results)
  );

  always_ff @(posedge clk_results or negedge rst_n) begin
    if (!rst_n) begin
      results <= '0;
    end else begin
      results <= results + 32'd1;
    end
  end

  // ===========================================================================
  // Read mux
  // ===========================================================================

  always_comb begin
    case (addr)
      ADDR_ID:          rdata = ID_VALUE;
      ADDR_CANCEL_BITS: rdata = {25'd0, cancel_bits};
      ADDR_STATUS:      rdata = {30'd0, bad_op_q, idle_q};
      ADDR_RESULTS:     rdata = results;
      ADDR_SCRATCH:     rdata = scratch;
      default:          rdata = 32'd0;
    endcase
  end

endmodule
