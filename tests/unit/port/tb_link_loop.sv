// Loopback bench of two ports, A's transmitter to B's receiver and back.
`timescale 1ps / 1ps
`define WAIT_UNTIL(cond, limit, what) \
  begin \
    int waited = 0; \
    while (!(cond) && waited < (limit)) begin \
      @(posedge clk_link); \
      waited++; \
    end \
    if (!(cond)) begin \
      fail({"timed out waiting for ", what}); \
    end \
  end

module tb_link_loop;

  import lamoni_pkg::*;

  parameter int DEPTH = 4;

  // CLOCKS
  int  link_half = 12500;
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;

  initial begin
    forever begin
      #4166 clk_core = 1'b1;
      #4167 clk_core = 1'b0;
    end
  end

  initial begin
    int link_ps;
    if ($value$plusargs("LINK_PS=%d", link_ps)) begin
      link_half = link_ps / 2;
    end
    #3001;
    forever begin
      #(link_half) clk_link = ~clk_link;
    end
  end

  // RESETS
  logic rst_pad_n = 1'b0;
  logic core_rst_n;
  logic enable_a  = 1'b0;
  logic enable_b  = 1'b0;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_pad_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // LINES
  logic a_out;
  logic b_out;
  logic ovr_ab     = 1'b0;
  logic ovr_ab_val = 1'b0;
  logic line_ab;
  logic line_ba;

  assign line_ab = ovr_ab ? ovr_ab_val : a_out;
  assign line_ba = b_out;

  port_slice #(.DEPTH(DEPTH)) A (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_pad_n  (rst_pad_n),
    .core_rst_n (core_rst_n),
    .enable     (enable_a),
    .line_in    (line_ba),
    .line_out   (a_out)
  );

  port_slice #(.DEPTH(DEPTH)) B (
    .clk_core   (clk_core),
    .clk_link   (clk_link),
    .rst_pad_n  (rst_pad_n),
    .core_rst_n (core_rst_n),
    .enable     (enable_b),
    .line_in    (line_ab),
    .line_out   (b_out)
  );

  // CHECK HELPERS
  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("%0t FAIL: %s", $time, msg);
  endtask

  task automatic link_cycles(input int n);
    repeat (n) @(posedge clk_link);
  endtask

  function automatic bit is_marker(input logic [8:0] tok);
    return tok == TOK_LINK_UP || tok == TOK_LINK_DOWN;
  endfunction

  bit both_up;
  bit both_quiet;
  assign both_up    = A.core_up && B.core_up && A.link_up && B.link_up;
  assign both_quiet = A.u_tx.quiet_q && B.u_tx.quiet_q && A.u_rx.quiet_q && B.u_rx.quiet_q
                      && !a_out && !b_out && A.tx_queue.size() == 0 && B.tx_queue.size() == 0
                      && !A.u_tx.next_valid_q && !B.u_tx.next_valid_q && !A.rx_valid && !B.rx_valid;

  task automatic wait_up();
    `WAIT_UNTIL(both_up, 4000, "both links up")
  endtask

  task automatic wait_quiet();
    `WAIT_UNTIL(both_quiet, 4000, "both links quiet")
    link_cycles(4);
  endtask

  // received tokens other than markers, from entry first on
  function automatic int data_count(input logic [8:0] log[$], input int first);
    int n = 0;
    for (int i = first; i < log.size(); i++) begin
      if (!is_marker(log[i])) begin
        n++;
      end
    end
    return n;
  endfunction

  // the tokens written into one side's transmit FIFO must arrive in order
  task automatic compare_stream(input string name, input logic [8:0] sent[$], input int sent_first,
                                input logic [8:0] got[$], input int got_first);
    int j = got_first;
    int n = 0;
    for (int i = sent_first; i < sent.size(); i++) begin
      while (j < got.size() && is_marker(got[j])) begin
        j++;
      end
      if (j >= got.size()) begin
        fail($sformatf("%s: token %0d (%h) never arrived", name, i, sent[i]));
        return;
      end
      if (got[j] != sent[i]) begin
        fail($sformatf("%s: token %0d is %h, sent %h", name, n, got[j], sent[i]));
        return;
      end
      j++;
      n++;
    end
    while (j < got.size() && is_marker(got[j])) begin
      j++;
    end
    if (j != got.size()) begin
      fail($sformatf("%s: %0d tokens arrived that were never sent", name, got.size() - j));
    end
  endtask

  task automatic push_packet(input bit to_a_side, input int len, input logic [8:0] end_tok,
                             input int base);
    for (int i = 0; i < len; i++) begin
      if (to_a_side) begin
        A.tx_queue.push_back({1'b0, 8'(base + i)});
      end else begin
        B.tx_queue.push_back({1'b0, 8'(base + i)});
      end
    end
    if (end_tok != '0) begin
      if (to_a_side) begin
        A.tx_queue.push_back(end_tok);
      end else begin
        B.tx_queue.push_back(end_tok);
      end
    end
  endtask

  task automatic wait_delivered(input int limit);
    int n = 0;
    while (n < limit && (A.tx_queue.size() != 0 || B.tx_queue.size() != 0
           || data_count(B.rx_log, 0) < A.written_log.size()
           || data_count(A.rx_log, 0) < B.written_log.size())) begin
      @(posedge clk_link);
      n++;
    end
    if (n >= limit) begin
      fail("traffic not delivered in time");
    end
    link_cycles(20);
  endtask

  task automatic clear_logs();
    A.rx_log.delete();
    B.rx_log.delete();
    A.written_log.delete();
    B.written_log.delete();
  endtask

  task automatic check_markers(input string name, input logic [8:0] log[$],
                               input logic [8:0] expect_tok[$]);
    logic [8:0] markers[$];
    foreach (log[i]) begin
      if (is_marker(log[i]) || log[i] == TOK_EEP) begin
        markers.push_back(log[i]);
      end
    end
    if (markers != expect_tok) begin
      fail($sformatf("%s: markers %p, expected %p", name, markers, expect_tok));
    end
  endtask

  // counts edges of every link-side gated clock
  int gated_edges = 0;
  always @(posedge A.u_rx.gclk) gated_edges++;
  always @(posedge A.u_tx.gclk) gated_edges++;
  always @(posedge B.u_rx.gclk) gated_edges++;
  always @(posedge B.u_tx.gclk) gated_edges++;

  task automatic check_gated_off(input string name);
    int edges_then = gated_edges;
    link_cycles(200);
    if (gated_edges != edges_then) begin
      fail($sformatf("%s: %0d gated link clock edges while quiet", name, gated_edges - edges_then));
    end
  endtask

  // START-UP
  task automatic startup();
    A.buf_size = 64;
    B.buf_size = 48;
    rst_pad_n = 1'b0;
    enable_a  = 1'b0;
    enable_b  = 1'b0;
    link_cycles(4);
    rst_pad_n = 1'b1;
    link_cycles(4);
    enable_a = 1'b1;
    enable_b = 1'b1;
    wait_up();
    wait_quiet();
    if (A.u_tx.credit_q != 6'd48 || B.u_tx.credit_q != 6'd56) begin
      fail($sformatf("start-up credit A %0d B %0d, expected 48 and 56",
                     A.u_tx.credit_q, B.u_tx.credit_q));
    end
  endtask

  // cause of B's last link error: ones, FCT, credit, code, parity
  logic [4:0] b_cause = '0;
  always @(posedge B.u_rx.gclk) begin
    if (B.u_rx.link_error) begin
      b_cause = {B.u_rx.err_ones, B.u_rx.err_fct, B.u_rx.err_credit, B.u_rx.bad_code,
                 B.u_rx.err_parity};
    end
  end

  // ERROR INJECTION ON THE LINE FROM A TO B
  // Waits until A is quiet, then drives a wake bit and the given bits, first bit
  // in bit 0, and leaves the line low.
  task automatic inject(input logic [31:0] bits, input int count);
    bit a_quiet;
    int n = 0;
    while (!(A.u_tx.quiet_q && !a_out && A.u_tx.left_q == 0) && n < 4000) begin
      @(posedge clk_link);
      n++;
    end
    @(posedge clk_link);
    #1;
    ovr_ab     = 1'b1;
    ovr_ab_val = 1'b1;
    for (int i = 0; i < count; i++) begin
      @(posedge clk_link);
      #1;
      ovr_ab_val = bits[i];
    end
    @(posedge clk_link);
    #1;
    ovr_ab_val = 1'b0;
    link_cycles(2);
    ovr_ab = 1'b0;
  endtask

  function automatic logic [9:0] data_bits(input logic [7:0] value, input bit good_parity);
    return {value, 1'b0, ~^value ^ !good_parity};
  endfunction

  // TESTS
  task automatic test_startup();
    startup();
    check_markers("A start-up", A.rx_log, '{TOK_LINK_UP});
    check_markers("B start-up", B.rx_log, '{TOK_LINK_UP});
    check_gated_off("start-up");
  endtask

  task automatic test_data();
    startup();
    clear_logs();
    for (int p = 0; p < 4; p++) begin
      push_packet(1'b1, 64, (p == 1) ? TOK_EOM : (p == 2) ? TOK_EEP : TOK_EOP, 64 * p);
      push_packet(1'b0, 64, (p == 3) ? TOK_EOM : (p == 0) ? TOK_EEP : TOK_EOP, 255 - 64 * p);
    end
    push_packet(1'b1, 0, TOK_EOP, 0);
    push_packet(1'b1, 1, TOK_EOM, 7);
    for (int i = 0; i < 40; i++) begin
      push_packet(1'b0, 0, (i % 3 == 0) ? TOK_EOM : (i % 3 == 1) ? TOK_EEP : TOK_EOP, 0);
    end
    wait_delivered(20000);
    compare_stream("A to B", A.written_log, 0, B.rx_log, 0);
    compare_stream("B to A", B.written_log, 0, A.rx_log, 0);
    if (A.written_log.size() != 4 * 65 + 3 || B.written_log.size() != 4 * 65 + 40) begin
      fail("out_ctrl did not write every token");
    end
    check_markers("A", A.rx_log, '{TOK_EEP, TOK_EEP, TOK_EEP, TOK_EEP, TOK_EEP, TOK_EEP, TOK_EEP,
                                   TOK_EEP, TOK_EEP, TOK_EEP, TOK_EEP, TOK_EEP, TOK_EEP, TOK_EEP});
    check_markers("B", B.rx_log, '{TOK_EEP});
    wait_quiet();
    check_gated_off("after data");
    $display("data: B received %0d tokens through its pending register, A %0d",
             B.pend_uses, A.pend_uses);
  endtask

  task automatic test_credit();
    startup();
    clear_logs();
    B.consume_en = 0;
    push_packet(1'b1, 100, TOK_EOP, 0);
    `WAIT_UNTIL(A.u_tx.quiet_q && A.u_tx.credit_q == 0, 20000, "A out of credit")
    link_cycles(400);
    if (data_count(B.rx_log, 0) != 48) begin
      fail($sformatf("B received %0d tokens on 48 credits", data_count(B.rx_log, 0)));
    end
    if (A.u_tx.credit_q != 0 || !A.u_tx.next_valid_q) begin
      fail("A should hold a token and no credit");
    end
    check_gated_off("out of credit");
    B.consume_en = 1;
    wait_delivered(20000);
    compare_stream("A to B", A.written_log, 0, B.rx_log, 0);
    check_markers("B", B.rx_log, '{});
  endtask

  task automatic test_quiet();
    startup();
    clear_logs();
    for (int i = 0; i < 20; i++) begin
      push_packet(i[0], 1 + i % 3, TOK_EOP, i);
      wait_delivered(4000);
      wait_quiet();
      if (A.rx_awake || B.rx_awake) begin
        fail("rx_awake high on a quiet link");
      end
    end
    if (A.early_wakes + B.early_wakes < 20 || A.late_wakes + B.late_wakes != 0) begin
      fail($sformatf("rx_awake rose before the first token %0d times, after it %0d times",
                     A.early_wakes + B.early_wakes, A.late_wakes + B.late_wakes));
    end
    compare_stream("A to B", A.written_log, 0, B.rx_log, 0);
    compare_stream("B to A", B.written_log, 0, A.rx_log, 0);
    check_gated_off("after wake and quiet");
  endtask

  // an error seen by B restarts both ends
  task automatic error_case(input string name, input logic [31:0] bits, input int count,
                            input bit mid_packet, input logic [4:0] cause);
    logic [8:0] want_b[$];
    int edges_then;
    startup();
    clear_logs();
    if (name == "credit") begin
      B.consume_en = 0;
      push_packet(1'b1, 47, TOK_EOP, 0);
      wait_delivered(20000);
    end
    if (mid_packet) begin
      push_packet(1'b1, 10, '0, 0);
      `WAIT_UNTIL(data_count(B.rx_log, 0) >= 10, 4000, "ten tokens at B")
      link_cycles(200);
    end
    edges_then = A.discards;
    b_cause = '0;
    inject(bits, count);
    wait_up();
    if ((b_cause & cause) == '0) begin
      fail($sformatf("%s: B saw error cause %b, expected one of %b", name, b_cause, cause));
    end
    B.consume_en = 1;
    if (mid_packet) begin
      // the rest of the cut packet goes nowhere
      push_packet(1'b1, 5, TOK_EOP, 100);
      link_cycles(300);
      if (A.discards != edges_then + 1) begin
        fail($sformatf("%s: A counted %0d discards", name, A.discards - edges_then));
      end
      want_b = '{TOK_EEP, TOK_LINK_DOWN, TOK_LINK_UP};
    end else begin
      want_b = '{TOK_LINK_DOWN, TOK_LINK_UP};
    end
    check_markers({name, " at B"}, B.rx_log, want_b);
    check_markers({name, " at A"}, A.rx_log, '{TOK_LINK_DOWN, TOK_LINK_UP});
    if (A.core_errors + B.core_errors != 0) begin
      fail({name, ": core model saw a protocol fault"});
    end

    // both directions work after the restart
    clear_logs();
    push_packet(1'b1, 20, TOK_EOP, 1);
    push_packet(1'b0, 20, TOK_EOP, 2);
    wait_delivered(20000);
    compare_stream({name, " A to B after restart"}, A.written_log, 0, B.rx_log, 0);
    compare_stream({name, " B to A after restart"}, B.written_log, 0, A.rx_log, 0);
  endtask

  task automatic test_errors();
    logic [9:0] good;
    logic [9:0] bad;
    good = data_bits(8'h5A, 1'b1);
    bad  = data_bits(8'h5A, 1'b0);
    error_case("parity", {22'b0, bad}, 10, 1'b0, 5'b00001);
    error_case("ESC ESC", 32'b1110_1110, 8, 1'b0, 5'b00010);
    error_case("ESC data", {18'b0, good, 4'b1110}, 14, 1'b0, 5'b00010);
    error_case("credit", {22'b0, good}, 10, 1'b0, 5'b00100);
    error_case("FCT beyond 56", 32'b0010, 4, 1'b0, 5'b01000);
    // every run of 16 ones holds a 1111 control token, whose parity fails first
    error_case("sixteen ones", 32'h000F_FFFF, 20, 1'b0, 5'b10001);
  endtask

  task automatic test_eep();
    logic [9:0] bad;
    bad = data_bits(8'h33, 1'b0);
    error_case("EEP parity", {22'b0, bad}, 10, 1'b1, 5'b00001);
    error_case("EEP ones", 32'h000F_FFFF, 20, 1'b1, 5'b10001);
  endtask

  // one end disabled mid-traffic; the far end must restart with it
  task automatic test_disable();
    startup();
    clear_logs();
    push_packet(1'b1, 200, TOK_EOP, 0);
    push_packet(1'b0, 200, TOK_EOP, 0);
    link_cycles(600);
    enable_a = 1'b0;
    link_cycles(20);
    A.tx_queue.delete();
    link_cycles(1500);
    if (B.u_rx.state_q == 2'd3 || !a_out) begin
      fail("B still runs or A drives low while A is disabled");
    end
    if (B.started_timeouts < 2) begin
      fail($sformatf("B left STARTED for HIGH %0d times while A was disabled", B.started_timeouts));
    end
    enable_a = 1'b1;
    wait_up();
    check_markers("B", B.rx_log, '{TOK_EEP, TOK_LINK_DOWN, TOK_LINK_UP});
    if (A.rx_log.size() == 0 || A.rx_log[A.rx_log.size() - 1] != TOK_LINK_UP) begin
      fail("A did not see TOK_LINK_UP after its reset");
    end
    if (B.discards != 1) begin
      fail($sformatf("B counted %0d discards for its cut packet", B.discards));
    end
    if (A.core_errors + B.core_errors != 0) begin
      fail("core model saw a protocol fault");
    end
    clear_logs();
    B.tx_queue.delete();
    link_cycles(400);
    clear_logs();

    // enable cleared and set again in successive writes is a complete reset
    enable_a = 1'b0;
    repeat (20) @(posedge clk_core);
    enable_a = 1'b1;
    `WAIT_UNTIL(B.u_rx.need_down_q, 4000, "B to leave RUN")
    wait_up();
    check_markers("B after a short disable", B.rx_log, '{TOK_LINK_DOWN, TOK_LINK_UP});
    clear_logs();
    push_packet(1'b1, 30, TOK_EOP, 3);
    push_packet(1'b0, 30, TOK_EOP, 4);
    wait_delivered(20000);
    compare_stream("A to B after reset", A.written_log, 0, B.rx_log, 0);
    compare_stream("B to A after reset", B.written_log, 0, A.rx_log, 0);
  endtask

  // a link error at B in each cycle around an FCT request of B's core; the
  // restart must not carry an FCT of the old run into the new one
  task automatic test_fct_error();
    logic [9:0] bad;
    bad = data_bits(8'h0F, 1'b0);
    for (int delay = 0; delay < 9; delay++) begin
      startup();
      clear_logs();
      B.consume_en = 0;
      push_packet(1'b1, 80, TOK_EOP, delay);
      `WAIT_UNTIL(A.u_tx.quiet_q && A.u_tx.credit_q == 0, 20000, "A out of credit")
      B.consume_en = 1;
      `WAIT_UNTIL(B.fct_req, 4000, "an FCT request at B")
      repeat (delay) @(posedge B.in_clk);
      inject({22'b0, bad}, 10);
      `WAIT_UNTIL(both_up, 4000, "both links up")
      link_cycles(400);
      A.tx_queue.delete();
      link_cycles(100);
      check_markers($sformatf("delay %0d at B", delay), B.rx_log,
                    '{TOK_EEP, TOK_LINK_DOWN, TOK_LINK_UP});
      if (A.core_errors + B.core_errors != 0) begin
        fail($sformatf("delay %0d: core model saw a protocol fault", delay));
      end
      if (B.u_rx.rx_out_q > 6'(B.buf_size - B.stored)) begin
        fail($sformatf("delay %0d: B granted %0d on %0d free places", delay, B.u_rx.rx_out_q,
                       B.buf_size - B.stored));
      end
      clear_logs();
      push_packet(1'b1, 60, TOK_EOP, 5);
      wait_delivered(20000);
      compare_stream($sformatf("delay %0d after restart", delay), A.written_log, 0, B.rx_log, 0);
    end
  endtask

  // one end disabled and enabled again at every phase of the far end's restart cycle
  task automatic test_restart();
    int worst = 0;
    startup();
    // 331 offsets of stride 7 cover every phase of the 321-bit HIGH and STARTED cycle
    for (int i = 0; i < 331; i++) begin
      int waited = 0;
      if (i % 2 == 0) begin
        enable_a = 1'b0;
      end else begin
        enable_b = 1'b0;
      end
      link_cycles(150 + (i * 7) % 331);
      enable_a = 1'b1;
      enable_b = 1'b1;
      link_cycles(10);
      while (!both_up && waited < 5000) begin
        @(posedge clk_link);
        waited++;
      end
      if (!both_up) begin
        fail($sformatf("restart %0d: links not up after 5000 bit times", i));
        break;
      end
      if (waited > worst) worst = waited;
    end
    $display("restart: worst %0d bit times from enable to both links up", worst + 10);
    clear_logs();
    push_packet(1'b1, 20, TOK_EOP, 1);
    push_packet(1'b0, 20, TOK_EOP, 2);
    wait_delivered(20000);
    compare_stream("A to B after restarts", A.written_log, 0, B.rx_log, 0);
    compare_stream("B to A after restarts", B.written_log, 0, A.rx_log, 0);
  endtask

  // TRANSMIT MONITOR OF A
  // Between the first and the last data token of a burst, A must never send
  // QUIET, a wake bit or a NULL.
  bit monitor_on = 0;
  int gaps       = 0;
  int units      = 0;
  int unit_bits  = 0;
  int fct_units  = 0;
  longint first_edge;
  longint last_edge;
  int link_edge_count = 0;
  always @(posedge clk_link) link_edge_count++;

  always @(posedge clk_link) begin
    if (monitor_on && A.u_tx.running && A.u_tx.boundary) begin
      if (A.u_tx.send_tok) begin
        if (units == 0) begin
          first_edge = link_edge_count;
        end
        units++;
        unit_bits += A.u_tx.tok_left + 1;
        last_edge = link_edge_count + A.u_tx.tok_left + 1;
      end else if (A.u_tx.send_fct) begin
        if (units != 0) begin
          unit_bits += 4;
          fct_units++;
        end
      end else if (units != 0 && A.tx_queue.size() != 0) begin
        gaps++;
      end
    end
  end

  task automatic test_throughput();
    int tokens = 3 * 201;
    startup();
    clear_logs();
    B.consume_gap = 0;
    monitor_on = 1;
    A.consume_gap = 0;
    for (int p = 0; p < 3; p++) begin
      push_packet(1'b1, 200, TOK_EOP, p);
      push_packet(1'b0, 150, TOK_EOP, p);
    end
    wait_delivered(40000);
    monitor_on = 0;
    compare_stream("A to B", A.written_log, 0, B.rx_log, 0);
    compare_stream("B to A", B.written_log, 0, A.rx_log, 0);
    if (fct_units == 0) begin
      fail("no FCT went out inside the burst");
    end
    if (units != tokens) begin
      fail($sformatf("monitor saw %0d tokens of %0d", units, tokens));
    end
    if (gaps != 0) begin
      fail($sformatf("%0d gaps between tokens", gaps));
    end
    if (last_edge - first_edge != longint'(unit_bits)) begin
      fail($sformatf("burst took %0d bit times for %0d bits of tokens and FCTs",
                     last_edge - first_edge, unit_bits));
    end
    $display("throughput: %0d tokens and %0d FCTs in %0d bit times, %0d bits sent, %0d gaps",
             units, fct_units, last_edge - first_edge, unit_bits, gaps);
  endtask

  // LATENCY
  // (a) receive: link edge at which B's pad flop takes the last bit of a token to
  //     the core edge after which rx_valid is high, for tokens into an empty FIFO
  // (b) transmit: core edge writing A's transmit FIFO to the link edge that puts
  //     the wake bit on the pad (quiet output) or, for an awake output, the link
  //     edge that loads the token into next_tok
  longint core_edge_count = 0;
  always @(posedge clk_core) core_edge_count++;

  bit     measure = 0;
  longint rx_mark_time;
  longint rx_mark_core;
  bit     rx_pending = 0;
  longint rx_ps_min = 1000000;
  longint rx_ps_max = 0;
  int     rx_edges_min = 1000;
  int     rx_edges_max = 0;
  longint tx_mark_time;
  longint tx_mark_link;
  bit     tx_pending = 0;
  bit     tx_was_quiet;
  longint txq_ps_min = 1000000;
  longint txq_ps_max = 0;
  int     txq_min = 1000;
  int     txq_max = 0;
  longint txa_ps_min = 1000000;
  longint txa_ps_max = 0;
  int     txa_min = 1000;
  int     txa_max = 0;
  longint pad_edge_time;
  longint pad_edge_core;
  longint write_edge_core;

  always @(posedge clk_link) begin
    if (measure && B.u_rx.write_new && !B.rx_valid && !rx_pending) begin
      rx_mark_time = pad_edge_time;
      rx_mark_core = pad_edge_core;
      rx_pending   = 1;
    end
    pad_edge_time = $time;
    pad_edge_core = core_edge_count;
  end

  always @(posedge clk_core) begin
    #1;
    if (rx_pending && B.rx_valid) begin
      longint ps;
      int     edges;
      ps    = $time - 1 - rx_mark_time;
      edges = int'(core_edge_count - rx_mark_core);
      rx_pending = 0;
      if (ps < rx_ps_min) rx_ps_min = ps;
      if (ps > rx_ps_max) rx_ps_max = ps;
      if (edges < rx_edges_min) rx_edges_min = edges;
      if (edges > rx_edges_max) rx_edges_max = edges;
    end
  end

  always @(posedge A.out_clk) begin
    if (measure && A.u_out.wr_en && !tx_pending && A.u_out.fifo_empty && !A.u_tx.next_valid_q) begin
      tx_mark_time = $time;
      tx_mark_link = link_edge_count;
      tx_was_quiet = A.u_tx.quiet_q && !a_out && A.u_tx.left_q == 0;
      tx_pending   = 1;
    end
  end

  always @(posedge clk_link) begin
    if (tx_pending) begin
      longint ps;
      int     edges;
      ps    = $time - tx_mark_time;
      edges = int'(link_edge_count - tx_mark_link);
      if (tx_was_quiet && A.u_tx.send_wake) begin
        tx_pending = 0;
        if (ps < txq_ps_min) txq_ps_min = ps;
        if (ps > txq_ps_max) txq_ps_max = ps;
        if (edges < txq_min) txq_min = edges;
        if (edges > txq_max) txq_max = edges;
      end else if (!tx_was_quiet && A.u_tx.running && A.u_tx.tx_rd_en && !A.u_tx.next_valid_q) begin
        tx_pending = 0;
        if (ps < txa_ps_min) txa_ps_min = ps;
        if (ps > txa_ps_max) txa_ps_max = ps;
        if (edges < txa_min) txa_min = edges;
        if (edges > txa_max) txa_max = edges;
      end
    end
  end

  task automatic test_latency();
    startup();
    clear_logs();
    measure = 1;
    // quiet output, one short packet at a time
    for (int i = 0; i < 60; i++) begin
      push_packet(1'b1, 1, TOK_EOP, i);
      wait_delivered(4000);
      wait_quiet();
      repeat (1 + i % 7) @(posedge clk_core);
    end
    // awake output: the next packet is written while A still sends the last
    for (int i = 0; i < 60; i++) begin
      push_packet(1'b1, 1, TOK_EOP, i);
      `WAIT_UNTIL(A.u_tx.next_valid_q, 4000, "A awake")
      while (A.u_tx.next_valid_q || A.u_out.wr_en) begin
        @(posedge clk_core);
      end
      repeat (i % 5) @(posedge clk_core);
      push_packet(1'b1, 1, TOK_EOP, 100 + i);
      wait_delivered(4000);
      wait_quiet();
    end
    measure = 0;
    compare_stream("A to B", A.written_log, 0, B.rx_log, 0);
    $display("latency rx: pad edge of the last bit to rx_valid, %0d to %0d core edges, %0.2f to %0.2f ns",
             rx_edges_min, rx_edges_max, rx_ps_min / 1000.0, rx_ps_max / 1000.0);
    $display("latency tx quiet: FIFO write to the wake bit, %0d to %0d link edges, %0.2f to %0.2f ns",
             txq_min, txq_max, txq_ps_min / 1000.0, txq_ps_max / 1000.0);
    $display("latency tx awake: FIFO write to next_tok, %0d to %0d link edges, %0.2f to %0.2f ns",
             txa_min, txa_max, txa_ps_min / 1000.0, txa_ps_max / 1000.0);
    if (rx_edges_max == 0 || txq_max == 0 || txa_max == 0) begin
      fail("latency not measured");
    end
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("TEST=%s", test)) begin
      test = "startup";
    end
    $display("tb_link_loop DEPTH=%0d TEST=%s", DEPTH, test);
    case (test)
      "startup":    test_startup();
      "data":       test_data();
      "credit":     test_credit();
      "quiet":      test_quiet();
      "errors":     test_errors();
      "eep":        test_eep();
      "disable":    test_disable();
      "throughput": test_throughput();
      "restart":    test_restart();
      "fct_error":  test_fct_error();
      "latency":    test_latency();
      default:      fail({"unknown test ", test});
    endcase
    if (A.monitor_errors + B.monitor_errors != 0) begin
      fail("link monitors saw a fault");
    end
    if (errors == 0) begin
      $display("PASS tb_link_loop DEPTH=%0d TEST=%s", DEPTH, test);
    end else begin
      $display("FAILED tb_link_loop DEPTH=%0d TEST=%s: %0d errors", DEPTH, test, errors);
    end
    $finish;
  end

  initial begin
    #2000ms;
    $display("FAILED tb_link_loop: watchdog");
    $finish;
  end

endmodule
