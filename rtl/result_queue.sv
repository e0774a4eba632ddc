// -----------------------------------------------------------------------------
// result_queue.sv
// Result port queue and write-back buffer
// -----------------------------------------------------------------------------

module result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // results from the datapath
  input  logic        res_push,
  input  logic [47:0] res_word,

  // result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [47:0] res_data,
  output logic        res_taken,

  // write-back from the datapath
  input  logic        wb_push,
  input  logic [31:0] wb_value,
  input  logic [4:0]  wb_entry,
  input  logic        wb_hold,

  // register-file write port
  output logic        rf_wb_valid,
  output logic [4:0]  rf_wb_entry,
  output logic [31:0] rf_wb_value,

  output logic        idle
);

  // eight words in all, seven in the FIFO and one in the output register
  localparam int FIFO_DEPTH = 7;
  localparam int WB_DEPTH   = 32;

  // ===========================================================================
  // Result FIFO
  // ===========================================================================

  logic [47:0] fifo_mem [FIFO_DEPTH];
  logic [2:0]  fifo_rd;
  logic [2:0]  fifo_wr;
  logic [2:0]  fifo_used;
  logic        head_valid;
  logic        advance;
  logic        bypass;
  logic        fifo_pop;
  logic        fifo_push;

  // The word must stay on the port until it is taken, so res_ready itself
  // advances the output register and the FIFO read side. Credits and the
  // RESULTS count use the registered res_taken one cycle later.
  assign head_valid = (fifo_used != 0);
  assign advance    = !res_valid || res_ready;
  assign bypass     = res_push && !head_valid && advance;
  assign fifo_pop   = advance && head_valid;
  assign fifo_push  = res_push && !bypass;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic        write_entry;
    logic        clk_entry;
    logic [47:0] entry_q;

    assign write_entry = fifo_push && fifo_wr == entry;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_q <= res_word;
    end

    assign fifo_mem[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rd   <= '0;
      fifo_wr   <= '0;
      fifo_used <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_rd <= (fifo_rd == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_rd + 3'd1;
      end
      if (fifo_push) begin
        fifo_wr <= (fifo_wr == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_wr + 3'd1;
      end
      fifo_used <= fifo_used + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic clk_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_taken <= 1'b0;
    end else begin
      res_valid <= !advance || head_valid || res_push;
      res_taken <= res_valid && res_ready;
    end
  end

  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (advance && (head_valid || res_push)),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    res_data <= head_valid ? fifo_mem[fifo_rd] : res_word;
  end

  // ===========================================================================
  // Write-back buffer
  // ===========================================================================

  logic [36:0] wb_mem [WB_DEPTH];
  logic [4:0]  wb_rd;
  logic [4:0]  wb_wr;
  logic [5:0]  wb_used;
  logic        wb_drain;
  logic        clk_drain;

  assign wb_drain = !wb_hold && (wb_used != 0);

  for (genvar entry = 0; entry < WB_DEPTH; entry++) begin : g_wb
    logic        write_entry;
    logic        clk_entry;
    logic [36:0] entry_q;

    assign write_entry = wb_push && wb_wr == entry;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_q <= {wb_entry, wb_value};
    end

    assign wb_mem[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_rd       <= '0;
      wb_wr       <= '0;
      wb_used     <= '0;
      rf_wb_valid <= 1'b0;
    end else begin
      wb_rd       <= wb_rd + 5'(wb_drain);
      wb_wr       <= wb_wr + 5'(wb_push);
      wb_used     <= wb_used + 6'(wb_push) - 6'(wb_drain);
      rf_wb_valid <= wb_drain;
    end
  end

  // drain register, the register-file write port runs from flops
  clock_gate u_cg_drain (
    .clk         (clk),
    .enable      (wb_drain),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  always_ff @(posedge clk_drain) begin
    {rf_wb_entry, rf_wb_value} <= wb_mem[wb_rd];
  end

  assign idle = !res_valid && !head_valid && (wb_used == 0) && !rf_wb_valid;

endmodule
