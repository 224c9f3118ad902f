// Buffer SRAM of four inputs with its port scheduling.
module buf_group (
  input  logic             clk,
  input  logic             rst_n,

  // WRITE PORT A
  input  logic [3:0]       wr_req,
  input  logic [3:0][6:0]  wr_addr,
  input  logic [3:0][31:0] wr_data,
  input  logic [3:0][31:0] wr_mask,
  output logic [3:0]       wr_take,

  // READ PORT B
  input  logic [3:0]       rd_req,
  input  logic [3:0][6:0]  rd_addr,
  output logic [3:0]       rd_take,
  output logic [3:0]       rd_valid,
  output logic [31:0]      rd_data,          // shared by the four inputs

  // BIST
  input  logic             bist_active,
  input  logic             bist_clear,
  input  logic             bist_sel_1p,
  input  logic             bist_wr,
  input  logic             bist_rd,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  output logic             bist_fail
);

endmodule
