// Link receiver of one port with its pad sampler, link state machine and receive FIFO.
// The link state machine of the port lives here, and link_tx follows link_state.
module link_rx #(
  parameter int DEPTH = lamoni_pkg::FIFO_DEPTH
) (
  input  logic       clk,          // link clock, ungated
  input  logic       rst_n,        // link-side reset of the port
  input  logic       test_en,      // scan_en, test enable of the clock gate
  input  logic       link_in,      // data pad; its sampling flop starts scan chain k

  // RECEIVE FIFO, CORE SIDE
  input  logic       core_clk,     // input-side core clock of the port
  input  logic       core_rst_n,   // core-side reset of the port
  output logic       rx_valid,
  output logic [8:0] rx_tok,
  input  logic       rx_pop,

  // STATUS
  output logic       rx_awake,     // registered, not quiet and not disabled
  output logic       link_run,     // registered RUN, synchronized into the core as link_up

  // TO AND FROM LINK_TX OF THE SAME PORT
  output logic [1:0] link_state,   // 0 DISABLED, 1 HIGH, 2 STARTED, 3 RUN
  output logic       fct_rcvd,     // pulse: an FCT arrived, eight more credits
  input  logic       fct_sent,     // pulse: link_tx started an FCT
  input  logic [5:0] tx_credit     // credits held by link_tx, for the 56 limit
);

endmodule
