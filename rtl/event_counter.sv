// Saturating 16-bit count of the events of 32 ports, every event counted.
module event_counter
  import lamoni_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [NPORTS-1:0] events,              // one event per port and cycle
  input  logic              clear,
  output logic [15:0]       count
);

  // The population count is split over two register stages to keep each
  // cycle shallow. Events still in the pipeline when a clear lands are
  // counted after it.

  // BYTE COUNTS
  logic [3:0][3:0] byte_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        logic [3:0] sum;
        sum = '0;
        for (int j = 0; j < 8; j++) begin
          sum = sum + 4'(events[8 * b + j]);
        end
        byte_count[b] <= sum;
      end
    end
  end

  // WORD COUNT
  logic [5:0] added;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added <= '0;
    end
    else begin
      added <= 6'(byte_count[0]) + 6'(byte_count[1]) + 6'(byte_count[2]) + 6'(byte_count[3]);
    end
  end

  // SATURATING COUNT
  logic [16:0] total;

  assign total = 17'(count) + 17'(added);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end
    else if (clear) begin
      count <= 16'(added);
    end
    else if (total[16]) begin
      count <= 16'hFFFF;
    end
    else begin
      count <= total[15:0];
    end
  end

endmodule
