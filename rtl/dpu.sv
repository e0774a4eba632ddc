// -----------------------------------------------------------------------------
// dpu.sv
// Dot-product engine top level
// -----------------------------------------------------------------------------

module dpu #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [47:0]  res_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int BEAT_BITS = (LANES == 4) ? 3 : 4;

  // chains are stitched in the flow
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic rst_sync_n;
  logic cfg_rst_sync_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_sync_n)
  );

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // ===========================================================================
  // Operation queue and sequencer
  // ===========================================================================

  logic                 lq_valid;
  logic                 lq_vec;
  logic [1:0]           lq_bank;
  logic [4:0]           lq_row;
  logic [4:0]           lq_count;
  logic                 lq_go;
  logic                 lq_pop;
  logic                 fill_done;
  logic [1:0]           fill_bank;
  logic                 vec_full;
  logic                 vec_claim;
  logic                 copy_req;
  logic [2:0]           copy_group;
  logic                 bank_rd_valid;
  logic [1:0]           bank_rd_bank;
  logic [4:0]           bank_rd_row;
  logic [BEAT_BITS-1:0] bank_rd_beat;
  logic                 rf_rd_valid;
  logic [BEAT_BITS-1:0] rf_rd_beat;
  logic                 beat_valid;
  logic                 beat_first;
  logic                 beat_last;
  logic [8:0]           row_slot;
  logic                 row_restore;
  logic                 row_save;
  logic                 row_wb;
  logic [4:0]           row_wbidx;
  logic                 res_taken;
  logic                 rf_wb_valid;
  logic [4:0]           rf_wb_entry;
  logic [31:0]          rf_wb_value;
  logic                 wb_hold;
  logic                 bad_op;
  logic                 op_idle;

  op_queue #(
    .LANES (LANES)
  ) u_op_queue (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .lq_valid      (lq_valid),
    .lq_vec        (lq_vec),
    .lq_bank       (lq_bank),
    .lq_row        (lq_row),
    .lq_count      (lq_count),
    .lq_go         (lq_go),
    .lq_pop        (lq_pop),
    .fill_done     (fill_done),
    .fill_bank     (fill_bank),
    .vec_full      (vec_full),
    .vec_claim     (vec_claim),
    .copy_req      (copy_req),
    .copy_group    (copy_group),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_bank  (bank_rd_bank),
    .bank_rd_row   (bank_rd_row),
    .bank_rd_beat  (bank_rd_beat),
    .rf_rd_valid   (rf_rd_valid),
    .rf_rd_beat    (rf_rd_beat),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .row_slot      (row_slot),
    .row_restore   (row_restore),
    .row_save      (row_save),
    .row_wb        (row_wb),
    .row_wbidx     (row_wbidx),
    .res_taken     (res_taken),
    .wb_landed     (rf_wb_valid),
    .wb_hold       (wb_hold),
    .bad_op        (bad_op),
    .idle          (op_idle)
  );

  // ===========================================================================
  // Load unit
  // ===========================================================================

  logic         wr_valid;
  logic [1:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic         copy_valid;
  logic [2:0]   copy_index;
  logic [127:0] copy_data;
  logic         load_idle;

  load_unit u_load_unit (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_data    (ld_data),
    .lq_valid   (lq_valid),
    .lq_vec     (lq_vec),
    .lq_bank    (lq_bank),
    .lq_row     (lq_row),
    .lq_count   (lq_count),
    .lq_go      (lq_go),
    .lq_pop     (lq_pop),
    .fill_done  (fill_done),
    .fill_bank  (fill_bank),
    .wr_valid   (wr_valid),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .vec_full   (vec_full),
    .vec_claim  (vec_claim),
    .copy_req   (copy_req),
    .copy_group (copy_group),
    .copy_valid (copy_valid),
    .copy_index (copy_index),
    .copy_data  (copy_data),
    .idle       (load_idle)
  );

  // ===========================================================================
  // Operands
  // ===========================================================================

  logic [LANES*32-1:0] opa;
  logic [LANES*32-1:0] opb;

  operand_banks #(
    .LANES (LANES)
  ) u_operand_banks (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .scan_en  (scan_en),
    .rd_valid (bank_rd_valid),
    .rd_bank  (bank_rd_bank),
    .rd_row   (bank_rd_row),
    .rd_beat  (bank_rd_beat),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .opa      (opa)
  );

  regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .rd_valid  (rf_rd_valid),
    .rd_beat   (rf_rd_beat),
    .grp_valid (copy_valid),
    .grp_index (copy_index),
    .grp_data  (copy_data),
    .wb_valid  (rf_wb_valid),
    .wb_entry  (rf_wb_entry),
    .wb_value  (rf_wb_value),
    .opb       (opb)
  );

  // ===========================================================================
  // Datapath
  // ===========================================================================

  logic [6:0]  cancel_bits;
  logic        res_push;
  logic [47:0] res_word;
  logic        wb_push;
  logic [31:0] wb_value;
  logic [4:0]  wb_entry;
  logic        dot_busy;

  dot_path #(
    .LANES (LANES)
  ) u_dot_path (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .row_slot    (row_slot),
    .row_restore (row_restore),
    .row_save    (row_save),
    .row_wb      (row_wb),
    .row_wbidx   (row_wbidx),
    .opa         (opa),
    .opb         (opb),
    .cancel_bits (cancel_bits),
    .res_push    (res_push),
    .res_word    (res_word),
    .wb_push     (wb_push),
    .wb_value    (wb_value),
    .wb_entry    (wb_entry),
    .busy        (dot_busy)
  );

  // ===========================================================================
  // Results and write-back
  // ===========================================================================

  logic result_idle;

  result_queue u_result_queue (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .res_push    (res_push),
    .res_word    (res_word),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_taken   (res_taken),
    .wb_push     (wb_push),
    .wb_value    (wb_value),
    .wb_entry    (wb_entry),
    .wb_hold     (wb_hold),
    .rf_wb_valid (rf_wb_valid),
    .rf_wb_entry (rf_wb_entry),
    .rf_wb_value (rf_wb_value),
    .idle        (result_idle)
  );

  // ===========================================================================
  // Register port
  // ===========================================================================

  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  cfg_bridge u_cfg_bridge (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_sync_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .access    (reg_access),
    .write     (reg_write),
    .addr      (reg_addr),
    .wdata     (reg_wdata),
    .rdata     (reg_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .access      (reg_access),
    .write       (reg_write),
    .addr        (reg_addr),
    .wdata       (reg_wdata),
    .rdata       (reg_rdata),
    .bad_op      (bad_op),
    .res_taken   (res_taken),
    .idle        (op_idle && load_idle && result_idle && !dot_busy),
    .cancel_bits (cancel_bits)
  );

endmodule
