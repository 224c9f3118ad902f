// Exclusive prefix OR of 32 bits in five levels.
module prefix_or
  import lamoni_pkg::*;
(
  input  logic [NPORTS-1:0] value,
  output logic [NPORTS-1:0] lower                 // OR of every lower bit
);

  localparam int LEVELS = PORT_W;

  // SKLANSKY LEVELS
  logic [LEVELS:0][NPORTS-1:0] level;

  assign level[0] = value;

  for (genvar s = 0; s < LEVELS; s++) begin : g_level
    for (genvar j = 0; j < NPORTS; j++) begin : g_bit
      if (((j >> s) & 1) == 1) begin : g_merge
        assign level[s+1][j] = level[s][j] | level[s][((j >> s) << s) - 1];
      end
      else begin : g_pass
        assign level[s+1][j] = level[s][j];
      end
    end
  end

  // SHIFT TO EXCLUSIVE
  assign lower  = {level[LEVELS][NPORTS-2:0], 1'b0};

endmodule
