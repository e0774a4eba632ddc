// -----------------------------------------------------------------------------
// operand_banks.sv
// Operand SRAM banks, write path and read mux
// -----------------------------------------------------------------------------

module operand_banks #(
  parameter  int LANES     = 4,
  localparam int BEAT_BITS = (LANES == 4) ? 3 : 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // read, cycle -1
  input  logic                 rd_valid,
  input  logic [1:0]           rd_bank,
  input  logic [4:0]           rd_row,
  input  logic [BEAT_BITS-1:0] rd_beat,

  // fill write
  input  logic                 wr_valid,
  input  logic [1:0]           wr_bank,
  input  logic [7:0]           wr_addr,
  input  logic [127:0]         wr_data,

  // operand A, loaded at the end of cycle 1
  output logic [LANES*32-1:0]  opa
);

  // ===========================================================================
  // Bank port registers, cycle 0
  // ===========================================================================

  // With two lanes a beat takes half of the SRAM row, beat[0] picks the half.
  logic [7:0]   rd_addr;
  logic [3:0]   rd_hit;
  logic [3:0]   wr_hit;
  logic [3:0]   ce_q;
  logic [3:0]   we_q;
  logic [7:0]   addr_q  [4];
  logic [127:0] wdata_q [4];
  logic [127:0] rdata   [4];

  assign rd_addr = {rd_row, rd_beat[BEAT_BITS-1 -: 3]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rd_hit[bank] = rd_valid && rd_bank == 2'(bank);
      wr_hit[bank] = wr_valid && wr_bank == 2'(bank);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= rd_hit | wr_hit;
      we_q <= wr_hit;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    logic         access_bank;
    logic         write_bank;
    logic         clk_addr;
    logic         clk_wdata;
    logic [7:0]   addr_bank;
    logic [127:0] wdata_bank;

    assign access_bank = rd_hit[bank] || wr_hit[bank];
    assign write_bank  = wr_hit[bank];

    clock_gate u_cg_addr (
      .clk         (clk),
      .enable      (access_bank),
      .test_enable (scan_en),
      .gated_clk   (clk_addr)
    );

    clock_gate u_cg_wdata (
      .clk         (clk),
      .enable      (write_bank),
      .test_enable (scan_en),
      .gated_clk   (clk_wdata)
    );

    always_ff @(posedge clk_addr) begin
      addr_bank <= write_bank ? wr_addr : rd_addr;
    end

    always_ff @(posedge clk_wdata) begin
      wdata_bank <= wr_data;
    end

    assign addr_q[bank]  = addr_bank;
    assign wdata_q[bank] = wdata_bank;
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  sram_256x128 u_obank0 (
    .clk   (clk),
    .ce    (ce_q[0]),
    .we    (we_q[0]),
    .addr  (addr_q[0]),
    .wdata (wdata_q[0]),
    .rdata (rdata[0])
  );

  sram_256x128 u_obank1 (
    .clk   (clk),
    .ce    (ce_q[1]),
    .we    (we_q[1]),
    .addr  (addr_q[1]),
    .wdata (wdata_q[1]),
    .rdata (rdata[1])
  );

  sram_256x128 u_obank2 (
    .clk   (clk),
    .ce    (ce_q[2]),
    .we    (we_q[2]),
    .addr  (addr_q[2]),
    .wdata (wdata_q[2]),
    .rdata (rdata[2])
  );

  sram_256x128 u_obank3 (
    .clk   (clk),
    .ce    (ce_q[3]),
    .we    (we_q[3]),
    .addr  (addr_q[3]),
    .wdata (wdata_q[3]),
    .rdata (rdata[3])
  );

  // ===========================================================================
  // Read mux into operand A, cycle 1
  // ===========================================================================

  logic         valid_s0;
  logic         valid_s1;
  logic [1:0]   bank_s0;
  logic [1:0]   bank_s1;
  logic         half_s0;
  logic         half_s1;
  logic [127:0] bank_word;
  logic         clk_opa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s0 <= 1'b0;
      valid_s1 <= 1'b0;
      bank_s0  <= '0;
      bank_s1  <= '0;
      half_s0  <= 1'b0;
      half_s1  <= 1'b0;
    end else begin
      valid_s0 <= rd_valid;
      valid_s1 <= valid_s0;
      bank_s0  <= rd_bank;
      bank_s1  <= bank_s0;
      half_s0  <= rd_beat[0];
      half_s1  <= half_s0;
    end
  end

  assign bank_word = rdata[bank_s1];

  clock_gate u_cg_opa (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_opa)
  );

  if (LANES == 4) begin : g_full_row
    always_ff @(posedge clk_opa) begin
      opa <= bank_word;
    end
  end else begin : g_half_row
    always_ff @(posedge clk_opa) begin
      opa <= half_s1 ? bank_word[127:64] : bank_word[63:0];
    end
  end

endmodule
