// Bench of out_ctrl: transmit FIFO writes, out_ready, discards, FCT count and wake level.
`timescale 1ps / 1ps
module tb_out_ctrl;

  import lamoni_pkg::*;

  parameter int DEPTH = 4;

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors < 20) begin
      $display("%0t FAIL: %s", $time, msg);
    end
  endtask

  // CLOCKS AND RESETS
  logic clk      = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n    = 1'b0;
  logic link_rst_n = 1'b0;

  initial begin
    forever begin
      #4166 clk = 1'b1;
      #4167 clk = 1'b0;
    end
  end

  initial begin
    #2111;
    forever begin
      #12500 link_clk = ~link_clk;
    end
  end

  // DUT
  logic       xo_valid = 1'b0;
  logic [8:0] xo_tok   = '0;
  logic       out_ready;
  logic       fct_req  = 1'b0;
  logic [2:0] fct_gray;
  logic       link_up  = 1'b0;
  logic       flush    = 1'b0;
  logic       discard_event;
  logic       out_busy;
  logic       tx_wake;
  logic       tx_rd_en;
  logic       tx_rd_valid;
  logic [8:0] tx_rd_tok;

  out_ctrl #(.DEPTH(DEPTH)) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fct_clk       (clk),
    .fifo_rst_n    (rst_n),
    .xo_valid      (xo_valid),
    .xo_tok        (xo_tok),
    .out_ready     (out_ready),
    .fct_req       (fct_req),
    .fct_gray      (fct_gray),
    .link_up       (link_up),
    .flush         (flush),
    .discard_event (discard_event),
    .out_busy      (out_busy),
    .tx_wake       (tx_wake),
    .tx_rd_clk     (link_clk),
    .tx_rd_rst_n   (link_rst_n),
    .tx_rd_en      (tx_rd_en),
    .tx_rd_valid   (tx_rd_valid),
    .tx_rd_tok     (tx_rd_tok)
  );

  // SOURCE
  // A token is presented in a cycle of out_ready and shows at xo_valid one
  // cycle later, as from buf_ctrl through the crossbar register.
  logic [8:0] source[$];
  logic [8:0] expected[$];
  bit         source_on = 1;
  int         discards  = 0;
  int         overflows = 0;
  int         writes    = 0;
  int         writes_then;

  always @(posedge clk) begin
    if (u_dut.wr_en && u_dut.wr_free == 0) begin
      overflows++;
      fail("write into a full FIFO");
    end
    if (u_dut.wr_en) begin
      expected.push_back(xo_tok);
      writes++;
    end
    if (discard_event) begin
      discards++;
    end
    xo_valid <= 1'b0;
    if (source_on && out_ready && source.size() != 0) begin
      xo_valid <= 1'b1;
      xo_tok   <= source.pop_front();
    end
  end

  // READER, LIKE LINK_TX: ONE TOKEN EVERY READ_GAP LINK CYCLES
  int  read_gap  = 10;
  int  read_slot = 0;
  bit  reader_on = 1;
  int  starved   = 0;
  bit  count_starved = 0;
  logic [8:0] read_log[$];

  assign tx_rd_en = reader_on && tx_rd_valid && (read_slot == 0);

  always @(posedge link_clk) begin
    if (tx_rd_en) begin
      read_log.push_back(tx_rd_tok);
      if (expected.size() == 0 || expected[0] != tx_rd_tok) begin
        fail($sformatf("read %h, expected %h", tx_rd_tok, expected.size() ? expected[0] : 9'h1ff));
      end else begin
        void'(expected.pop_front());
      end
    end
    if (count_starved && reader_on && read_slot == 0 && !tx_rd_valid && source.size() != 0) begin
      starved++;
    end
    read_slot <= (read_slot + 1 >= read_gap) ? 0 : read_slot + 1;
  end

  task automatic packet(input int len, input logic [8:0] end_tok, input int base);
    for (int i = 0; i < len; i++) begin
      source.push_back({1'b0, 8'(base + i)});
    end
    source.push_back(end_tok);
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int n = 0;
    while ((source.size() != 0 || expected.size() != 0 || xo_valid) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit) begin
      fail("tokens not drained");
    end
    cycles(10);
  endtask

  // FCT COUNT
  int fct_count = 0;
  logic [2:0] last_gray = '0;

  always @(posedge clk) begin
    #1;
    if (fct_gray != last_gray && $countones(fct_gray ^ last_gray) != 1) begin
      fail($sformatf("fct_gray stepped %b to %b", last_gray, fct_gray));
    end
    last_gray = fct_gray;
  end

  initial begin
    cycles(3);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    cycles(5);
    if (out_ready) fail("out_ready high while the link is down");

    // STREAM AT LINE RATE
    // The reader takes one token every 10 link cycles and must never find the
    // FIFO empty while the source has tokens.
    link_up = 1'b1;
    for (int p = 0; p < 6; p++) begin
      packet(40, TOK_EOP, p);
    end
    cycles(60);
    count_starved = 1;
    while (source.size() > 2) begin
      @(posedge clk);
    end
    count_starved = 0;
    drain(20000);
    if (starved != 0) fail($sformatf("reader found the FIFO empty %0d times at line rate", starved));

    // READER STALLS: FIFO FULL, NO OVERFLOW
    for (int i = 0; i < 30; i++) begin
      reader_on = 0;
      packet(5 + i % 7, TOK_EOM, i);
      cycles(20 + (i * 7) % 50);
      if (!tx_wake) fail("tx_wake low with tokens in the FIFO");
      if (!out_busy) fail("out_busy low with tokens in the FIFO");
      read_gap = 1 + i % 3;
      reader_on = 1;
      cycles(i % 11);
    end
    drain(20000);
    read_gap = 10;
    cycles(20);
    if (tx_wake) fail("tx_wake high on an empty FIFO");
    if (out_busy) fail("out_busy high while idle");

    // FLUSH MID-PACKET
    discards = 0;
    packet(30, TOK_EOP, 0);
    cycles(40);
    flush = 1'b1;
    cycles(2);
    if (!out_ready) fail("out_ready low during flush");
    drain(20000);
    flush = 1'b0;
    if (discards != 1) fail($sformatf("flush mid-packet gave %0d discard events", discards));
    packet(10, TOK_EOP, 50);
    drain(20000);

    // A DISCARD OUTLIVES A SHORT FLUSH
    discards = 0;
    source_on = 0;
    packet(30, TOK_EOP, 0);
    source_on = 1;
    while (source.size() > 20) @(posedge clk);
    source_on = 0;
    cycles(4);
    @(negedge clk);
    flush = 1'b1;
    writes_then = writes;
    cycles(3);
    @(negedge clk);
    flush = 1'b0;
    source_on = 1;
    drain(20000);
    if (discards != 1) fail($sformatf("short flush mid-packet gave %0d discard events", discards));
    if (writes != writes_then) fail($sformatf("%0d tokens of a cut packet written", writes - writes_then));
    packet(6, TOK_EOP, 70);
    drain(20000);

    // LINK DOWN MID-PACKET, UP AGAIN BEFORE THE REST
    discards = 0;
    source_on = 0;
    packet(8, TOK_EOP, 0);
    source_on = 1;
    while (source.size() > 4) @(posedge clk);
    source_on = 0;
    cycles(5);
    link_up = 1'b0;
    cycles(5);
    link_up = 1'b1;
    cycles(5);
    source_on = 1;
    drain(20000);
    if (discards != 1) fail($sformatf("link down mid-packet gave %0d discard events", discards));
    if (read_log.size() == 0) fail("nothing read");

    // LINK DOWN BETWEEN PACKETS: WAIT, NO DISCARD
    discards = 0;
    link_up = 1'b0;
    cycles(4);
    if (out_ready) fail("out_ready high with the link down and no discard");
    packet(3, TOK_EOP, 9);
    cycles(40);
    if (source.size() != 4) fail("tokens taken while the link is down");
    link_up = 1'b1;
    drain(20000);
    if (discards != 0) fail("discard between packets");

    // FCT REQUESTS
    for (int i = 0; i < 37; i++) begin
      @(negedge clk);
      fct_req = 1'b1;
      fct_count++;
      @(negedge clk);
      fct_req = 1'b0;
      cycles(i % 3);
      #1;
      if ((fct_gray ^ (fct_gray >> 1) ^ (fct_gray >> 2)) != 3'(fct_count)) begin
        fail($sformatf("fct_gray %b after %0d requests", fct_gray, fct_count));
      end
    end

    if (overflows != 0) fail("FIFO overflowed");
    $display("out_ctrl DEPTH=%0d: %0d tokens read", DEPTH, read_log.size());
    if (errors == 0) begin
      $display("PASS tb_out_ctrl DEPTH=%0d", DEPTH);
    end else begin
      $display("FAILED tb_out_ctrl DEPTH=%0d: %0d errors", DEPTH, errors);
    end
    $finish;
  end

endmodule
