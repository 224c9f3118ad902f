// Round-robin pick of one of 32 requests, starting after the last winner.
module round_robin
  import lamoni_pkg::*;
(
  input  logic [NPORTS-1:0] request,
  input  logic [PORT_W-1:0] last,                 // previous winner
  output logic              any,
  output logic [NPORTS-1:0] pick,                 // one-hot winner
  output logic [PORT_W-1:0] pick_index
);

  // Two priority encoders, on the requests above the last winner and on all
  // requests, each a Sklansky prefix OR, so the pick is five OR levels deep
  // (round-robin arbitration, as in "Performance Analysis of Bandwidth-Aware
  // Bus Arbitration", section on round-robin).

  // THERMOMETER MASK
  logic [NPORTS-1:0] above;

  always_comb begin
    for (int j = 0; j < NPORTS; j++) begin
      above[j] = (PORT_W'(j) > last);
    end
  end

  // PREFIX OR
  logic [NPORTS-1:0] masked;
  logic [NPORTS-1:0] masked_lower;
  logic [NPORTS-1:0] all_lower;

  assign masked = request & above;

  prefix_or u_masked_prefix (
    .value  (masked),
    .lower  (masked_lower)
  );

  prefix_or u_all_prefix (
    .value  (request),
    .lower  (all_lower)
  );

  // SELECT
  logic              masked_any;
  logic [NPORTS-1:0] masked_pick;
  logic [NPORTS-1:0] all_pick;

  assign masked_any  = masked_lower[NPORTS-1] | masked[NPORTS-1];
  assign any         = all_lower[NPORTS-1] | request[NPORTS-1];
  assign masked_pick = masked & ~masked_lower;
  assign all_pick    = request & ~all_lower;
  assign pick        = masked_any ? masked_pick : all_pick;

  // INDEX
  always_comb begin
    pick_index = '0;
    for (int j = 0; j < NPORTS; j++) begin
      pick_index = pick_index | (pick[j] ? PORT_W'(j) : '0);
    end
  end

endmodule
