// Wrapper of the two-port 512x32 buffer SRAM with its BIST compare.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  // PORT A WRITES
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,

  // PORT B READS
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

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
