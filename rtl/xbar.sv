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
  output logic [NPORTS-1:0][TOK_W-1:0]   xo_tok
);

  // READY OF THE HELD OUTPUT
  always_comb begin
    for (int i = 0; i < NPORTS; i++) begin
      ready[i] = grant[i] & out_ready[grant_port[i]];
    end
  end

  // OUTPUT REGISTERS
  for (genvar k = 0; k < NPORTS; k++) begin : g_output
    logic             valid_next;
    logic [TOK_W-1:0] tok_next;

    assign valid_next = lock_valid[k] & tok_valid[lock_input[k]];
    assign tok_next   = tok[lock_input[k]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xo_valid[k] <= 1'b0;
      end
      else begin
        xo_valid[k] <= valid_next;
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
