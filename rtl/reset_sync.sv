// -----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer with asynchronous assertion
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic reset_n;
  logic stage1_q;
  logic stage2_q;

  // scan mode keeps the synchronizer flops out of reset as well
  assign reset_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n_out = stage2_q | scan_mode;

endmodule
