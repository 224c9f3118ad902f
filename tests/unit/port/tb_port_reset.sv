// Bench of port_reset with the link-side reset it expects.
`timescale 1ps / 1ps
module tb_port_reset;

  parameter int DEPTH = 4;   // unused, keeps the build line common

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors < 20) begin
      $display("%0t FAIL: %s", $time, msg);
    end
  endtask

  logic clk      = 1'b0;
  logic link_clk = 1'b0;
  int   link_half = 12500;

  initial begin
    forever begin
      #4166 clk = 1'b1;
      #4167 clk = 1'b0;
    end
  end

  initial begin
    #1313;
    forever begin
      #(link_half) link_clk = ~link_clk;
    end
  end

  logic rst_pad_n  = 1'b0;
  logic core_rst_n;
  logic test_mode  = 1'b0;
  logic enable     = 1'b0;
  logic flush_done = 1'b0;
  logic port_core_rst_n;
  logic flush;
  logic link_rst_req;
  logic link_rst_ack;
  logic link_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_pad_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  port_reset u_dut (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .enable       (enable),
    .flush_done   (flush_done),
    .core_rst_n   (port_core_rst_n),
    .flush        (flush),
    .link_rst_req (link_rst_req),
    .link_rst_ack (link_rst_ack)
  );

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n     (rst_pad_n && (!link_rst_req || test_mode)),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (!link_rst_n),
    .q     (link_rst_ack)
  );

  // CHECKS
  // core_rst_n falls only with the link side in reset, each reset lasts its
  // minimum, flush follows a cleared enable within one cycle, and a release
  // needs flush_done.
  int core_low_cycles = 0;
  int link_low_cycles = 0;
  int releases        = 0;
  int core_resets     = 0;
  int min_core        = 1000;
  int min_link        = 1000;
  logic last_core_rst_n = 1'b0;
  logic last_enable     = 1'b0;
  logic last_flush_done = 1'b0;
  logic last_ack        = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n && !test_mode) begin
      if (last_core_rst_n && !port_core_rst_n && link_rst_n) begin
        fail("core side reset while the link side runs");
      end
      if (!last_core_rst_n && port_core_rst_n) begin
        releases++;
        if (core_low_cycles < min_core) min_core = core_low_cycles;
        if (core_low_cycles < 8) fail($sformatf("core side reset only %0d cycles", core_low_cycles));
        if (!last_flush_done) fail("released without flush_done");
        if (!last_enable) fail("released with enable clear");
      end
      if (last_core_rst_n && !port_core_rst_n) begin
        core_resets++;
        if (!last_ack) fail("core side reset before the link side acknowledged");
      end
      if (!last_enable && !flush) begin
        fail("flush low one cycle after enable was clear");
      end
    end
    core_low_cycles = port_core_rst_n ? 0 : core_low_cycles + 1;
    last_core_rst_n = port_core_rst_n;
    last_enable     = enable;
    last_flush_done = flush_done;
    last_ack        = link_rst_ack;
  end

  logic last_link_rst_n = 1'b0;
  always @(posedge link_clk) begin
    if (rst_pad_n && !test_mode && !last_link_rst_n && link_rst_n) begin
      if (link_low_cycles < min_link) min_link = link_low_cycles;
      if (link_low_cycles < 4) fail($sformatf("link side reset only %0d link cycles", link_low_cycles));
    end
    link_low_cycles = link_rst_n ? 0 : link_low_cycles + 1;
    last_link_rst_n = link_rst_n;
  end

  always @(posedge clk) begin
    if ($test$plusargs("TRACE") && u_dut.state_q != u_dut.state_next) begin
      $display("%0t state %0d to %0d enable %b ack %b", $time, u_dut.state_q, u_dut.state_next, enable, link_rst_ack);
    end
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  initial begin
    int link_ps;
    if ($value$plusargs("LINK_PS=%d", link_ps)) begin
      link_half = link_ps / 2;
    end
    cycles(4);
    rst_pad_n = 1'b1;
    cycles(20);
    if (port_core_rst_n || !flush || !link_rst_req || link_rst_n) begin
      fail("port not held in reset with enable clear");
    end

    // ENABLE WAITS FOR FLUSH_DONE
    enable = 1'b1;
    cycles(40);
    if (port_core_rst_n) fail("released before flush_done");
    flush_done = 1'b1;
    cycles(40);
    if (!port_core_rst_n || flush || link_rst_req || !link_rst_n) fail("not released");
    flush_done = 1'b0;

    // DISABLE: FLUSH AT ONCE, CORE RESET AFTER THE LINK SIDE
    @(negedge clk);
    enable = 1'b0;
    @(posedge clk);
    #1 if (!flush) fail("flush not raised at once");
    if (!port_core_rst_n) fail("core side reset before the link side acknowledged");
    cycles(30);
    if (port_core_rst_n || link_rst_n) fail("port not in reset after a disable");

    // ENABLE CLEARED AND SET AGAIN IN SUCCESSIVE WRITES
    enable = 1'b1;
    flush_done = 1'b1;
    cycles(40);
    for (int gap = 1; gap < 12; gap++) begin
      int resets_then;
      resets_then = core_resets;
      @(negedge clk);
      enable = 1'b0;
      cycles(gap);
      @(negedge clk);
      enable = 1'b1;
      cycles(60);
      if (core_resets != resets_then + 1 || !port_core_rst_n) begin
        fail($sformatf("enable cleared for %0d cycles: %0d resets", gap, core_resets - resets_then));
      end
    end

    // RANDOM ENABLE AND FLUSH_DONE
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      enable     = ($urandom_range(99) < 70);
      flush_done = ($urandom_range(99) < 60);
      cycles($urandom_range(12));
    end
    enable = 1'b1;
    flush_done = 1'b1;
    cycles(60);

    // TEST MODE: CORE RESET FOLLOWS RST_N
    test_mode = 1'b1;
    #1 if (!port_core_rst_n) fail("test mode: core reset not from rst_n");
    rst_pad_n = 1'b0;
    #1 if (port_core_rst_n) fail("test mode: core reset does not follow rst_n");
    rst_pad_n = 1'b1;
    test_mode = 1'b0;

    $display("port_reset: %0d releases, shortest resets %0d core cycles and %0d link cycles",
             releases, min_core, min_link);
    if (releases < 20) fail("too few releases");
    if (errors == 0) begin
      $display("PASS tb_port_reset");
    end else begin
      $display("FAILED tb_port_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
