// Scenarios of buf_tb, selected by +test=NAME.

int req_rise [NIN];
bit req_seen [NIN];

always @(posedge clk) begin
  for (int i = 0; i < NIN; i++) begin
    if (req_valid[i] && !req_seen[i]) begin
      req_seen[i] = 1'b1;
      req_rise[i] = cycle;
    end
  end
end

int max_deferred = 0;
bit debug;
initial debug = $test$plusargs("debug");

int trace_port = 0;
initial void'($value$plusargs("trace=%d", trace_port));
for (genvar i = 0; i < NIN; i++) begin : trace
  always @(posedge clk) begin
    if (debug && i == trace_port) begin
      if (rx_pop[i]) $display("%0d in%0d pop %h", cycle, i, rx_tok[i]);
      if (port[i].word_valid) $display("%0d in%0d pw %h at %0d", cycle, i, port[i].word_data, port[i].word_addr);
      if (port[i].route_valid && port[i].route_take) $display("%0d in%0d route %h mask %h at %0d", cycle, i, port[i].route_data, port[i].route_mask, port[i].route_addr);
      if (search_req[i] && search_ack[i]) $display("%0d in%0d search %h draw %0d", cycle, i, search_header[i], search_draw[i]);
      if (search_done[i]) $display("%0d in%0d result port %0d discard %0d invalid %0d header %h", cycle, i, result_port, result_discard, result_invalid, result_header);
      if (tok_valid[i]) $display("%0d in%0d send %h to %0d", cycle, i, tok[i], req_port[i]);
      if (ev_drop[i]) $display("%0d in%0d drop", cycle, i);
      if (port[i].back_req && port[i].back_take) $display("%0d in%0d back read %0d purpose %0d", cycle, i, port[i].back_addr, port[i].u_hdr.bk_purpose);
      if (port[i].back_valid) $display("%0d in%0d back data %h defer %0d next %0d/%0d walk %0d rsbd %0d@%0d", cycle, i, port[i].back_data,
         port[i].u_hdr.defer_count, port[i].u_hdr.defer_next_valid, port[i].u_hdr.scan_addr, port[i].u_hdr.walk_active,
         port[i].u_hdr.rs_bound_deferred, port[i].u_hdr.rs_bound_addr);
    end
  end
