// Port reset sequencer turning a link enable bit into the port's resets.
module port_reset (
  input  logic clk,            // core clock, ungated
  input  logic rst_n,          // core chip reset
  input  logic test_mode,      // core_rst_n follows rst_n in test mode
  input  logic enable,
  input  logic flush_done,
  output logic core_rst_n,
  output logic flush,
  output logic link_rst_req,
  input  logic link_rst_ack
);

endmodule
