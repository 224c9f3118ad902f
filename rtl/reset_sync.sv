// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan shift drives the flops, so the reset comes straight from the pad. The
  // choice is a kit mux that synthesis keeps, because a merged form left the
  // pad reset a path around the flops in functional mode.
  clock_mux u_bypass (
    .clk0    (stage2_q),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (rst_out_n)
  );

endmodule
