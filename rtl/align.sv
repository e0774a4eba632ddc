// -----------------------------------------------------------------------------
// align.sv
// Product alignment to the accumulator exponent
// -----------------------------------------------------------------------------

module align (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid6,
  input  logic        valid7,
  input  logic [62:0] prod_shifted,
  input  logic [4:0]  prod_exp_high,
  input  logic        prod_sign,
  input  logic [5:0]  align_exp,
  output logic [79:0] aligned,
  output logic        aligned_neg
);

  // ===========================================================================
  // Cycle 6 product held while the exponent is selected
  // ===========================================================================

  logic        clk_s7;
  logic [62:0] prod_s7;
  logic [4:0]  exp_high_s7;
  logic        sign_s7;

  clock_gate u_cg_s7 (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (scan_en),
    .gated_clk   (clk_s7)
  );

  always_ff @(posedge clk_s7) begin
    prod_s7     <= prod_shifted;
    exp_high_s7 <= prod_exp_high;
    sign_s7     <= prod_sign;
  end

  // ===========================================================================
  // Cycle 7 align in 16-bit steps and complement
  // ===========================================================================

  logic [5:0]  steps;
  logic [78:0] magnitude;

  assign steps = align_exp - {1'b0, exp_high_s7};

  // shifts of 80 bits or more leave nothing
  always_comb begin
    case (steps)
      6'd0:    magnitude = {prod_s7, 16'd0};
      6'd1:    magnitude = {16'd0, prod_s7};
      6'd2:    magnitude = {32'd0, prod_s7[62:16]};
      6'd3:    magnitude = {48'd0, prod_s7[62:32]};
      6'd4:    magnitude = {64'd0, prod_s7[62:48]};
      default: magnitude = 79'd0;
    endcase
  end

  // The +1 of the two's complement is added in the adder tree, so a negative
  // product is registered as its ones' complement with aligned_neg set.
  logic clk_s8;

  clock_gate u_cg_s8 (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (scan_en),
    .gated_clk   (clk_s8)
  );

  always_ff @(posedge clk_s8) begin
    aligned     <= sign_s7 ? ~{1'b0, magnitude} : {1'b0, magnitude};
    aligned_neg <= sign_s7;
  end

endmodule
