// -----------------------------------------------------------------------------
// adder_tree.sv
// Exact sum of the aligned lane products
// -----------------------------------------------------------------------------

module adder_tree #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                valid8,
  input  logic [LANES*80-1:0] aligned,
  input  logic [LANES-1:0]    aligned_neg,
  output logic [81:0]         beat_sum
);

  logic [81:0] sum;

  always_comb begin
    sum = 82'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum = sum + {{2{aligned[80*lane+79]}}, aligned[80*lane +: 80]};
      sum = sum + {81'd0, aligned_neg[lane]};
    end
  end

  logic clk_s9;

  clock_gate u_cg_s9 (
    .clk         (clk),
    .enable      (valid8),
    .test_enable (scan_en),
    .gated_clk   (clk_s9)
  );

  always_ff @(posedge clk_s9) begin
    beat_sum <= sum;
  end

endmodule
