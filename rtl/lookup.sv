// Route search engine of sixteen inputs with its table and random draws.
module lookup (
  input  logic              clk,
  input  logic              rst_n,

  // SEARCH REQUESTS FROM HDR_UNIT
  input  logic [15:0]       search_req,
  input  logic [15:0]       search_draw,
  input  logic [15:0][15:0] search_header,
  output logic [15:0]       search_ack,
  output logic [15:0]       search_done,
  output logic [4:0]        result_port,     // shared by the sixteen inputs
  output logic              result_discard,
  output logic              result_invalid,
  output logic [15:0]       result_header,

  // CONFIGURATION
  input  logic              hdr_two_byte,
  input  logic [15:0]       random_lo,
  input  logic [15:0]       random_hi,

  // TABLE ACCESS FROM REGFILE
  input  logic              tbl_req,
  input  logic              tbl_we,
  input  logic [5:0]        tbl_addr,
  input  logic [21:0]       tbl_wdata,
  output logic              tbl_ack,
  output logic [21:0]       tbl_rdata,

  // BIST
  input  logic              bist_active,
  input  logic              bist_clear,
  input  logic              bist_sel_1p,
  input  logic              bist_wr,
  input  logic              bist_rd,
  input  logic [8:0]        bist_addr,
  input  logic              bist_data,
  output logic              bist_fail,

  // CLOCK GATE
  output logic              busy             // a search, draw or table access is pending
);

endmodule
