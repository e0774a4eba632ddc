// -----------------------------------------------------------------------------
// reset_x_tb.sv
// Four-state check of the control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam int CHECK_CYCLES = 32;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  wire         ld_ready;
  wire         op_ready;
  wire         res_valid;
  wire  [47:0] res_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [15:0] scan_out;
  int          checks = 0;
  int          unknown = 0;

  always #0.5555 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  // Data inputs are X, so a control output that depends on them shows up.
  dpu u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ld_valid  (1'b0),
    .ld_ready  (ld_ready),
    .ld_data   ('x),
    .op_valid  (1'b0),
    .op_ready  (op_ready),
    .op_data   ('x),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (1'b0),
    .cfg_ack   (cfg_ack),
    .cfg_write (1'b0),
    .cfg_addr  ('x),
    .cfg_wdata ('x),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('x),
    .scan_out  (scan_out)
  );

  initial begin
    // power-up state, then both resets with the clocks running
    repeat (4) @(posedge cfg_clk);
    #0.3;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #0.3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      checks++;
      if ($isunknown({ld_ready, op_ready, res_valid, cfg_ack, scan_out})) begin
        unknown++;
        $display("unknown in cycle %0d: ld_ready %b op_ready %b res_valid %b cfg_ack %b scan_out %b",
                 checks, ld_ready, op_ready, res_valid, cfg_ack, scan_out);
      end
    end
    $display("reset_x checks %0d unknown %0d", checks, unknown);
    $finish;
  end

endmodule
