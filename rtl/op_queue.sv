// -----------------------------------------------------------------------------
// op_queue.sv
// Operation decode, dependency tracking and row sequencer
// -----------------------------------------------------------------------------

module op_queue #(
  parameter  int LANES     = 4,
  localparam int BEATS     = 32 / LANES,
  localparam int BEAT_BITS = (LANES == 4) ? 3 : 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // operation port
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [63:0]          op_data,

  // load queue head
  output logic                 lq_valid,
  output logic                 lq_vec,
  output logic [1:0]           lq_bank,
  output logic [4:0]           lq_row,
  output logic [4:0]           lq_count,
  output logic                 lq_go,
  input  logic                 lq_pop,
  input  logic                 fill_done,
  input  logic [1:0]           fill_bank,

  // vector buffer
  input  logic                 vec_full,
  output logic                 vec_claim,
  output logic                 copy_req,
  output logic [2:0]           copy_group,

  // bank read, cycle -1
  output logic                 bank_rd_valid,
  output logic [1:0]           bank_rd_bank,
  output logic [4:0]           bank_rd_row,
  output logic [BEAT_BITS-1:0] bank_rd_beat,

  // register-file read, cycle 0
  output logic                 rf_rd_valid,
  output logic [BEAT_BITS-1:0] rf_rd_beat,

  // beat to the datapath, cycle 2
  output logic                 beat_valid,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic [8:0]           row_slot,
  output logic                 row_restore,
  output logic                 row_save,
  output logic                 row_wb,
  output logic [4:0]           row_wbidx,

  // result credits and write-back
  input  logic                 res_taken,
  input  logic                 wb_landed,
  output logic                 wb_hold,

  output logic                 bad_op,
  output logic                 idle
);

  localparam int SQ_DEPTH = 4;
  localparam int LQ_DEPTH = 4;
  localparam int CREDITS  = 8;

  // Slot spacing, in cycles from each row's transfer. The save request comes
  // at STAGE_SAVE of the saving row's last beat and is written at most
  // SAVE_WRITE_LAST cycles later. The restore read request comes at
  // STAGE_READ of the restoring row's first beat. A restoring row transfers
  // at least SLOT_WAIT + 1 cycles after the saving row, so its read request
  // follows the last cycle in which the save can be written. This gives
  // BEATS + 8. A read request one cycle after the save request would already
  // find the saved state, because restores are a row apart and a save waits
  // at most once, so two of these cycles are margin. At one row every BEATS
  // cycles, two save records cover the window for both lane counts.
  localparam int SAVE_CYCLE = dpu_stages::TRANSFER_TO_BEAT + dpu_stages::STAGE_SAVE - dpu_stages::STAGE_BEAT + BEATS - 1;
  localparam int READ_CYCLE = dpu_stages::TRANSFER_TO_BEAT + dpu_stages::STAGE_READ - dpu_stages::STAGE_BEAT;
  localparam int SLOT_WAIT  = SAVE_CYCLE + dpu_stages::SAVE_WRITE_LAST - READ_CYCLE;
  localparam int RECORDS    = 2;

  localparam logic [3:0]           OP_DOT     = 4'h1;
  localparam logic [3:0]           OP_FILL    = 4'h2;
  localparam logic [3:0]           OP_LOADVEC = 4'h3;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT  = BEAT_BITS'(BEATS - 1);

  typedef struct packed {
    logic       vec;
    logic [1:0] bank;
    logic [4:0] row;
    logic [4:0] count;
    logic [8:0] slot;
    logic       restore;
    logic       save;
    logic       wb;
    logic [4:0] wbidx;
    logic [3:0] ticket;
  } seq_entry_t;

  typedef struct packed {
    logic       vec;
    logic [1:0] bank;
    logic [4:0] row;
    logic [4:0] count;
    logic [3:0] ticket;
  } load_entry_t;

  typedef struct packed {
    logic [8:0] slot;
    logic       restore;
    logic       save;
    logic       wb;
    logic [4:0] wbidx;
    logic       op_last;
  } row_fields_t;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic        in_valid;
  logic [63:0] in_data;
  logic        clk_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= op_valid & op_ready;
    end
  end

  clock_gate u_cg_in (
    .clk         (clk),
    .enable      (op_ready),
    .test_enable (scan_en),
    .gated_clk   (clk_in)
  );

  always_ff @(posedge clk_in) begin
    in_data <= op_data;
  end

  // ===========================================================================
  // Decode
  // ===========================================================================

  logic [3:0] opcode;
  logic [1:0] dec_bank;
  logic       dec_dot;
  logic       dec_fill;
  logic       dec_vec;
  logic       dec_bad;

  assign opcode   = in_data[63:60];
  assign dec_bank = in_data[59:58];
  assign dec_dot  = in_valid && (opcode == OP_DOT);
  assign dec_fill = in_valid && (opcode == OP_FILL);
  assign dec_vec  = in_valid && (opcode == OP_LOADVEC);
  assign dec_bad  = in_valid && !dec_dot && !dec_fill && !dec_vec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_op <= 1'b0;
    end else begin
      bad_op <= dec_bad;
    end
  end

  // ===========================================================================
  // Bank order counters
  // ===========================================================================

  // A DOT carries the count of earlier FILLs of its bank and a FILL the count
  // of earlier DOTs. Each proceeds once the matching done counter reaches it.
  // At most six operations of one bank are outstanding, so four bits suffice.
  logic [3:0] fills_decoded [4];
  logic [3:0] fills_done    [4];
  logic [3:0] dots_decoded  [4];
  logic [3:0] dots_done     [4];
  logic       dot_retire;
  logic [1:0] retire_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        fills_decoded[bank] <= '0;
        fills_done[bank]    <= '0;
        dots_decoded[bank]  <= '0;
        dots_done[bank]     <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (dec_fill && dec_bank == 2'(bank)) begin
          fills_decoded[bank] <= fills_decoded[bank] + 4'd1;
        end
        if (dec_dot && dec_bank == 2'(bank)) begin
          dots_decoded[bank] <= dots_decoded[bank] + 4'd1;
        end
        if (fill_done && fill_bank == 2'(bank)) begin
          fills_done[bank] <= fills_done[bank] + 4'd1;
        end
        if (dot_retire && retire_bank == 2'(bank)) begin
          dots_done[bank] <= dots_done[bank] + 4'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Sequencer queue
  // ===========================================================================

  seq_entry_t sq_mem [SQ_DEPTH];
  seq_entry_t sq_new;
  seq_entry_t sq_head;
  seq_entry_t sq_second;
  logic [1:0] sq_rd_ptr;
  logic [1:0] sq_wr_ptr;
  logic [2:0] sq_used;
  logic [2:0] sq_used_next;
  logic       sq_push;
  logic [1:0] sq_pops;

  assign sq_push = dec_dot || dec_vec;

  assign sq_new.vec     = dec_vec;
  assign sq_new.bank    = dec_bank;
  assign sq_new.row     = in_data[57:53];
  assign sq_new.count   = in_data[52:48];
  assign sq_new.slot    = in_data[47:39];
  assign sq_new.restore = in_data[38];
  assign sq_new.save    = in_data[37];
  assign sq_new.wb      = in_data[36];
  assign sq_new.wbidx   = in_data[35:31];
  assign sq_new.ticket  = fills_decoded[dec_bank];

  for (genvar entry = 0; entry < SQ_DEPTH; entry++) begin : g_sq
    logic       write_entry;
    logic       clk_entry;
    seq_entry_t entry_q;

    assign write_entry = sq_push && sq_wr_ptr == entry;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_q <= sq_new;
    end

    assign sq_mem[entry] = entry_q;
  end

  assign sq_head       = sq_mem[sq_rd_ptr];
  assign sq_second     = sq_mem[sq_rd_ptr + 2'd1];
  assign sq_used_next  = sq_used + 3'(sq_push) - 3'(sq_pops);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_rd_ptr <= '0;
      sq_wr_ptr <= '0;
      sq_used   <= '0;
    end else begin
      sq_rd_ptr <= sq_rd_ptr + sq_pops;
      sq_wr_ptr <= sq_wr_ptr + 2'(sq_push);
      sq_used   <= sq_used_next;
    end
  end

  // ===========================================================================
  // Load queue
  // ===========================================================================

  load_entry_t lq_mem [LQ_DEPTH];
  load_entry_t lq_new;
  load_entry_t lq_head;
  logic [1:0]  lq_rd_ptr;
  logic [1:0]  lq_wr_ptr;
  logic [2:0]  lq_used;
  logic [2:0]  lq_used_next;
  logic        lq_push;

  assign lq_push = dec_fill || dec_vec;

  assign lq_new.vec    = dec_vec;
  assign lq_new.bank   = dec_bank;
  assign lq_new.row    = in_data[57:53];
  assign lq_new.count  = in_data[52:48];
  assign lq_new.ticket = dots_decoded[dec_bank];

  for (genvar entry = 0; entry < LQ_DEPTH; entry++) begin : g_lq
    logic        write_entry;
    logic        clk_entry;
    load_entry_t entry_q;

    assign write_entry = lq_push && lq_wr_ptr == entry;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry_q <= lq_new;
    end

    assign lq_mem[entry] = entry_q;
  end

  assign lq_head       = lq_mem[lq_rd_ptr];
  assign lq_used_next = lq_used + 3'(lq_push) - 3'(lq_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lq_rd_ptr <= '0;
      lq_wr_ptr <= '0;
      lq_used   <= '0;
    end else begin
      lq_rd_ptr <= lq_rd_ptr + 2'(lq_pop);
      lq_wr_ptr <= lq_wr_ptr + 2'(lq_push);
      lq_used   <= lq_used_next;
    end
  end

  assign lq_valid = (lq_used != 0);
  assign lq_vec   = lq_head.vec;
  assign lq_bank  = lq_head.bank;
  assign lq_row   = lq_head.row;
  assign lq_count = lq_head.count;
  assign lq_go    = (dots_done[lq_head.bank] == lq_head.ticket);

  // ===========================================================================
  // Operation ready
  // ===========================================================================

  // The word in the port register and one more arriving at the next edge
  // must both find room, so one entry of each queue acts as the skid buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= ({1'b0, sq_used_next} + 4'(op_ready) < 4'(SQ_DEPTH))
               && ({1'b0, lq_used_next} + 4'(op_ready) < 4'(LQ_DEPTH));
    end
  end

  // ===========================================================================
  // Next row
  // ===========================================================================

  // A LOADVEC copy rides on the first row of the DOT behind it, or on an
  // empty frame when no DOT follows yet.
  logic        n_valid;
  logic        n_row;
  logic        n_copy;
  logic        n_first;
  logic [1:0]  n_bank;
  logic [4:0]  n_mrow;
  logic [3:0]  n_ticket;
  row_fields_t n_fields;

  logic [5:0]  wb_pending;
  logic [4:0]  row_index;
  logic        head_dot;
  logic        head_vec;
  logic        vec_go;
  logic        merge;
  logic        build;
  seq_entry_t  source;
  logic [4:0]  source_index;
  logic        source_last;
  logic        transfer;
  logic        clk_next;

  assign head_dot     = (sq_used != 0) && !sq_head.vec;
  assign head_vec     = (sq_used != 0) && sq_head.vec;
  assign vec_go       = head_vec && vec_full && (wb_pending == 0);
  assign merge        = vec_go && (sq_used >= 3'd2) && !sq_second.vec;
  assign build        = !n_valid && (head_dot || vec_go);
  assign source       = merge ? sq_second : sq_head;
  assign source_index = head_dot ? row_index : 5'd0;
  assign source_last  = (source_index == source.count);
  assign vec_claim    = build && head_vec;

  always_comb begin
    sq_pops = 2'd0;
    if (build && head_dot) begin
      sq_pops = source_last ? 2'd1 : 2'd0;
    end else if (build && merge) begin
      sq_pops = source_last ? 2'd2 : 2'd1;
    end else if (build) begin
      sq_pops = 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_valid   <= 1'b0;
      row_index <= '0;
    end else begin
      if (build) begin
        n_valid <= 1'b1;
      end else if (transfer) begin
        n_valid <= 1'b0;
      end
      if (build && (head_dot || merge)) begin
        row_index <= source_last ? 5'd0 : source_index + 5'd1;
      end
    end
  end

  clock_gate u_cg_next (
    .clk         (clk),
    .enable      (build),
    .test_enable (scan_en),
    .gated_clk   (clk_next)
  );

  always_ff @(posedge clk_next or negedge rst_n) begin
    if (!rst_n) begin
      n_row    <= 1'b0;
      n_copy   <= 1'b0;
      n_first  <= 1'b0;
      n_bank   <= '0;
      n_mrow   <= '0;
      n_ticket <= '0;
      n_fields <= '0;
    end else begin
      n_row            <= head_dot || merge;
      n_copy           <= head_vec;
      n_first          <= (source_index == 5'd0);
      n_bank           <= source.bank;
      n_mrow           <= source.row + source_index;
      n_ticket         <= source.ticket;
      n_fields.slot    <= source.slot + 9'(source_index);
      n_fields.restore <= source.restore;
      n_fields.save    <= source.save;
      n_fields.wb      <= source.wb;
      n_fields.wbidx   <= source.wbidx + source_index;
      n_fields.op_last <= source_last;
    end
  end

  // ===========================================================================
  // Row start checks
  // ===========================================================================

  logic [3:0]           credits;
  logic [8:0]           rec_slot [RECORDS];
  logic [4:0]           rec_wait [RECORDS];
  logic                 rec_ptr;
  logic                 b_active;
  logic [BEAT_BITS-1:0] b_beat;
  logic                 b_free;
  logic                 bank_ok;
  logic                 slot_ok;
  logic                 n_ready;

  assign b_free  = !b_active || (b_beat == LAST_BEAT);
  assign bank_ok = (fills_done[n_bank] == n_ticket);

  always_comb begin
    slot_ok = 1'b1;
    for (int record = 0; record < RECORDS; record++) begin
      if (rec_wait[record] != 0 && rec_slot[record] == n_fields.slot) begin
        slot_ok = 1'b0;
      end
    end
  end

  // bank and write-back order apply to the first row of a DOT
  assign n_ready = n_valid
                && (!n_row || !n_first || (bank_ok && wb_pending == 0))
                && (!n_row || n_fields.save || credits != 0)
                && (!n_row || !n_fields.restore || slot_ok);

  assign transfer = b_free && n_ready;

  // ===========================================================================
  // Row start accounting
  // ===========================================================================

  logic       take_credit;
  logic       wb_row;
  logic       save_row;
  logic       wb_start;
  logic       wb_end;
  logic [1:0] wb_ops;

  assign take_credit = transfer && n_row && !n_fields.save;
  assign wb_row      = transfer && n_row && n_fields.wb && !n_fields.save;
  assign save_row    = transfer && n_row && n_fields.save;
  assign wb_start    = transfer && n_row && n_first && n_fields.wb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits    <= 4'(CREDITS);
      wb_pending <= '0;
      wb_ops     <= '0;
    end else begin
      credits    <= credits - 4'(take_credit) + 4'(res_taken);
      wb_pending <= wb_pending + 6'(wb_row) - 6'(wb_landed);
      wb_ops     <= wb_ops + 2'(wb_start) - 2'(wb_end);
    end
  end

  // the write-back buffer drains once the DOT has made its last read
  assign wb_hold = (wb_ops != 0);

  // save records, the oldest is replaced
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ptr <= 1'b0;
      for (int record = 0; record < RECORDS; record++) begin
        rec_slot[record] <= '0;
        rec_wait[record] <= '0;
      end
    end else begin
      rec_ptr <= rec_ptr ^ save_row;
      for (int record = 0; record < RECORDS; record++) begin
        if (save_row && rec_ptr == 1'(record)) begin
          rec_slot[record] <= n_fields.slot;
          rec_wait[record] <= 5'(SLOT_WAIT);
        end else if (rec_wait[record] != 0) begin
          rec_wait[record] <= rec_wait[record] - 5'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Beat generator, cycle -1
  // ===========================================================================

  logic        b_row;
  logic        b_copy;
  logic [1:0]  b_bank;
  logic [4:0]  b_mrow;
  row_fields_t b_fields;
  logic        clk_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_active <= 1'b0;
      b_beat   <= '0;
    end else if (transfer) begin
      b_active <= 1'b1;
      b_beat   <= '0;
    end else if (b_active) begin
      b_active <= (b_beat != LAST_BEAT);
      b_beat   <= b_beat + 1'b1;
    end
  end

  clock_gate u_cg_frame (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      b_row    <= 1'b0;
      b_copy   <= 1'b0;
      b_bank   <= '0;
      b_mrow   <= '0;
      b_fields <= '0;
    end else begin
      b_row    <= n_row;
      b_copy   <= n_copy;
      b_bank   <= n_bank;
      b_mrow   <= n_mrow;
      b_fields <= n_fields;
    end
  end

  assign bank_rd_valid = b_active && b_row;
  assign bank_rd_bank  = b_bank;
  assign bank_rd_row   = b_mrow;
  assign bank_rd_beat  = b_beat;

  // last read of a DOT, a later FILL of the bank may write from now on
  assign dot_retire  = b_active && b_row && b_fields.op_last && (b_beat == LAST_BEAT);
  assign retire_bank = b_bank;

  // ===========================================================================
  // Beat pipeline, cycles 0 to 2
  // ===========================================================================

  logic                 s0_valid;
  logic                 s0_copy;
  logic                 s0_first;
  logic                 s0_last;
  logic [BEAT_BITS-1:0] s0_beat;
  row_fields_t          s0_fields;
  logic                 s1_valid;
  logic                 s1_first;
  logic                 s1_last;
  row_fields_t          s1_fields;
  row_fields_t          s2_fields;
  logic                 clk_s0;
  logic                 clk_s1;
  logic                 clk_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      s0_copy    <= 1'b0;
      s0_first   <= 1'b0;
      s0_last    <= 1'b0;
      s0_beat    <= '0;
      s1_valid   <= 1'b0;
      s1_first   <= 1'b0;
      s1_last    <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      s0_valid   <= b_active && b_row;
      s0_copy    <= b_active && b_copy && (5'(b_beat) < 5'd8);
      s0_first   <= (b_beat == '0);
      s0_last    <= (b_beat == LAST_BEAT);
      s0_beat    <= b_beat;
      s1_valid   <= s0_valid;
      s1_first   <= s0_first;
      s1_last    <= s0_last;
      beat_valid <= s1_valid;
      beat_first <= s1_first;
      beat_last  <= s1_last;
    end
  end

  // row fields move with the first beat of each row
  clock_gate u_cg_s0 (
    .clk         (clk),
    .enable      (b_active && b_row && b_beat == '0),
    .test_enable (scan_en),
    .gated_clk   (clk_s0)
  );

  clock_gate u_cg_s1 (
    .clk         (clk),
    .enable      (s0_valid && s0_first),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  clock_gate u_cg_s2 (
    .clk         (clk),
    .enable      (s1_valid && s1_first),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s0 or negedge rst_n) begin
    if (!rst_n) begin
      s0_fields <= '0;
    end else begin
      s0_fields <= b_fields;
    end
  end

  always_ff @(posedge clk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_fields <= '0;
    end else begin
      s1_fields <= s0_fields;
    end
  end

  always_ff @(posedge clk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      s2_fields <= '0;
    end else begin
      s2_fields <= s1_fields;
    end
  end

  assign rf_rd_valid = s0_valid;
  assign rf_rd_beat  = s0_beat;
  assign copy_req    = s0_copy;
  assign copy_group  = s0_beat[2:0];

  assign row_slot    = s2_fields.slot;
  assign row_restore = s2_fields.restore;
  assign row_save    = s2_fields.save;
  assign row_wb      = s2_fields.wb;
  assign row_wbidx   = s2_fields.wbidx;

  // last register-file read of a DOT with write-back
  assign wb_end = s1_valid && s1_last && s1_fields.op_last && s1_fields.wb;

  // ===========================================================================
  // Idle
  // ===========================================================================

  assign idle = !in_valid
             && (sq_used == 0)
             && (lq_used == 0)
             && !n_valid
             && !b_active
             && !s0_valid
             && !s0_copy
             && !s1_valid
             && !beat_valid
             && (wb_pending == 0)
             && (wb_ops == 0);

endmodule
