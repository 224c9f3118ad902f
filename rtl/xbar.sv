// Crossbar of 9-bit tokens, 32 inputs by 32 outputs, with registered outputs.
module xbar
  import lamoni_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // INPUT SIDE
  input  logic [NPORTS-1:0]              tok_valid,
  input  logic [NPORTS-1:0][TOK_W-1:0]   tok,
  output logic [NPORTS-1:0]              ready,

  // LOCK STATE FROM OUT_ARB
  input  logic [NPORTS-1:0]              lock_valid,
  input  logic [NPORTS-1:0][PORT_W-1:0]  lock_input,
  input  logic [NPORTS-1:0]              grant,
  input  logic [NPORTS-1:0][PORT_W-1:0]  grant_port,

  // OUTPUT SIDE
  input  logic [NPORTS-1:0]              out_ready,
  output logic [NPORTS-1:0]              xo_valid,
  output logic [NPORTS-1:0][TOK_W-1:0]   xo_tok,
  output logic [NPORTS-1:0]              xo_end        // xo_tok is EOP, EOM or EEP
);

  // READY OF THE HELD OUTPUT
  always_comb begin
    for (int i = 0; i < NPORTS; i++) begin
      ready[i] = grant[i] & out_ready[grant_port[i]];
    end
  end

  // OUTPUT REGISTERS
  // The end flag is decoded before the register, so that the release of the
  // lock in out_arb starts from a flop and stays out of the arbiter's loop.
  for (genvar k = 0; k < NPORTS; k++) begin : g_output
    logic             valid_next;
    logic [TOK_W-1:0] tok_next;
    logic             end_next;

    assign valid_next = lock_valid[k] & tok_valid[lock_input[k]];
    assign tok_next   = tok[lock_input[k]];
    assign end_next   = valid_next & tok_next[8] & (tok_next[7:2] == 6'd0) & ~(tok_next[1] & tok_next[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xo_valid[k] <= 1'b0;
        xo_end[k]   <= 1'b0;
      end
      else begin
        xo_valid[k] <= valid_next;
        xo_end[k]   <= end_next;
      end
    end

    // The token register loads only with a token, so that idle outputs
    // toggle nothing.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xo_tok[k] <= '0;
      end
      else if (valid_next) begin
        xo_tok[k] <= tok_next;
      end
    end
  end

endmodule
