// Link transmitter of one port with its serializer, credit counter and pad flop.
module link_tx (
  input  logic       clk,          // link clock, ungated
  input  logic       rst_n,        // link-side reset of the port
  input  logic       test_en,      // scan_en, test enable of the clock gate
  output logic       link_out,     // data pad, driven straight from the flop that ends scan chain k

  // FROM AND TO LINK_RX OF THE SAME PORT
  input  logic [1:0] link_state,   // 0 DISABLED, 1 HIGH, 2 STARTED, 3 RUN
  input  logic       fct_rcvd,     // pulse: an FCT arrived, eight more credits
  output logic       fct_sent,     // pulse: an FCT was started
  output logic [5:0] tx_credit,    // credits held, 0 to 56

  // FROM OUT_CTRL, CORE DOMAIN
  input  logic [2:0] fct_gray,     // Gray count of FCT requests
  input  logic       tx_wake,      // registered, transmit FIFO not empty

  // TRANSMIT FIFO READ SIDE, INSIDE OUT_CTRL
  output logic       tx_rd_clk,    // gated link clock of this transmitter
  output logic       tx_rd_en,
  input  logic       tx_rd_valid,
  input  logic [8:0] tx_rd_tok
);

endmodule
