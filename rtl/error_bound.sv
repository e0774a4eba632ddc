// -----------------------------------------------------------------------------
// error_bound.sv
// Exponent-based error estimator and bound in ULPs
// -----------------------------------------------------------------------------

module error_bound #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [LANES*9-1:0] lane_exp_s3,
  input  logic [LANES-1:0]   lane_finite_s3,
  input  logic               valid9,
  input  logic               first_s9,
  input  logic [7:0]         start_mant,
  input  logic [6:0]         start_exp,
  input  logic               finish10,
  input  logic               finish11,
  input  logic               finish12,
  input  logic [9:0]         result_exp,
  output logic [7:0]         estimate_mant,
  output logic [6:0]         estimate_exp,
  output logic               empty_s13,
  output logic [5:0]         bound_s13,
  output logic [5:0]         bound_carry_s13
);

  // ===========================================================================
  // Cycle 3 finite count and largest exponent of the beat
  // ===========================================================================

  logic [2:0] count;
  logic [8:0] exp_max;

  always_comb begin
    count   = 3'd0;
    exp_max = 9'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_finite_s3[lane]) begin
        count = count + 3'd1;
        if (lane_exp_s3[9*lane +: 9] > exp_max) begin
          exp_max = lane_exp_s3[9*lane +: 9];
        end
      end
    end
  end

  // beat summary to the estimator stage
  logic [2:0] count_pipe [4:9];
  logic [8:0] exp_max_pipe [4:9];

  always_ff @(posedge clk) begin
    count_pipe[4]   <= count;
    exp_max_pipe[4] <= exp_max;
    for (int stage = 5; stage <= 9; stage++) begin
      count_pipe[stage]   <= count_pipe[stage-1];
      exp_max_pipe[stage] <= exp_max_pipe[stage-1];
    end
  end

  // ===========================================================================
  // Cycle 9 estimator update
  // ===========================================================================

  logic [7:0] current_mant;
  logic [6:0] current_exp;
  logic [6:0] term_exp;
  logic [5:0] term;
  logic       rise;
  logic [6:0] rise_gap;
  logic [6:0] fall_gap;
  logic [7:0] aligned_mant;
  logic [6:0] aligned_exp;
  logic [5:0] aligned_term;
  logic [8:0] sum;
  logic [7:0] next_mant;
  logic [6:0] next_exp;

  assign current_mant = first_s9 ? start_mant : estimate_mant;
  assign current_exp  = first_s9 ? start_exp : estimate_exp;

  // one term n x 2^emax per beat, as n << r at base-16 exponent q
  assign term_exp = exp_max_pipe[9][8:2];
  assign term     = {3'd0, count_pipe[9]} << exp_max_pipe[9][1:0];

  assign rise     = term_exp > current_exp;
  assign rise_gap = term_exp - current_exp;
  assign fall_gap = current_exp - term_exp;

  // rounding is upward throughout, so the sum stays an upper bound
  always_comb begin
    if (!rise) begin
      aligned_mant = current_mant;
    end else if (rise_gap == 7'd1) begin
      aligned_mant = {4'd0, current_mant[7:4]} + {7'd0, current_mant[3:0] != 4'd0};
    end else begin
      aligned_mant = {7'd0, current_mant != 8'd0};
    end

    aligned_exp = rise ? term_exp : current_exp;

    if (rise || fall_gap == 7'd0) begin
      aligned_term = term;
    end else if (fall_gap == 7'd1) begin
      aligned_term = {4'd0, term[5:4]} + {5'd0, term[3:0] != 4'd0};
    end else begin
      aligned_term = 6'd1;
    end

    sum = {1'b0, aligned_mant} + {3'd0, aligned_term};

    // the estimate saturates at the top of the 7-bit exponent
    if (sum[8] && aligned_exp == 7'd127) begin
      next_mant = 8'd255;
      next_exp  = 7'd127;
    end else if (sum[8]) begin
      next_mant = {3'd0, sum[8:4]} + {7'd0, sum[3:0] != 4'd0};
      next_exp  = aligned_exp + 7'd1;
    end else begin
      next_mant = sum[7:0];
      next_exp  = aligned_exp;
    end

    if (count_pipe[9] == 3'd0) begin
      next_mant = current_mant;
      next_exp  = current_exp;
    end
  end

  logic clk_estimate;

  clock_gate u_cg_estimate (
    .clk         (clk),
    .enable      (valid9),
    .test_enable (scan_en),
    .gated_clk   (clk_estimate)
  );

  always_ff @(posedge clk_estimate) begin
    estimate_mant <= next_mant;
    estimate_exp  <= next_exp;
  end

  // ===========================================================================
  // Cycle 10 log2 of the estimate, rounded up
  // ===========================================================================

  logic [3:0] mant_log;
  logic       clk_s11;
  logic [9:0] estimate_log_s11;
  logic       empty_s11;

  always_comb begin
    mant_log = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (estimate_mant > (8'd1 << bit_index)) begin
        mant_log = 4'(bit_index + 1);
      end
    end
  end

  clock_gate u_cg_s11 (
    .clk         (clk),
    .enable      (finish10),
    .test_enable (scan_en),
    .gated_clk   (clk_s11)
  );

  // bound = log2 of the estimate - 124 - the result exponent (at least 1)
  always_ff @(posedge clk_s11) begin
    estimate_log_s11 <= {1'b0, estimate_exp, 2'd0} + {6'd0, mant_log} - 10'd124;
    empty_s11        <= (estimate_mant == 8'd0);
  end

  // ===========================================================================
  // Cycle 12 bound for the result exponent with and without round carry
  // ===========================================================================

  logic [9:0] estimate_log_s12;
  logic       empty_s12;
  logic       clk_s12;

  clock_gate u_cg_s12 (
    .clk         (clk),
    .enable      (finish11),
    .test_enable (scan_en),
    .gated_clk   (clk_s12)
  );

  always_ff @(posedge clk_s12) begin
    estimate_log_s12 <= estimate_log_s11;
    empty_s12        <= empty_s11;
  end

  logic signed [12:0] bound_base;
  logic signed [12:0] result_scale;
  logic signed [12:0] bound_wide;
  logic signed [12:0] bound_carry_wide;

  assign bound_base       = 13'(signed'(estimate_log_s12));
  assign result_scale     = (result_exp == 10'd0) ? 13'sd1 : signed'({3'd0, result_exp});
  assign bound_wide       = bound_base - result_scale;
  assign bound_carry_wide = bound_base - signed'({3'd0, result_exp}) - 13'sd1;

  logic clk_s13;

  clock_gate u_cg_s13 (
    .clk         (clk),
    .enable      (finish12),
    .test_enable (scan_en),
    .gated_clk   (clk_s13)
  );

  always_ff @(posedge clk_s13) begin
    bound_s13       <= clamp_bound(bound_wide);
    bound_carry_s13 <= clamp_bound(bound_carry_wide);
    empty_s13       <= empty_s12;
  end

  function automatic logic [5:0] clamp_bound(input logic signed [12:0] value);
    if (value < 0) begin
      return 6'd0;
    end else if (value > 63) begin
      return 6'd63;
    end else begin
      return value[5:0];
    end
  endfunction

endmodule
