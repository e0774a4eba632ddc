// -----------------------------------------------------------------------------
// latency_tb.sv
// Row latency from the last operand read to res_valid
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module latency_tb;

  localparam int          TIMEOUT  = 400;
  localparam logic [31:0] ONE      = 32'h3f80_0000;
  localparam int          SLOT     = 20;
  localparam logic [31:0] RESTORED = 32'h42c0_0000;
  localparam logic [2:0]  SAVE     = 3'b010;
  localparam logic [2:0]  RESTORE  = 3'b100;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  wire          ld_ready;
  logic [127:0] ld_data = '0;
  logic         op_valid = 1'b0;
  wire          op_ready;
  logic [63:0]  op_data = '0;
  wire          res_valid;
  wire  [47:0]  res_data;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  int cycle = 0;
  int starts [$];
  int results = 0;
  int worst = 0;
  int save_read = -1;
  int restores_queued [$];

  always #500 clk = ~clk;
  always #2500 cfg_clk = ~cfg_clk;

  dpu u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_data   (ld_data),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_data   (op_data),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (1'b0),
    .cfg_ack   (cfg_ack),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Probe
  // ===========================================================================

  // Cycle 0 of the first and the last beat of a row, when its bank and
  // register-file read addresses are registered. Rows that save give no result.
  wire       first_read  = u_dut.u_op_queue.s0_valid && u_dut.u_op_queue.s0_first;
  wire       last_read   = u_dut.u_op_queue.s0_valid && u_dut.u_op_queue.s0_last;
  wire       row_save    = u_dut.u_op_queue.s0_fields.save;
  wire       row_restore = u_dut.u_op_queue.s0_fields.restore;
  wire [8:0] row_slot    = u_dut.u_op_queue.s0_fields.slot;

  // res_ready is held high, so every cycle with res_valid carries a new result.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (last_read && !row_save) begin
      starts.push_back(cycle);
    end
    if (res_valid) begin
      if (starts.size() == 0) begin
        $display("result without a row at cycle %0d", cycle);
        $finish;
      end
      results <= results + 1;
      worst <= (cycle - starts[0] > worst) ? cycle - starts[0] : worst;
      $display("row read at cycle %0d, res_valid at cycle %0d, latency %0d, value %h",
               starts[0], cycle, cycle - starts[0], res_data[31:0]);
      void'(starts.pop_front());
      if (res_data[47:39] == 9'(SLOT)) begin
        $display("restored value %h, expected %h", res_data[31:0], RESTORED);
      end
    end
  end

  // Save to restore spacing on SLOT
  always @(posedge clk) begin
    if (op_valid && op_ready && op_data[63:60] == 4'h1 && op_data[47:39] == 9'(SLOT)
        && op_data[38]) begin
      restores_queued.push_back(cycle);
    end
    if (last_read && row_save && row_slot == 9'(SLOT)) begin
      save_read <= cycle;
    end
    if (first_read && row_restore && row_slot == 9'(SLOT)) begin
      if (save_read < 0 || restores_queued.size() == 0) begin
        $display("restore of slot %0d without a save or an operation", SLOT);
        $finish;
      end
      $display("slot %0d: save's last read at cycle %0d, restore queued at cycle %0d, first read at cycle %0d, spacing %0d",
               SLOT, save_read, restores_queued[0], cycle, cycle - save_read);
      void'(restores_queued.pop_front());
    end
  end

  // ===========================================================================
  // Port tasks
  // ===========================================================================

  task automatic send_op(logic [63:0] word);
    @(negedge clk);
    op_valid = 1'b1;
    op_data  = word;
    do @(posedge clk); while (!op_ready);
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic send_load(int words);
    @(negedge clk);
    ld_valid = 1'b1;
    ld_data  = {4{ONE}};
    for (int word = 0; word < words; word++) begin
      do @(posedge clk); while (!ld_ready);
    end
    @(negedge clk);
    ld_valid = 1'b0;
  endtask

  function automatic logic [63:0] dot(int row, int count, int slot, logic [2:0] flags = 3'b000);
    return {4'h1, 2'd0, 5'(row), 5'(count), 9'(slot), flags, 5'd0, 31'd0};
  endfunction

  task automatic wait_results(int total);
    int waited = 0;
    while (results < total) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("timeout with %0d of %0d results", results, total);
        $finish;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    repeat (8) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // four matrix rows in bank 0 and the vector, all ones
    fork
      begin
        send_op({4'h2, 2'd0, 5'd0, 5'd3, 48'd0});
        send_op({4'h3, 60'd0});
      end
      send_load(8 * 4 + 8);
    join
    repeat (40) @(posedge clk);

    // single rows, one at a time
    send_op(dot(0, 0, 0));
    wait_results(1);
    send_op(dot(1, 0, 1));
    wait_results(2);

    // back-to-back rows of one DOT, then two DOTs queued together
    send_op(dot(0, 3, 2));
    wait_results(6);
    send_op(dot(2, 0, 6));
    send_op(dot(0, 1, 7));
    wait_results(9);

    // Three rows of ones on one slot, queued together, so that each restore
    // waits only for the op queue's slot rule: 32.0 saved, 64.0 saved, 96.0
    send_op(dot(0, 0, SLOT, SAVE));
    send_op(dot(1, 0, SLOT, RESTORE | SAVE));
    send_op(dot(2, 0, SLOT, RESTORE));
    wait_results(10);

    if (starts.size() != 0) begin
      $display("%0d rows without a result", starts.size());
      $finish;
    end
    $display("rows %0d", results);
    $display("latency_cycles %0d", worst);
    $finish;
  end

endmodule
