// Clock-crossing token FIFO with Gray pointers and writer-clocked storage.
module cdc_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH = lamoni_pkg::FIFO_DEPTH,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  // WRITE SIDE
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_en,      // ignored while wr_free is 0
  input  logic [WIDTH-1:0]   wr_data,
  output logic [COUNT_W-1:0] wr_free,    // free entries seen by the writer, never too many

  // READ SIDE
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  input  logic               rd_en,      // pop the head entry; ignored while rd_valid is 0
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data
);

endmodule
