// -----------------------------------------------------------------------------
// psum_store.sv
// Partial-sum banks with save and restore paths
// -----------------------------------------------------------------------------

module psum_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_req,
  input  logic [8:0]  read_slot,
  input  logic        read_take,
  input  logic        read_bank,
  output logic [5:0]  restored_exp,
  input  logic        start_load,
  input  logic        start_restore,
  input  logic [5:0]  start_steps,
  output logic [81:0] start_value,
  output logic [2:0]  start_flags,
  output logic [7:0]  start_mant,
  output logic [6:0]  start_exp,
  input  logic        save_req,
  input  logic [8:0]  save_slot,
  input  logic [81:0] acc_value,
  input  logic [5:0]  acc_exp,
  input  logic [2:0]  acc_flags,
  input  logic [7:0]  estimate_mant,
  input  logic [6:0]  estimate_exp,
  output logic        save_busy
);

  // ===========================================================================
  // Save register, cycle 10 of the last beat
  // ===========================================================================

  logic         acc_wide;
  logic [105:0] save_state;
  logic         clk_save;
  logic [105:0] save_data;
  logic [8:0]   save_slot_q;

  // values at or above 2^79 are saved one step up so that every saved state
  // is a valid start for the overflow rule
  assign acc_wide = (acc_value[81:79] != 3'b000) && (acc_value[81:79] != 3'b111);

  assign save_state[81:0]   = acc_wide ? {{16{acc_value[81]}}, acc_value[81:16]} : acc_value;
  assign save_state[87:82]  = acc_exp + {5'd0, acc_wide};
  assign save_state[90:88]  = acc_flags;
  assign save_state[98:91]  = estimate_mant;
  assign save_state[105:99] = estimate_exp;

  clock_gate u_cg_save (
    .clk         (clk),
    .enable      (save_req),
    .test_enable (scan_en),
    .gated_clk   (clk_save)
  );

  always_ff @(posedge clk_save) begin
    save_data   <= save_state;
    save_slot_q <= save_slot;
  end

  // ===========================================================================
  // Bank port registers
  // ===========================================================================

  logic       save_wait;
  logic       save_now;
  logic [8:0] write_slot;
  logic [1:0] bank_read;
  logic [1:0] bank_write;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [7:0] bank_addr [2];

  // A restore read wins the port. The save then waits one cycle in its
  // register, and restores are at least a row apart, so it never waits twice.
  assign save_now   = save_req | save_wait;
  assign write_slot = save_req ? save_slot : save_slot_q;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank]  = read_req && (read_slot[0] == bank[0]);
      bank_write[bank] = save_now && (write_slot[0] == bank[0]) && !bank_read[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ce   <= 2'b00;
      bank_we   <= 2'b00;
      save_wait <= 1'b0;
    end else begin
      bank_ce   <= bank_read | bank_write;
      bank_we   <= bank_write;
      save_wait <= save_now && bank_read[write_slot[0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_addr[bank] <= bank_read[bank] ? read_slot[8:1] : write_slot[8:1];
    end
  end

  assign save_busy = save_wait | (|bank_we);

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [2];

  assign bank_wdata = {22'd0, save_data};

  sram_256x128 u_pbank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_pbank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // ===========================================================================
  // Restore register, cycle 5 of the first beat
  // ===========================================================================

  logic         clk_restore;
  logic [105:0] restore_data;

  clock_gate u_cg_restore (
    .clk         (clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (clk_restore)
  );

  always_ff @(posedge clk_restore) begin
    restore_data <= bank_rdata[read_bank][105:0];
  end

  assign restored_exp = restore_data[87:82];

  // ===========================================================================
  // Restore aligner, cycle 7 of the first beat
  // ===========================================================================

  logic [81:0] restore_value;
  logic        restore_sign;
  logic [81:0] aligned_value;

  assign restore_value = restore_data[81:0];
  assign restore_sign  = restore_value[81];

  always_comb begin
    case (start_steps)
      6'd0:    aligned_value = restore_value;
      6'd1:    aligned_value = {{16{restore_sign}}, restore_value[81:16]};
      6'd2:    aligned_value = {{32{restore_sign}}, restore_value[81:32]};
      6'd3:    aligned_value = {{48{restore_sign}}, restore_value[81:48]};
      6'd4:    aligned_value = {{64{restore_sign}}, restore_value[81:64]};
      6'd5:    aligned_value = {{80{restore_sign}}, restore_value[81:80]};
      default: aligned_value = {82{restore_sign}};
    endcase
  end

  logic clk_start;

  clock_gate u_cg_start (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (clk_start)
  );

  always_ff @(posedge clk_start) begin
    if (start_restore) begin
      start_value <= aligned_value;
      start_flags <= restore_data[90:88];
      start_mant  <= restore_data[98:91];
      start_exp   <= restore_data[105:99];
    end else begin
      start_value <= 82'd0;
      start_flags <= 3'd0;
      start_mant  <= 8'd0;
      start_exp   <= 7'd0;
    end
  end

endmodule
