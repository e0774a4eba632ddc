// -----------------------------------------------------------------------------
// load_unit.sv
// Load port, fill engine and vector buffer
// -----------------------------------------------------------------------------

module load_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // load port
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,

  // load queue head
  input  logic         lq_valid,
  input  logic         lq_vec,
  input  logic [1:0]   lq_bank,
  input  logic [4:0]   lq_row,
  input  logic [4:0]   lq_count,
  input  logic         lq_go,
  output logic         lq_pop,
  output logic         fill_done,
  output logic [1:0]   fill_bank,

  // bank write
  output logic         wr_valid,
  output logic [1:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  // vector buffer and copy register
  output logic         vec_full,
  input  logic         vec_claim,
  input  logic         copy_req,
  input  logic [2:0]   copy_group,
  output logic         copy_valid,
  output logic [2:0]   copy_index,
  output logic [127:0] copy_data,

  output logic         idle
);

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic         in_valid;
  logic [127:0] in_data;
  logic         clk_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ld_valid & ld_ready;
    end
  end

  clock_gate u_cg_in (
    .clk         (clk),
    .enable      (ld_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_in)
  );

  always_ff @(posedge clk_in) begin
    in_data <= ld_data;
  end

  // ===========================================================================
  // Load engine
  // ===========================================================================

  logic       active;
  logic       vec;
  logic [1:0] bank;
  logic [4:0] row;
  logic [7:0] last_word;
  logic [7:0] word;
  logic       vec_busy;
  logic       admit;
  logic       finish;
  logic       active_next;
  logic [7:0] last_word_next;
  logic [7:0] word_next;

  assign admit  = !active && lq_valid && (lq_vec ? !(vec_full || vec_busy) : lq_go);
  assign finish = in_valid && (word == last_word);
  assign lq_pop = admit;

  assign active_next    = admit || (active && !finish);
  assign last_word_next = admit ? (lq_vec ? 8'd7 : {lq_count, 3'd7}) : last_word;
  assign word_next      = admit ? 8'd0 : word + 8'(in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      vec       <= 1'b0;
      bank      <= '0;
      row       <= '0;
      last_word <= '0;
      word      <= '0;
    end else begin
      active    <= active_next;
      last_word <= last_word_next;
      word      <= word_next;
      if (admit) begin
        vec  <= lq_vec;
        bank <= lq_bank;
        row  <= lq_row;
      end
    end
  end

  // Ready is granted only for words the engine still needs. A word may be
  // in flight at this edge, so it is counted before the next one is allowed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= active_next && ({1'b0, word_next} + 9'(ld_ready) <= {1'b0, last_word_next});
    end
  end

  // ===========================================================================
  // Bank write
  // ===========================================================================

  assign wr_valid  = in_valid && !vec;
  assign wr_bank   = bank;
  assign wr_addr   = {row + word[7:3], word[2:0]};
  assign wr_data   = in_data;
  assign fill_done = finish && !vec;
  assign fill_bank = bank;

  // ===========================================================================
  // Vector buffer
  // ===========================================================================

  logic [127:0] vec_group [8];

  for (genvar group = 0; group < 8; group++) begin : g_vec
    logic         write_group;
    logic         clk_group;
    logic [127:0] group_q;

    assign write_group = in_valid && vec && word[2:0] == group;

    clock_gate u_cg_group (
      .clk         (clk),
      .enable      (write_group),
      .test_enable (scan_en),
      .gated_clk   (clk_group)
    );

    always_ff @(posedge clk_group) begin
      group_q <= in_data;
    end

    assign vec_group[group] = group_q;
  end

  // full until the sequencer claims it, busy until group 7 is copied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_full <= 1'b0;
      vec_busy <= 1'b0;
    end else begin
      if (finish && vec) begin
        vec_full <= 1'b1;
      end else if (vec_claim) begin
        vec_full <= 1'b0;
      end
      if (vec_claim) begin
        vec_busy <= 1'b1;
      end else if (copy_req && copy_group == 3'd7) begin
        vec_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Copy register, cycle 1
  // ===========================================================================

  logic clk_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= copy_req;
    end
  end

  clock_gate u_cg_copy (
    .clk         (clk),
    .enable      (copy_req),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    copy_index <= copy_group;
    copy_data  <= vec_group[copy_group];
  end

  assign idle = !active && !in_valid && !vec_full && !vec_busy && !copy_valid;

endmodule
