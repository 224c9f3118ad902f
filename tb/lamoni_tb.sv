`timescale 1ns/1ps

module lamoni_tb;
  import lamoni_ref::*;
  import lamoni_link::*;

  // REGISTER MAP
  localparam int A_ID          = 'h000;
  localparam int A_LINK_ENABLE = 'h001;
  localparam int A_TERMINAL    = 'h002;
  localparam int A_RANDOM      = 'h003;
  localparam int A_CONFIG      = 'h004;
  localparam int A_RANGE       = 'h005;
  localparam int A_CHIP_ID     = 'h006;
  localparam int A_LINK_STATUS = 'h008;
  localparam int A_BIST        = 'h009;
  localparam int A_ERRORS      = 'h00A;
  localparam int A_DROPS       = 'h00B;
  localparam int A_DISCARDS    = 'h00C;
  localparam int A_PORT_STATUS = 'h020;
  localparam int A_TABLE0      = 'h100;
  localparam int A_TABLE1      = 'h140;
  localparam bit [31:0] ID_VALUE = 32'h4C505253;
  localparam bit [15:0] PART_NUMBER = 16'h4C32;
  localparam bit [7:0]  BASE_REVISION = 8'h03;

  // RESET AND SPI TIMING FROM THE SPECIFICATION
  localparam real RESET_MIN_NS    = 100.0;   // chip reset, both clocks running
  localparam real RESET_TO_SPI_NS = 200.0;   // first accepted spi_cs_n fall after rst_n rises
  localparam real SPI_GAP_NS      = 200.0;   // spi_cs_n high between frames
  localparam real LINK_NS         = 25.0;

  // LINK-SIDE LATENCIES FOR THE HEADER FIGURE
  // Pad to pad time less these two is the core's own latency; both are minima, so the
  // figure errs on the high side by the crossing phases (up to one core and one link cycle).
  // Receive: the pad flop samples the token's last bit at a link edge, the token is written
  // into the receive FIFO at the next link edge, and the two-flop Gray pointer synchronizer
  // shows it to the core after two more core edges, where it is popped: one link cycle and
  // two core cycles. Transmit, on a quiet output (the bench measures only from quiet links):
  // the FIFO write raises the wake level at once, the wake synchronizer takes two link edges,
  // the transmitter's clock gate then opens for the FIFO's two-flop pointer synchronizer
  // (two more edges), the head register loads at the fifth edge, the wake bit leaves at the
  // sixth and the token's first bit at the seventh: six link cycles after the first edge.
  localparam real RX_LINK_MIN_NS = 25.0 + 2.0 * 8.333;
  localparam real TX_LINK_MIN_NS = 6.0 * 25.0;

  // PINS
  logic        clk_core;
  logic        clk_link;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  logic [31:0] link_rx;
  wire  [31:0] link_tx;

  lamoni_chip dut (
    .clk_core  (clk_core),
    .clk_link  (clk_link),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .link_rx   (link_rx),
    .link_tx   (link_tx)
  );

  spi_agent spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // RUN SETTINGS
  string      test_name;
  int         seed;
  real        period_ns;
  real        core_phase_ns;
  real        link_phase_ns;
  real        drive_ns;
  real        sample_ns;
  real        watchdog_ns;
  bit         clocks_go;
  bit         noise;
  SwitchModel model;
  LinkEnd     link[32];
  Rng         rng;
  Rng         noise_rng;
  int         marks;
  real        draw_release_ns;
  int         draw_steps;
  real        worst_latency;
  string      worst_latency_where;
  int         metal_revision;   // CHIP_ID[3:0], set by tie cells on metal

  // CLOCKS
  // Edges are placed from a running sum, so the mean period is exact at 1 ps resolution.
  real next_core_edge;
  real next_link_edge;

  initial begin
    clk_core = 1'b0;
    wait (clocks_go);
    next_core_edge = $realtime + core_phase_ns;
    forever begin
      #(next_core_edge - $realtime);
      clk_core = ~clk_core;
      next_core_edge += period_ns / 2.0;
    end
  end

  initial begin
    clk_link = 1'b0;
    wait (clocks_go);
    next_link_edge = $realtime + link_phase_ns;
    forever begin
      #(next_link_edge - $realtime);
      clk_link = ~clk_link;
      next_link_edge += LINK_NS / 2.0;
    end
  end

  // LINK AGENTS
  // The bench launches a bit drive_ns after a link edge, inside the board's 2 to 12 ns
  // window, and takes the switch's bit sample_ns after the edge that launched it, after
  // its 13 ns output delay and before the next edge.
  real t_drive_edge;
  real t_sample_edge;

  always @(posedge clk_link) begin
    t_drive_edge = $realtime;
    #(drive_ns);
    for (int k = 0; k < np; k++) begin
      if (noise) link_rx[k] = noise_rng.next() & 1;
      else link_rx[k] = link[k].next_bit(t_drive_edge);
    end
  end

  int    trace_port;
  string trace_in;
  string trace_out;

  always @(posedge clk_link) begin
    t_sample_edge = $realtime;
    #(sample_ns);
    for (int k = 0; k < np; k++) link[k].rx_bit(link_tx[k] === 1'b1, t_sample_edge);
    // +trace=k prints both lines of port k, 64 bits a row
    if (trace_port >= 0) begin
      trace_out = {trace_out, (link_tx[trace_port] === 1'b1) ? "1" : (link_tx[trace_port] === 1'b0) ? "0" : "x"};
      trace_in = {trace_in, link_rx[trace_port] ? "1" : "0"};
      if (trace_out.len() == 64) begin
        $display("[%0.1f ns] trace %0d out %s state %0d", t_sample_edge, trace_port, trace_out, link[trace_port].state);
        $display("[%0.1f ns] trace %0d in  %s", t_sample_edge, trace_port, trace_in);
        trace_out = "";
        trace_in = "";
      end
    end
  end

  // WATCHDOG
  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // BASIC STEPS
  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic bit [31:0] all_ports();
    return 32'hFFFF_FFFF;
  endfunction

  task automatic reg_write(int addr, bit [31:0] data);
    spi.write(addr, data);
    case (addr)
      A_LINK_ENABLE: model.link_enable = data;
      A_TERMINAL:    model.terminal = data;
      A_RANDOM:      model.random_en = data;
      A_CONFIG:      if (model.link_enable == 0) model.two_byte = data[0];
      A_RANGE: begin
        model.random_lo = data[15:0];
        model.random_hi = data[31:16];
      end
      default: ;
    endcase
  endtask

  task automatic reg_read(int addr, output bit [31:0] data);
    spi.read(addr, data);
  endtask

  task automatic reg_check(int addr, bit [31:0] mask, bit [31:0] want, string what);
    spi.check(addr, mask, want, what);
  endtask

  task automatic table_write(int engine, int j, int limit, int port, bit discard);
    model.tables[engine][j].limit = limit;
    model.tables[engine][j].port = port;
    model.tables[engine][j].discard = discard;
    spi.write((engine ? A_TABLE1 : A_TABLE0) + j, model.tables[engine][j].word());
  endtask

  // BIST clears both tables; the bench then writes, at the top of each table, one entry
  // for each output that the run routes to, a discard interval and an upper interval.
  // One-byte headers: 4p to 4p+3 route to port p, 128 to 191 are discarded, 192 to 239
  // route to port 7, and 240 and above are invalid. Two-byte headers: the first byte
  // plays the part of the one-byte header's upper six bits.
  task automatic prepare_tables(bit [31:0] ports0, bit [31:0] ports1, bit two_byte);
    bit [31:0] ports;
    int j;
    bist_run("table clear", 0);
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < nentries; i++) begin
        model.tables[e][i].limit = 0;
        model.tables[e][i].port = 0;
        model.tables[e][i].discard = 0;
      end
    for (int e = 0; e < 2; e++) begin
      ports = e ? ports1 : ports0;
      if (ports == 0) continue;
      j = 64 - $countones(ports) - 2;
      for (int p = 0; p < np; p++)
        if (ports[p]) begin
          table_write(e, j, two_byte ? (p * 256 + 255) : (4 * p + 3), p, 0);
          j++;
        end
      table_write(e, j, two_byte ? 16'h2FFF : 191, 0, 1);
      table_write(e, j + 1, two_byte ? 16'h3FFF : 239, 7, 0);
    end
  endtask

  function automatic int upper_entry();
    return 63;
  endfunction

  function automatic int header_for(int port, int salt);
    if (model.two_byte) return port * 256 + (salt & 8'hff);
    return 4 * port + (salt & 3);
  endfunction

  function automatic int discard_header(int salt);
    if (model.two_byte) return 16'h2000 + (salt & 16'h0fff);
    return 128 + (salt & 63);
  endfunction

  function automatic void push_header(ref tok_q_t p, input int header);
    if (model.two_byte) begin
      p.push_back(tok_t'(header[15:8]));
      p.push_back(tok_t'(header[7:0]));
    end else begin
      p.push_back(tok_t'(header[7:0]));
    end
  endfunction

  // header, then the source and a sequence number, then random bytes, to data_len data tokens
  function automatic tok_q_t make_packet(int header, int data_len, int src, int seq, tok_t end_tok = TOK_EOP);
    tok_q_t p;
    push_header(p, header);
    if (p.size() < data_len) p.push_back(tok_t'(src));
    if (p.size() < data_len) p.push_back(tok_t'(seq & 8'hff));
    while (p.size() < data_len) p.push_back(tok_t'(rng.next() & 8'hff));
    p.push_back(end_tok);
    return p;
  endfunction

  // queue a packet on input src; mark_index > -1 marks that token for latency
  function automatic int send_packet(int src, tok_q_t p, int mark_index = -1, bit optional = 0);
    int id;
    TxItem it;
    id = model.expect_packet(src, p, optional);
    for (int i = 0; i < p.size(); i++) begin
      it = link[src].add_token(p[i], id, i == 0, i == p.size() - 1);
      if (i == mark_index) begin
        marks++;
        it.mark = marks;
        if (id > 0) model.by_id[id].latency_mark = marks;
      end
    end
    return id;
  endfunction

  // a packet that the bench cuts with an injected error after cut_at tokens
  function automatic int send_cut_packet(int src, int out, tok_q_t p, int cut_at, int how);
    tok_q_t want;
    int id;
    TxItem it;
    for (int i = 0; i < cut_at; i++) want.push_back(p[i]);
    if (model.terminal[out]) repeat (model.header_len()) void'(want.pop_front());
    want.push_back(TOK_EEP);
    id = model.expect_exact(src, out, want);
    for (int i = 0; i < p.size(); i++) begin
      if (i == cut_at && how == 1) link[src].add_escesc();
      it = link[src].add_token(p[i], id, i == 0, i == p.size() - 1);
      it.cut_exact = 1;
      if (i == cut_at && how == 0) it.bad_parity = 1;
      if (i == cut_at && how == 2) it.no_credit = 1;
    end
    return id;
  endfunction

  function automatic bit all_idle();
    for (int k = 0; k < np; k++)
      if (!link[k].idle()) return 0;
    return 1;
  endfunction

  task automatic wait_drain(real timeout_ns, string where);
    real t_end;
    t_end = $realtime + timeout_ns;
    while ($realtime < t_end && (!all_idle() || model.pending_mandatory() > 0)) #(500.0);
    if (!all_idle() || model.pending_mandatory() > 0) begin
      fail($sformatf("%s: traffic did not drain in %0.0f us", where, timeout_ns / 1000.0));
      for (int k = 0; k < np; k++)
        if (!link[k].idle())
          fail($sformatf("%s: bench transmitter %0d still holds %0d items (state %0d, credit %0d)",
                         where, k, link[k].txq.size(), link[k].state, link[k].tx_credit));
      model.report_missing(where);
      model.flush_optional();
    end
    #(800.0);
    credit_check(where);
  endtask

  // An empty input that runs grants an FCT whenever 8 tokens of its free space are not yet
  // granted and 56 would not be passed, so once drained its far end holds 49 to 56 credits.
  function automatic bit credit_settled(int k);
    return !(link[k].state == L_RUN && link[k].dut_running) || (link[k].tx_credit >= 49 && link[k].tx_credit <= 56);
  endfunction

  task automatic credit_check(string where);
    real t_end;
    bit settled;
    t_end = $realtime + 5000.0;
    do begin
      settled = 1;
      for (int k = 0; k < np; k++) if (!credit_settled(k)) settled = 0;
      if (!settled) #(100.0);
    end while (!settled && $realtime < t_end);
    for (int k = 0; k < np; k++)
      if (!credit_settled(k))
        fail($sformatf("%s: input %0d holds %0d credits at its far end once drained, expected 49 to 56",
                       where, k, link[k].tx_credit));
  endtask

  task automatic wait_links_up(bit [31:0] mask, real timeout_ns, string where);
    real t_end;
    bit up;
    t_end = $realtime + timeout_ns;
    do begin
      up = 1;
      for (int k = 0; k < np; k++)
        if (mask[k] && !(link[k].state == L_RUN && link[k].dut_running)) up = 0;
      if (!up) #(250.0);
    end while (!up && $realtime < t_end);
    if (!up)
      for (int k = 0; k < np; k++)
        if (mask[k] && !(link[k].state == L_RUN && link[k].dut_running))
          fail($sformatf("%s: link %0d did not start (bench state %0d)", where, k, link[k].state));
    for (int k = 0; k < np; k++)
      if (mask[k]) link[k].expect_restart = 0;
  endtask

  task automatic far_ends(bit [31:0] mask, bit on);
    for (int k = 0; k < np; k++)
      if (mask[k]) link[k].enabled = on;
  endtask

  task automatic expect_restarts(bit [31:0] mask);
    for (int k = 0; k < np; k++)
      if (mask[k]) link[k].expect_restart = 1;
  endtask

  task automatic hold_all(bit on);
    for (int k = 0; k < np; k++) link[k].hold = on;
  endtask

  task automatic counters_clear();
    spi.write(A_ERRORS, 0);
    spi.write(A_DROPS, 0);
    spi.write(A_DISCARDS, 0);
    model.exp_drops = 0;
  endtask

  task automatic counters_check(int errors, int drops, int discards, string where);
    bit [31:0] v;
    #(1000.0);
    if (errors >= 0) begin
      spi.read(A_ERRORS, v);
      if (v[15:0] != errors) fail($sformatf("%s: ERRORS reads %0d, expected %0d", where, v[15:0], errors));
    end
    if (drops >= 0) begin
      spi.read(A_DROPS, v);
      if (v[15:0] != drops) fail($sformatf("%s: DROPS reads %0d, expected %0d", where, v[15:0], drops));
    end
    if (discards >= 0) begin
      spi.read(A_DISCARDS, v);
      if (v[15:0] != discards) fail($sformatf("%s: DISCARDS reads %0d, expected %0d", where, v[15:0], discards));
    end
  endtask

  task automatic check_no_violations(string where);
    int n;
    n = 0;
    for (int k = 0; k < np; k++) n += link[k].violations;
    if (n > 0) note($sformatf("%s: %0d link violations so far", where, n));
  endtask

  // CHIP RESET
  task automatic chip_reset(real length_ns);
    expect_restarts(all_ports());
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    model.link_enable = 0;
    model.terminal = 0;
    model.random_en = 0;
    model.two_byte = 0;
    model.random_lo = 0;
    model.random_hi = 0;
  endtask

  // CHIP_ID, each field on its own
  function automatic bit [31:0] chip_id_value();
    return {PART_NUMBER, BASE_REVISION, 4'h0, 4'(metal_revision)};
  endfunction

  task automatic chip_id_check(string where);
    bit [31:0] v;
    spi.read(A_CHIP_ID, v);
    if (v[31:16] != PART_NUMBER)
      fail($sformatf("%s: CHIP_ID part number reads %04x, expected %04x (CHIP_ID %08x)", where, v[31:16], PART_NUMBER, v));
    if (v[15:8] != BASE_REVISION)
      fail($sformatf("%s: CHIP_ID base-layer revision reads %02x, expected %02x (CHIP_ID %08x)", where, v[15:8],
                     BASE_REVISION, v));
    if (v[7:4] != 0)
      fail($sformatf("%s: CHIP_ID reserved bits [7:4] read %x, expected 0 (CHIP_ID %08x)", where, v[7:4], v));
    if (v[3:0] != 4'(metal_revision))
      fail($sformatf("%s: CHIP_ID metal revision reads %0d, expected %0d from +metal_revision (CHIP_ID %08x)", where,
                     v[3:0], metal_revision, v));
  endtask

  task automatic reset_values_check(string where);
    reg_check(A_ID, 32'hFFFF_FFFF, ID_VALUE, {where, ": ID"});
    chip_id_check(where);
    reg_check(A_LINK_ENABLE, 32'hFFFF_FFFF, 0, {where, ": LINK_ENABLE after reset"});
    reg_check(A_TERMINAL, 32'hFFFF_FFFF, 0, {where, ": TERMINAL after reset"});
    reg_check(A_RANDOM, 32'hFFFF_FFFF, 0, {where, ": RANDOM after reset"});
    reg_check(A_CONFIG, 32'hFFFF_FFFF, 0, {where, ": CONFIG after reset"});
    reg_check(A_RANGE, 32'hFFFF_FFFF, 0, {where, ": RANDOM_RANGE after reset"});
    reg_check(A_LINK_STATUS, 32'hFFFF_FFFF, 0, {where, ": LINK_STATUS after reset"});
    reg_check(A_BIST, 32'hFFFF_FFFF, 0, {where, ": BIST after reset"});
    reg_check(A_ERRORS, 32'hFFFF_FFFF, 0, {where, ": ERRORS after reset"});
    reg_check(A_DROPS, 32'hFFFF_FFFF, 0, {where, ": DROPS after reset"});
    reg_check(A_DISCARDS, 32'hFFFF_FFFF, 0, {where, ": DISCARDS after reset"});
  endtask

  // from a random start: noise on the link inputs, then reset
  task automatic power_up();
    rst_n = 1'b0;
    noise = 1;
    #(200.0 + rng.range(0, 400));
    rst_n = 1'b1;
    #(rng.range(0, 300));
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    noise = 0;
    rst_n = 1'b1;
    far_ends(all_ports(), 1);
    expect_restarts(all_ports());
    #(RESET_TO_SPI_NS);
  endtask

  // tables, header mode, random range and enables
  task automatic configure(bit two_byte, bit [31:0] enables, bit [31:0] terminal, bit [31:0] random, int lo, int hi,
                           bit [31:0] ports0, bit [31:0] ports1);
    expect_restarts(all_ports());
    reg_write(A_LINK_ENABLE, 0);
    reg_write(A_CONFIG, two_byte);
    if (ports0 != 0 || ports1 != 0) prepare_tables(ports0, ports1, two_byte);
    if (terminal != 0) reg_write(A_TERMINAL, terminal);
    if (random != 0) begin
      reg_write(A_RANGE, {hi[15:0], lo[15:0]});
      reg_write(A_RANDOM, random);
    end
    reg_write(A_LINK_ENABLE, enables);
    wait_links_up(enables, 40000.0, "configure");
  endtask

  function automatic bit [31:0] targets(int perm[32], int first, int last);
    bit [31:0] m;
    m = 0;
    for (int k = first; k <= last; k++) m[perm[k]] = 1;
    return m;
  endfunction

  task automatic link_status_check(bit [31:0] want, string where);
    reg_check(A_LINK_STATUS, 32'hFFFF_FFFF, want, {where, ": LINK_STATUS"});
  endtask

  function automatic void permutation(ref int perm[32], input bit derange);
    int tmp;
    int j;
    bit ok;
    do begin
      for (int i = 0; i < np; i++) perm[i] = i;
      for (int i = 31; i > 0; i--) begin
        j = rng.range(0, i);
        tmp = perm[i];
        perm[i] = perm[j];
        perm[j] = tmp;
      end
      ok = 1;
      if (derange)
        for (int i = 0; i < np; i++) if (perm[i] == i) ok = 0;
    end while (!ok);
  endfunction

  // THROUGHPUT
  // Per port, the mean time per data token from the start of its second packet to the start
  // of its last, so whole 64-token packets with their end tokens and FCTs are counted. The
  // window in which every port streams is printed for the power analysis.
  task automatic token_period_figure(bit [31:0] ports, int packets, string figure);
    real t_from;
    real t_to;
    real worst;
    real p;
    string where;
    t_from = 0;
    t_to = 1.0e18;
    worst = 0;
    where = "";
    for (int k = 0; k < np; k++) if (ports[k]) begin
      if (link[k].data_sent_t.size() < 64 * packets || link[k].rx_data_t.size() < 64 * packets) begin
        fail($sformatf("%s: port %0d moved %0d in and %0d out data tokens, expected %0d", figure, k,
                       link[k].data_sent_t.size(), link[k].rx_data_t.size(), 64 * packets));
        continue;
      end
      if (link[k].data_sent_t[64] > t_from) t_from = link[k].data_sent_t[64];
      if (link[k].rx_data_t[64] > t_from) t_from = link[k].rx_data_t[64];
      if (link[k].data_sent_t[64 * (packets - 1)] < t_to) t_to = link[k].data_sent_t[64 * (packets - 1)];
      if (link[k].rx_data_t[64 * (packets - 1)] < t_to) t_to = link[k].rx_data_t[64 * (packets - 1)];
      p = (link[k].data_sent_t[64 * (packets - 1)] - link[k].data_sent_t[64]) / (64.0 * (packets - 2));
      if (p > worst) begin
        worst = p;
        where = $sformatf("input %0d", k);
      end
      p = (link[k].rx_data_t[64 * (packets - 1)] - link[k].rx_data_t[64]) / (64.0 * (packets - 2));
      if (p > worst) begin
        worst = p;
        where = $sformatf("output %0d", k);
      end
    end
    if (t_to <= t_from) fail($sformatf("%s: the ports never streamed together (%0.0f to %0.0f ns)", figure, t_from, t_to));
    note($sformatf("%s: worst %0.3f ns per data token at %s; all ports stream from %0.0f to %0.0f ns",
                   figure, worst, where, t_from, t_to));
    $display("FIGURE %s %0.3f", figure, worst / period_ns);
    $display("FIGURE %s_from_ns %0.0f", figure, t_from);
    $display("FIGURE %s_to_ns %0.0f", figure, t_to);
  endtask

  // STREAMS
  task automatic stream(bit [31:0] ports, int perm[32], int packets);
    hold_all(1);
    for (int p = 0; p < packets; p++)
      for (int k = 0; k < np; k++) if (ports[k])
        void'(send_packet(k, make_packet(header_for(perm[k], rng.next()), 64, k, p)));
    hold_all(0);
  endtask

  // Every input sends one short packet to each output of its engine's table, all queued
  // together, so each output arbitrates between all sixteen inputs of the engine.
  task automatic square(int perm[32], string where);
    int base;
    for (int k = 0; k < np; k++) model.order_log[k].delete();
    hold_all(1);
    for (int i = 0; i < 16; i++)
      for (int k = 0; k < np; k++) begin
        base = (k < 16) ? 0 : 16;
        void'(send_packet(k, make_packet(header_for(perm[base + (k + i) % 16], i), 2, k, i)));
      end
    hold_all(0);
    wait_drain(100000.0, where);
    for (int k = 0; k < np; k++) begin
      if (model.order_log[k].size() != 16)
        fail($sformatf("%s: %0d packets left output %0d, expected 16", where, model.order_log[k].size(), k));
    end
  endtask

  // Every output's far end stops giving FCTs while each input queues short packets for it,
  // more than any input can hold, so every input fills its queue until it grants no more
  // credit; then all drain.
  task automatic deep_queues(int perm[32], int packets, string where);
    real t_end;
    real t_zero;
    bit full;
    for (int k = 0; k < np; k++) link[k].allowance = 0;
    hold_all(1);
    for (int i = 0; i < packets; i++)
      for (int k = 0; k < np; k++)
        void'(send_packet(k, make_packet(header_for(perm[k], i), 1 + i % 2, k, i)));
    hold_all(0);
    t_end = $realtime + 200000.0;
    t_zero = -1;
    while ($realtime < t_end && (t_zero < 0 || $realtime - t_zero < 2000.0)) begin
      full = 1;
      for (int k = 0; k < np; k++) if (link[k].tx_credit != 0 || link[k].txq.size() == 0) full = 0;
      if (!full) t_zero = -1;
      else if (t_zero < 0) t_zero = $realtime;
      #(250.0);
    end
    if (t_zero < 0 || $realtime - t_zero < 2000.0)
      for (int k = 0; k < np; k++)
        if (link[k].tx_credit != 0 || link[k].txq.size() == 0)
          fail($sformatf("%s: input %0d never filled (credit %0d, %0d items left)", where, k, link[k].tx_credit, link[k].txq.size()));
    for (int k = 0; k < np; k++) link[k].allowance = -1;
    wait_drain(300000.0, where);
  endtask

  // both directions of both links quiet, so the output's transmitter has its clock gated
  function automatic bit quiet_pair(int src, int out);
    return link[src].tx_quiet && link[src].txbits.size() == 0 && link[src].rx_mode == RX_QUIET
           && link[out].tx_quiet && link[out].txbits.size() == 0 && link[out].rx_mode == RX_QUIET
           && link[src].state == L_RUN && link[out].state == L_RUN;
  endfunction

  // LATENCY
  // Two packets at a time, one per lookup engine, each from a quiet input to a quiet output.
  function automatic real latency_of(int id, int src);
    ExpPacket e;
    real t_in;
    e = model.by_id[id];
    t_in = link[src].mark_end[e.latency_mark] + LINK_NS;
    return ((e.t_out - t_in) - RX_LINK_MIN_NS - TX_LINK_MIN_NS) / period_ns;
  endfunction

  task automatic latency_pair(int src0, int out0, int src1, int out1, int mark_index, string kind);
    int id[2];
    int src[2];
    int out[2];
    real t_end;
    real cycles;
    src[0] = src0;
    src[1] = src1;
    out[0] = out0;
    out[1] = out1;
    t_end = $realtime + 10000.0;
    while (!(quiet_pair(src0, out0) && (src1 < 0 || quiet_pair(src1, out1))) && $realtime < t_end) #(50.0);
    if ($realtime >= t_end) fail($sformatf("latency %s: links %0d, %0d, %0d, %0d never quiet", kind, src0, out0, src1, out1));
    id[1] = 0;
    for (int i = 0; i < ((src1 < 0) ? 1 : 2); i++) begin
      id[i] = send_packet(src[i], make_packet(header_for(out[i], rng.next()), 6, src[i], i), mark_index);
      if (id[i] == 0) fail($sformatf("latency %s: packet from %0d to %0d has no route", kind, src[i], out[i]));
    end
    t_end = $realtime + 20000.0;
    while ($realtime < t_end && !((id[0] == 0 || model.by_id[id[0]].delivered) && (id[1] == 0 || model.by_id[id[1]].delivered)))
      #(100.0);
    for (int i = 0; i < 2; i++) begin
      if (id[i] == 0) continue;
      if (!model.by_id[id[i]].delivered) begin
        fail($sformatf("latency %s: packet from input %0d to output %0d not delivered", kind, src[i], out[i]));
        continue;
      end
      cycles = latency_of(id[i], src[i]);
      if (verbose) note($sformatf("latency %s: input %0d output %0d: %0.2f core cycles", kind, src[i], out[i], cycles));
      if (cycles > worst_latency) begin
        worst_latency = cycles;
        worst_latency_where = $sformatf("%s, input %0d to output %0d", kind, src[i], out[i]);
      end
    end
  endtask

  task automatic latency_case(int perm[32], int count, int mark_index, string kind);
    for (int k = 0; k < count; k++) begin
      // A pair that routes across itself shares a link with the other input's owed FCT,
      // which is no longer uncontended, so such a pair runs one packet at a time.
      if (perm[k] == k + 16 || perm[k + 16] == k) begin
        latency_pair(k, perm[k], -1, -1, mark_index, kind);
        latency_pair(k + 16, perm[k + 16], -1, -1, mark_index, kind);
      end else begin
        latency_pair(k, perm[k], k + 16, perm[k + 16], mark_index, kind);
      end
    end
  endtask

  // every link quiet in both directions, so each port's input side has its clock gated
  task automatic wait_quiet(string where);
    real t_end;
    bit quiet;
    t_end = $realtime + 20000.0;
    do begin
      quiet = 1;
      for (int k = 0; k < np; k++)
        if (!(link[k].state == L_RUN && link[k].tx_quiet && link[k].txbits.size() == 0 && link[k].rx_mode == RX_QUIET))
          quiet = 0;
      if (!quiet) #(100.0);
    end while (!quiet && $realtime < t_end);
    if (!quiet) fail($sformatf("%s: links not quiet after 20 us", where));
  endtask

  // RANDOM DRAWS
  // One short packet on every input. With burst clear, the random range is written while
  // every link is quiet and the packets follow once the new draws are held. With burst set,
  // the range is written again with its own value, which voids every held draw, and the
  // packets wake their links at the link edge release_ns after the frame's link edge; the
  // frame itself starts lag_ns after that edge. The write reaches the core about 4790 ns
  // into the frame and a first token leaves its receive FIFO about 312 ns after its wake bit,
  // so at 4525 ns every first token leaves some seven core cycles after the write, ahead of
  // every new draw.
  task automatic draws_round(int perm[32], bit [31:0] range, bit burst, int seq, string where,
                             real release_ns = 0.0, real lag_ns = 0.0);
    wait_quiet(where);
    if (!burst) begin
      reg_write(A_RANGE, range);
      #(4000.0);
      for (int k = 0; k < np; k++)
        void'(send_packet(k, make_packet(header_for(perm[k], seq + k), 3, k, seq)));
    end else begin
      hold_all(1);
      for (int k = 0; k < np; k++)
        void'(send_packet(k, make_packet(header_for(perm[k], seq + k), 3, k, seq)));
      @(posedge clk_link);
      fork
        begin
          #(lag_ns);
          reg_write(A_RANGE, range);
        end
        begin
          #(release_ns - 10.0);
          hold_all(0);
        end
      join
    end
    wait_drain(100000.0, where);
  endtask

  // Burst rounds that move the first tokens about one core cycle later against the new draws
  // at each step: the release moves by whole link cycles and the frame lags the link edge by
  // zero to two core periods. The engines return the new draws about 14 cycles apart, so from
  // 4525 ns the sweep takes the first draw of each engine through the cycles around its
  // packet's first token, including a draw that returns in the cycle right after it. A packet
  // that stalls holds its input, so the sweep ends at the first round that fails.
  task automatic draws_sweep(int perm[32], bit [31:0] range, int seq, string where);
    int links;
    int errors_before;
    errors_before = bench_errors;
    for (int step = 0; step < draw_steps && bench_errors == errors_before; step++) begin
      links = (step + 2) / 3;
      draws_round(perm, range, 1, seq + step,
                  $sformatf("%s, first tokens %0d core cycles later", where, step),
                  draw_release_ns + LINK_NS * links, period_ns * (3 * links - step));
    end
  endtask

  // Draws on every input against configuration changes: each held draw is made again after
  // a range write, whether the input is idle or its packet arrives during the new search,
  // and a held draw that is invalid drops its packet.
  task automatic test_draws(int perm[32]);
    counters_clear();
    draws_sweep(perm, {16'd191, 16'd128}, 100, "draws discarded, range written as packets arrive");
    draws_round(perm, {16'd239, 16'd192}, 0, 41, "draws kept, range written while idle");
    draws_sweep(perm, {16'd239, 16'd192}, 200, "draws kept, range written as packets arrive");
    counters_check(0, 0, 0, "draws");
    draws_round(perm, {16'd250, 16'd240}, 0, 43, "draws invalid, range written while idle");
    counters_check(0, model.exp_drops, 0, "invalid draws");
  endtask

  // ============================================================================================
  // TESTS
  // ============================================================================================

  task automatic test_workload();
    int perm[32];
    permutation(perm, 0);
    configure(0, all_ports(), 0, all_ports(), 128, 191, targets(perm, 0, 15), targets(perm, 16, 31));
    for (int k = 0; k < np; k++) begin
      link[k].data_sent_t.delete();
      link[k].rx_data_t.delete();
    end
    stream(all_ports(), perm, 4);
    wait_drain(400000.0, "workload");
    token_period_figure(all_ports(), 4, "token_period");
    square(perm, "workload square");
    counters_check(0, 0, 0, "workload");
    test_draws(perm);
  endtask

  task automatic test_latency();
    int perm[32];
    worst_latency = 0;
    worst_latency_where = "none";
    permutation(perm, 1);
    configure(0, all_ports(), 0, 0, 0, 0, targets(perm, 0, 15), targets(perm, 16, 31));

    // every input and every output, header kept
    latency_case(perm, 16, 0, "kept");

    // random header drawn and searched ahead, then discarded; from the packet's own header
    reg_write(A_RANGE, {16'd191, 16'd128});
    reg_write(A_RANDOM, all_ports());
    // every input draws again after the write; the run starts once those searches are done
    #(4000.0);
    latency_case(perm, 8, 0, "random");
    reg_write(A_RANDOM, 0);

    // terminal outputs: from the exit of the token after the deleted header
    reg_write(A_TERMINAL, all_ports());
    latency_case(perm, 8, 1, "terminal");
    reg_write(A_TERMINAL, 0);

    wait_drain(20000.0, "latency");
    square(perm, "latency square");
    deep_queues(perm, 110, "latency deep queues");
    counters_check(0, 0, 0, "latency");
    note($sformatf("latency: worst %0.2f core cycles (%s); link-side minima of %0.3f and %0.3f ns taken off",
                   worst_latency, worst_latency_where, RX_LINK_MIN_NS, TX_LINK_MIN_NS));
    $display("FIGURE header_latency %0.2f", worst_latency);
  endtask

  task automatic test_idle();
    int tokens[32];
    int fcts[32];
    int ones[32];
    bit [31:0] stuck;

    // every far end enabled late: each port goes from STARTED back to HIGH on its time-out,
    // so the far end waiting in HIGH sees its ones
    expect_restarts(all_ports());
    far_ends(all_ports(), 0);
    reg_write(A_CONFIG, 0);
    reg_write(A_LINK_ENABLE, all_ports());
    #(100 * LINK_NS);
    far_ends(all_ports(), 1);
    wait_links_up(all_ports(), 40000.0, "far ends enabled late");
    link_status_check(all_ports(), "far ends enabled late");

    // every far end held in STARTED, sending NULLs and never 16 ones: a port enabled
    // against it stays in HIGH with its line high
    expect_restarts(all_ports());
    for (int k = 0; k < np; k++) link[k].hold_started = 1;
    reg_write(A_LINK_ENABLE, 0);
    #(4000.0);
    for (int k = 0; k < np; k++)
      if (link[k].state != L_STARTED) fail($sformatf("idle: far end %0d not in STARTED after its port was disabled", k));
    reg_write(A_LINK_ENABLE, all_ports());
    #(200 * LINK_NS);
    stuck = 0;
    for (int k = 0; k < np; k++)
      if (link[k].state != L_STARTED || link[k].ones_run < 150) stuck[k] = 1;
    if (stuck != 0) fail($sformatf("idle: ports %08x left HIGH without 16 ones from the far end", stuck));
    link_status_check(0, "far ends held in STARTED");
    for (int k = 0; k < np; k++) link[k].hold_started = 0;
    wait_links_up(all_ports(), 40000.0, "far ends released from STARTED");
    #(3000.0);
    for (int k = 0; k < np; k++) begin
      if (link[k].tx_credit != 56)
        fail($sformatf("idle: port %0d granted %0d credits at link start, expected 56", k, link[k].tx_credit));
      tokens[k] = link[k].rx_tokens;
      fcts[k] = link[k].rx_fcts;
      ones[k] = link[k].rx_ones;
    end
    $display("FIGURE idle_from_ns %0.0f", $realtime);
    #(20000.0);
    $display("FIGURE idle_to_ns %0.0f", $realtime);
    for (int k = 0; k < np; k++) begin
      if (link[k].rx_tokens != tokens[k] || link[k].rx_fcts != fcts[k])
        fail($sformatf("idle: port %0d sent %0d tokens and %0d FCTs on an idle link", k,
                       link[k].rx_tokens - tokens[k], link[k].rx_fcts - fcts[k]));
      if (link[k].rx_ones != ones[k])
        fail($sformatf("idle: port %0d line not held low while quiet (%0d ones)", k, link[k].rx_ones - ones[k]));
      if (link[k].state != L_RUN || link[k].rx_mode != RX_QUIET)
        fail($sformatf("idle: link %0d not quiet in RUN", k));
    end
    link_status_check(all_ports(), "idle");
    counters_check(0, -1, -1, "idle");
  endtask

  task automatic test_busy8();
    int perm[32];
    int tmp;
    int j;
    bit [31:0] busy;
    int ones[32];
    busy = 32'h0000_00FF;
    for (int k = 0; k < np; k++) perm[k] = k;
    for (int i = 7; i > 0; i--) begin
      j = rng.range(0, i);
      tmp = perm[i];
      perm[i] = perm[j];
      perm[j] = tmp;
    end
    configure(0, all_ports(), 0, busy, 128, 191, busy, 0);
    #(3000.0);
    for (int k = 0; k < np; k++) begin
      link[k].data_sent_t.delete();
      link[k].rx_data_t.delete();
      ones[k] = link[k].rx_ones;
    end
    stream(busy, perm, 4);
    wait_drain(400000.0, "busy8");
    token_period_figure(busy, 4, "busy8_token_period");
    for (int k = 8; k < np; k++)
      if (link[k].rx_ones != ones[k] || link[k].rx_tokens != 0)
        fail($sformatf("busy8: idle port %0d was not quiet (%0d tokens, %0d one bits)", k,
                       link[k].rx_tokens, link[k].rx_ones - ones[k]));
    counters_check(0, 0, 0, "busy8");
  endtask

  task automatic bist_run(string where, bit check_busy = 1);
    bit [31:0] v;
    real t_end;
    spi.write(A_BIST, 1);
    if (check_busy) begin
      spi.read(A_BIST, v);
      if (!v[0]) fail($sformatf("%s: BIST not busy after its start (BIST %08x)", where, v));
      if (v[3]) fail($sformatf("%s: BIST start refused with every link disabled", where));
      if (v[1] || v[13:4] != 0) fail($sformatf("%s: done or fail bits not cleared by the start (BIST %08x)", where, v));
      #(38000.0);
    end else begin
      #(44000.0);
    end
    t_end = $realtime + 200000.0;
    do begin
      spi.read(A_BIST, v);
      if (v[0]) #(1000.0);
    end while (v[0] && $realtime < t_end);
    if (v[0]) fail($sformatf("%s: BIST still busy after 200 us", where));
    if (!v[1]) fail($sformatf("%s: BIST done not set (BIST %08x)", where, v));
    if (!v[2] || v[13:4] != 0) fail($sformatf("%s: BIST did not pass (BIST %08x)", where, v));
    if (v[3]) fail($sformatf("%s: refused still set after an accepted start", where));
  endtask

  task automatic test_bist();
    bit [31:0] v;
    int perm[32];
    int entries[$];

    // an accepted start with every link disabled (inside the table set-up); tables left cleared
    for (int k = 0; k < np; k++) perm[k] = k;
    for (int k = 0; k < 4; k++) perm[k] = k + 4;
    for (int k = 4; k < 8; k++) perm[k] = k - 4;
    configure(0, 32'h0000_00FF, 0, 0, 0, 0, 32'h0000_00FF, 0);
    entries = '{0, 1, 31, 40, 53};
    foreach (entries[i]) begin
      spi.read(A_TABLE0 + entries[i], v);
      if (v != 0) fail($sformatf("bist: table 0 entry %0d reads %08x after BIST, expected 0", entries[i], v));
    end
    spi.read(A_TABLE1 + 63, v);
    if (v != 0) fail($sformatf("bist: table 1 entry 63 reads %08x after BIST, expected 0", v));

    // a refused start while links carry traffic, which is unharmed
    counters_clear();
    hold_all(1);
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 8; k++) void'(send_packet(k, make_packet(header_for(perm[k], p), 30, k, p)));
    hold_all(0);
    #(4000.0);
    spi.write(A_BIST, 1);
    spi.read(A_BIST, v);
    if (!v[3]) fail($sformatf("bist: start with links enabled not refused (BIST %08x)", v));
    if (v[0]) fail("bist: BIST busy after a refused start");
    if (!v[1] || !v[2]) fail($sformatf("bist: a refused start changed done or pass (BIST %08x)", v));
    wait_drain(200000.0, "bist refused");
    spi.check(A_TABLE0 + 63, 32'hFFFF_FFFF, model.tables[0][63].word(), "table after a refused start");
    reg_read(A_PORT_STATUS + 3, v);
    if (v[0] != 1) fail($sformatf("bist: PORT_STATUS 3 does not show link up (%08x)", v));
    counters_check(0, 0, 0, "bist refused");

    // the next accepted start clears refused
    reg_write(A_LINK_ENABLE, 0);
    expect_restarts(all_ports());
    bist_run("bist second run");

    // table entries over every address bit of both tables, written and read back
    entries = '{1, 4, 16, 2, 8, 32};
    foreach (entries[i])
      spi.write(((i >= 3) ? A_TABLE1 : A_TABLE0) + entries[i], {10'h3ff, 1'(i), 5'(entries[i] + i), 16'(entries[i] * 1021 + i * 77)});
    foreach (entries[i])
      spi.check(((i >= 3) ? A_TABLE1 : A_TABLE0) + entries[i], 32'hFFFF_FFFF,
                {10'h0, 1'(i), 5'(entries[i] + i), 16'(entries[i] * 1021 + i * 77)},
                $sformatf("table %0d entry %0d", i >= 3, entries[i]));

    // registers, unlisted addresses and aliases in the upper address bits
    spi.check(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    chip_id_check("bist: register sweep");
    spi.write(A_ID, 32'h1234_5678);
    spi.write(A_CHIP_ID, ~chip_id_value());
    spi.write(A_TERMINAL, 32'hA5C3_9E71);
    spi.write(A_RANDOM, 32'h5A3C_618E);
    spi.write(A_CONFIG, 32'hFFFF_FFFF);
    spi.write(A_RANGE, 32'hC33C_0FF1);
    spi.write(A_LINK_STATUS, 32'hFFFF_FFFF);
    spi.write('h180, 32'hFFFF_FFFF);
    spi.write('h7FFF, 32'hFFFF_FFFF);
    spi.write(A_TERMINAL | 'h4000, 32'h0000_0000);
    spi.write(A_RANDOM | 'h0200, 32'h0000_0000);
    spi.check(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    chip_id_check("bist: CHIP_ID after a write of its inverse");
    spi.check(A_TERMINAL, 32'hFFFF_FFFF, 32'hA5C3_9E71, "TERMINAL");
    spi.check(A_RANDOM, 32'hFFFF_FFFF, 32'h5A3C_618E, "RANDOM");
    spi.check(A_CONFIG, 32'hFFFF_FFFF, 32'h1, "CONFIG, unused bits read 0");
    spi.check(A_RANGE, 32'hFFFF_FFFF, 32'hC33C_0FF1, "RANDOM_RANGE");
    spi.check(A_LINK_STATUS, 32'hFFFF_FFFF, 0, "LINK_STATUS after a write");
    spi.check('h7FFF, 32'hFFFF_FFFF, 0, "unlisted address 7FFF");
    spi.check(A_CHIP_ID | 'h1, 32'hFFFF_FFFF, 0, "unlisted address 007 beside CHIP_ID");
    spi.check(A_CHIP_ID | 'h4000, 32'hFFFF_FFFF, 0, "unlisted address 4006, CHIP_ID with address bit 14 set");
    spi.check(A_TABLE1 + 63, 32'hFFFF_FFFF, 0, "table 1 entry 63 after writes elsewhere");
  endtask

  // ---------------------------------------------------------------------------------------------
  // BIST AGAINST FAULTY SRAMS
  // The probes of tests/bist_fault/sram_fault.sv, bound into every SRAM macro, force one read
  // data pin of each macro that this run names. The sign-off bench leaves them out, because they
  // reach inside the design, so the run is made by make bist-fault alone.
  int   fault_group = -1;                        // buffer SRAM with a stuck bit, -1 for none
  int   fault_engine = -1;                       // table SRAM with a stuck bit, -1 for none
  bit   fault_buffer_value;
  bit   fault_table_value;
  int   fault_hits;                              // probes that took the fault
  int   fault_enable_cycles;                     // core cycles of BIST enable at the faulty buffer SRAM
  event fault_change;

  task automatic plant_faults(int group, int engine, string where);
    fault_group = group;
    fault_engine = engine;
    fault_hits = 0;
    -> fault_change;
    #(1.0);
    if (fault_hits != (group >= 0) + (engine >= 0))
      fail($sformatf("%s: %0d fault probes took the fault at group %0d, engine %0d", where, fault_hits, group, engine));
  endtask

  task automatic test_bist_fault();
    bit [31:0] v;
    bit [9:0]  want;
    real       t_end;
    int        group;
    int        engine;

    // one stuck read data bit in a buffer SRAM and one in a table SRAM, at opposite values
    group = rng.range(0, 7);
    engine = rng.range(0, 1);
    fault_buffer_value = rng.next() & 1;
    fault_table_value = !fault_buffer_value;
    plant_faults(group, engine, "bist_fault");
    want = 10'(1 << fault_group) | 10'(1 << (8 + fault_engine));
    note($sformatf("bist_fault: buffer SRAM %0d read bit 17 stuck at %0d, table SRAM %0d read bit 40 stuck at %0d",
                   fault_group, fault_buffer_value, fault_engine, fault_table_value));

    // the run flags those two SRAMs and no other
    fault_enable_cycles = 0;
    spi.write(A_BIST, 1);
    spi.read(A_BIST, v);
    if (!v[0] || v[3]) fail($sformatf("bist_fault: start not accepted (BIST %08x)", v));
    #(38000.0);
    t_end = $realtime + 200000.0;
    do begin
      spi.read(A_BIST, v);
      if (v[0]) #(1000.0);
    end while (v[0] && $realtime < t_end);
    if (v[0]) fail("bist_fault: BIST still busy after 200 us");
    if (!v[1]) fail($sformatf("bist_fault: done not set (BIST %08x)", v));
    if (v[2]) fail($sformatf("bist_fault: pass set with two faulty SRAMs (BIST %08x)", v));
    if (v[3]) fail($sformatf("bist_fault: refused set after an accepted start (BIST %08x)", v));
    if (v[13:4] != want) fail($sformatf("bist_fault: fail bits %03x, expected %03x", v[13:4], want));
    note($sformatf("bist_fault: BIST %08x, BIST enable high for %0d core cycles", v, fault_enable_cycles));
    if (fault_enable_cycles < 5000 || fault_enable_cycles > 6000)
      fail($sformatf("bist_fault: BIST enable high for %0d core cycles, the run ends within 6000", fault_enable_cycles));

    // faults removed: the next run passes and clears the fail bits
    plant_faults(-1, -1, "bist_fault release");
    bist_run("bist_fault after release");
  endtask

  // ---------------------------------------------------------------------------------------------
  // RESETS

  // random packets from the given inputs to the outputs in outs
  task automatic random_traffic(bit [31:0] ports, bit [31:0] outs, int packets, int max_len);
    int out;
    for (int p = 0; p < packets; p++)
      for (int k = 0; k < np; k++) if (ports[k]) begin
        do out = rng.range(0, 31); while (!outs[out]);
        void'(send_packet(k, make_packet(header_for(out, rng.next()), rng.range(1, max_len), k, p)));
      end
  endtask

  task automatic forget_traffic();
    for (int k = 0; k < np; k++) link[k].clear_queue();
    model.void_all();
    model.flush_optional();
  endtask

  // chip reset, then an SPI write in the first frame that the specification accepts
  task automatic reset_and_first_access(real length_ns, string where);
    bit [31:0] v;
    chip_reset(length_ns);
    forget_traffic();
    #(RESET_TO_SPI_NS);
    spi.write(A_TERMINAL, 32'h0F0F_1234);
    spi.read(A_TERMINAL, v);
    if (v != 32'h0F0F_1234) fail($sformatf("%s: first write after chip reset lost (TERMINAL %08x)", where, v));
    spi.write(A_TERMINAL, 0);
  endtask

  task automatic test_resets();
    bit [31:0] v;
    real delta;
    real t0;
    int src;
    int out;
    int id;
    bit [31:0] outs;
    outs = 32'h8421_4218;

    configure(0, all_ports(), 0, 0, 0, 0, outs, 0);
    counters_clear();

    // port disable swept over a token crossing, input side and output side
    for (int step = 0; step < 4; step++) begin
      bit out_side;
      int next_src;
      out_side = step[0];
      do src = rng.range(0, 15); while (outs[src]);
      do out = rng.range(0, 31); while (!outs[out]);
      next_src = (src + 9) % 16;
      if (next_src == src || next_src == out) next_src = (src + 10) % 16;
      // a packet in flight when the port goes down
      id = send_packet(src, make_packet(header_for(out, step), 40, src, step));
      // steps of two and a half link cycles walk the disable over the bits of a token
      #(2000.0 + step * 62.5 + rng.range(0, 8));
      expect_restarts(out_side ? (32'h1 << out) : (32'h1 << src));
      model.void_packet(id);
      if (out_side) model.void_output(out);
      else model.void_input(src);
      reg_write(A_LINK_ENABLE, all_ports() & ~(32'h1 << (out_side ? out : src)));
      if (out_side) model.void_output(out);
      else model.void_input(src);
      reg_write(A_LINK_ENABLE, all_ports());
      // a packet right after the re-enable, through the port that was reset
      if (out_side) void'(send_packet(next_src, make_packet(header_for(out, 1), 12, next_src, 99)));
      else void'(send_packet(src, make_packet(header_for(out, 1), 12, src, 99)));
      // the output that the cut packet held is free again
      void'(send_packet((src + 1) % 16 == out ? (src + 2) % 16 : (src + 1) % 16, make_packet(header_for(out, 2), 20, src, 98)));
      wait_links_up(all_ports(), 40000.0, "port reset sweep");
      wait_drain(60000.0, $sformatf("port reset sweep step %0d (%s side)", step, out_side ? "output" : "input"));
    end
    counters_check(0, 0, -1, "port resets");

    // chip reset in mid-traffic, from a random state of the queues
    random_traffic(32'h0000_FFFF, outs, 2, 60);
    #(rng.range(2000, 6000));
    reset_and_first_access(RESET_MIN_NS, "chip reset mid-traffic");
    reg_check(A_LINK_ENABLE, 32'hFFFF_FFFF, 0, "LINK_ENABLE after chip reset");
    reg_check(A_ERRORS, 32'hFFFF_FFFF, 0, "ERRORS after chip reset");
    reg_check(A_BIST, 32'hFFFF_FFFF, 0, "BIST after chip reset");

    // chip reset swept over the phases of a token entering the receive FIFO: inputs 0 to 9
    // start their packets one link cycle apart, so the reset finds them at every bit of a
    // token, and the three steps move it by one core cycle against the link edge
    for (int step = 0; step < 3; step++) begin
      spi.write(A_LINK_ENABLE, all_ports());
      model.link_enable = all_ports();
      wait_links_up(all_ports(), 40000.0, "reset sweep");
      model.checking = 0;
      t0 = $realtime + 500.0;
      for (int k = 0; k < 16; k++) begin
        link[k].add_wait(t0 + (k % 10) * LINK_NS);
        do out = rng.range(0, 31); while (!outs[out]);
        void'(send_packet(k, make_packet(header_for(out, k), 40, k, step)));
      end
      #(3000.0);
      @(posedge clk_link);
      delta = step * 8.333 + (seed % 3) * 2.778;
      #(delta);
      reset_and_first_access(RESET_MIN_NS, $sformatf("chip reset sweep step %0d", step));
      model.checking = 1;
      reg_check(A_LINK_STATUS, 32'hFFFF_FFFF, 0, "LINK_STATUS after a swept reset");
    end

    // SPI reset: spi_cs_n raised in mid-frame has no effect, and the next frame is taken
    spi.write(A_TERMINAL, 32'h1357_9BDF);
    foreach (outs[i]) begin
      int stop;
      if (i > 4) break;
      stop = (i == 0) ? 1 : (i == 1) ? 16 : (i == 2) ? 17 : (i == 3) ? 32 : 47;
      spi.write_cut(A_TERMINAL, 32'hFFFF_0000 ^ stop, stop);
      spi.write(A_RANGE, 32'h0100_0000 + stop);
      spi.check(A_RANGE, 32'hFFFF_FFFF, 32'h0100_0000 + stop, $sformatf("write right after a frame cut at bit %0d", stop));
    end
    spi.check(A_TERMINAL, 32'hFFFF_FFFF, 32'h1357_9BDF, "TERMINAL after writes cut at bits 1 to 47");
    spi.read_cut(A_ID, 20);
    spi.check(A_ID, 32'hFFFF_FFFF, ID_VALUE, "read after a cut read");
    spi.read_cut(A_CHIP_ID, 30);
    chip_id_check("resets: CHIP_ID after a read cut in its data bits");

    // rst_n asserted during an SPI write: the write has no effect
    for (int b = 0; b < 4; b++) begin
      int at_bit;
      at_bit = (b == 0) ? 2 : (b == 1) ? 24 : (b == 2) ? 47 : 48;
      fork
        spi.write(A_TERMINAL, 32'hDEAD_0000 + b);
        begin
          #(at_bit * 100.0 - 20.0);
          chip_reset(RESET_MIN_NS);
        end
      join
      forget_traffic();
      #(RESET_TO_SPI_NS);
      spi.check(A_TERMINAL, 32'hFFFF_FFFF, 0, $sformatf("TERMINAL after rst_n during a write, bit %0d", at_bit));
    end

    // all three resets together, from traffic; then traffic again on rewritten tables
    random_traffic(32'h0000_FFFF, outs, 1, 40);
    #(3000.0);
    expect_restarts(all_ports());
    fork
      spi.write(A_LINK_ENABLE, 32'h0F0F_0F0F);
      begin
        #(4700.0);
        chip_reset(RESET_MIN_NS);
      end
    join
    forget_traffic();
    fork
      spi.write_cut(A_TERMINAL, 32'hFFFF_FFFF, 20);
      begin
        #(1000.0);
        chip_reset(RESET_MIN_NS);
      end
    join
    #(RESET_TO_SPI_NS);
    reg_write(A_RANDOM, 32'h0000_0003);
    reg_check(A_RANDOM, 32'hFFFF_FFFF, 32'h0000_0003, "first write after resets together");
    reg_check(A_TERMINAL, 32'hFFFF_FFFF, 0, "TERMINAL after resets together");
    reg_write(A_RANDOM, 0);
    configure(0, 32'h0000_FFFF, 0, 0, 0, 0, 32'h0000_0018, 0);
    void'(send_packet(0, make_packet(header_for(3, 0), 30, 0, 0)));
    void'(send_packet(7, make_packet(header_for(4, 0), 30, 7, 0)));
    wait_drain(40000.0, "traffic after the resets");
  endtask

  // ---------------------------------------------------------------------------------------------
  // ERRORS

  task automatic wait_credit_gone(int k, real quiet_ns, real timeout_ns, string where);
    real t_end;
    real t_zero;
    t_end = $realtime + timeout_ns;
    t_zero = -1;
    while ($realtime < t_end) begin
      if (link[k].tx_credit == 0) begin
        if (t_zero < 0) t_zero = $realtime;
        if ($realtime - t_zero >= quiet_ns) return;
      end else begin
        t_zero = -1;
      end
      #(250.0);
    end
    fail($sformatf("%s: input %0d never ran out of credit", where, k));
  endtask

  // a data token with bad parity, sent at once whatever the credit
  task automatic inject_parity_error(int k);
    TxItem it;
    it = new();
    it.kind = ITEM_TOKEN;
    it.tok = 9'h0A5;
    it.bad_parity = 1;
    it.no_credit = 1;
    it.packet_id = 0;
    it.packet_first = 0;
    it.packet_last = 0;
    it.cut_exact = 1;
    it.mark = 0;
    link[k].expect_restart = 1;
    link[k].txq.push_front(it);
  endtask

  // an injected error: the link must go down and come back
  task automatic error_restart(int k, string where);
    real t_end;
    inject_parity_error(k);
    t_end = $realtime + 10000.0;
    while (link[k].state == L_RUN && $realtime < t_end) #(25.0);
    if (link[k].state == L_RUN) fail($sformatf("%s: link %0d did not restart after an injected parity error", where, k));
    wait_links_up(32'h1 << k, 40000.0, where);
  endtask

  task automatic wait_credit_back(int k, real timeout_ns, string where);
    real t_end;
    t_end = $realtime + timeout_ns;
    while (link[k].tx_credit == 0 && $realtime < t_end) #(250.0);
    if (link[k].tx_credit == 0) fail($sformatf("%s: input %0d got no FCT after its queue drained", where, k));
  endtask

  // every link in mask leaves RUN and starts again
  task automatic wait_restarts(bit [31:0] mask, string where);
    bit [31:0] down;
    real t_end;
    down = 0;
    t_end = $realtime + 20000.0;
    while ((down & mask) != mask && $realtime < t_end) begin
      for (int k = 0; k < np; k++) if (link[k].state != L_RUN) down[k] = 1;
      #(25.0);
    end
    for (int k = 0; k < np; k++)
      if (mask[k] && !down[k]) fail($sformatf("%s: link %0d did not restart after its link error", where, k));
    wait_links_up(mask, 40000.0, where);
  endtask

  // the far end of output k restarts its link and then grants only allowance credits
  task automatic block_output(int k, int allowance);
    link[k].allowance = allowance;
    link[k].expect_restart = 1;
    link[k].enabled = 0;
    #(500.0);
    link[k].enabled = 1;
    wait_links_up(32'h1 << k, 40000.0, "block output");
  endtask

  task automatic test_errors();
    int src;
    int out;
    int id;
    int errors;
    int discards;
    bit [31:0] v;
    tok_q_t p;
    bit [31:0] outs;
    outs = (32'h1 << 12) | (32'h1 << 13) | (32'h1 << 25) | (32'h1 << 30) | (32'h1 << 4) | (32'h1 << 21)
           | (32'h1 << 2) | (32'h1 << 28) | (32'h1 << 17) | 32'h00F0_3F00 | (32'h1 << 9) | (32'h1 << 19);
    configure(0, all_ports(), 0, 0, 0, 0, outs, 0);
    counters_clear();
    errors = 0;
    discards = 0;

    // link errors in mid-packet on an input (parity, ESC ESC): the packet leaves ended by EEP
    for (int how = 0; how < 2; how++) begin
      src = 3 + how * 7;
      out = 12 + how;
      link[src].expect_restart = 1;
      void'(send_cut_packet(src, out, make_packet(header_for(out, how), 40, src, how), 17, how));
      void'(send_packet(src, make_packet(header_for(out, 3), 30, src, 7)));
      errors++;
      wait_drain(60000.0, $sformatf("input link error %0d", how));
      wait_links_up(32'h1 << src, 40000.0, "input link error");
      reg_read(A_PORT_STATUS + src, v);
      if (!v[1]) fail($sformatf("errors: PORT_STATUS %0d error-seen bit not set (%08x)", src, v));
      if (how == 0) begin
        spi.write(A_PORT_STATUS + src, 32'h2);
        reg_check(A_PORT_STATUS + src, 32'h3, 32'h1, "PORT_STATUS error bit after its clear, link bit still up");
      end
    end

    // link error on an output in mid-packet: the rest is discarded, the next packet whole
    src = 6;
    out = 25;
    id = send_packet(src, make_packet(header_for(out, 0), 90, src, 0));
    model.void_packet(id);
    void'(send_packet(src, make_packet(header_for(out, 1), 30, src, 1)));
    #(9000.0);
    link[out].expect_restart = 1;
    link[out].add_escesc();
    errors++;
    discards++;
    wait_drain(80000.0, "output link error");
    if (!model.by_id[id].delivered) fail("errors: cut packet at the output not seen");
    wait_links_up(32'h1 << out, 40000.0, "output link error");
    counters_check(errors, 0, discards, "link errors");

    // invalid header, second discard, disabled output, header incomplete: dropped and counted
    counters_clear();
    reg_write(A_LINK_ENABLE, all_ports() & ~(32'h1 << 30));
    link[30].expect_restart = 1;
    void'(send_packet(9, make_packet(245, 10, 9, 0)));
    p.delete();
    push_header(p, discard_header(5));
    push_header(p, discard_header(9));
    p.push_back(tok_t'(8'h11));
    p.push_back(TOK_EOP);
    void'(send_packet(9, p));
    void'(send_packet(9, make_packet(header_for(30, 0), 10, 9, 2)));
    p.delete();
    push_header(p, discard_header(1));
    p.push_back(TOK_EOP);
    void'(send_packet(15, p));
    void'(send_packet(9, make_packet(header_for(4, 0), 10, 9, 4)));
    void'(send_packet(15, make_packet(header_for(4, 1), 10, 15, 5)));
    wait_drain(40000.0, "drops");
    counters_check(-1, model.exp_drops, 0, "drops");
    reg_read(A_PORT_STATUS + 9, v);
    if (!v[2]) fail($sformatf("errors: PORT_STATUS 9 drop-seen bit not set (%08x)", v));
    reg_write(A_LINK_ENABLE, all_ports());
    wait_links_up(32'h1 << 30, 40000.0, "drops");

    // EEP uses one credit: the output has credit for the prefix and the EEP, or one less
    for (int extra = 0; extra < 2; extra++) begin
      counters_clear();
      src = 8;
      out = 2;
      block_output(out, 16);
      link[src].expect_restart = 1;
      void'(send_cut_packet(src, out, make_packet(header_for(out, extra), 30, src, 20 + extra), 15 + extra, 0));
      #(12000.0);
      if (extra) begin
        if (link[out].rx_pkt.size() != 16)
          fail($sformatf("errors: output %0d took %0d tokens of a 16-credit grant before its EEP", out, link[out].rx_pkt.size()));
        link[out].allowance = 8;
        #(3000.0);
      end
      link[out].allowance = -1;
      void'(send_packet(src, make_packet(header_for(out, 5), 20, src, 30 + extra)));
      wait_drain(60000.0, $sformatf("EEP credit case %0d", extra));
      // the far end's own restart is one error, the injected parity error the other
      counters_check(2, -1, -1, "EEP credit");
    end

    // an input and an output disabled near the grant cycle of an uncontended packet
    for (int step = 0; step < 4; step++) begin
      bit out_side;
      real delay;
      int other;
      out_side = step >= 2;
      src = 1 + step;
      out = (step % 2) ? 28 : 17;
      other = src + 1;
      id = 0;
      // the packet's header reaches the switch about when the disable lands
      delay = 4750.0 - 300.0 - 120.0 + (step % 2) * 8.333 * 3.0;
      fork
        begin
          expect_restarts(out_side ? (32'h1 << out) : (32'h1 << src));
          reg_write(A_LINK_ENABLE, all_ports() & ~(32'h1 << (out_side ? out : src)));
        end
        begin
          #(delay);
          id = send_packet(src, make_packet(header_for(out, step), 30, src, 40 + step), -1, 1);
          model.void_packet(id);
        end
      join
      if (out_side) model.void_output(out);
      else model.void_input(src);
      model.void_packet(id);
      reg_write(A_LINK_ENABLE, all_ports());
      wait_links_up(all_ports(), 40000.0, "grant cycle disable");
      void'(send_packet(other, make_packet(header_for(out, 7), 25, other, 60 + step)));
      void'(send_packet(src, make_packet(header_for(out, 8), 25, src, 80 + step)));
      wait_drain(60000.0, $sformatf("disable at grant, step %0d", step));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // FLOW CONTROL, WAKE, ORDER

  task automatic test_flow();
    int perm[32];
    int errors;
    int src;
    int out;
    tok_q_t p;
    int srcs[4];
    int seq[$];
    bit [31:0] outs0;
    int outs1_list[3];
    outs1_list = '{12, 8, 22};
    permutation(perm, 0);
    for (int k = 0; k < 16; k++) perm[k] = perm[k % 8];
    outs0 = targets(perm, 0, 15) | (32'h1 << 17) | (32'h1 << 12) | (32'h1 << 4);
    configure(0, all_ports(), 0, 0, 0, 0, outs0, (32'h1 << 12) | (32'h1 << 8) | (32'h1 << 22));
    counters_clear();

    // packets to quiet outputs wake them
    #(2000.0);
    hold_all(1);
    for (int k = 0; k < 16; k++) void'(send_packet(k, make_packet(header_for(perm[k], k), 9, k, 0)));
    hold_all(0);
    wait_drain(40000.0, "wake");

    // A queue filled behind an output whose far end stops giving FCTs: both directions go
    // quiet. Protocol model cases: the EEP that link_rx writes on a link error has room in
    // a full queue; a line EEP as the last credited token uses exactly one credit; FCT
    // requests around a link error grant no more than the free space. Once the output
    // drains, FCTs come back and every packet leaves in order.
    counters_clear();
    src = 5;
    out = 17;
    errors = 0;
    link[out].allowance = 0;
    for (int i = 0; i < 7; i++) void'(send_packet(src, make_packet(header_for(out, i), 64, src, i)));
    wait_credit_gone(src, 2000.0, 200000.0, "full queue");
    if (!link[src].in_packet) begin
      fail("full queue: credit ran out between packets, so no packet was in progress at the error");
    end else begin
      link[src].cur_cut_exact = 1;
      model.by_id[link[src].cur_packet].may_cut = 1;
    end
    error_restart(src, "error in a full queue");
    errors++;
    // some room, then a packet that ends with a line EEP on the last credit
    link[out].allowance = 16;
    wait_credit_back(src, 40000.0, "EEP on the last credit");
    #(2000.0);
    if (link[src].tx_credit >= 2) begin
      tok_q_t cut_pkt;
      cut_pkt = make_packet(header_for(out, 30), link[src].tx_credit - 1, src, 30, TOK_EEP);
      void'(model.expect_exact(src, out, cut_pkt));
      for (int i = 0; i < cut_pkt.size(); i++) void'(link[src].add_token(cut_pkt[i], 0, i == 0, i == cut_pkt.size() - 1));
      while (link[src].tx_credit > 0 && $realtime < 600000.0) #(100.0);
      #(500.0);
      error_restart(src, "EEP on the last credit");
      errors++;
    end else begin
      fail($sformatf("full queue: %0d credits after 16 tokens left the queue", link[src].tx_credit));
    end
    // the queue drains; errors land 0 to 3 link cycles after an FCT of the drain reaches the pad
    link[out].allowance = -1;
    for (int n = 0; n < 4; n++) begin
      int fcts;
      fcts = link[src].rx_fcts;
      while (link[src].rx_fcts == fcts && $realtime < 800000.0) #(25.0);
      @(posedge clk_link);
      repeat (n) @(posedge clk_link);
      error_restart(src, "error around an FCT");
      errors++;
      void'(send_packet(src, make_packet(header_for(4, n), 30, src, 40 + n)));
    end
    wait_drain(300000.0, "full queue drained");
    counters_check(errors, 0, 0, "full queue");

    // sustained minimum packets on all 16 inputs of one engine, the last of each a bare header
    hold_all(1);
    for (int i = 0; i < 16; i++)
      for (int k = 0; k < 16; k++) begin
        p.delete();
        push_header(p, header_for(perm[k], i));
        if (i % 2 == 0) p.push_back(tok_t'(i));
        p.push_back(TOK_EOP);
        void'(send_packet(k, p));
      end
    hold_all(0);
    wait_drain(200000.0, "minimum packets");
    counters_check(-1, model.exp_drops, 0, "minimum packets");

    // two-phase: random headers drawn and discarded, minimum packets arriving together;
    // the inputs of engine 1 share its three outputs
    reg_write(A_RANGE, {16'd191, 16'd128});
    reg_write(A_RANDOM, all_ports());
    hold_all(1);
    for (int i = 0; i < 12; i++)
      for (int k = 0; k < np; k++) begin
        if (k >= 16 && i >= 4) continue;
        p.delete();
        push_header(p, header_for((k < 16) ? perm[k] : outs1_list[(k + i) % 3], i));
        if (i % 3) p.push_back(tok_t'(i));
        p.push_back(TOK_EOP);
        void'(send_packet(k, p));
      end
    hold_all(0);
    wait_drain(200000.0, "two-phase minimum packets");
    counters_check(-1, model.exp_drops, 0, "two-phase minimum packets");

    // random headers kept: every input's packet leaves output 7 behind its drawn header
    reg_write(A_RANGE, {16'd239, 16'd192});
    hold_all(1);
    for (int k = 0; k < np; k++)
      void'(send_packet(k, make_packet(header_for((k < 16) ? perm[k] : outs1_list[k % 3], k), 1, k, 0)));
    hold_all(0);
    wait_drain(100000.0, "random headers kept");
    reg_write(A_RANDOM, 0);

    // contention: four inputs on one output, round robin, each packet whole
    srcs = '{4, 9, 17, 30};
    out = 12;
    model.order_log[out].delete();
    // the output's far end stops giving FCTs until every queue holds packets for it
    link[out].allowance = 0;
    hold_all(1);
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 4; n++)
        void'(send_packet(srcs[n], make_packet(header_for(out, i), 16, srcs[n], i)));
    hold_all(0);
    #(20000.0);
    link[out].allowance = -1;
    wait_drain(200000.0, "contention");
    seq = model.order_log[out];
    // between two grants of one input, every input that still waits is served
    for (int a = 0; a < seq.size(); a++)
      for (int b = a + 1; b < seq.size(); b++)
        if (seq[b] == seq[a]) begin
          for (int n = 0; n < 4; n++) begin
            bit seen;
            bit later;
            seen = 0;
            later = 0;
            for (int c = a + 1; c < b; c++) if (seq[c] == srcs[n]) seen = 1;
            for (int c = b + 1; c < seq.size(); c++) if (seq[c] == srcs[n]) later = 1;
            if (srcs[n] != seq[a] && !seen && later)
              fail($sformatf("contention: input %0d granted twice on output %0d while input %0d waited (order %p)",
                             seq[a], out, srcs[n], seq));
          end
          break;
        end
    if (seq.size() != 16) fail($sformatf("contention: %0d packets left output %0d, expected 16", seq.size(), out));

    // a far end resets on its own while both directions are quiet
    counters_clear();
    src = 22;
    #(3000.0);
    link[src].expect_restart = 1;
    link[src].enabled = 0;
    #(300.0);
    link[src].enabled = 1;
    wait_links_up(32'h1 << src, 40000.0, "far-end reset");
    void'(send_packet(src, make_packet(header_for(8, 0), 20, src, 0)));
    void'(send_packet(8, make_packet(header_for(22, 0), 20, 8, 0)));
    wait_drain(40000.0, "far-end reset");
    counters_check(1, 0, 0, "far-end reset");
  endtask

  // ---------------------------------------------------------------------------------------------
  // COUNTEREXAMPLES OF THE PROTOCOL MODELS

  task automatic test_models();
    bit [31:0] v;
    bit [31:0] outs;
    tok_q_t p;
    int src;
    int out;
    int id;
    int late;
    real t_end;
    outs = (32'h1 << 20) | (32'h1 << 21) | (32'h1 << 11) | (32'h1 << 22) | (32'h1 << 23) | (32'h1 << 24) | (32'h1 << 25);

    // link start when the far end is enabled late: port 11 is enabled while its far end
    // holds the line high, then the far end waits in HIGH for ones
    late = 11;
    link[late].enabled = 0;
    configure(0, all_ports() & ~(32'h1 << late), 0, 0, 0, 0, outs, 0);
    counters_clear();
    reg_write(A_LINK_ENABLE, all_ports());
    #(100 * LINK_NS);
    link[late].expect_restart = 1;
    link[late].enabled = 1;
    wait_links_up(32'h1 << late, 30000.0, "far end enabled late");
    link_status_check(all_ports(), "far end enabled late");
    reg_check(A_PORT_STATUS + late, 32'h1, 32'h1, "PORT_STATUS link up, far end enabled late");
    void'(send_packet(late, make_packet(header_for(20, 0), 8, late, 0)));
    void'(send_packet(2, make_packet(header_for(late, 0), 8, 2, 0)));
    wait_drain(30000.0, "far end enabled late");
    counters_check(0, 0, 0, "far end enabled late");

    // route returned after the packet word passed the SRAM: an idle queue, then a busy
    // engine, then packets queued behind a blocked output
    src = 3;
    out = 20;
    worst_latency = 0;
    worst_latency_where = "none";
    latency_pair(src, out, -1, -1, 0, "model bypass");
    if (worst_latency > 24.0)
      fail($sformatf("model bypass: header latency %0.2f core cycles, over 24", worst_latency));
    note($sformatf("model bypass: header latency %0.2f core cycles", worst_latency));
    hold_all(1);
    for (int k = 4; k < 8; k++) void'(send_packet(k, make_packet(header_for(21 + k - 4, k), 2, k, 1)));
    void'(send_packet(src, make_packet(header_for(out, 1), 8, src, 1)));
    hold_all(0);
    wait_drain(30000.0, "model bypass, busy engine");

    // partial tail words ahead of packet words, behind a blocked output
    link[out].allowance = 0;
    void'(send_packet(src, make_packet(header_for(out, 2), 64, src, 2)));
    void'(send_packet(src, make_packet(header_for(out, 3), 8, src, 3)));
    void'(send_packet(src, make_packet(header_for(out, 4), 8, src, 4)));
    void'(send_packet(src, make_packet(header_for(out, 5), 2, src, 5)));
    void'(send_packet(src, make_packet(header_for(out, 6), 1, src, 6)));
    void'(send_packet(src, make_packet(header_for(out, 7), 3, src, 7)));
    #(25000.0);
    link[out].allowance = -1;
    wait_drain(60000.0, "model tail flush");

    // an output disabled and enabled again while it discards a long packet
    counters_clear();
    src = 5;
    out = 21;
    id = send_packet(src, make_packet(header_for(out, 8), 120, src, 8));
    t_end = $realtime + 40000.0;
    while (!(link[out].rx_in_pkt && link[out].rx_pkt.size() >= 20) && $realtime < t_end) #(25.0);
    expect_restarts(32'h1 << out);
    model.void_packet(id);
    model.void_output(out);
    reg_write(A_LINK_ENABLE, all_ports() & ~(32'h1 << out));
    reg_write(A_LINK_ENABLE, all_ports());
    wait_links_up(32'h1 << out, 40000.0, "model discard latch");
    while (!link[src].idle()) #(250.0);
    #(2000.0);
    void'(send_packet(src, make_packet(header_for(out, 9), 8, src, 9)));
    wait_drain(30000.0, "model discard latch");
    if (!model.by_id[id].delivered) fail("model discard latch: the cut packet never showed on the output");
    counters_check(-1, 0, 1, "model discard latch");
    reg_check(A_PORT_STATUS + out, 32'h8, 32'h8, "PORT_STATUS discard seen");
  endtask

  // ---------------------------------------------------------------------------------------------
  // CASES FROM THE DESIGN REVIEW

  task automatic test_review();
    tok_q_t p;
    counters_clear();

    // one-byte headers presented together on inputs 0 to 3; input 3 carries R, H, data with R discarded
    for (int round = 0; round < 1; round++) begin
      hold_all(1);
      for (int k = 0; k < 3; k++) void'(send_packet(k, make_packet(header_for(8 + k + round, k), 10, k, round)));
      p.delete();
      push_header(p, discard_header(round * 7));
      push_header(p, header_for(20 + round, round));
      for (int i = 0; i < 8; i++) p.push_back(tok_t'(i + 16 * round));
      p.push_back(TOK_EOP);
      void'(send_packet(3, p));
      hold_all(0);
      wait_drain(40000.0, "discarded header together");
    end

    // a held random draw goes stale: its output is enabled later, or its table entry changes while idle
    reg_write(A_LINK_ENABLE, all_ports() & ~(32'h1 << 7));
    link[7].expect_restart = 1;
    reg_write(A_TERMINAL, (32'h1 << 7) | (32'h1 << 9));
    reg_write(A_RANGE, {16'd203, 16'd201});
    reg_write(A_RANDOM, 32'h1);
    #(3000.0);
    reg_write(A_LINK_ENABLE, all_ports());
    wait_links_up(32'h1 << 7, 40000.0, "stale draw");
    void'(send_packet(0, make_packet(header_for(12, 0), 16, 0, 0)));
    wait_drain(40000.0, "stale draw, output enabled later");
    table_write(0, upper_entry(), model.tables[0][upper_entry()].limit, 9, 0);
    #(2000.0);
    void'(send_packet(0, make_packet(header_for(12, 1), 16, 0, 1)));
    wait_drain(40000.0, "stale draw, table changed while idle");
    // with that output disabled the packet is dropped and counted
    counters_clear();
    reg_write(A_LINK_ENABLE, all_ports() & ~(32'h1 << 9));
    link[9].expect_restart = 1;
    #(2000.0);
    void'(send_packet(0, make_packet(header_for(12, 2), 16, 0, 2)));
    wait_drain(30000.0, "random draw to a disabled output");
    counters_check(-1, 1, -1, "random draw to a disabled output");
    reg_write(A_LINK_ENABLE, all_ports());
    reg_write(A_RANDOM, 0);
    reg_write(A_TERMINAL, 0);
    table_write(0, upper_entry(), model.tables[0][upper_entry()].limit, 7, 0);
    wait_links_up(all_ports(), 40000.0, "review");

    // a header that ends early: dropped and counted
    counters_clear();
    p.delete();
    p.push_back(TOK_EOP);
    void'(send_packet(11, p));
    p.delete();
    push_header(p, discard_header(3));
    p.push_back(TOK_EOP);
    void'(send_packet(11, p));
    void'(send_packet(11, make_packet(header_for(19, 0), 5, 11, 5)));
    wait_drain(30000.0, "short packets");
    counters_check(-1, 2, -1, "short packets");

    // two-byte headers: kept, discarded, terminal, random, and one byte short
    configure(1, 32'h0000_FFFF, 32'h1 << 13, 0, 0, 0, 32'h0000_3C00, 0);
    counters_clear();
    void'(send_packet(1, make_packet(header_for(10, 5), 12, 1, 0)));
    void'(send_packet(2, make_packet(header_for(13, 6), 12, 2, 0)));
    p.delete();
    push_header(p, discard_header(77));
    push_header(p, header_for(11, 3));
    p.push_back(tok_t'(8'h55));
    p.push_back(TOK_EOP);
    void'(send_packet(4, p));
    p.delete();
    p.push_back(tok_t'(8'h0C));
    p.push_back(TOK_EOP);
    void'(send_packet(5, p));
    wait_drain(30000.0, "two-byte headers");
    reg_write(A_RANGE, {16'h2ABC, 16'h2ABC});
    reg_write(A_RANDOM, 32'h0000_0040);
    #(2000.0);
    void'(send_packet(6, make_packet(header_for(12, 9), 12, 6, 0)));
    wait_drain(30000.0, "two-byte random header");
    counters_check(-1, 1, -1, "two-byte headers");
  endtask

  // ============================================================================================
  // SEARCH BACKLOG
  // ============================================================================================

  // run settings, +backlog_mix 0 to 2 puts a discarded header on no, every other or every packet
  int backlog_mix;
  int long_input;
  int long_count;
  int mid_count;

  // Every input but the random one streams minimum packets, every other one behind a discarded
  // header, so both lookup engines stay busy and each input's headers wait for many searches:
  // routes come back late, and the later packets of an input are deferred and read back from
  // its queue. Input 11 sends the most, with two neighbours for part of the way, so that its
  // deferred packets drain while routes come back at uneven times, some of them while the
  // walk to the next deferred packet word is under way.
  // The random input sends pairs, each once its draw is held. The first packet of a pair is
  // one byte long; its random header is discarded, so it lacks a whole two-byte header and
  // is dropped, but only once the draw made at its end is back. The second packet follows
  // within a few hundred nanoseconds, so its first token leaves the receive FIFO while that
  // draw still waits in the busy engine. The draw is discarded as well, and the second
  // packet is routed by its own header.
  task automatic test_backlog();
    int perm[32];
    int src;
    tok_q_t p;
    src = 24;
    if (!$value$plusargs("backlog_mix=%d", backlog_mix)) backlog_mix = 1;
    if (!$value$plusargs("long_input=%d", long_input)) long_input = 11;
    if (!$value$plusargs("long_count=%d", long_count)) long_count = 100;
    if (!$value$plusargs("mid_count=%d", mid_count)) mid_count = 60;
    permutation(perm, 0);
    configure(1, all_ports(), 0, 32'h1 << src, 16'h2000, 16'h2FFF, targets(perm, 0, 15), targets(perm, 16, 31));
    counters_clear();
    hold_all(1);
    for (int i = 0; i < long_count; i++)
      for (int k = 0; k < np; k++)
        if (k != src && (i < 40 || k == long_input || (i < mid_count && (k == long_input + 1 || k == long_input + 2)))) begin
          p = {};
          if (backlog_mix == 2 || (backlog_mix == 1 && i % 2 == 1)) push_header(p, discard_header(i));
          push_header(p, header_for(perm[k], i));
          p.push_back(TOK_EOP);
          void'(send_packet(k, p));
        end
    hold_all(0);
    for (int i = 0; i < 10; i++) begin
      #(5000.0);
      p = {};
      p.push_back(tok_t'(rng.next() & 8'hff));
      p.push_back(TOK_EOP);
      void'(send_packet(src, p));
      while (link[src].queued_items() > 0) #(LINK_NS);
      #(100.0 + 50.0 * i);
      void'(send_packet(src, make_packet(header_for(perm[src], i), 3, src, i)));
      while (link[src].queued_items() > 0) #(LINK_NS);
    end
    wait_drain(200000.0, "search backlog");
    counters_check(0, model.exp_drops, 0, "search backlog");
  endtask

  // ============================================================================================
  // RANDOM BURSTS
  // ============================================================================================

  // both tables alike, one SPI write per entry
  task automatic tables_write(int limit[64], int port[64], bit discard[64]);
    for (int j = 0; j < nentries; j++) begin
      table_write(0, j, limit[j], port[j], discard[j]);
      table_write(1, j, limit[j], port[j], discard[j]);
    end
  endtask

  // Wait for a burst to leave the switch. An input that still holds packets at the time-out
  // has stopped, and the run ends there, since later bursts would only queue behind it.
  task automatic burst_drain(real timeout_ns, string where, output bit stopped);
    real t_start;
    real t_end;
    int left;
    t_start = $realtime;
    t_end = t_start + timeout_ns;
    while ($realtime < t_end && (!all_idle() || model.pending_mandatory() > 0)) #(500.0);
    stopped = !all_idle() || model.pending_mandatory() > 0;
    if (!stopped) begin
      note($sformatf("%s: drained in %0.1f us", where, ($realtime - t_start) / 1000.0));
      #(800.0);
      credit_check(where);
      return;
    end
    for (int k = 0; k < np; k++) begin
      left = model.pending_from(k);
      if (left == 0 && link[k].idle()) continue;
      if (link[k].idle())
        fail($sformatf("%s: input %0d stopped: %0d of its packets never left the switch in %0.0f us, though its far end has sent them all and holds %0d credits",
                       where, k, left, timeout_ns / 1000.0, link[k].tx_credit));
      else
        fail($sformatf("%s: input %0d stopped: %0d of its packets never left the switch in %0.0f us, and its far end still holds %0d items with %0d credits",
                       where, k, left, timeout_ns / 1000.0, link[k].txq.size(), link[k].tx_credit));
    end
    model.report_missing(where);
    model.void_all();
    model.flush_optional();
  endtask

  // Every input is random and draws in [lo, lo+5], one value for each of entries 32 to 37.
  // Entry 33 discards in the first bursts, so those packets are routed again by their own
  // header k to output k. All 32 inputs start ten packets of six tokens in one link cycle,
  // so both engines run behind the arriving headers and packet words are deferred while
  // their draws are still searched. A packet lost in the queue shows as an input that never
  // drains, so each burst has a time-out of about three drain times.
  int random_bursts;
  int discard_bursts;
  int burst_packets;

  task automatic test_random_burst();
    int limit[64];
    int port[64];
    bit discard[64];
    int targets_of_range[32];
    int random_low;
    bit stopped;
    string where;
    tok_q_t p;
    if (!$value$plusargs("random_bursts=%d", random_bursts)) random_bursts = 6;
    if (!$value$plusargs("discard_bursts=%d", discard_bursts)) discard_bursts = 4;
    burst_packets = 10;
    random_low = 48;
    permutation(targets_of_range, 0);

    // tables and random range
    for (int j = 0; j < nentries; j++) begin
      limit[j] = (j < 32) ? j : (j < 38) ? random_low + j - 32 : 255;
      port[j] = (j < 32) ? j : (j < 38) ? targets_of_range[j - 32] : 0;
      discard[j] = (j == 33);
    end
    expect_restarts(all_ports());
    reg_write(A_LINK_ENABLE, 0);
    reg_write(A_CONFIG, 0);
    tables_write(limit, port, discard);
    reg_write(A_RANGE, {16'(random_low + 5), 16'(random_low)});
    reg_write(A_RANDOM, all_ports());
    reg_write(A_LINK_ENABLE, all_ports());
    wait_links_up(all_ports(), 40000.0, "random burst");
    counters_clear();

    for (int burst = 0; burst < random_bursts; burst++) begin
      // later bursts without a discard entry
      if (burst == discard_bursts) begin
        table_write(0, 33, limit[33], port[33], 0);
        table_write(1, 33, limit[33], port[33], 0);
        #(3000.0);
      end
      where = $sformatf("random burst %0d, entry 33 discard bit %0d", burst, model.tables[0][33].discard);
      hold_all(1);
      for (int i = 0; i < burst_packets; i++)
        for (int k = 0; k < np; k++) begin
          p = {};
          p.push_back(tok_t'(k));
          p.push_back(tok_t'(k));
          p.push_back(tok_t'(burst * burst_packets + i));
          p.push_back(tok_t'(rng.next() & 8'hff));
          p.push_back(tok_t'(rng.next() & 8'hff));
          p.push_back(TOK_EOP);
          void'(send_packet(k, p));
        end
      hold_all(0);
      burst_drain(400000.0, where, stopped);
      if (stopped) break;
    end
    counters_check(0, 0, 0, "random bursts");
  endtask

  // ============================================================================================
  // DROP COUNT
  // ============================================================================================

  // Inputs 0 to 30 each send twelve packets back to back, every one dropped: either an empty
  // packet, or header 55, which entry 33 routes to the disabled port 31. Drops of one input
  // then come in consecutive cycles and, from a search result and the stream, in one cycle.
  // Link errors follow, on eight inputs and then on all 32 ports, together and apart.
  task automatic test_drop_count();
    int limit[64];
    int port[64];
    bit discard[64];
    bit [31:0] enables;
    int senders;
    int packets_each;
    int drops;
    int errors;
    int order[32];
    real t_end;
    bit quiet;
    tok_q_t p;
    for (int j = 0; j < nentries; j++) begin
      limit[j] = (j < 31) ? j : (j == 31) ? 39 : (j == 32) ? 49 : 59;
      port[j] = (j < 31) ? j : (j == 31) ? 0 : (j == 32) ? 5 : (j == 33) ? 31 : 1;
      discard[j] = (j == 32);
    end
    enables = all_ports() & ~(32'h1 << 31);
    expect_restarts(all_ports());
    reg_write(A_LINK_ENABLE, 0);
    reg_write(A_CONFIG, 0);
    tables_write(limit, port, discard);
    reg_write(A_LINK_ENABLE, enables);
    wait_links_up(enables, 40000.0, "drop count");
    counters_clear();

    senders = 31;
    packets_each = 12;
    hold_all(1);
    for (int i = 0; i < packets_each; i++)
      for (int k = 0; k < senders; k++) begin
        p = {};
        if (rng.next() & 1) begin
          p.push_back(tok_t'(55));
          p.push_back(tok_t'(k));
          p.push_back(tok_t'(rng.next() & 8'hff));
          p.push_back(tok_t'(1));
          p.push_back(tok_t'(2));
        end
        p.push_back(TOK_EOP);
        void'(send_packet(k, p));
      end
    hold_all(0);
    drops = model.exp_drops;
    if (drops != senders * packets_each)
      fail($sformatf("drop count: the model expects %0d drops, not %0d", drops, senders * packets_each));
    wait_drain(100000.0, "drop count");
    counters_check(0, drops, 0, "drop count after the drain");

    // nothing late: the count holds for 20,000 more link cycles
    #(20000 * LINK_NS);
    counters_check(0, drops, 0, "drop count 20,000 link cycles later");

    // link errors on eight quiet inputs in one link cycle, each counted
    t_end = $realtime + 20000.0;
    do begin
      quiet = 1;
      for (int k = 0; k < 8; k++) if (!quiet_pair(k, k)) quiet = 0;
      if (!quiet) #(100.0);
    end while (!quiet && $realtime < t_end);
    if (!quiet) fail("errors together: links 0 to 7 not quiet after 20 us");
    for (int k = 0; k < 8; k++) inject_parity_error(k);
    t_end = $realtime + 10000.0;
    while (link[7].state == L_RUN && $realtime < t_end) #(25.0);
    wait_links_up(32'h0000_00FF, 40000.0, "errors together");
    counters_check(8, drops, 0, "errors together");
    errors = 8;

    // port 31 up, sticky error bits clear
    reg_write(A_LINK_ENABLE, all_ports());
    wait_links_up(32'h8000_0000, 40000.0, "errors on every port");
    for (int k = 0; k < 8; k++) reg_write(A_PORT_STATUS + k, 32'h2);
    for (int k = 0; k < np; k++)
      reg_check(A_PORT_STATUS + k, 32'h2, 32'h0, $sformatf("errors on every port: port %0d error seen before its error", k));

    // every port in one link cycle
    wait_quiet("errors on every port together");
    fork
      for (int k = 0; k < np; k++) inject_parity_error(k);
      wait_restarts(all_ports(), "errors on every port together");
    join
    errors += np;
    counters_check(errors, drops, 0, "errors on every port together");

    // every port again, in random order and 2 to 9 link cycles apart
    wait_quiet("errors on every port apart");
    permutation(order, 0);
    fork
      for (int i = 0; i < np; i++) begin
        inject_parity_error(order[i]);
        #(LINK_NS * rng.range(2, 9));
      end
      wait_restarts(all_ports(), "errors on every port apart");
    join
    errors += np;
    counters_check(errors, drops, 0, "errors on every port apart");

    for (int k = 0; k < np; k++)
      reg_check(A_PORT_STATUS + k, 32'h2, 32'h2, $sformatf("errors on every port: port %0d error seen", k));
  endtask

  // ============================================================================================
  // MAIN
  // ============================================================================================

  initial begin
    bit [31:0] v;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace=%d", trace_port)) trace_port = -1;
    if (!$value$plusargs("draw_release_ns=%f", draw_release_ns)) draw_release_ns = 4525.0;
    if (!$value$plusargs("draw_steps=%d", draw_steps)) draw_steps = 12;
    if (!$value$plusargs("metal_revision=%d", metal_revision)) metal_revision = 0;
    if (metal_revision < 0 || metal_revision > 15) fail($sformatf("+metal_revision=%0d is outside 0 to 15", metal_revision));
    trace_in = "";
    trace_out = "";
    core_period_ns = period_ns;
    rng = new(seed);
    noise_rng = new(seed * 7 + 3);
    model = new();
    for (int k = 0; k < np; k++) link[k] = new(k, model);
    marks = 0;
    noise = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    link_rx = '1;
    core_phase_ns = 0.5 + (rng.next() % 7000) / 1000.0;
    link_phase_ns = 0.5 + (rng.next() % 23000) / 1000.0;
    drive_ns = 2.5 + (rng.next() % 9000) / 1000.0;
    sample_ns = 14.0 + (rng.next() % 9000) / 1000.0;
    spi.half_ns = 50.0;
    spi.gap_ns = SPI_GAP_NS;
    case (test_name)
      "workload": watchdog_ns = 2.0e6;
      "latency":  watchdog_ns = 3.0e6;
      "idle":     watchdog_ns = 2.0e6;
      "busy8":    watchdog_ns = 2.0e6;
      "bist":     watchdog_ns = 5.0e6;
      "resets":   watchdog_ns = 1.5e7;
      "errors":   watchdog_ns = 1.2e7;
      "flow":     watchdog_ns = 8.0e6;
      "models":   watchdog_ns = 3.0e6;
      "backlog":  watchdog_ns = 1.0e6;
      "random_burst": watchdog_ns = 3.0e6;
      "drop_count": watchdog_ns = 3.0e6;
      default:    watchdog_ns = 1.0e6;
    endcase
    $display("lamoni_tb: test %s seed %0d core %0.3f ns phases core %0.3f link %0.3f drive %0.3f sample %0.3f metal revision %0d",
             test_name, seed, period_ns, core_phase_ns, link_phase_ns, drive_ns, sample_ns, metal_revision);
    #(1.0);
    clocks_go = 1;
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "idle":     test_idle();
      "busy8":    test_busy8();
      "bist":     test_bist();
      "bist_fault": test_bist_fault();
      "resets":   test_resets();
      "errors": begin
        test_errors();
        test_review();
      end
      "flow":     test_flow();
      "models":   test_models();
      "backlog":  test_backlog();
      "random_burst": test_random_burst();
      "drop_count": test_drop_count();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    model.report_missing({test_name, " end"});
    for (int k = 0; k < np; k++)
      if (link[k].err_pending != 0) fail($sformatf("link %0d: error left unclassified: %s", k, link[k].err_text));
    note($sformatf("%s: %0d packets delivered, %0d cut, %0d optional lost, %0d drops expected",
                   test_name, model.delivered_count, model.cut_count, model.lost_count, model.exp_drops));
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", bench_errors, test_name);
    end
    $finish;
  end

endmodule
