// Input queue of one port: packer, SRAM pointers, head register and credit.
module buf_ctrl
  import lamoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PORT RESET
  input  logic        flush,
  output logic        flush_done,

  // CONFIGURATION
  input  logic        random_en,             // this input's bit

  // QUEUE WRITES FROM HDR_UNIT
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic [6:0]  word_addr,
  input  logic        push_valid,
  input  logic [8:0]  push_tok,

  // CREDIT EVENTS FROM HDR_UNIT
  input  logic        credit_used,
  input  logic        link_start,
  input  logic        link_stop,

  // ROUTE WRITES FROM HDR_UNIT
  input  logic        route_valid,
  input  logic [6:0]  route_addr,
  input  logic [31:0] route_data,
  input  logic [31:0] route_mask,
  output logic        route_take,

  // READ BACK FOR HDR_UNIT
  input  logic        back_req,
  input  logic [6:0]  back_addr,
  output logic        back_take,
  output logic        back_valid,
  output logic [31:0] back_data,

  input  logic        hdr_busy,

  // CREDIT AND LINK STATUS
  output logic        fct_req,
  output logic        link_up,
  output logic        ev_link_error,

  // ARBITRATION AND CROSSBAR
  output logic        req_valid,
  output logic [4:0]  req_port,
  input  logic        grant,
  input  logic        ready,
  output logic        tok_valid,
  output logic [8:0]  tok,

  // SRAM PORTS THROUGH BUF_GROUP
  output logic        wr_req,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [31:0] wr_mask,
  input  logic        wr_take,               // the group takes the write this cycle
  output logic        rd_req,
  output logic [6:0]  rd_addr,
  input  logic        rd_take,               // the group takes the read this cycle
  input  logic        rd_valid,              // read data for this port
  input  logic [31:0] rd_data,

  // CLOCK GATE
  output logic        in_busy
);

endmodule
