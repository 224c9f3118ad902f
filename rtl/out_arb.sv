// Round-robin arbiters of the 32 outputs with wormhole lock.
module out_arb
  import lamoni_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // REQUESTS FROM BUF_CTRL
  input  logic [NPORTS-1:0]              req_valid,
  input  logic [NPORTS-1:0][PORT_W-1:0]  req_port,
  output logic [NPORTS-1:0]              grant,
  output logic [NPORTS-1:0][PORT_W-1:0]  grant_port,   // output held by each input

  // CROSSBAR OUTPUT REGISTERS
  input  logic [NPORTS-1:0]              xo_end,       // holds an end token

  // LOCK STATE
  output logic [NPORTS-1:0]              lock_valid,
  output logic [NPORTS-1:0][PORT_W-1:0]  lock_input,

  // CLOCK GATES
  output logic [NPORTS-1:0]              out_wanted,   // output requested or locked
  output logic                           busy
);

  // REGISTERED REQUESTS
  logic [NPORTS-1:0]             req_valid_q;
  logic [NPORTS-1:0][PORT_W-1:0] req_port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= '0;
      req_port_q  <= '0;
    end
    else begin
      req_valid_q <= req_valid;
      req_port_q  <= req_port;
    end
  end

  // ELIGIBLE INPUTS
  // An input that holds an output, or held one in the previous cycle, takes
  // part in no arbitration. Its registered request is stale for up to two
  // cycles after its end token, and a stale request must never be granted.
  logic [NPORTS-1:0] grant_q;
  logic [NPORTS-1:0] grant_prev;
  logic [NPORTS-1:0] eligible;

  assign eligible = req_valid_q & ~grant_q & ~grant_prev;

  // PER-OUTPUT ARBITERS
  // An output arbitrates only while it is free, so a pick is always a grant.
  logic [NPORTS-1:0]             locked_q;
  logic [NPORTS-1:0][PORT_W-1:0] last_q;
  logic [NPORTS-1:0]             release_now;
  logic [NPORTS-1:0]             free;
  logic [NPORTS-1:0]             take;
  logic [NPORTS-1:0][NPORTS-1:0] win;         // [output][input]
  logic [NPORTS-1:0][PORT_W-1:0] win_index;
  logic [NPORTS-1:0][NPORTS-1:0] wanted_by;   // [output][input]

  for (genvar k = 0; k < NPORTS; k++) begin : g_output
    logic [NPORTS-1:0] request;

    always_comb begin
      for (int i = 0; i < NPORTS; i++) begin
        wanted_by[k][i] = req_valid_q[i] & (req_port_q[i] == PORT_W'(k));
      end
    end

    assign release_now[k] = locked_q[k] & xo_end[k];
    assign free[k]        = ~locked_q[k] | release_now[k];
    assign request        = wanted_by[k] & eligible & {NPORTS{free[k]}};

    round_robin u_round_robin (
      .request    (request),
      .last       (last_q[k]),
      .any        (take[k]),
      .pick       (win[k]),
      .pick_index (win_index[k])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        locked_q[k] <= 1'b0;
        last_q[k]   <= PORT_W'(NPORTS - 1);
      end
      else begin
        locked_q[k] <= take[k] | (locked_q[k] & ~release_now[k]);
        if (take[k]) begin
          last_q[k] <= win_index[k];
        end
      end
    end

    assign out_wanted[k] = locked_q[k] | (|wanted_by[k]);
  end

  // GRANTS PER INPUT
  // A new grant can only come from the output that the input requests. A
  // held grant ends when its output sees the end token.
  logic [NPORTS-1:0]             grant_next;
  logic [NPORTS-1:0][PORT_W-1:0] grant_port_q;

  always_comb begin
    for (int i = 0; i < NPORTS; i++) begin
      logic won;
      won = 1'b0;
      for (int k = 0; k < NPORTS; k++) begin
        won = won | win[k][i];
      end
      grant_next[i] = won | (grant_q[i] & ~release_now[grant_port_q[i]]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q      <= '0;
      grant_prev   <= '0;
      grant_port_q <= '0;
    end
    else begin
      grant_q    <= grant_next;
      grant_prev <= grant_q;
      for (int i = 0; i < NPORTS; i++) begin
        if (!grant_q[i]) begin
          grant_port_q[i] <= req_port_q[i];
        end
      end
    end
  end

  // OUTPUTS
  assign grant      = grant_q;
  assign grant_port = grant_port_q;
  assign lock_valid = locked_q;
  assign lock_input = last_q;
  assign busy       = (|req_valid_q) | (|locked_q);

endmodule
