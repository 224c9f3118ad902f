// Testbench of the input side: sixteen inputs of one lookup engine with their buffer groups.
`timescale 1ns/1ps

module buf_tb;
  import lamoni_pkg::*;

  localparam int NIN  = 16;
  localparam int NOUT = 32;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4.1665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  string test_name;
  bit    broken;
  int    seed;
  int    errors = 0;
  int    route_behind_read = 0;              // routes held while their packet word was read into the head

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
  endtask

  function automatic bit is_end(input logic [8:0] t);
    return t == TOK_EOP || t == TOK_EOM || t == TOK_EEP;
  endfunction

  // CONFIGURATION
  logic [31:0] link_enable = '1;
  logic [31:0] terminal = '0;
  logic [NIN-1:0] random_en = '0;
  logic        hdr_two_byte = 1'b0;
  logic [15:0] random_lo = '0;
  logic [15:0] random_hi = '0;
  logic        cfg_changed = 1'b0;

  // PORT SIGNALS
  logic [NIN-1:0] rx_valid;
  logic [8:0]     rx_tok [NIN];
  logic [NIN-1:0] rx_pop;
  logic [NIN-1:0] core_rst_n;
  logic [NIN-1:0] flush = '0;
  logic [NIN-1:0] flush_done;
  logic [NIN-1:0] fct_req;
  logic [NIN-1:0] link_up;
  logic [NIN-1:0] ev_link_error;
  logic [NIN-1:0] ev_drop;
  logic [NIN-1:0] req_valid;
  logic [4:0]     req_port [NIN];
  logic [NIN-1:0] grant;
  logic [NIN-1:0] ready;
  logic [NIN-1:0] tok_valid;
  logic [8:0]     tok [NIN];
  logic [NIN-1:0] in_busy;

  logic [15:0]       search_req;
  logic [15:0]       search_draw;
  logic [15:0][15:0] search_header;
  logic [15:0]       search_ack;
  logic [15:0]       search_done;
  logic [4:0]        result_port;
  logic              result_discard;
  logic              result_invalid;
  logic [15:0]       result_header;

  logic        tbl_req = 1'b0;
  logic        tbl_we = 1'b0;
  logic [5:0]  tbl_addr = '0;
  logic [21:0] tbl_wdata = '0;
  logic        tbl_ack;
  logic [21:0] tbl_rdata;
  logic        engine_busy;

  logic        bist_active = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_sel_1p = 1'b0;
  logic        bist_wr = 1'b0;
  logic        bist_rd = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic [3:0]  group_fail;
  logic        table_fail;

  logic [3:0]       g_wr_req  [4];
  logic [3:0][6:0]  g_wr_addr [4];
  logic [3:0][31:0] g_wr_data [4];
  logic [3:0][31:0] g_wr_mask [4];
  logic [3:0]       g_wr_take [4];
  logic [3:0]       g_rd_req  [4];
  logic [3:0][6:0]  g_rd_addr [4];
  logic [3:0]       g_rd_take [4];
  logic [3:0]       g_rd_valid [4];
  logic [31:0]      g_rd_data [4];

  // DESIGN
  for (genvar i = 0; i < NIN; i++) begin : port
    logic        word_valid;
    logic [31:0] word_data;
    logic [6:0]  word_addr;
    logic        push_valid;
    logic [8:0]  push_tok;
    logic        credit_used;
    logic        link_start;
    logic        link_stop;
    logic        route_valid;
    logic [6:0]  route_addr;
    logic [31:0] route_data;
    logic [31:0] route_mask;
    logic        route_take;
    logic        back_req;
    logic [6:0]  back_addr;
    logic        back_take;
    logic        back_valid;
    logic [31:0] back_data;
    logic        hold_valid;
    logic [6:0]  hold_addr;
    logic        hdr_busy;

    hdr_unit u_hdr (
      .clk            (clk),
      .rst_n          (core_rst_n[i]),
      .rx_valid       (rx_valid[i]),
      .rx_tok         (rx_tok[i]),
      .rx_pop         (rx_pop[i]),
      .link_enable    (link_enable),
      .terminal       (terminal),
      .random_en      (random_en[i]),
      .hdr_two_byte   (hdr_two_byte),
      .cfg_changed    (cfg_changed),
      .search_req     (search_req[i]),
      .search_draw    (search_draw[i]),
      .search_header  (search_header[i]),
      .search_ack     (search_ack[i]),
      .search_done    (search_done[i]),
      .result_port    (result_port),
      .result_discard (result_discard),
      .result_invalid (result_invalid),
      .result_header  (result_header),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .word_addr      (word_addr),
      .push_valid     (push_valid),
      .push_tok       (push_tok),
      .credit_used    (credit_used),
      .link_start     (link_start),
      .link_stop      (link_stop),
      .route_valid    (route_valid),
      .route_addr     (route_addr),
      .route_data     (route_data),
      .route_mask     (route_mask),
      .route_take     (route_take),
      .back_req       (back_req),
      .back_addr      (back_addr),
      .back_take      (back_take),
      .back_valid     (back_valid),
      .back_data      (back_data),
      .hold_valid     (hold_valid),
      .hold_addr      (hold_addr),
      .hdr_busy       (hdr_busy),
      .ev_drop        (ev_drop[i])
    );

    buf_ctrl u_buf (
      .clk           (clk),
      .rst_n         (rst_n),
      .flush         (flush[i]),
      .flush_done    (flush_done[i]),
      .random_en     (random_en[i]),
      .word_valid    (word_valid),
      .word_data     (word_data),
      .word_addr     (word_addr),
      .push_valid    (push_valid),
      .push_tok      (push_tok),
      .credit_used   (credit_used),
      .link_start    (link_start),
      .link_stop     (link_stop),
      .route_valid   (route_valid),
      .route_addr    (route_addr),
      .route_data    (route_data),
      .route_mask    (route_mask),
      .route_take    (route_take),
      .back_req      (back_req),
      .back_addr     (back_addr),
      .back_take     (back_take),
      .back_valid    (back_valid),
      .back_data     (back_data),
      .hold_valid    (hold_valid),
      .hold_addr     (hold_addr),
      .hdr_busy      (hdr_busy),
      .fct_req       (fct_req[i]),
      .link_up       (link_up[i]),
      .ev_link_error (ev_link_error[i]),
      .req_valid     (req_valid[i]),
      .req_port      (req_port[i]),
      .grant         (grant[i]),
      .ready         (ready[i]),
      .tok_valid     (tok_valid[i]),
      .tok           (tok[i]),
      .wr_req        (g_wr_req[i/4][i%4]),
      .wr_addr       (g_wr_addr[i/4][i%4]),
      .wr_data       (g_wr_data[i/4][i%4]),
      .wr_mask       (g_wr_mask[i/4][i%4]),
      .wr_take       (g_wr_take[i/4][i%4]),
      .rd_req        (g_rd_req[i/4][i%4]),
      .rd_addr       (g_rd_addr[i/4][i%4]),
      .rd_take       (g_rd_take[i/4][i%4]),
      .rd_valid      (g_rd_valid[i/4][i%4]),
      .rd_data       (g_rd_data[i/4]),
      .in_busy       (in_busy[i])
    );

    // WORD ACCOUNTING AND QUEUE CHECKS
    int max_used = 0;
    always @(posedge clk) begin
      if (rst_n) begin
        if (route_valid && u_buf.rd_busy && !u_buf.rd_kind_back && route_addr == u_buf.hd_addr) begin
          route_behind_read++;
        end
        if (u_buf.used_words > 8'd128) begin
          fail($sformatf("input %0d uses %0d words", i, u_buf.used_words));
        end
        if (u_buf.credit > 6'd56) begin
          fail($sformatf("input %0d counts %0d credits", i, u_buf.credit));
        end
        if (int'(u_buf.used_words) + int'(u_buf.credit) > 128) begin
          fail($sformatf("input %0d reserves past its words: used %0d credit %0d", i, u_buf.used_words, u_buf.credit));
        end
        if (u_buf.wq_push && u_buf.wq_valid[1] && !u_buf.wq_write) begin
          fail($sformatf("input %0d write queue overflow", i));
        end
        if (int'(u_buf.used_words) > max_used) begin
          max_used = int'(u_buf.used_words);
        end
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : group
    buf_group u_group (
      .clk         (clk),
      .rst_n       (rst_n),
      .wr_req      (g_wr_req[g]),
      .wr_addr     (g_wr_addr[g]),
      .wr_data     (g_wr_data[g]),
      .wr_mask     (g_wr_mask[g]),
      .wr_take     (g_wr_take[g]),
      .rd_req      (g_rd_req[g]),
      .rd_addr     (g_rd_addr[g]),
      .rd_take     (g_rd_take[g]),
      .rd_valid    (g_rd_valid[g]),
      .rd_data     (g_rd_data[g]),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_sel_1p (bist_sel_1p),
      .bist_wr     (bist_wr),
      .bist_rd     (bist_rd),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fail   (group_fail[g])
    );
  end

  lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .search_req     (search_req),
    .search_draw    (search_draw),
    .search_header  (search_header),
    .search_ack     (search_ack),
    .search_done    (search_done),
    .result_port    (result_port),
    .result_discard (result_discard),
    .result_invalid (result_invalid),
    .result_header  (result_header),
    .hdr_two_byte   (hdr_two_byte),
    .random_lo      (random_lo),
    .random_hi      (random_hi),
    .tbl_req        (tbl_req),
    .tbl_we         (tbl_we),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .bist_sel_1p    (bist_sel_1p),
    .bist_wr        (bist_wr),
    .bist_rd        (bist_rd),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (table_fail),
    .busy           (engine_busy)
  );

  // REFERENCE TABLE
  int ref_limit [64];
  int ref_port [64];
  bit ref_discard [64];

  function automatic void ref_route(input int header, output bit invalid, output int out_port, output bit discard);
    invalid  = 1'b1;
    out_port = 0;
    discard  = 1'b0;
    for (int j = 0; j < 64; j++) begin
      if (header <= ref_limit[j]) begin
        invalid  = 1'b0;
        out_port = ref_port[j];
        discard  = ref_discard[j];
        return;
      end
    end
  endfunction

  task automatic table_write(input int entry, input int limit, input int out_port, input bit discard);
    @(negedge clk);
    tbl_req   = 1'b1;
    tbl_we    = 1'b1;
    tbl_addr  = 6'(entry);
    tbl_wdata = {discard, 5'(out_port), 16'(limit)};
    do @(posedge clk); while (!tbl_ack);
    @(negedge clk);
    tbl_req = 1'b0;
    ref_limit[entry]   = limit;
    ref_port[entry]    = out_port;
    ref_discard[entry] = discard;
  endtask

  task automatic table_read_check(input int entry);
    @(negedge clk);
    tbl_req  = 1'b1;
    tbl_we   = 1'b0;
    tbl_addr = 6'(entry);
    do @(posedge clk); while (!tbl_ack);
    if (tbl_rdata != {ref_discard[entry], 5'(ref_port[entry]), 16'(ref_limit[entry])}) begin
      fail($sformatf("table read of entry %0d gave %h", entry, tbl_rdata));
    end
    @(negedge clk);
    tbl_req = 1'b0;
  endtask

  task automatic pulse_cfg_changed();
    @(negedge clk);
    cfg_changed = 1'b1;
    @(negedge clk);
    cfg_changed = 1'b0;
  endtask

  // Sorted random table with the given share of discard entries.
  task automatic load_table(input int span, input int discard_share, input bit avoid_disabled);
    int limit;
    int out_port;
    limit = 0;
    for (int j = 0; j < 64; j++) begin
      limit = limit + $urandom_range(1, span);
      if (limit > 65534) begin
        limit = 65534;
      end
      out_port = $urandom_range(0, NOUT - 1);
      while (avoid_disabled && !link_enable[out_port]) begin
        out_port = $urandom_range(0, NOUT - 1);
      end
      table_write(j, limit, out_port, $urandom_range(0, 99) < discard_share);
    end
  endtask

  // LINK TRANSMITTER AND RECEIVE FIFO MODEL
  logic [9:0] txq [NIN][$];                  // bit 9: written by link_rx itself, no credit
  int  tx_credit [NIN];
  int  tx_next [NIN];
  int  tx_stall [NIN];
  int  tx_sent [NIN];
  bit  measure_stall = 1'b0;
  int  rate_data = 30;
  int  rate_control = 12;
  logic [8:0] fifo [NIN][4];
  int  fifo_count [NIN];
  int  fifo_rd [NIN];
  int  fifo_wr [NIN];
  int  head_age [NIN];
  int  pop_cycle [NIN][$];                   // cycles of header pops, for latency
  bit  track_pop [NIN];

  always_comb begin
    for (int i = 0; i < NIN; i++) begin
      rx_valid[i] = fifo_count[i] != 0;
      rx_tok[i]   = fifo[i][fifo_rd[i]];
    end
  end

  int fct_count [NIN];
  int credit_error_seen = 0;

  always @(posedge clk) begin
    for (int i = 0; i < NIN; i++) begin
      if (!core_rst_n[i]) begin
        fifo_count[i] = 0;
        fifo_rd[i]    = 0;
        fifo_wr[i]    = 0;
        head_age[i]   = 0;
      end else begin
        if (rx_pop[i]) begin
          if (fifo_count[i] == 0) begin
            fail($sformatf("input %0d popped an empty FIFO", i));
          end else begin
            if (track_pop[i]) begin
              pop_cycle[i].push_back(cycle);
            end
            fifo_rd[i]    = (fifo_rd[i] + 1) % 4;
            fifo_count[i] = fifo_count[i] - 1;
          end
          head_age[i] = 0;
        end else if (rx_valid[i]) begin
          head_age[i] = head_age[i] + 1;
          if (head_age[i] > 2) begin
            fail($sformatf("input %0d left a token in its receive FIFO for %0d cycles", i, head_age[i]));
          end
        end
      end
      if (fct_req[i] && !(broken && test_name == "full_load" && i == 0 && fct_count[i] >= 7)) begin
        fct_count[i]++;
        if (!link_up[i]) begin
          fail($sformatf("input %0d asked for an FCT while its link is down", i));
        end
        tx_credit[i] = tx_credit[i] + 8;
        if (tx_credit[i] > (broken && test_name == "credit" ? 48 : 56)) begin
          fail($sformatf("input %0d granted %0d credits", i, tx_credit[i]));
          credit_error_seen++;
        end
      end
      if (core_rst_n[i] && cycle >= tx_next[i] && txq[i].size() != 0) begin
        logic [9:0] entry;
        entry = txq[i][0];
        if (entry[9] || tx_credit[i] > 0) begin
          if (fifo_count[i] == 4) begin
            fail($sformatf("input %0d receive FIFO overflow", i));
          end else begin
            fifo[i][fifo_wr[i]] = entry[8:0];
            fifo_wr[i]    = (fifo_wr[i] + 1) % 4;
            fifo_count[i] = fifo_count[i] + 1;
          end
          if (!entry[9]) begin
            tx_credit[i] = tx_credit[i] - 1;
            tx_sent[i]++;
          end
          if (entry[8:0] == TOK_LINK_DOWN) begin
            tx_credit[i] = 0;
          end
          void'(txq[i].pop_front());
          tx_next[i] = cycle + (entry[8] ? rate_control : rate_data);
        end else if (measure_stall) begin
          tx_stall[i]++;
        end
      end
    end
  end

  // OUTPUT ARBITER, CROSSBAR AND TRANSMIT FIFO MODEL
  logic [NIN-1:0] req_q;
  logic [4:0]     port_q [NIN];
  logic [NOUT-1:0] locked;
  int  owner [NOUT];
  int  pointer [NOUT];
  logic [NOUT-1:0] xo_valid;
  logic [8:0]      xo_tok [NOUT];
  int  xo_src [NOUT];
  int  out_fill [NOUT];
  int  out_next [NOUT];
  logic [NOUT-1:0] out_ready;
  bit  out_block [NOUT];
  int  out_rate_data = 0;
  int  out_rate_control = 0;
  int  out_tokens [NOUT];

  always_comb begin
    for (int i = 0; i < NIN; i++) begin
      grant[i] = 1'b0;
      ready[i] = 1'b0;
      for (int o = 0; o < NOUT; o++) begin
        if (locked[o] && owner[o] == i) begin
          grant[i] = 1'b1;
          ready[i] = out_ready[o];
        end
      end
    end
  end

  // received packets
  logic [8:0] got [NOUT][$];
  int  first_write [NOUT];

  initial begin
    for (int o = 0; o < NOUT; o++) begin
      first_write[o] = -1;
      pointer[o]     = NIN - 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      req_q    <= '0;
      locked   <= '0;
      xo_valid <= '0;
      for (int o = 0; o < NOUT; o++) begin
        out_fill[o] = 0;
        out_ready[o] <= 1'b1;
      end
    end else begin
      for (int i = 0; i < NIN; i++) begin
        if (tok_valid[i] && !(grant[i] && ready[i])) begin
          fail($sformatf("input %0d sent a token without grant and ready", i));
        end
      end
      for (int o = 0; o < NOUT; o++) begin
        // transmit FIFO write and drain
        if (xo_valid[o]) begin
          if (first_write[o] < 0) begin
            first_write[o] = cycle;
          end
          out_fill[o] = out_fill[o] + 1;
          out_tokens[o]++;
          receive_token(o, xo_src[o], xo_tok[o]);
        end
        if (out_fill[o] > 4) begin
          fail($sformatf("output %0d transmit FIFO overflow", o));
        end
        if (out_fill[o] > 0 && cycle >= out_next[o]) begin
          out_fill[o] = out_fill[o] - 1;
          out_next[o] = cycle + (out_rate_data == 0 ? 1 : out_rate_data);
        end
        out_ready[o] <= (out_fill[o] <= 1) && !out_block[o];
        // crossbar register
        if (locked[o]) begin
          xo_valid[o] <= tok_valid[owner[o]];
          xo_tok[o]   <= tok[owner[o]];
          xo_src[o]   = owner[o];
        end else begin
          xo_valid[o] <= 1'b0;
        end
        if (locked[o] && xo_valid[o] && is_end(xo_tok[o])) begin
          locked[o] <= 1'b0;
        end
        // round-robin pick among registered requests
        if (!locked[o]) begin
          for (int step = 1; step <= NIN; step++) begin
            int candidate;
            candidate = (pointer[o] + step) % NIN;
            if (!locked[o] && req_q[candidate] && port_q[candidate] == 5'(o)) begin
              locked[o] <= 1'b1;
              owner[o]  = candidate;
              pointer[o] = candidate;
              break;
            end
          end
        end
      end
      req_q <= req_valid;
      for (int i = 0; i < NIN; i++) begin
        port_q[i] <= req_port[i];
      end
    end
  end

  // EXPECTED PACKETS
  class expect_t;
    bit         drop;
    int         out_port;
    logic [8:0] toks [$];
    bit         random_prefix;
    int         prefix_lo;
    int         prefix_hi;
    bit         cut;                         // flushed: a prefix ended by EEP
  endclass

  expect_t expected [NIN][$];
  int expected_drops [NIN];
  int seen_drops [NIN];
  int seen_link_errors [NIN];
  int delivered [NIN];

  always @(posedge clk) begin
    for (int i = 0; i < NIN; i++) begin
      if (ev_drop[i]) begin
        seen_drops[i]++;
      end
      if (ev_link_error[i]) begin
        seen_link_errors[i]++;
      end
    end
  end

  task automatic receive_token(input int o, input int src, input logic [8:0] t);
    got[o].push_back(t);
    if (is_end(t)) begin
      check_packet(o, src);
      got[o].delete();
    end
  endtask

  task automatic check_packet(input int o, input int src);
    expect_t e;
    int      length;
    int      offset;
    int      prefix;
    e = null;
    while (expected[src].size() != 0) begin
      e = expected[src].pop_front();
      if (!e.drop) begin
        break;
      end
      e = null;
    end
    if (e == null) begin
      fail($sformatf("output %0d got an unexpected packet of %0d tokens from input %0d", o, got[o].size(), src));
      return;
    end
    delivered[src]++;
    if (e.out_port != o) begin
      fail($sformatf("input %0d packet went to output %0d, expected %0d", src, o, e.out_port));
    end
    offset = 0;
    if (e.random_prefix) begin
      prefix = hdr_two_byte ? {got[o][0][7:0], got[o][1][7:0]} : int'(got[o][0][7:0]);
      offset = hdr_two_byte ? 2 : 1;
      if (prefix < e.prefix_lo || prefix > e.prefix_hi) begin
        fail($sformatf("input %0d random header %0d outside [%0d, %0d]", src, prefix, e.prefix_lo, e.prefix_hi));
      end
    end
    if (e.cut) begin
      if (got[o][got[o].size() - 1] != TOK_EEP) begin
        fail($sformatf("input %0d flushed packet did not end with EEP", src));
      end
      for (int k = 0; k + 1 < got[o].size(); k++) begin
        if (k + offset >= got[o].size() || got[o][k + offset] != e.toks[k]) begin
          fail($sformatf("input %0d flushed packet token %0d differs", src, k));
          break;
        end
      end
      return;
    end
    length = got[o].size() - offset;
    if (length != e.toks.size()) begin
      fail($sformatf("input %0d packet to %0d has %0d tokens, expected %0d", src, o, length, e.toks.size()));
      return;
    end
    for (int k = 0; k < length; k++) begin
      if (got[o][k + offset] != e.toks[k]) begin
        fail($sformatf("input %0d packet to %0d token %0d is %h, expected %h", src, o, k, got[o][k + offset], e.toks[k]));
        return;
      end
    end
  endtask

  // Expected outcome of a packet by the header rules; bytes excludes the end token.
  function automatic expect_t predict(input int i, input int bytes [$], input logic [8:0] end_tok,
                                      input int random_mode, input int prefix_lo, input int prefix_hi);
    expect_t e;
    int      size;
    int      header;
    int      first;
    bit      invalid;
    bit      discard;
    int      out_port;
    int      start;
    e = new();
    size = hdr_two_byte ? 2 : 1;
    start = 0;
    e.random_prefix = 1'b0;
    e.prefix_lo = prefix_lo;
    e.prefix_hi = prefix_hi;
    // random_mode 0: none, 1: random header discarded, 2: random header kept to port prefix_port
    if (random_mode == 1) begin
      first = 1;
    end else begin
      first = 0;
    end
    if (bytes.size() == 0) begin
      e.drop = 1'b1;
      return e;
    end
    if (random_mode == 2) begin
      e.drop = 1'b0;
      e.random_prefix = 1'b1;
      ref_route(prefix_lo, invalid, out_port, discard);
      e.out_port = out_port;
      if (broken && (test_name == "random_keep" || test_name == "random_keep2")) begin
        e.prefix_hi = prefix_lo;
      end
      foreach (bytes[k]) begin
        e.toks.push_back({1'b0, 8'(bytes[k])});
      end
      e.toks.push_back(end_tok);
      return e;
    end
    for (int phase = first; phase < 2; phase++) begin
      if (bytes.size() < start + size) begin
        e.drop = 1'b1;
        return e;
      end
      header = hdr_two_byte ? (bytes[start] << 8) | bytes[start + 1] : bytes[start];
      ref_route(header, invalid, out_port, discard);
      if (broken && (test_name == "route" || test_name == "two_byte" || test_name == "min_packets")) begin
        out_port = (out_port + 1) % NOUT;
      end
      if (invalid) begin
        e.drop = 1'b1;
        return e;
      end
      if (discard) begin
        if (phase == 1) begin
          e.drop = 1'b1;
          return e;
        end
        start = start + size;
        continue;
      end
      if (!link_enable[out_port]) begin
        e.drop = 1'b1;
        return e;
      end
      e.drop = 1'b0;
      e.out_port = out_port;
      if (terminal[out_port]) begin
        start = start + size;
      end
      for (int k = start; k < bytes.size(); k++) begin
        e.toks.push_back({1'b0, 8'(bytes[k])});
      end
      e.toks.push_back(end_tok);
      return e;
    end
    e.drop = 1'b1;
    return e;
  endfunction

  task automatic send_packet(input int i, input int bytes [$], input logic [8:0] end_tok,
                             input int random_mode, input int prefix_lo, input int prefix_hi);
    expect_t e;
    e = predict(i, bytes, end_tok, random_mode, prefix_lo, prefix_hi);
    expected[i].push_back(e);
    if (e.drop) begin
      expected_drops[i]++;
    end
    foreach (bytes[k]) begin
      txq[i].push_back({2'b00, 8'(bytes[k])});
    end
    txq[i].push_back({1'b0, end_tok});
  endtask

  task automatic link_start(input int i);
    txq[i].push_back({1'b1, TOK_LINK_UP});
  endtask

  bit out_block_any = 1'b0;

  task automatic wait_drained(input int limit);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = 1'b0;
      for (int i = 0; i < NIN; i++) begin
        if (txq[i].size() != 0 || fifo_count[i] != 0 || port_busy(i) || in_busy[i] && !out_block_any) begin
          busy = 1'b1;
        end
      end
    end while (busy && cycle - start < limit);
    repeat (40) @(posedge clk);
    if (busy) begin
      fail("traffic did not drain");
    end
  endtask

  function automatic bit port_busy(input int i);
    for (int k = 0; k < expected[i].size(); k++) begin
      if (!expected[i][k].drop) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic dump_port(input int i);
    $display("port %0d: txq %0d fifo %0d expected %0d delivered %0d credit %0d", i, txq[i].size(), fifo_count[i],
             expected[i].size(), delivered[i], tx_credit[i]);
  endtask

  task automatic final_checks();
    $display("COVER %0d cycles of a route held behind the head read of its packet word", route_behind_read);
    for (int i = 0; i < NIN; i++) begin
      for (int k = 0; k < expected[i].size(); k++) begin
        if (!expected[i][k].drop) begin
          fail($sformatf("input %0d packet never arrived", i));
          break;
        end
      end
      if (seen_drops[i] != expected_drops[i]) begin
        fail($sformatf("input %0d counted %0d drops, expected %0d", i, seen_drops[i], expected_drops[i]));
      end
    end
  endtask

  function automatic int random_bytes(input int count, ref int bytes [$]);
    bytes.delete();
    for (int k = 0; k < count; k++) begin
      bytes.push_back($urandom_range(0, 255));
    end
    return count;
  endfunction

  // RESET AND START
  task automatic reset_all();
    rst_n      = 1'b0;
    core_rst_n = '0;
    for (int i = 0; i < NIN; i++) begin
      tx_credit[i] = 0;
      tx_next[i] = 0;
      txq[i].delete();
      expected[i].delete();
      fifo_count[i] = 0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    core_rst_n = '1;
    repeat (5) @(posedge clk);
  endtask

  task automatic start_links(input int count);
    for (int i = 0; i < count; i++) begin
      link_start(i);
    end
    repeat (100) @(posedge clk);
  endtask

  `include "buf_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "route";
    end
    broken = $test$plusargs("break");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int j = 0; j < 64; j++) begin
      ref_limit[j] = 0;
      ref_port[j] = 0;
      ref_discard[j] = 0;
    end
    reset_all();
    run_test(test_name);
    if (errors == 0) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("TEST FAIL %s time-out", test_name);
    $finish;
  end

endmodule
