// Saturating 16-bit count of events from 32 ports, one counted per cycle.
module event_counter
  import lamoni_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [NPORTS-1:0] event_rise,            // one-cycle event per port
  input  logic              clear,
  output logic [15:0]       count
);

  // PENDING EVENTS
  // Events of several ports in one cycle wait here and are counted one a
  // cycle, lowest port first. A port's events are far more than 32 cycles
  // apart, so none is lost.
  logic [NPORTS-1:0] pending;
  logic [NPORTS-1:0] pending_lower;
  logic [NPORTS-1:0] first;

  prefix_or u_prefix (
    .value  (pending),
    .lower  (pending_lower)
  );

  assign first = pending & ~pending_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end
    else begin
      pending <= (pending & ~first) | event_rise;
    end
  end

  // COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end
    else if (clear) begin
      count <= '0;
    end
    else if ((|pending) && (count != 16'hFFFF)) begin
      count <= count + 16'd1;
    end
  end

endmodule
