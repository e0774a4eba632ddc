// -----------------------------------------------------------------------------
// dot_path.sv
// Dot-product arithmetic datapath from operands to result
// -----------------------------------------------------------------------------

module dot_path #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [8:0]          row_slot,
  input  logic                row_restore,
  input  logic                row_save,
  input  logic                row_wb,
  input  logic [4:0]          row_wbidx,
  input  logic [LANES*32-1:0] opa,
  input  logic [LANES*32-1:0] opb,
  input  logic [6:0]          cancel_bits,
  output logic                res_push,
  output logic [47:0]         res_word,
  output logic                wb_push,
  output logic [31:0]         wb_value,
  output logic [4:0]          wb_entry,
  output logic                busy
);

  import dpu_stages::*;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       restore;
    logic       save;
    logic       wb;
    logic [8:0] slot;
    logic [4:0] wbidx;
    logic [2:0] flags;
  } beat_ctl_t;

  // ===========================================================================
  // Lanes, cycles 2 to 7
  // ===========================================================================

  logic [LANES*9-1:0]  lane_exp;
  logic [LANES-1:0]    lane_finite;
  logic [LANES-1:0]    lane_nan;
  logic [LANES-1:0]    lane_inf;
  logic [LANES-1:0]    lane_sign;
  logic [LANES*9-1:0]  lane_exp_s3;
  logic [LANES-1:0]    lane_finite_s3;
  logic [LANES*80-1:0] aligned;
  logic [LANES-1:0]    aligned_neg;
  logic [5:0]          align_exp;
  logic [13:2]         stage_valid;
  beat_ctl_t [13:2]    stage_ctl;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [62:0] prod_shifted;
    logic [4:0]  prod_exp_high;
    logic        prod_sign;

    mul_lane u_mul_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .valid2         (stage_valid[2]),
      .valid3         (stage_valid[3]),
      .valid4         (stage_valid[4]),
      .valid5         (stage_valid[5]),
      .op_a           (opa[32*lane +: 32]),
      .op_b           (opb[32*lane +: 32]),
      .lane_exp       (lane_exp[9*lane +: 9]),
      .lane_finite    (lane_finite[lane]),
      .lane_nan       (lane_nan[lane]),
      .lane_inf       (lane_inf[lane]),
      .lane_sign      (lane_sign[lane]),
      .lane_exp_s3    (lane_exp_s3[9*lane +: 9]),
      .lane_finite_s3 (lane_finite_s3[lane]),
      .prod_shifted   (prod_shifted),
      .prod_exp_high  (prod_exp_high),
      .prod_sign      (prod_sign)
    );

    align u_align (
      .clk           (clk),
      .scan_en       (scan_en),
      .valid6        (stage_valid[6]),
      .valid7        (stage_valid[7]),
      .prod_shifted  (prod_shifted),
      .prod_exp_high (prod_exp_high),
      .prod_sign     (prod_sign),
      .align_exp     (align_exp),
      .aligned       (aligned[80*lane +: 80]),
      .aligned_neg   (aligned_neg[lane])
    );
  end

  // ===========================================================================
  // Beat control pipeline
  // ===========================================================================

  assign stage_valid[2]       = beat_valid;
  assign stage_ctl[2].first   = beat_first;
  assign stage_ctl[2].last    = beat_last;
  assign stage_ctl[2].restore = row_restore;
  assign stage_ctl[2].save    = row_save;
  assign stage_ctl[2].wb      = row_wb;
  assign stage_ctl[2].slot    = row_slot;
  assign stage_ctl[2].wbidx   = row_wbidx;
  // flags in partial-sum row order (ninf, pinf, nan)
  assign stage_ctl[2].flags   = {|(lane_inf & lane_sign), |(lane_inf & ~lane_sign), |lane_nan};

  logic [13:3] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid[12:2];
    end
  end

  assign stage_valid[13:3] = valid_q;

  for (genvar stage = 3; stage <= 13; stage++) begin : g_stage
    logic      clk_stage;
    beat_ctl_t ctl_q;

    clock_gate u_cg_ctl (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      ctl_q <= stage_ctl[stage-1];
    end

    assign stage_ctl[stage] = ctl_q;
  end

  logic [13:10] finish;

  for (genvar stage = 10; stage <= 13; stage++) begin : g_finish
    assign finish[stage] = stage_valid[stage] & stage_ctl[stage].last & ~stage_ctl[stage].save;
  end

  // ===========================================================================
  // Exponent selection, cycles 2 to 8
  // ===========================================================================

  logic [5:0]  restored_exp;
  logic [5:0]  start_steps;
  logic [5:0]  exp_s9;
  logic        shift_s9;
  logic        flush_s9;
  logic [81:0] acc_value;
  logic [5:0]  acc_exp;
  logic [2:0]  acc_flags;

  exp_predict #(
    .LANES (LANES)
  ) u_exp_predict (
    .clk          (clk),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .lane_exp     (lane_exp),
    .lane_finite  (lane_finite),
    .restore_s6   (stage_ctl[STAGE_SELECT].restore),
    .restored_exp (restored_exp),
    .acc_top      (acc_value[81:79]),
    .acc_exp      (acc_exp),
    .align_exp    (align_exp),
    .start_steps  (start_steps),
    .exp_s9       (exp_s9),
    .shift_s9     (shift_s9),
    .flush_s9     (flush_s9)
  );

  // ===========================================================================
  // Adder tree and accumulator, cycles 8 and 9
  // ===========================================================================

  logic [81:0] beat_sum;
  logic [81:0] start_value;
  logic [2:0]  start_flags;

  adder_tree #(
    .LANES (LANES)
  ) u_adder_tree (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid8      (stage_valid[8]),
    .aligned     (aligned),
    .aligned_neg (aligned_neg),
    .beat_sum    (beat_sum)
  );

  accumulator u_accumulator (
    .clk         (clk),
    .scan_en     (scan_en),
    .valid9      (stage_valid[9]),
    .first_s9    (stage_ctl[9].first),
    .shift_s9    (shift_s9),
    .flush_s9    (flush_s9),
    .exp_s9      (exp_s9),
    .beat_sum    (beat_sum),
    .beat_flags  (stage_ctl[9].flags),
    .start_value (start_value),
    .start_flags (start_flags),
    .acc_value   (acc_value),
    .acc_exp     (acc_exp),
    .acc_flags   (acc_flags)
  );

  // ===========================================================================
  // Error estimator
  // ===========================================================================

  logic [7:0] start_mant;
  logic [6:0] start_exp;
  logic [7:0] estimate_mant;
  logic [6:0] estimate_exp;
  logic [9:0] result_exp;
  logic       empty_s13;
  logic [5:0] bound_s13;
  logic [5:0] bound_carry_s13;

  error_bound #(
    .LANES (LANES)
  ) u_error_bound (
    .clk             (clk),
    .scan_en         (scan_en),
    .lane_exp_s3     (lane_exp_s3),
    .lane_finite_s3  (lane_finite_s3),
    .valid9          (stage_valid[9]),
    .first_s9        (stage_ctl[9].first),
    .start_mant      (start_mant),
    .start_exp       (start_exp),
    .finish10        (finish[10]),
    .finish11        (finish[11]),
    .finish12        (finish[12]),
    .result_exp      (result_exp),
    .estimate_mant        (estimate_mant),
    .estimate_exp         (estimate_exp),
    .empty_s13       (empty_s13),
    .bound_s13       (bound_s13),
    .bound_carry_s13 (bound_carry_s13)
  );

  // ===========================================================================
  // Save and restore
  // ===========================================================================

  logic save_busy;

  psum_store u_psum_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_req      (stage_valid[STAGE_READ] & stage_ctl[STAGE_READ].first & stage_ctl[STAGE_READ].restore),
    .read_slot     (stage_ctl[STAGE_READ].slot),
    .read_take     (stage_valid[STAGE_TAKE] & stage_ctl[STAGE_TAKE].first & stage_ctl[STAGE_TAKE].restore),
    .read_bank     (stage_ctl[STAGE_TAKE].slot[0]),
    .restored_exp  (restored_exp),
    .start_load    (stage_valid[STAGE_START] & stage_ctl[STAGE_START].first),
    .start_restore (stage_ctl[STAGE_START].restore),
    .start_steps   (start_steps),
    .start_value   (start_value),
    .start_flags   (start_flags),
    .start_mant    (start_mant),
    .start_exp     (start_exp),
    .save_req      (stage_valid[STAGE_SAVE] & stage_ctl[STAGE_SAVE].last & stage_ctl[STAGE_SAVE].save),
    .save_slot     (stage_ctl[STAGE_SAVE].slot),
    .acc_value     (acc_value),
    .acc_exp       (acc_exp),
    .acc_flags     (acc_flags),
    .estimate_mant      (estimate_mant),
    .estimate_exp       (estimate_exp),
    .save_busy     (save_busy)
  );

  // ===========================================================================
  // Normalizer, cycles 10 to 13
  // ===========================================================================

  logic [31:0] value;
  logic        cancel;
  logic [5:0]  bound;

  normalizer u_normalizer (
    .clk             (clk),
    .scan_en         (scan_en),
    .finish10        (finish[10]),
    .finish11        (finish[11]),
    .finish12        (finish[12]),
    .acc_value       (acc_value),
    .acc_exp         (acc_exp),
    .acc_flags       (acc_flags),
    .cancel_bits     (cancel_bits),
    .result_exp      (result_exp),
    .empty_s13       (empty_s13),
    .bound_s13       (bound_s13),
    .bound_carry_s13 (bound_carry_s13),
    .value           (value),
    .cancel          (cancel),
    .bound           (bound)
  );

  // ===========================================================================
  // Result
  // ===========================================================================

  assign res_push = finish[13];
  assign res_word = {stage_ctl[13].slot, bound, cancel, value};
  assign wb_push  = finish[13] & stage_ctl[13].wb;
  assign wb_value = value;
  assign wb_entry = stage_ctl[13].wbidx;
  assign busy     = beat_valid | (|stage_valid[13:3]) | save_busy;

endmodule
