// -----------------------------------------------------------------------------
// accumulator.sv
// 82-bit accumulate loop with special-value flags
// -----------------------------------------------------------------------------

module accumulator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid9,
  input  logic        first_s9,
  input  logic        shift_s9,
  input  logic        flush_s9,
  input  logic [5:0]  exp_s9,
  input  logic [81:0] beat_sum,
  input  logic [2:0]  beat_flags,
  input  logic [81:0] start_value,
  input  logic [2:0]  start_flags,
  output logic [81:0] acc_value,
  output logic [5:0]  acc_exp,
  output logic [2:0]  acc_flags
);

  // The loop is the critical cycle. Every select below comes straight from
  // a register, so the path is one 2:1 shift mux, the reload mux and the add.
  logic [81:0] held;
  logic [81:0] addend;

  assign held = shift_s9 ? {{16{acc_value[81]}}, acc_value[81:16]} : acc_value;

  always_comb begin
    if (first_s9) begin
      addend = start_value;
    end else if (flush_s9) begin
      addend = 82'd0;
    end else begin
      addend = held;
    end
  end

  logic clk_acc;

  clock_gate u_cg_acc (
    .clk         (clk),
    .enable      (valid9),
    .test_enable (scan_en),
    .gated_clk   (clk_acc)
  );

  always_ff @(posedge clk_acc) begin
    acc_value <= addend + beat_sum;
    acc_exp   <= exp_s9;
    acc_flags <= (first_s9 ? start_flags : acc_flags) | beat_flags;
  end

endmodule
