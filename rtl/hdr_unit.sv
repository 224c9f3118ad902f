// Header capture, random header and route search for one input.
module hdr_unit
  import lamoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                 // core_rst_n of the port

  // RECEIVE FIFO
  input  logic        rx_valid,
  input  logic [8:0]  rx_tok,
  output logic        rx_pop,

  // CONFIGURATION
  input  logic [31:0] link_enable,
  input  logic [31:0] terminal,
  input  logic        random_en,             // this input's bit
  input  logic        hdr_two_byte,
  input  logic        cfg_changed,

  // LOOKUP ENGINE
  output logic        search_req,            // held until search_ack
  output logic        search_draw,           // 1: draw a random header and search it
  output logic [15:0] search_header,
  input  logic        search_ack,            // the engine took the request
  input  logic        search_done,           // result of the taken request
  input  logic [4:0]  result_port,
  input  logic        result_discard,
  input  logic        result_invalid,
  input  logic [15:0] result_header,         // header searched (the draw)

  // QUEUE WRITES TO BUF_CTRL
  output logic        word_valid,            // append a packet word
  output logic [31:0] word_data,
  input  logic [6:0]  word_addr,             // address the appended packet word takes
  output logic        push_valid,            // append a payload token
  output logic [8:0]  push_tok,

  // CREDIT EVENTS TO BUF_CTRL
  output logic        credit_used,           // a credited token left the FIFO
  output logic        link_start,            // TOK_LINK_UP left the FIFO
  output logic        link_stop,             // TOK_LINK_DOWN left the FIFO

  // ROUTE WRITES TO BUF_CTRL
  output logic        route_valid,           // held until route_take
  output logic [6:0]  route_addr,
  output logic [31:0] route_data,
  output logic [31:0] route_mask,
  input  logic        route_take,

  // READ BACK THROUGH BUF_CTRL
  output logic        back_req,              // held until back_take
  output logic [6:0]  back_addr,
  input  logic        back_take,
  input  logic        back_valid,
  input  logic [31:0] back_data,

  // STATUS
  output logic        hdr_busy,
  output logic        ev_drop
);

endmodule
