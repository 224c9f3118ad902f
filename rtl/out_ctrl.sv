// Output control of one port, holding the transmit FIFO that link_tx reads.
module out_ctrl #(
  parameter int DEPTH = lamoni_pkg::FIFO_DEPTH
) (
  input  logic       clk,            // output-side core clock of the port
  input  logic       rst_n,          // core chip reset, so a discard survives a port reset
  input  logic       fct_clk,        // input-side core clock of the port, which issues fct_req
  input  logic       fifo_rst_n,     // core_rst_n of the port: FIFO write side and FCT count

  // FROM THE CROSSBAR
  input  logic       xo_valid,
  input  logic [8:0] xo_tok,
  output logic       out_ready,

  // FCT REQUESTS
  input  logic       fct_req,
  output logic [2:0] fct_gray,

  // PORT STATE
  input  logic       link_up,
  input  logic       flush,
  output logic       discard_event,
  output logic       out_busy,       // keeps the output-side core clock running
  output logic       tx_wake,        // registered, transmit FIFO not empty, to link_tx

  // TRANSMIT FIFO READ SIDE, TO LINK_TX
  input  logic       tx_rd_clk,      // gated link clock from link_tx
  input  logic       tx_rd_rst_n,    // link-side reset of the port
  input  logic       tx_rd_en,
  output logic       tx_rd_valid,
  output logic [8:0] tx_rd_tok
);

endmodule
