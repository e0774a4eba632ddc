// -----------------------------------------------------------------------------
// mul_lane.sv
// FP32 multiplier lane with exact product and pre-shift
// -----------------------------------------------------------------------------

module mul_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid2,
  input  logic        valid3,
  input  logic        valid4,
  input  logic        valid5,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,
  output logic [8:0]  lane_exp,
  output logic        lane_finite,
  output logic        lane_nan,
  output logic        lane_inf,
  output logic        lane_sign,
  output logic [8:0]  lane_exp_s3,
  output logic        lane_finite_s3,
  output logic [62:0] prod_shifted,
  output logic [4:0]  prod_exp_high,
  output logic        prod_sign
);

  // ===========================================================================
  // Cycle 2 unpack and classify
  // ===========================================================================

  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;
  logic        exp_a_zero;
  logic        exp_b_zero;
  logic        exp_a_max;
  logic        exp_b_max;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [7:0]  adjusted_exp_a;
  logic [7:0]  adjusted_exp_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign exp_a  = op_a[30:23];
  assign exp_b  = op_b[30:23];
  assign frac_a = op_a[22:0];
  assign frac_b = op_b[22:0];

  assign exp_a_zero = (exp_a == 8'd0);
  assign exp_b_zero = (exp_b == 8'd0);
  assign exp_a_max  = (exp_a == 8'hff);
  assign exp_b_max  = (exp_b == 8'hff);

  assign a_zero = exp_a_zero & (frac_a == 23'd0);
  assign b_zero = exp_b_zero & (frac_b == 23'd0);
  assign a_inf  = exp_a_max & (frac_a == 23'd0);
  assign b_inf  = exp_b_max & (frac_b == 23'd0);
  assign a_nan  = exp_a_max & (frac_a != 23'd0);
  assign b_nan  = exp_b_max & (frac_b != 23'd0);

  // subnormals take exponent 1 without the hidden bit
  assign adjusted_exp_a = exp_a_zero ? 8'd1 : exp_a;
  assign adjusted_exp_b = exp_b_zero ? 8'd1 : exp_b;
  assign sig_a     = {~exp_a_zero, frac_a};
  assign sig_b     = {~exp_b_zero, frac_b};

  assign lane_nan    = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
  assign lane_inf    = ~lane_nan & (a_inf | b_inf);
  assign lane_finite = ~exp_a_max & ~exp_b_max & ~a_zero & ~b_zero;
  assign lane_sign   = op_a[31] ^ op_b[31];
  assign lane_exp    = {1'b0, adjusted_exp_a} + {1'b0, adjusted_exp_b};

  // Only finite products reach the accumulator. Clearing one significand
  // and the sign here makes every other product an exact zero downstream.
  logic        clk_s3;
  logic [23:0] sig_a_s3;
  logic [23:0] sig_b_s3;
  logic [8:0]  exp_s3;
  logic        sign_s3;
  logic        finite_s3;

  clock_gate u_cg_s3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    sig_a_s3  <= sig_a;
    sig_b_s3  <= lane_finite ? sig_b : 24'd0;
    exp_s3    <= lane_exp;
    sign_s3   <= lane_sign & lane_finite;
    finite_s3 <= lane_finite;
  end

  assign lane_exp_s3    = exp_s3;
  assign lane_finite_s3 = finite_s3;

  // ===========================================================================
  // Cycle 3 partial products and carry-save tree
  // ===========================================================================

  // 3:2 reduction of the 24 rows, 24 16 11 8 6 4 3 2
  localparam int LEVELS = 7;

  function automatic int rows_at(input int level);
    int rows;
    rows = 24;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : g_tree
    logic [47:0] rows [24];

    if (level == 0) begin : g_partial
      for (genvar row = 0; row < 24; row++) begin : g_row
        assign rows[row] = sig_b_s3[row] ? {24'd0, sig_a_s3} << row : 48'd0;
      end
    end else begin : g_reduce
      localparam int ROWS   = rows_at(level - 1);
      localparam int GROUPS = ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [47:0] in_a;
        logic [47:0] in_b;
        logic [47:0] in_c;

        assign in_a = g_tree[level-1].rows[3*group];
        assign in_b = g_tree[level-1].rows[3*group+1];
        assign in_c = g_tree[level-1].rows[3*group+2];

        assign rows[2*group]   = in_a ^ in_b ^ in_c;
        assign rows[2*group+1] = {(in_a[46:0] & in_b[46:0]) | (in_a[46:0] & in_c[46:0]) | (in_b[46:0] & in_c[46:0]), 1'b0};
      end

      for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_pass
        assign rows[2*GROUPS+rest] = g_tree[level-1].rows[3*GROUPS+rest];
      end
    end
  end

  logic        clk_s4;
  logic [47:0] sum_s4;
  logic [47:0] carry_s4;
  logic [8:0]  exp_s4;
  logic        sign_s4;

  clock_gate u_cg_s4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    sum_s4   <= g_tree[LEVELS].rows[0];
    carry_s4 <= g_tree[LEVELS].rows[1];
    exp_s4   <= exp_s3;
    sign_s4  <= sign_s3;
  end

  // ===========================================================================
  // Cycle 4 final add of the 48-bit product
  // ===========================================================================

  logic        clk_s5;
  logic [47:0] prod_s5;
  logic [8:0]  exp_s5;
  logic        sign_s5;

  clock_gate u_cg_s5 (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    prod_s5 <= sum_s4 + carry_s4;
    exp_s5  <= exp_s4;
    sign_s5 <= sign_s4;
  end

  // ===========================================================================
  // Cycle 5 pre-shift by the low exponent bits
  // ===========================================================================

  logic clk_s6;

  clock_gate u_cg_s6 (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (scan_en),
    .gated_clk   (clk_s6)
  );

  always_ff @(posedge clk_s6) begin
    prod_shifted  <= {15'd0, prod_s5} << exp_s5[3:0];
    prod_exp_high <= exp_s5[8:4];
    prod_sign     <= sign_s5;
  end

endmodule
