// -----------------------------------------------------------------------------
// normalizer.sv
// Accumulator to FP32 rounding with flags and bound
// -----------------------------------------------------------------------------

module normalizer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        finish10,
  input  logic        finish11,
  input  logic        finish12,
  input  logic [81:0] acc_value,
  input  logic [5:0]  acc_exp,
  input  logic [2:0]  acc_flags,
  input  logic [6:0]  cancel_bits,
  output logic [9:0]  result_exp,
  input  logic        empty_s13,
  input  logic [5:0]  bound_s13,
  input  logic [5:0]  bound_carry_s13,
  output logic [31:0] value,
  output logic        cancel,
  output logic [5:0]  bound
);

  // ===========================================================================
  // Cycle 10 block prefixes of the negation
  // ===========================================================================

  // Negation inverts every bit above the lowest one. The OR of the lower bits
  // is formed inside 16-bit blocks here and completed across blocks in the
  // next cycle, so neither cycle carries an 82-bit prefix.
  logic [95:0] acc_padded;
  logic [95:0] block_below;
  logic [5:0]  block_any;

  assign acc_padded = {14'd0, acc_value};

  for (genvar block = 0; block < 6; block++) begin : g_block
    always_comb begin
      logic [15:0] prefix;
      prefix = acc_padded[16*block +: 16];
      for (int level = 0; level < 4; level++) begin
        prefix = prefix | (prefix << (1 << level));
      end
      block_below[16*block +: 16] = prefix << 1;
      block_any[block]            = prefix[15];
    end
  end

  logic               clk_s11;
  logic [81:0]        value_s11;
  logic [81:0]        below_s11;
  logic [5:0]         block_any_s11;
  logic               sign_s11;
  logic signed [10:0] exp_bias_s11;
  logic [6:0]         subnormal_shift_s11;
  logic [2:0]         flags_s11;
  logic [9:0]         subnormal_shift_wide;

  // subnormal results are rounded at 2^-149, a right shift of 190 - 16E
  assign subnormal_shift_wide = 10'd190 - {acc_exp, 4'd0};

  clock_gate u_cg_s11 (
    .clk         (clk),
    .enable      (finish10),
    .test_enable (scan_en),
    .gated_clk   (clk_s11)
  );

  always_ff @(posedge clk_s11) begin
    value_s11           <= acc_value;
    below_s11           <= block_below[81:0];
    block_any_s11       <= block_any;
    sign_s11            <= acc_value[81];
    exp_bias_s11        <= signed'({1'b0, acc_exp, 4'd0}) - 11'sd189;
    subnormal_shift_s11 <= (acc_exp < 6'd12) ? ((subnormal_shift_wide > 10'd127) ? 7'd127 : subnormal_shift_wide[6:0]) : 7'd0;
    flags_s11           <= acc_flags;
  end

  // ===========================================================================
  // Cycle 11 magnitude, leading one, exponent and shift
  // ===========================================================================

  logic [81:0] below_any;
  logic [81:0] magnitude;

  always_comb begin
    logic [5:0] lower_any;
    lower_any = 6'd0;
    for (int block = 1; block < 6; block++) begin
      lower_any[block] = lower_any[block-1] | block_any_s11[block-1];
    end
    for (int pos = 0; pos < 82; pos++) begin
      below_any[pos] = below_s11[pos] | lower_any[pos/16];
    end
  end

  assign magnitude = value_s11 ^ ({82{sign_s11}} & below_any);

  logic [6:0]         leading_one;
  logic               zero;
  logic signed [10:0] exp_biased;
  logic               normal;

  logic [127:0] magnitude_padded;

  assign magnitude_padded = {46'd0, magnitude};

  always_comb begin
    logic [6:0] index [128];
    logic       found [128];

    for (int pos = 0; pos < 128; pos++) begin
      index[pos] = 7'd0;
      found[pos] = magnitude_padded[pos];
    end

    // pairwise leading-one tree, 7 levels
    for (int level = 0; level < 7; level++) begin
      for (int group = 0; group < 64; group++) begin
        if (group < (64 >> level)) begin
          if (found[2*group+1]) begin
            index[group] = index[2*group+1] | (7'd1 << level);
          end else begin
            index[group] = index[2*group];
          end
          found[group] = found[2*group+1] | found[2*group];
        end
      end
    end

    leading_one = index[0];
    zero        = !found[0];
  end

  assign exp_biased = signed'({4'd0, leading_one}) + exp_bias_s11;
  assign normal     = (exp_biased > 0);

  logic        clk_s12;
  logic [81:0] magnitude_s12;
  logic [6:0]  shift_s12;
  logic        sign_s12;
  logic [9:0]  exp_s12;
  logic [2:0]  flags_s12;
  logic        few_bits_s12;

  clock_gate u_cg_s12 (
    .clk         (clk),
    .enable      (finish11),
    .test_enable (scan_en),
    .gated_clk   (clk_s12)
  );

  always_ff @(posedge clk_s12) begin
    magnitude_s12 <= magnitude;
    shift_s12     <= normal ? leading_one : subnormal_shift_s11;
    sign_s12      <= sign_s11;
    exp_s12       <= (normal && !zero) ? exp_biased[9:0] : 10'd0;
    flags_s12     <= flags_s11;
    few_bits_s12  <= zero ? (cancel_bits != 7'd0) : ({1'b0, leading_one} + 8'd1 < {1'b0, cancel_bits});
  end

  assign result_exp = exp_s12;

  // ===========================================================================
  // Cycle 12 significand, guard and sticky
  // ===========================================================================

  logic [106:0] wide;
  logic [106:0] shifted;
  logic [106:0] below_mask;
  logic [23:0]  sig;
  logic         guard;
  logic         sticky;

  // the magnitude sits 25 bits up, so the shift leaves the significand in
  // bits 25:2 and the guard bit in bit 1
  assign wide       = {magnitude_s12, 25'd0};
  assign shifted    = wide >> shift_s12;
  assign below_mask = ~({107{1'b1}} << ({1'b0, shift_s12} + 8'd1));
  assign sig        = shifted[25:2];
  assign guard      = shifted[1];
  assign sticky     = |(wide & below_mask);

  logic        clk_s13;
  logic [23:0] sig_s13;
  logic        guard_s13;
  logic        sticky_s13;
  logic        sign_s13;
  logic [7:0]  exp_s13;
  logic [7:0]  exp_carry_s13;
  logic        overflow_s13;
  logic        overflow_carry_s13;
  logic [2:0]  flags_s13;
  logic        few_bits_s13;

  clock_gate u_cg_s13 (
    .clk         (clk),
    .enable      (finish12),
    .test_enable (scan_en),
    .gated_clk   (clk_s13)
  );

  always_ff @(posedge clk_s13) begin
    sig_s13            <= sig;
    guard_s13          <= guard;
    sticky_s13         <= sticky;
    sign_s13           <= sign_s12;
    exp_s13            <= exp_s12[7:0];
    exp_carry_s13      <= exp_s12[7:0] + 8'd1;
    overflow_s13       <= (exp_s12 >= 10'd255);
    overflow_carry_s13 <= (exp_s12 >= 10'd254);
    flags_s13          <= flags_s12;
    few_bits_s13       <= few_bits_s12;
  end

  // ===========================================================================
  // Cycle 13 round to nearest even and pack
  // ===========================================================================

  logic        round_up;
  logic        carry;
  logic [22:0] frac;
  logic        nan;
  logic        pos_inf;
  logic        neg_inf;
  logic        special;
  logic        overflow;

  assign round_up = guard_s13 & (sticky_s13 | sig_s13[0]);
  assign carry    = round_up & (&sig_s13[22:0]);
  assign frac     = sig_s13[22:0] + {22'd0, round_up};
  assign overflow = carry ? overflow_carry_s13 : overflow_s13;

  assign nan     = flags_s13[0] | (flags_s13[1] & flags_s13[2]);
  assign pos_inf = flags_s13[1];
  assign neg_inf = flags_s13[2];
  assign special = |flags_s13;

  always_comb begin
    if (nan) begin
      value = 32'h7fc0_0000;
    end else if (pos_inf) begin
      value = 32'h7f80_0000;
    end else if (neg_inf) begin
      value = 32'hff80_0000;
    end else if (overflow) begin
      value = {sign_s13, 8'hff, 23'd0};
    end else begin
      value = {sign_s13, carry ? exp_carry_s13 : exp_s13, frac};
    end
  end

  assign cancel = few_bits_s13 & !empty_s13 & !special;

  always_comb begin
    if (special || overflow) begin
      bound = 6'd63;
    end else if (empty_s13) begin
      bound = 6'd0;
    end else if (carry) begin
      bound = bound_carry_s13;
    end else begin
      bound = bound_s13;
    end
  end

endmodule
