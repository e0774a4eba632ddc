// -----------------------------------------------------------------------------
// exp_predict.sv
// Accumulator exponent selection with look-ahead
// -----------------------------------------------------------------------------

module exp_predict #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               beat_first,
  input  logic               beat_last,
  input  logic [LANES*9-1:0] lane_exp,
  input  logic [LANES-1:0]   lane_finite,
  input  logic               restore_s6,
  input  logic [5:0]         restored_exp,
  input  logic [2:0]         acc_top,
  input  logic [5:0]         acc_exp,
  output logic [5:0]         align_exp,
  output logic [5:0]         start_steps,
  output logic [5:0]         exp_s9,
  output logic               shift_s9,
  output logic               flush_s9
);

  // the beat sum stays below 2^78 with 1 + log2(LANES) bits of headroom
  localparam logic [8:0] REQUIRED_OFFSET = (LANES > 2) ? 9'd3 : 9'd2;

  // ===========================================================================
  // Cycle 2 required exponent of the beat
  // ===========================================================================

  logic [4:0] required;
  logic [2:0] beat_index;
  logic [2:0] beat_index_s3;

  always_comb begin
    required = 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] biased;
      biased = lane_exp[9*lane +: 9] + REQUIRED_OFFSET;
      if (lane_finite[lane] && biased[8:4] > required) begin
        required = biased[8:4];
      end
    end
  end

  // index within the row, saturating at 4
  always_comb begin
    if (beat_first) begin
      beat_index = 3'd0;
    end else if (beat_index_s3 == 3'd4) begin
      beat_index = 3'd4;
    end else begin
      beat_index = beat_index_s3 + 3'd1;
    end
  end

  // ===========================================================================
  // Look-ahead pipeline
  // ===========================================================================

  logic [4:0] required_s3;
  logic [4:0] required_s4;
  logic [4:0] required_s5;
  logic       last_s3;
  logic       last_s4;
  logic       last_s5;
  logic       last_s6;
  logic       first_s3;
  logic       first_s4;
  logic       first_s5;
  logic       first_s6;
  logic       late_s4;
  logic       late_s5;
  logic       late_s6;
  logic [4:0] ahead_s6;

  always_ff @(posedge clk) begin
    required_s3   <= required;
    required_s4   <= required_s3;
    required_s5   <= required_s4;
    last_s3       <= beat_last;
    last_s4       <= last_s3;
    last_s5       <= last_s4;
    last_s6       <= last_s5;
    first_s3      <= beat_first;
    first_s4      <= first_s3;
    first_s5      <= first_s4;
    first_s6      <= first_s5;
    beat_index_s3 <= beat_index;
    late_s4       <= (beat_index_s3 == 3'd4);
    late_s5       <= late_s4;
    late_s6       <= late_s5;
  end

  // ===========================================================================
  // Cycle 5 look-ahead over this beat and the next two
  // ===========================================================================

  logic [4:0] next1_term;
  logic [4:0] next2_term;
  logic [4:0] ahead_part;

  assign next1_term = (~last_s5 && required_s4 > 5'd1) ? required_s4 - 5'd1 : 5'd0;
  assign next2_term = (~last_s5 && ~last_s4 && required_s3 > 5'd2) ? required_s3 - 5'd2 : 5'd0;

  always_comb begin
    ahead_part = required_s5;
    if (next1_term > ahead_part) begin
      ahead_part = next1_term;
    end
    if (next2_term > ahead_part) begin
      ahead_part = next2_term;
    end
  end

  always_ff @(posedge clk) begin
    ahead_s6 <= ahead_part;
  end

  // ===========================================================================
  // Cycle 6 exponent selection
  // ===========================================================================

  logic [5:0] exp_s7;
  logic [5:0] previous_exp_s7;
  logic [4:0] next3_term;
  logic [5:0] ahead_exp;
  logic       raise;
  logic [5:0] base_exp;
  logic [5:0] selected_exp;
  logic [5:0] previous_exp;

  assign next3_term = (~last_s6 && ~last_s5 && ~last_s4 && required_s3 > 5'd3) ? required_s3 - 5'd3 : 5'd0;
  assign ahead_exp  = (next3_term > ahead_s6) ? {1'b0, next3_term} : {1'b0, ahead_s6};

  // overflow raise from the sum four adds back, unless E has risen since
  assign raise = late_s6 && (acc_top != 3'b000) && (acc_top != 3'b111) && (exp_s7 == acc_exp);

  assign previous_exp = first_s6 ? (restore_s6 ? restored_exp : 6'd0) : exp_s7;
  assign base_exp     = first_s6 ? previous_exp : exp_s7 + {5'd0, raise};
  assign selected_exp = (ahead_exp > base_exp) ? ahead_exp : base_exp;

  always_ff @(posedge clk) begin
    exp_s7          <= selected_exp;
    previous_exp_s7 <= previous_exp;
  end

  assign align_exp = exp_s7;

  // ===========================================================================
  // Cycle 7 loop shift and flush
  // ===========================================================================

  logic [5:0] step;
  logic [5:0] exp_s8;
  logic       shift_s8;
  logic       flush_s8;

  assign step        = exp_s7 - previous_exp_s7;
  assign start_steps = step;

  always_ff @(posedge clk) begin
    exp_s8   <= exp_s7;
    shift_s8 <= (step == 6'd1);
    flush_s8 <= (step > 6'd1);
    exp_s9   <= exp_s8;
    shift_s9 <= shift_s8;
    flush_s9 <= flush_s8;
  end

endmodule
