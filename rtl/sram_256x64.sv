// ----------------------------------------------------------------------
// sram_256x64.sv
// 256x64 single-port SRAM with registered read data
// ----------------------------------------------------------------------

module sram_256x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic [63:0] read_data_reg;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read || write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // The macro output holds until the next read, so the register loads
  // every cycle. An enable mux here would sit in the access-time path.
  always_ff @(posedge clk) begin
    read_data_reg <= macro_data;
  end

  assign read_data = read_data_reg;

endmodule