end
for (genvar i = 0; i < NIN; i++) begin : deferred_watch
  always @(posedge clk) begin
    if (int'(port[i].u_hdr.defer_count) > max_deferred) begin
      max_deferred = int'(port[i].u_hdr.defer_count);
    end
  end
end

// Mixed traffic on a few inputs with the given header size.
task automatic mixed_traffic(input int inputs, input int random_inputs, input int packets, input int max_bytes,
                             input int random_lo_value, input int random_hi_value);
  int bytes [$];
  logic [8:0] end_tok;
  int size;
  for (int n = 0; n < packets; n++) begin
    for (int i = 0; i < inputs + random_inputs; i++) begin
      size = $urandom_range(0, max_bytes);
      void'(random_bytes(size, bytes));
      if (hdr_two_byte && size >= 2 && $urandom_range(0, 3) != 0) begin
        int header;
        header = $urandom_range(0, ref_limit[63] + 2000);
        bytes[0] = (header >> 8) & 255;
        bytes[1] = header & 255;
        if (size >= 4 && $urandom_range(0, 1) == 0) begin
          header = $urandom_range(0, ref_limit[63] + 2000);
          bytes[2] = (header >> 8) & 255;
          bytes[3] = header & 255;
        end
      end
      case ($urandom_range(0, 2))
        0: end_tok = TOK_EOP;
        1: end_tok = TOK_EOM;
        default: end_tok = TOK_EEP;
      endcase
      send_packet(i, bytes, end_tok, i >= inputs ? 1 : 0, random_lo_value, random_hi_value);
    end
  end
endtask

task automatic test_route(input bit two_byte);
  int lo;
  int hi;
  hdr_two_byte = two_byte;
  link_enable = 32'hFFFF_FFFF;
  for (int o = 0; o < NOUT; o++) begin
    if ($urandom_range(0, 99) < 15) begin
      link_enable[o] = 1'b0;
    end
    if ($urandom_range(0, 99) < 25) begin
      terminal[o] = 1'b1;
    end
  end
  if (two_byte) begin
    load_table(900, 15, 1'b0);
    table_write(63, ref_limit[62] + 12000, 3, 1'b1);
  end else begin
    load_table(3, 15, 1'b0);
    table_write(63, ref_limit[62] + 40, 3, 1'b1);
  end
  lo = ref_limit[62] + 1;
  hi = ref_limit[63];
  random_lo = 16'(lo);
  random_hi = 16'(hi);
  random_en = 16'b0000_0000_0011_0000;
  pulse_cfg_changed();
  for (int j = 0; j < 64; j += 9) begin
    table_read_check(j);
  end
  rate_data = 6;
  rate_control = 3;
  start_links(6);
  mixed_traffic(4, 2, 120, 14, lo, hi);
  wait_drained(400000);
  final_checks();
endtask

task automatic test_review();
  int bytes [$];
  int lo;
  int hi;
  // entries: 0..99 to port 4, 100..149 discard, 150..199 to port 5, 200..255 discard
  for (int j = 0; j < 64; j++) begin
    if (j < 16) begin
      table_write(j, 99, 4, 1'b0);
    end else if (j < 32) begin
      table_write(j, 149, 9, 1'b1);
    end else if (j < 48) begin
      table_write(j, 199, 5, 1'b0);
    end else begin
      table_write(j, 255, 9, 1'b1);
    end
  end
  lo = 200;
  hi = 230;
  random_lo = 16'(lo);
  random_hi = 16'(hi);
  random_en = 16'b1;
  pulse_cfg_changed();
  start_links(1);

  // H routes: R deleted, H kept
  for (int pass = 0; pass < 2; pass++) begin
    bytes.delete();
    bytes.push_back(pass == 0 ? 42 : 120);
    bytes.push_back(7);
    bytes.push_back(8);
    // void the held draw so that its search is still pending when H arrives
    pulse_cfg_changed();
    send_packet(0, bytes, TOK_EOP, broken ? 0 : 1, lo, hi);
    @(negedge clk);
    while (!rx_pop[0]) begin
      @(negedge clk);
    end
    if (port[0].u_hdr.rs_state != 2'd1 && port[0].u_hdr.rs_state != 2'd2) begin
      fail($sformatf("random search was not pending when H arrived (state %0d)", port[0].u_hdr.rs_state));
    end
    repeat (400) @(posedge clk);
  end
  // second discard with two tokens left after R: dropped and counted
  if (expected_drops[0] != 1 && !broken) begin
    fail("review case did not predict exactly one second discard");
  end
  wait_drained(20000);
  final_checks();
endtask

task automatic test_random_keep(input bit two_byte);
  int bytes [$];
  int lo;
  int hi;
  hdr_two_byte = two_byte;
  for (int j = 0; j < 64; j++) begin
    table_write(j, two_byte ? 1000 * (j + 1) : 4 * (j + 1) - 1, j % NOUT, 1'b0);
  end
  lo = two_byte ? 20001 : 80;
  hi = two_byte ? 20999 : 83;
  random_lo = 16'(lo);
  random_hi = 16'(hi);
  random_en = 16'b0011;
  pulse_cfg_changed();
  start_links(2);
  for (int n = 0; n < 60; n++) begin
    for (int i = 0; i < 2; i++) begin
      void'(random_bytes($urandom_range(1, 6), bytes));
      send_packet(i, bytes, TOK_EOP, 2, lo, hi);
    end
  end
  wait_drained(200000);

  // random_lo above random_hi draws random_lo
  lo = two_byte ? 30500 : 120;
  random_lo = 16'(lo);
  random_hi = 16'(lo - 7);
  pulse_cfg_changed();
  repeat (100) @(posedge clk);
  for (int n = 0; n < 10; n++) begin
    void'(random_bytes(3, bytes));
    send_packet(0, bytes, TOK_EOP, 2, lo, lo);
  end
  wait_drained(100000);
  final_checks();
endtask

task automatic test_cfg_redraw();
  int bytes [$];
  for (int j = 0; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, (j < 32) ? 3 : 6, 1'b0);
  end
  random_lo = 16'd10;
  random_hi = 16'd40;
  random_en = 16'b1;
  pulse_cfg_changed();
  start_links(1);
  repeat (200) @(posedge clk);
  if (port[0].u_hdr.rs_state != 2'd3) begin
    fail("no held draw after the link started");
  end
  // held draw is for port 3; the new range routes to port 6
  random_lo = 16'd200;
  random_hi = 16'd230;
  pulse_cfg_changed();
  repeat (60) @(posedge clk);
  void'(random_bytes(4, bytes));
  if (broken) begin
    send_packet(0, bytes, TOK_EOP, 2, 10, 40);
  end else begin
    send_packet(0, bytes, TOK_EOP, 2, 200, 230);
  end
  wait_drained(20000);
  // a table write voids the held result too: entries now route to port 8
  for (int j = 32; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, 8, 1'b0);
  end
  pulse_cfg_changed();
  repeat (60) @(posedge clk);
  void'(random_bytes(4, bytes));
  send_packet(0, bytes, TOK_EOP, 2, 200, 230);
  wait_drained(20000);
  final_checks();
endtask

task automatic test_full_load();
  int bytes [$];
  int perm [NIN];
  int start;
  int elapsed;
  int packets;
  packets = 6;
  for (int j = 0; j < 64; j++) begin
    if (j < 32) begin
      table_write(j, j, j, 1'b0);
    end else if (j < 63) begin
      table_write(j, 32 + 5 * (j - 32), 0, 1'b0);
    end else begin
      table_write(j, 255, 0, 1'b1);
    end
  end
  for (int i = 0; i < NIN; i++) begin
    perm[i] = (i * 7 + 3) % NOUT;
  end
  random_lo = 16'd190;
  random_hi = 16'd255;
  random_en = '1;
  pulse_cfg_changed();
  out_rate_data = 30;
  start_links(NIN);
  for (int n = 0; n < packets; n++) begin
    for (int i = 0; i < NIN; i++) begin
      void'(random_bytes(63, bytes));
      bytes.push_front(perm[i]);
      send_packet(i, bytes, TOK_EOP, 1, 190, 255);
    end
  end
  // credit stalls count from the second packet on
  repeat (2500) @(posedge clk);
  measure_stall = 1'b1;
  start = cycle;
  wait_drained(200000);
  elapsed = cycle - start;
  measure_stall = 1'b0;
  for (int i = 0; i < NIN; i++) begin
    if (tx_stall[i] != 0) begin
      fail($sformatf("input %0d waited %0d cycles for credit", i, tx_stall[i]));
    end
  end
  $display("FULL LOAD %0d inputs, %0d packets of 65 tokens each, %0d cycles", NIN, packets, cycle);
  final_checks();
endtask

task automatic test_min_packets();
  int bytes [$];
  for (int j = 0; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, $urandom_range(0, NOUT - 1), 1'b0);
  end
  start_links(NIN);
  for (int n = 0; n < 250; n++) begin
    for (int i = 0; i < NIN; i++) begin
      bytes.delete();
      bytes.push_back($urandom_range(0, 255));
      send_packet(i, bytes, TOK_EOP, 0, 0, 0);
    end
  end
  wait_drained(600000);
  $display("MIN PACKETS deepest deferred header list %0d", max_deferred);
  if (max_deferred < 2) begin
    fail("minimum packets never reached the read-back path");
  end
  final_checks();
endtask

task automatic test_credit();
  int bytes [$];
  int fct_before;
  for (int j = 0; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, 3, 1'b0);
  end
  start_links(2);
  if (fct_count[0] != 7) begin
    fail($sformatf("input 0 sent %0d FCTs at link start, expected 7", fct_count[0]));
  end
  // queue fills behind a blocked output
  out_block[3] = 1'b1;
  rate_data = 2;
  rate_control = 2;
  measure_stall = 1'b1;
  for (int n = 0; n < 40; n++) begin
    void'(random_bytes(10, bytes));
    send_packet(0, bytes, TOK_EOP, 0, 0, 0);
  end
  repeat (3000) @(posedge clk);
  if (tx_stall[0] == 0) begin
    fail("blocked output never stopped the credit");
  end
  $display("CREDIT queue full: %0d words in use, %0d credits", port[0].max_used, port[0].u_buf.credit);
  out_block[3] = 1'b0;
  wait_drained(100000);
  measure_stall = 1'b0;

  // link error mid-packet: own EEP, then LINK_DOWN voids the credit
  for (int k = 0; k < 5; k++) begin
    txq[1].push_back({2'b00, 8'(k + 1)});
  end
  txq[1].push_back({1'b1, TOK_EEP});
  txq[1].push_back({1'b1, TOK_LINK_DOWN});
  begin
    expect_t e;
    e = new();
    e.drop = 1'b0;
    e.out_port = 3;
    for (int k = 0; k < 5; k++) begin
      e.toks.push_back(9'(k + 1));
    end
    e.toks.push_back(TOK_EEP);
    expected[1].push_back(e);
  end
  repeat (400) @(posedge clk);
  if (seen_link_errors[1] != 1 || link_up[1] || port[1].u_buf.credit != 0) begin
    fail($sformatf("link down: %0d errors, link_up %0d, credit %0d", seen_link_errors[1], link_up[1], port[1].u_buf.credit));
  end
  fct_before = fct_count[1];
  repeat (100) @(posedge clk);
  if (fct_count[1] != fct_before) begin
    fail("FCT while the link is down");
  end
  tx_credit[1] = 0;
  link_start(1);
  repeat (100) @(posedge clk);
  if (fct_count[1] != fct_before + 7 || !link_up[1]) begin
    fail($sformatf("link restart gave %0d FCTs", fct_count[1] - fct_before));
  end
  void'(random_bytes(4, bytes));
  send_packet(1, bytes, TOK_EOP, 0, 0, 0);
  wait_drained(20000);
  final_checks();
endtask

// Port reset model: the hdr_unit and the FIFO are reset a few cycles into the flush.
task automatic disable_port(input int i);
  @(negedge clk);
  flush[i] = 1'b1;
  finish_disable(i);
endtask

task automatic finish_disable(input int i);
  repeat (3) @(negedge clk);
  core_rst_n[i] = 1'b0;
  txq[i].delete();
  tx_credit[i] = 0;
  while (!flush_done[i]) begin
    @(negedge clk);
  end
  repeat (8) @(negedge clk);
  expected[i].delete();
  expected_drops[i] = 0;
  seen_drops[i] = 0;
  flush[i] = 1'b0;
  core_rst_n[i] = 1'b1;
  @(negedge clk);
endtask

task automatic test_flush();
  int bytes [$];
  expect_t e;
  for (int j = 0; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, j < 32 ? 5 : 7, 1'b0);
  end
  start_links(3);

  // mid-packet: a long packet to output 5, flushed while it streams
  void'(random_bytes(40, bytes));
  bytes[0] = 10;
  send_packet(0, bytes, TOK_EOP, 0, 0, 0);
  expected[0][0].cut = !broken;
  while (!(locked[5] && owner[5] == 0 && out_tokens[5] > 5)) begin
    @(negedge clk);
  end
  disable_port(0);
  repeat (20) @(posedge clk);
  if (locked[5]) begin
    fail("output 5 still locked after the flush");
  end
  if (got[5].size() != 0) begin
    fail("output 5 holds an unfinished packet after the flush");
  end

  // grant cycle: output 7 is held by input 2, input 1 waits, and the flush lands as the grant does
  void'(random_bytes(30, bytes));
  bytes[0] = 200;
  send_packet(2, bytes, TOK_EOP, 0, 0, 0);
  while (!(locked[7] && owner[7] == 2)) begin
    @(negedge clk);
  end
  void'(random_bytes(6, bytes));
  bytes[0] = 201;
  send_packet(1, bytes, TOK_EOP, 0, 0, 0);
  e = expected[1][expected[1].size() - 1];
  e.cut = 1'b1;
  e.toks.delete();
  @(negedge clk);
  while (!(req_q[1] && !locked[7])) begin
    @(negedge clk);
  end
  @(negedge clk);
  if (!grant[1]) begin
    fail("input 1 was not granted output 7");
  end
  flush[1] = 1'b1;
  finish_disable(1);
  repeat (20) @(posedge clk);
  if (locked[7]) begin
    fail("output 7 still locked after the flush in the grant cycle");
  end

  // both inputs work again after the flush
  start_links(2);
  for (int i = 0; i < 2; i++) begin
    void'(random_bytes(5, bytes));
    bytes[0] = 20;
    send_packet(i, bytes, TOK_EOM, 0, 0, 0);
  end
  wait_drained(20000);
  final_checks();
endtask

task automatic measure_latency(input string label, input int header_index, input bit random_on, input bit term,
                               output int share, output int total);
  int bytes [$];
  int out_port;
  bit invalid;
  bit discard;
  int pop_at;
  void'(random_bytes(6, bytes));
  bytes[0] = 50;
  bytes[1] = 60;
  ref_route(hdr_two_byte ? (50 << 8) | 60 : 50, invalid, out_port, discard);
  for (int o = 0; o < NOUT; o++) begin
    first_write[o] = -1;
  end
  req_seen[0] = 1'b0;
  pop_cycle[0].delete();
  track_pop[0] = 1'b1;
  terminal[out_port] = term;
  send_packet(0, bytes, TOK_EOP, random_on ? 1 : 0, 190, 255);
  wait_drained(5000);
  track_pop[0] = 1'b0;
  terminal[out_port] = 1'b0;
  pop_at = pop_cycle[0][header_index];
  share = req_rise[0] - pop_cycle[0][hdr_two_byte ? 1 : 0];
  total = first_write[out_port] - pop_at + 1;
  $display("LATENCY %s: request %0d cycles after the header, first token in the transmit FIFO %0d cycles after its own token left the receive FIFO",
           label, share, total);
endtask

task automatic test_latency();
  int share;
  int total;
  int limit_share;
  int limit_total;
  limit_share = broken ? 15 : 16;
  limit_total = 24;
  for (int j = 0; j < 63; j++) begin
    table_write(j, 3 * (j + 1), 9, 1'b0);
  end
  table_write(63, 65535, 9, 1'b1);
  random_lo = 16'd240;
  random_hi = 16'd250;
  pulse_cfg_changed();
  start_links(1);
  measure_latency("one-byte header kept", 0, 1'b0, 1'b0, share, total);
  if (share > limit_share || total > limit_total) begin
    fail("latency over budget");
  end
  measure_latency("terminal output, from the next token", 1, 1'b0, 1'b1, share, total);
  if (total > limit_total) begin
    fail("latency over budget");
  end
  random_en = 16'b1;
  pulse_cfg_changed();
  repeat (100) @(posedge clk);
  measure_latency("random header discarded, from the own header", 0, 1'b1, 1'b0, share, total);
  if (share > limit_share || total > limit_total) begin
    fail("latency over budget");
  end
  random_en = 16'b0;
  pulse_cfg_changed();
  hdr_two_byte = 1'b1;
  for (int j = 0; j < 63; j++) begin
    table_write(j, 900 * (j + 1), 9, 1'b0);
  end
  repeat (50) @(posedge clk);
  measure_latency("two-byte header kept", 1, 1'b0, 1'b0, share, total);
  if (share > limit_share || total > limit_total) begin
    fail("latency over budget");
  end
  final_checks();
endtask

// BIST: March-like passes through the bus; a stuck bit is forced into the model's array between passes.
task automatic bist_pass(input bit single_port, input bit write_value, input bit do_write, input int words);
  for (int a = 0; a < words; a++) begin
    @(negedge clk);
    bist_sel_1p = single_port;
    bist_addr   = 9'(a);
    bist_data   = write_value;
    bist_wr     = do_write;
    bist_rd     = !do_write;
  end
  @(negedge clk);
  bist_wr = 1'b0;
  bist_rd = 1'b0;
  repeat (6) @(negedge clk);
endtask

task automatic test_bist();
  @(negedge clk);
  bist_active = 1'b1;
  bist_clear  = 1'b1;
  @(negedge clk);
  bist_clear = 1'b0;
  bist_pass(1'b0, 1'b0, 1'b1, 512);
  bist_pass(1'b0, 1'b0, 1'b0, 512);
  bist_pass(1'b1, 1'b1, 1'b1, 64);
  bist_pass(1'b1, 1'b1, 1'b0, 64);
  if (group_fail != 4'd0 || table_fail) begin
    fail($sformatf("BIST failed on good arrays: groups %b table %b", group_fail, table_fail));
  end
  if (!broken) begin
    group[2].u_group.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[300][17] = 1'b1;
    u_lookup.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[41][3] = 1'b0;
  end
  bist_pass(1'b0, 1'b0, 1'b0, 512);
  bist_pass(1'b1, 1'b1, 1'b0, 64);
  if (group_fail != 4'b0100 || !table_fail) begin
    fail($sformatf("stuck bits not seen: groups %b table %b", group_fail, table_fail));
  end
  @(negedge clk);
  bist_clear = 1'b1;
  @(negedge clk);
  bist_clear = 1'b0;
  repeat (3) @(negedge clk);
  if (group_fail != 4'd0 || table_fail) begin
    fail("bist_clear did not clear the fail flags");
  end
  if (u_lookup.held[3] != 16'd0) begin
    fail("held limits not cleared during BIST");
  end
  bist_active = 1'b0;
endtask

// Idle: links up and quiet, random draws held, no request
task automatic test_idle();
  int bytes [$];
  int busy_cycles;
  int enable_cycles;
  for (int j = 0; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, 2, j == 63);
  end
  random_lo = 16'd10;
  random_hi = 16'd20;
  random_en = 16'hFF00;
  pulse_cfg_changed();
  start_links(NIN);
  for (int i = 0; i < NIN; i++) begin
    void'(random_bytes(5, bytes));
    bytes[0] = 100;
    send_packet(i, bytes, TOK_EOP, random_en[i] ? 2 : 0, 10, 20);
  end
  wait_drained(40000);
  repeat (50) @(posedge clk);
  if (broken) begin
    void'(random_bytes(5, bytes));
    send_packet(0, bytes, TOK_EOP, 0, 0, 0);
  end
  busy_cycles = 0;
  enable_cycles = 0;
  for (int n = 0; n < 300; n++) begin
    @(posedge clk);
    if (in_busy != '0 || engine_busy) begin
      busy_cycles++;
    end
    if (group[0].u_group.wr_en_q || group[0].u_group.rd_en_q || group[1].u_group.wr_en_q || group[1].u_group.rd_en_q
        || group[2].u_group.wr_en_q || group[2].u_group.rd_en_q || group[3].u_group.wr_en_q || group[3].u_group.rd_en_q
        || u_lookup.en_q) begin
      enable_cycles++;
    end
  end
  if (busy_cycles != 0 || enable_cycles != 0) begin
    fail($sformatf("idle: %0d busy cycles, %0d cycles with an SRAM enable", busy_cycles, enable_cycles));
  end
  // a configuration change while idle reaches the held draws through the gate enable
  @(negedge clk);
  cfg_changed = 1'b1;
  #1;
  if (in_busy[15:8] != 8'hFF) begin
    fail("cfg_changed does not open the gate of a port with a held draw");
  end
  @(negedge clk);
  cfg_changed = 1'b0;
  repeat (400) @(posedge clk);
  if (in_busy != '0) begin
    fail("ports stay busy after the redraw");
  end
  final_checks();
endtask

// Table access against a constant search load: each access is served within one search time.
task automatic test_table_busy();
  int bytes [$];
  int start;
  int wait_cycles;
  int worst;
  int search_start [NIN];
  int search_worst;
  for (int j = 0; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, $urandom_range(0, NOUT - 1), 1'b0);
  end
  start_links(NIN);
  for (int n = 0; n < 60; n++) begin
    for (int i = 0; i < NIN; i++) begin
      bytes.delete();
      bytes.push_back($urandom_range(0, 255));
      send_packet(i, bytes, TOK_EOP, 0, 0, 0);
    end
  end
  repeat (300) @(posedge clk);
  worst = 0;
  for (int n = 0; n < 40; n++) begin
    @(negedge clk);
    tbl_req  = 1'b1;
    tbl_we   = 1'b0;
    tbl_addr = 6'($urandom_range(0, 63));
    start = cycle;
    do @(posedge clk); while (!tbl_ack);
    wait_cycles = cycle - start;
    if (tbl_rdata != {ref_discard[tbl_addr], 5'(ref_port[tbl_addr]), 16'(ref_limit[tbl_addr])}) begin
      fail($sformatf("table read of entry %0d under load gave %h", tbl_addr, tbl_rdata));
    end
    if (wait_cycles > worst) begin
      worst = wait_cycles;
    end
    @(negedge clk);
    tbl_req = 1'b0;
    repeat ($urandom_range(0, 20)) @(negedge clk);
  end
  $display("TABLE worst table access under search load %0d cycles", worst);
  if (worst > (broken ? 5 : 18)) begin
    fail($sformatf("table access waited %0d cycles", worst));
  end
  wait_drained(400000);
  final_checks();
endtask

// Search time from the grant to the result, and draw spread over a small range.
task automatic test_engine();
  int counts [8];
  int total;
  int grant_at;
  int taken;
  for (int j = 0; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, j % NOUT, 1'b0);
  end
  // a single search on an idle engine
  @(negedge clk);
  force search_req[7] = 1'b1;
  force search_draw[7] = 1'b0;
  force search_header[7] = 16'd137;
  @(posedge clk);
  grant_at = cycle;
  @(negedge clk);
  release search_req[7];
  release search_draw[7];
  release search_header[7];
  while (!search_done[7]) begin
    @(negedge clk);
  end
  taken = cycle - grant_at;
  $display("ENGINE search request to result %0d cycles, port %0d", taken, result_port);
  if (taken > (broken ? 11 : 13) || result_port != 5'd2) begin
    fail($sformatf("search took %0d cycles and gave port %0d", taken, result_port));
  end
  // draws over [101, 108]
  random_lo = 16'd101;
  random_hi = 16'd108;
  repeat (5) @(negedge clk);
  total = 0;
  for (int n = 0; n < 800; n++) begin
    force search_req[7] = 1'b1;
    force search_draw[7] = 1'b1;
    @(negedge clk);
    release search_req[7];
    release search_draw[7];
    while (!search_done[7]) begin
      @(negedge clk);
    end
    if (result_header < 101 || result_header > 108) begin
      fail($sformatf("draw %0d outside [101, 108]", result_header));
    end else begin
      counts[result_header - 101]++;
      total++;
    end
    @(negedge clk);
  end
  for (int v = 0; v < 8; v++) begin
    $display("ENGINE draw %0d seen %0d times of %0d", 101 + v, counts[v], total);
    if (counts[v] < (broken ? 200 : 60)) begin
      fail($sformatf("draw %0d seen only %0d times", 101 + v, counts[v]));
    end
  end
endtask

// Flush in the cycle between the registered request and its grant.
task automatic test_flush_early();
  int bytes [$];
  expect_t e;
  for (int j = 0; j < 64; j++) begin
    table_write(j, 4 * (j + 1) - 1, 7, 1'b0);
  end
  start_links(3);
  void'(random_bytes(30, bytes));
  send_packet(2, bytes, TOK_EOP, 0, 0, 0);
  while (!(locked[7] && owner[7] == 2)) begin
    @(negedge clk);
  end
  void'(random_bytes(6, bytes));
  send_packet(1, bytes, TOK_EOP, 0, 0, 0);
  e = expected[1][expected[1].size() - 1];
  e.cut = !broken;
  e.toks.delete();
  @(negedge clk);
  while (!(req_q[1] && !locked[7])) begin
    @(negedge clk);
  end
  // the arbiter picks input 1 at the coming edge from its registered request
  flush[1] = 1'b1;
  @(negedge clk);
  if (!grant[1]) begin
    fail("no grant from the request registered before the flush");
  end
  finish_disable(1);
  repeat (20) @(posedge clk);
  if (locked[7]) begin
    fail("output 7 still locked after the early flush");
  end
  wait_drained(20000);
  final_checks();
endtask

task automatic run_test(input string name);
  case (name)
    "route":       test_route(1'b0);
    "two_byte":    test_route(1'b1);
    "review":      test_review();
    "random_keep": begin
      test_random_keep(1'b0);
    end
    "random_keep2": test_random_keep(1'b1);
    "cfg_redraw":  test_cfg_redraw();
    "full_load":   test_full_load();
    "min_packets": test_min_packets();
    "credit":      test_credit();
    "flush":       test_flush();
    "latency":     test_latency();
    "bist":        test_bist();
    "idle":        test_idle();
    "table_busy":  test_table_busy();
    "engine":      test_engine();
    "flush_early": test_flush_early();
    default:       fail({"unknown test ", name});
  endcase
endtask
always @(posedge clk) begin
  if (debug && cycle >= 419 && cycle <= 452 && trace_port == 4) begin
    $display("%0d e0 v%0d st%0d cur%0d rsb%0d cap %0d/%h end%0d req%0d wait%0d rs%0d rq%b", cycle, port[4].u_hdr.entry[0].valid, port[4].u_hdr.entry[0].stage,
      port[4].u_hdr.entry[0].is_current, port[4].u_hdr.entry[0].rs_bound, port[4].u_hdr.cap_count, port[4].u_hdr.cap_first, port[4].u_hdr.cap_end,
      search_req[4], port[4].u_hdr.srch_wait, port[4].u_hdr.rs_state, port[4].u_hdr.rt_valid);
  end
end
final begin
  if (debug) begin
    $display("END port %0d: e0 v%0d st%0d rsb%0d dn%0d cur%0d nr%0d f2c%0d addr%0d | e1 v%0d | defer %0d next %0d/%0d await %0d walk %0d/%0d | bk %0d/%0d | rs %0d bound %0d/%0d | rq %b | srch %0d/%0d",
      trace_port, port[5].u_hdr.entry[0].valid, port[5].u_hdr.entry[0].stage, port[5].u_hdr.entry[0].rs_bound, port[5].u_hdr.entry[0].draw_needed,
      port[5].u_hdr.entry[0].is_current, port[5].u_hdr.entry[0].f2_need_read, port[5].u_hdr.f2_count, port[5].u_hdr.entry[0].addr,
      port[5].u_hdr.entry[1].valid, port[5].u_hdr.defer_count, port[5].u_hdr.defer_next_valid, port[5].u_hdr.scan_addr, port[5].u_hdr.defer_await,
      port[5].u_hdr.walk_active, port[5].u_hdr.scan_addr, port[5].u_hdr.back_req, port[5].u_hdr.bk_wait, port[5].u_hdr.rs_state,
      port[5].u_hdr.rs_bound, port[5].u_hdr.rs_bound_deferred, port[5].u_hdr.rt_valid, search_req[5], port[5].u_hdr.srch_wait);
  end
end
