// -----------------------------------------------------------------------------
// regfile.sv
// Vector register file with write-through read ports
// -----------------------------------------------------------------------------

module regfile #(
  parameter  int LANES     = 4,
  localparam int BEAT_BITS = (LANES == 4) ? 3 : 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // read, cycle 0
  input  logic                 rd_valid,
  input  logic [BEAT_BITS-1:0] rd_beat,

  // group write, vector copy
  input  logic                 grp_valid,
  input  logic [2:0]           grp_index,
  input  logic [127:0]         grp_data,

  // entry write, write-back
  input  logic                 wb_valid,
  input  logic [4:0]           wb_entry,
  input  logic [31:0]          wb_value,

  // operand B, loaded at the end of cycle 1
  output logic [LANES*32-1:0]  opb
);

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic [31:0] entries [32];

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic             grp_hit;
    logic             wb_hit;
    logic             clk_group;
    logic [3:0][31:0] word_q;

    assign grp_hit = grp_valid && grp_index == group;
    assign wb_hit  = wb_valid && wb_entry[4:2] == group;

    clock_gate u_cg_group (
      .clk         (clk),
      .enable      (grp_hit || wb_hit),
      .test_enable (scan_en),
      .gated_clk   (clk_group)
    );

    // both ports never meet on one entry, write-back is given priority
    always_ff @(posedge clk_group) begin
      for (int word = 0; word < 4; word++) begin
        if (wb_hit && wb_entry[1:0] == 2'(word)) begin
          word_q[word] <= wb_value;
        end else if (grp_hit) begin
          word_q[word] <= grp_data[32*word +: 32];
        end
      end
    end

    for (genvar word = 0; word < 4; word++) begin : g_word
      assign entries[4*group + word] = word_q[word];
    end
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  logic valid_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= rd_valid;
    end
  end

  // This path, from the address flop through the bypass to the operand
  // flop, is held to one cycle.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  addr_q;
    logic [31:0] value;
    logic [31:0] operand_q;
    logic        clk_operand;

    always_ff @(posedge clk) begin
      addr_q <= 5'(LANES * rd_beat + lane);
    end

    always_comb begin
      if (wb_valid && wb_entry == addr_q) begin
        value = wb_value;
      end else if (grp_valid && grp_index == addr_q[4:2]) begin
        value = grp_data[32*addr_q[1:0] +: 32];
      end else begin
        value = entries[addr_q];
      end
    end

    clock_gate u_cg_operand (
      .clk         (clk),
      .enable      (valid_s1),
      .test_enable (scan_en),
      .gated_clk   (clk_operand)
    );

    always_ff @(posedge clk_operand) begin
      operand_q <= value;
    end

    assign opb[32*lane +: 32] = operand_q;
  end

endmodule
