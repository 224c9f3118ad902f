// Wrapper of the single-port 64x64 table SRAM with its BIST compare.
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata,

  // BIST
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_sel_1p,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

endmodule
