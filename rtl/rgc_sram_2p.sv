// 256x32 two-port table SRAM: port A reads, port B writes, BIST on both
module rgc_sram_2p (
  input  logic        clk,

  // functional read
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  // functional write
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // BIST
  input  logic        bist_enable,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  output logic [31:0] bist_b_dout
);

  // Both clock pins of each port share the one ungated net, as the BIST
  // enable switches the macro's internal clock mux.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(read_enable),
    .A_ADDR(read_addr),
    .A_DIN(32'h0),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_a_men),
    .A_BIST_WEN(bist_a_wen),
    .A_BIST_REN(bist_a_ren),
    .A_BIST_ADDR(bist_a_addr),
    .A_BIST_DIN(bist_a_din),
    .A_BIST_BM(32'hffffffff),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(write_enable),
    .B_REN(1'b0),
    .B_ADDR(write_addr),
    .B_DIN(write_data),
    .B_DLY(1'b1),
    .B_DOUT(bist_b_dout),
    .B_BM(32'hffffffff),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_b_men),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_b_ren),
    .B_BIST_ADDR(bist_b_addr),
    .B_BIST_DIN(32'h0),
    .B_BIST_BM(32'hffffffff)
  );

endmodule
