// Bench of the synchronizer, reset synchronizer, clock gate and clock mux wrappers.
`timescale 1ps / 1ps
module tb_wrappers;

  parameter int DEPTH = 4;   // unused, keeps the build line common

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("%0t FAIL: %s", $time, msg);
  endtask

  logic clk = 1'b0;
  always #5000 clk = ~clk;

  // SYNC_2FF
  logic       sync_rst_n = 1'b0;
  logic [2:0] sync_d     = 3'd0;
  logic [2:0] sync_q;

  sync_2ff #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // RESET_SYNC
  logic rs_rst_n     = 1'b0;
  logic rs_test_mode = 1'b0;
  logic rs_out_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rs_rst_n),
    .test_mode (rs_test_mode),
    .rst_out_n (rs_out_n)
  );

  // CLOCK_GATE
  logic cg_en      = 1'b0;
  logic cg_test_en = 1'b0;
  logic gclk;
  int   gclk_edges = 0;
  longint clk_rise = 0;

  clock_gate u_gate (
    .clk     (clk),
    .en      (cg_en),
    .test_en (cg_test_en),
    .gclk    (gclk)
  );

  always @(posedge clk) clk_rise = $time;
  always @(posedge gclk) begin
    gclk_edges++;
    if ($time != clk_rise) begin
      fail("gated clock rose away from a clock edge");
    end
  end

  // CLOCK_MUX
  logic mux_a   = 1'b0;
  logic mux_b   = 1'b0;
  logic mux_sel = 1'b0;
  logic mux_out;

  clock_mux u_mux (
    .clk0    (mux_a),
    .clk1    (mux_b),
    .sel     (mux_sel),
    .clk_out (mux_out)
  );

  initial begin
    // SYNC_2FF: two edges of latency and asynchronous reset to 0
    repeat (2) @(posedge clk);
    sync_rst_n = 1'b1;
    @(posedge clk);
    #1000 sync_d = 3'b101;
    @(posedge clk);
    #1 if (sync_q != 3'b000) fail("sync_2ff passed data after one edge");
    @(posedge clk);
    #1 if (sync_q != 3'b101) fail("sync_2ff did not pass data after two edges");
    #1000 sync_rst_n = 1'b0;
    #1 if (sync_q != 3'b000) fail("sync_2ff not reset at once");
    sync_rst_n = 1'b1;

    // RESET_SYNC: asynchronous assertion, release on the second edge
    @(posedge clk);
    #1000 rs_rst_n = 1'b1;
    #1 if (rs_out_n) fail("reset_sync released before a clock edge");
    @(posedge clk);
    #1 if (rs_out_n) fail("reset_sync released after one edge");
    @(posedge clk);
    #1 if (!rs_out_n) fail("reset_sync not released after two edges");
    #1000 rs_rst_n = 1'b0;
    #1 if (rs_out_n) fail("reset_sync did not assert at once");
    rs_test_mode = 1'b1;
    #1 if (rs_out_n) fail("reset_sync in test mode does not follow rst_n low");
    rs_rst_n = 1'b1;
    #1 if (!rs_out_n) fail("reset_sync in test mode does not follow rst_n high");
    rs_test_mode = 1'b0;
    #1 if (rs_out_n) fail("reset_sync left test mode released");

    // CLOCK_GATE: one pulse per enabled cycle, test_en forces the clock
    @(negedge clk);
    cg_en = 1'b1;
    repeat (5) @(negedge clk);
    cg_en = 1'b0;
    repeat (5) @(negedge clk);
    if (gclk_edges != 5) fail($sformatf("clock gate gave %0d edges for 5 enabled cycles", gclk_edges));
    // an enable pulse while the clock is high must not reach gclk
    @(posedge clk);
    #1000 cg_en = 1'b1;
    #1000 cg_en = 1'b0;
    repeat (3) @(negedge clk);
    if (gclk_edges != 5) fail("clock gate passed an enable glitch in the high phase");
    cg_test_en = 1'b1;
    repeat (4) @(negedge clk);
    cg_test_en = 1'b0;
    repeat (2) @(negedge clk);
    if (gclk_edges != 9) fail($sformatf("test_en gave %0d edges, expected 4", gclk_edges - 5));

    // CLOCK_MUX
    mux_a = 1'b1;
    #1 if (mux_out != 1'b1) fail("clock_mux does not pass clk0");
    mux_sel = 1'b1;
    #1 if (mux_out != 1'b0) fail("clock_mux does not pass clk1");
    mux_b = 1'b1;
    #1 if (mux_out != 1'b1) fail("clock_mux does not follow clk1");

    if (errors == 0) begin
      $display("PASS tb_wrappers");
    end else begin
      $display("FAILED tb_wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
