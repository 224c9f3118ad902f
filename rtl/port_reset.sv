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

  // The link side is expected as a reset_sync on clk_link whose rst_n input is
  // low while rst_n is low or link_rst_req is high, so it asserts at once and
  // releases two link edges after the request falls. link_rst_ack is that
  // reset, asserted high, through sync_2ff on clk_core.
  localparam int HOLD_CYCLES = 12;   // core cycles in reset, so the link side sees at least 4 link cycles

  typedef enum logic [1:0] {
    S_RUN     = 2'd0,
    S_REQUEST = 2'd1,
    S_RESET   = 2'd2,
    S_RELEASE = 2'd3
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [3:0] hold_q;
  logic       hold_done;

  assign hold_done = (hold_q == 4'(HOLD_CYCLES));

  always_comb begin
    state_next = state_q;
    case (state_q)
      S_RUN:     if (!enable) state_next = S_REQUEST;
      S_REQUEST: if (link_rst_ack) state_next = S_RESET;
      S_RESET:   if (enable && flush_done && link_rst_ack && hold_done) state_next = S_RELEASE;
      default:   if (!link_rst_ack) state_next = S_RUN;
    endcase
  end

  logic flush_q;
  logic request_q;
  logic core_rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= S_RESET;
      hold_q     <= '0;
      flush_q    <= 1'b1;
      request_q  <= 1'b1;
      core_rst_q <= 1'b0;
    end else begin
      state_q    <= state_next;
      flush_q    <= !enable || (state_next == S_REQUEST) || (state_next == S_RESET);
      request_q  <= (state_next == S_REQUEST) || (state_next == S_RESET);
      core_rst_q <= (state_next != S_RESET);
      if (state_next != S_RESET) begin
        hold_q <= '0;
      end else if (!hold_done) begin
        hold_q <= hold_q + 4'd1;
      end
    end
  end

  assign flush        = flush_q;
  assign link_rst_req = request_q;
  assign core_rst_n   = test_mode ? rst_n : core_rst_q;

endmodule
