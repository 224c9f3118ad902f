// Clock multiplexer wrapper around a kit mux cell.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

endmodule
