// Metal revision bits, each taken from one cell of a tie-high and tie-low pair.
module metal_revision #(
  parameter logic [3:0] REVISION = 4'd0
) (
  output logic [3:0] revision
);

  // Both cells of a pair stay in the netlist, the unused one with its output
  // open, so that a bit is flipped on metal and vias alone by moving its net
  // to the other cell.
  for (genvar k = 0; k < 4; k++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[k] = REVISION[k] ? high : low;
  end

endmodule
