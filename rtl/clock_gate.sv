// Integrated clock gate wrapper around the kit's sg13g2_slgcp_1.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

endmodule
