// -----------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of kit SRAM macro for project simulations
// -----------------------------------------------------------------------------

// The kit model ORs write data into the stored word and drives X on reads
// with ce_in low. This model writes plainly and holds rd_out instead, which
// is how the design uses the macro. A read of the address being written
// returns the old word.

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
