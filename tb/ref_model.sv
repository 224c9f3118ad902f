`timescale 1ns/1ps

package lamoni_ref;

  localparam int NPORTS = 32;

  // Loop bounds held in variables, so the simulator keeps the loops instead of unrolling them.
  int np = 32;
  int nentries = 64;

  // CORE TOKENS
  localparam bit [8:0] TOK_EOP = 9'h100;
  localparam bit [8:0] TOK_EOM = 9'h101;
  localparam bit [8:0] TOK_EEP = 9'h102;

  typedef bit [8:0] tok_t;
  typedef tok_t tok_q_t[$];

  // BENCH STATUS
  int  bench_errors = 0;
  int  bench_fail_lines = 0;
  real core_period_ns = 8.333;
  bit  verbose = 0;

  function automatic void fail(string msg);
    bench_errors++;
    bench_fail_lines++;
    if (bench_fail_lines <= 200)
      $display("BENCH FAIL t=%0.3f ns: %s", $realtime, msg);
  endfunction

  function automatic void note(string msg);
    $display("[%0.1f ns] %s", $realtime, msg);
  endfunction

  function automatic bit is_end(tok_t t);
    return t == TOK_EOP || t == TOK_EOM || t == TOK_EEP;
  endfunction

  function automatic string tok_str(tok_t t);
    if (t == TOK_EOP) return "EOP";
    if (t == TOK_EOM) return "EOM";
    if (t == TOK_EEP) return "EEP";
    if (t[8]) return $sformatf("C%03x", t);
    return $sformatf("%02x", t[7:0]);
  endfunction

  function automatic string pkt_str(tok_q_t p);
    string s;
    s = $sformatf("[%0d]", p.size());
    for (int i = 0; i < p.size(); i++) begin
      if (i == 8 && p.size() > 10) begin
        s = {s, " ..."};
        i = p.size() - 2;
      end
      s = {s, " ", tok_str(p[i])};
    end
    return s;
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a run repeats from its +seed whatever the simulator does with $urandom.
  class Rng;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0) state = 32'h1234567;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % (hi - lo + 1));
    endfunction
  endclass

  // TABLE ENTRY
  class Entry;
    int limit;
    int port;
    bit discard;

    function new(int limit_value = 0, int port_value = 0, bit discard_value = 0);
      limit = limit_value;
      port = port_value;
      discard = discard_value;
    endfunction

    function bit [31:0] word();
      return {10'b0, discard, port[4:0], limit[15:0]};
    endfunction
  endclass

  // EXPECTED PACKET AT AN OUTPUT
  class ExpPacket;
    int      id;
    int      src;
    int      out;
    tok_q_t  toks;            // as it must leave, end token included
    int      wild_bytes;      // leading header bytes that may hold any value in [wild_lo, wild_hi]
    int      wild_lo;
    int      wild_hi;
    bit      optional;        // may be lost (reset, disable, cut before routing)
    bit      alternative;     // one of several outcomes of a random header, sharing one id
    bit      may_cut;         // may leave as a prefix ended by EEP
    bit      sent;            // its first token has left the bench
    int      latency_mark;    // tx mark whose last bit starts the latency measurement
    real     t_in;            // launch time of that mark's last bit
    real     t_out;           // launch time of the first bit out
    bit      delivered;
  endclass

  // SWITCH MODEL AND SCOREBOARD
  class SwitchModel;
    Entry      tables[2][64];
    bit [31:0] link_enable;
    bit [31:0] terminal;
    bit [31:0] random_en;
    bit        two_byte;
    int        random_lo;
    int        random_hi;

    ExpPacket  expq[NPORTS][NPORTS][$];   // [out][src]
    ExpPacket  by_id[int];
    int        next_id = 1;
    int        exp_drops = 0;
    int        delivered_count = 0;
    int        lost_count = 0;
    int        cut_count = 0;
    bit        checking = 1;
    int        last_src[NPORTS];          // source of the last packet taken at each output
    int        order_log[NPORTS][$];      // sources in arrival order at each output
    int        alternatives_left[int];    // queued outcomes of a packet with several

    function new();
      for (int e = 0; e < 2; e++)
        for (int j = 0; j < 64; j++)
          tables[e][j] = new(0, 0, 0);
      link_enable = 0;
      terminal = 0;
      random_en = 0;
      two_byte = 0;
      random_lo = 0;
      random_hi = 0;
      for (int k = 0; k < np; k++) last_src[k] = -1;
    endfunction

    // lowest entry whose limit is at or above the header; -1 for an invalid header
    function int find_entry(int engine, int header);
      for (int j = 0; j < nentries; j++)
        if (header <= tables[engine][j].limit) return j;
      return -1;
    endfunction

    function int header_len();
      return two_byte ? 2 : 1;
    endfunction

    // Result kinds: 0 deliver, 1 drop, 2 outcome not fixed by the configuration (a test fault),
    // 3 a random range whose headers have different routes, each valid.
    function int route(int src, tok_q_t pkt, output int out, output tok_q_t toks,
                       output int wild_bytes, output int wild_lo, output int wild_hi,
                       output string why);
      int engine;
      int discards;
      int hlen;
      int header;
      int entry;
      int first_entry;
      int lo;
      int hi;
      bit random_known;
      engine = src / 16;
      discards = 0;
      hlen = header_len();
      toks = pkt;
      wild_bytes = 0;
      wild_lo = 0;
      wild_hi = 0;
      out = -1;
      why = "";

      // random header: every value of the range must give the same outcome
      if (random_en[src]) begin
        lo = random_lo;
        hi = (random_lo > random_hi) ? random_lo : random_hi;
        if (!two_byte) begin
          lo = lo & 16'hffff;
          hi = hi & 16'hffff;
        end
        first_entry = find_entry(engine, lo);
        for (int h = lo; h <= hi; h++) begin
          entry = find_entry(engine, h);
          if ((entry < 0) != (first_entry < 0)) begin
            why = "random range mixes valid and invalid headers";
            return 2;
          end
          if (entry >= 0 && first_entry >= 0) begin
            if (tables[engine][entry].discard != tables[engine][first_entry].discard ||
                (!tables[engine][entry].discard && tables[engine][entry].port != tables[engine][first_entry].port)) begin
              why = "random range has more than one outcome";
              return 3;
            end
          end
        end
        if (first_entry < 0) begin
          why = "random header invalid";
          return 1;
        end
        if (tables[engine][first_entry].discard) begin
          discards++;
        end else begin
          out = tables[engine][first_entry].port;
          if (!link_enable[out]) begin
            why = $sformatf("random header routes to disabled output %0d", out);
            return 1;
          end
          if (!terminal[out]) begin
            random_known = (lo == hi);
            if (random_known) begin
              if (two_byte) begin
                toks.push_front(tok_t'(lo[7:0]));
                toks.push_front(tok_t'(lo[15:8]));
              end else begin
                toks.push_front(tok_t'(lo[7:0]));
              end
            end else begin
              for (int b = 0; b < hlen; b++) toks.push_front(tok_t'(0));
              wild_bytes = hlen;
              wild_lo = lo;
              wild_hi = hi;
            end
          end
          return 0;
        end
      end

      // headers of the packet itself
      forever begin
        if (toks.size() <= hlen) begin
          why = "packet ends before a whole header";
          return 1;
        end
        for (int b = 0; b < hlen; b++)
          if (toks[b][8]) begin
            why = "control token inside the header";
            return 2;
          end
        header = two_byte ? {toks[0][7:0], toks[1][7:0]} : int'(toks[0][7:0]);
        entry = find_entry(engine, header);
        if (entry < 0) begin
          why = $sformatf("invalid header %04x", header);
          return 1;
        end
        if (tables[engine][entry].discard) begin
          if (discards > 0) begin
            why = "second discard";
            return 1;
          end
          discards++;
          repeat (hlen) void'(toks.pop_front());
          continue;
        end
        out = tables[engine][entry].port;
        if (!link_enable[out]) begin
          why = $sformatf("output %0d disabled", out);
          return 1;
        end
        if (terminal[out]) repeat (hlen) void'(toks.pop_front());
        return 0;
      end
    endfunction

    // Records what a packet sent on input src must give; returns its id, 0 for a drop.
    function int expect_packet(int src, tok_q_t pkt, bit optional = 0);
      int kind;
      int out;
      tok_q_t toks;
      int wb;
      int wlo;
      int whi;
      string why;
      ExpPacket e;
      kind = route(src, pkt, out, toks, wb, wlo, whi, why);
      if (kind == 3) return expect_alternatives(src, pkt, optional);
      if (kind == 2) begin
        fail($sformatf("bench: input %0d packet %s has no fixed outcome (%s)", src, pkt_str(pkt), why));
        return 0;
      end
      if (kind == 1) begin
        if (!optional) exp_drops++;
        if (verbose) note($sformatf("model: input %0d packet dropped (%s)", src, why));
        return 0;
      end
      e = new();
      e.id = next_id++;
      e.src = src;
      e.out = out;
      e.toks = toks;
      e.wild_bytes = wb;
      e.wild_lo = wlo;
      e.wild_hi = whi;
      e.optional = optional;
      e.may_cut = 0;
      e.sent = 0;
      e.latency_mark = 0;
      e.delivered = 0;
      expq[out][src].push_back(e);
      by_id[e.id] = e;
      return e.id;
    endfunction

    // A random header whose range holds several routes: the packet is expected once at each
    // distinct outcome under one id, and the first that it reaches takes the others out.
    // Every header of the range must give a delivery, or every one a drop.
    function int expect_alternatives(int src, tok_q_t pkt, bit optional);
      int lo;
      int hi;
      int first_kind;
      int kind;
      int out;
      tok_q_t toks;
      int wb;
      int wlo;
      int whi;
      string why;
      bit seen;
      ExpPacket found[$];
      ExpPacket e;
      int id;
      lo = random_lo;
      hi = random_hi;
      if (hi - lo > 255) begin
        fail($sformatf("bench: input %0d random range %0d to %0d too wide for several outcomes", src, lo, hi));
        return 0;
      end
      first_kind = -1;
      for (int h = lo; h <= hi; h++) begin
        random_lo = h;
        random_hi = h;
        kind = route(src, pkt, out, toks, wb, wlo, whi, why);
        if (kind >= 2 || (first_kind >= 0 && kind != first_kind)) begin
          random_lo = lo;
          random_hi = hi;
          fail($sformatf("bench: input %0d packet %s has no fixed outcome (random header %0d: %s)", src,
                         pkt_str(pkt), h, (kind >= 2) ? why : "a drop and a delivery both possible"));
          return 0;
        end
        first_kind = kind;
        if (kind == 0) begin
          seen = 0;
          foreach (found[i]) if (found[i].out == out && same_tokens(found[i].toks, toks)) seen = 1;
          if (!seen) begin
            e = new();
            e.out = out;
            e.toks = toks;
            found.push_back(e);
          end
        end
      end
      random_lo = lo;
      random_hi = hi;
      if (first_kind == 1) begin
        if (!optional) exp_drops++;
        return 0;
      end
      id = next_id++;
      foreach (found[i]) begin
        e = found[i];
        e.id = id;
        e.src = src;
        e.wild_bytes = 0;
        e.optional = optional;
        e.alternative = found.size() > 1;
        e.may_cut = 0;
        e.sent = 0;
        e.latency_mark = 0;
        e.delivered = 0;
        expq[e.out][src].push_back(e);
      end
      by_id[id] = found[0];
      if (found.size() > 1) alternatives_left[id] = found.size();
      return id;
    endfunction

    function bit same_tokens(tok_q_t a, tok_q_t b);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    // the outcomes of a delivered packet that it did not take
    function void drop_alternatives(int src, int id);
      ExpPacket keep[$];
      for (int o = 0; o < np; o++) begin
        keep.delete();
        for (int i = 0; i < expq[o][src].size(); i++)
          if (expq[o][src][i].id != id) keep.push_back(expq[o][src][i]);
        expq[o][src] = keep;
      end
      alternatives_left.delete(id);
    endfunction

    // An expectation given whole by the test (a packet cut by an injected error).
    function int expect_exact(int src, int out, tok_q_t toks, bit optional = 0);
      ExpPacket e;
      e = new();
      e.id = next_id++;
      e.src = src;
      e.out = out;
      e.toks = toks;
      e.wild_bytes = 0;
      e.optional = optional;
      e.may_cut = 0;
      expq[out][src].push_back(e);
      by_id[e.id] = e;
      return e.id;
    endfunction

    function void mark_sent(int id);
      ExpPacket e;
      if (!(id > 0 && by_id.exists(id))) return;
      e = by_id[id];
      e.sent = 1;
      if (e.alternative)
        for (int o = 0; o < np; o++)
          for (int i = 0; i < expq[o][e.src].size(); i++) if (expq[o][e.src][i].id == id) expq[o][e.src][i].sent = 1;
    endfunction

    function void void_packet(int id);
      ExpPacket e;
      if (!(id > 0 && by_id.exists(id))) return;
      e = by_id[id];
      e.optional = 1;
      e.may_cut = 1;
      if (e.alternative)
        for (int o = 0; o < np; o++)
          for (int i = 0; i < expq[o][e.src].size(); i++)
            if (expq[o][e.src][i].id == id) begin
              expq[o][e.src][i].optional = 1;
              expq[o][e.src][i].may_cut = 1;
            end
    endfunction

    // everything from src that has started to enter the switch
    function void void_input(int src);
      for (int o = 0; o < np; o++)
        foreach (expq[o][src][i])
          if (expq[o][src][i].sent) begin
            expq[o][src][i].optional = 1;
            expq[o][src][i].may_cut = 1;
          end
    endfunction

    // everything bound for out that has started to enter the switch
    function void void_output(int out);
      for (int s = 0; s < np; s++)
        foreach (expq[out][s][i])
          if (expq[out][s][i].sent) begin
            expq[out][s][i].optional = 1;
            expq[out][s][i].may_cut = 1;
          end
    endfunction

    function void void_all();
      for (int o = 0; o < np; o++)
        for (int s = 0; s < np; s++)
          foreach (expq[o][s][i]) begin
            expq[o][s][i].optional = 1;
            expq[o][s][i].may_cut = 1;
          end
    endfunction

    function void clear_all();
      for (int o = 0; o < np; o++)
        for (int s = 0; s < np; s++)
          expq[o][s].delete();
    endfunction

    // 0 no match, 1 whole, 2 prefix ended by EEP, 3 prefix cut by the output link
    function int match(ExpPacket e, tok_q_t got, bit cut_at_output);
      int n;
      int value;
      if (cut_at_output) begin
        if (got.size() >= e.toks.size()) return 0;
        n = got.size();
      end else if (got.size() == e.toks.size()) begin
        n = got.size();
      end else if (e.may_cut && got.size() >= 1 && got[got.size()-1] == TOK_EEP && got.size() <= e.toks.size()) begin
        n = got.size() - 1;
      end else begin
        return 0;
      end
      // wildcard header
      if (e.wild_bytes > 0 && n >= e.wild_bytes) begin
        value = (e.wild_bytes == 2) ? {got[0][7:0], got[1][7:0]} : int'(got[0][7:0]);
        for (int b = 0; b < e.wild_bytes; b++)
          if (got[b][8]) return 0;
        if (value < e.wild_lo || value > e.wild_hi) return 0;
      end
      for (int i = e.wild_bytes; i < n; i++)
        if (got[i] != e.toks[i]) return 0;
      if (cut_at_output) return 3;
      if (n == got.size()) return 1;
      return 2;
    endfunction

    // A packet seen at output out; cut_at_output when the link dropped before its end token.
    function ExpPacket packet_out(int out, tok_q_t got, bit cut_at_output, real t_first, bit lenient = 0);
      int best_src;
      int best_idx;
      int best_kind;
      int kind;
      ExpPacket e;
      if (!checking) return null;
      best_src = -1;
      best_idx = 0;
      best_kind = 0;
      for (int s = 0; s < NPORTS && best_src < 0; s++) begin
        for (int i = 0; i < expq[out][s].size(); i++) begin
          kind = match(expq[out][s][i], got, cut_at_output);
          if (kind != 0) begin
            if (kind == 3 && !expq[out][s][i].sent) kind = 0;
          end
          if (kind != 0) begin
            best_src = s;
            best_idx = i;
            best_kind = kind;
            break;
          end
          if (!expq[out][s][i].optional && !expq[out][s][i].alternative) break;
        end
      end
      if (best_src < 0) begin
        if (cut_at_output && (got.size() == 0 || lenient)) return null;
        fail($sformatf("output %0d: %s packet matches no expected packet: %s%s", out,
                       cut_at_output ? "cut" : "received", pkt_str(got), expected_heads(out)));
        return null;
      end
      for (int i = 0; i < best_idx; i++) begin
        e = expq[out][best_src].pop_front();
        if (e.alternative) begin
          // a later packet passed this outcome, so the packet must take another
          if (alternatives_left.exists(e.id)) alternatives_left[e.id] = alternatives_left[e.id] - 1;
          if (alternatives_left.exists(e.id) && alternatives_left[e.id] == 0 && !e.optional)
            fail($sformatf("output %0d: packet %0d from input %0d overtaken on every output it may take: %s",
                           out, e.id, e.src, pkt_str(e.toks)));
          continue;
        end
        lost_count++;
        if (verbose) note($sformatf("model: optional packet %0d from input %0d to output %0d lost", e.id, e.src, out));
      end
      e = expq[out][best_src].pop_front();
      if (e.alternative) begin
        drop_alternatives(best_src, e.id);
        e.delivered = 1;
        by_id[e.id].delivered = 1;
        by_id[e.id].t_out = t_first;
      end
      if (best_kind != 1) cut_count++;
      if (best_kind == 2 && !e.may_cut) fail("model: cut accepted without may_cut");
      e.delivered = 1;
      e.t_out = t_first;
      delivered_count++;
      last_src[out] = best_src;
      order_log[out].push_back(best_src);
      if (verbose)
        note($sformatf("output %0d: packet %0d from input %0d %s", out, e.id, best_src,
                       best_kind == 1 ? "whole" : "cut"));
      return e;
    endfunction

    function string expected_heads(int out);
      string s;
      int shown;
      s = "";
      shown = 0;
      for (int src = 0; src < np; src++)
        if (expq[out][src].size() > 0 && shown < 4) begin
          s = {s, $sformatf("; next from input %0d: %s%s", src, pkt_str(expq[out][src][0].toks),
                            expq[out][src][0].optional ? " (optional)" : "")};
          shown++;
        end
      if (shown == 0) s = "; nothing expected at this output";
      return s;
    endfunction

    function int pending_mandatory();
      int n;
      n = 0;
      for (int o = 0; o < np; o++)
        for (int s = 0; s < np; s++)
          foreach (expq[o][s][i])
            if (!expq[o][s][i].optional) n++;
      return n;
    endfunction

    // packets of one input not yet delivered, each counted once
    function int pending_from(int src);
      int ids[int];
      for (int o = 0; o < np; o++)
        for (int i = 0; i < expq[o][src].size(); i++)
          if (!expq[o][src][i].optional) ids[expq[o][src][i].id] = 1;
      return ids.num();
    endfunction

    function void report_missing(string where);
      int shown;
      bit listed[int];
      string place;
      shown = 0;
      for (int o = 0; o < np; o++)
        for (int s = 0; s < np; s++)
          foreach (expq[o][s][i])
            if (!expq[o][s][i].optional && !listed.exists(expq[o][s][i].id)) begin
              listed[expq[o][s][i].id] = 1;
              place = "output";
              if (expq[o][s][i].alternative) place = "any of its outputs, such as";
              if (shown < 12)
                fail($sformatf("%s: packet %0d from input %0d never left %s %0d: %s", where, expq[o][s][i].id, s,
                               place, o, pkt_str(expq[o][s][i].toks)));
              shown++;
            end
      if (shown > 12) fail($sformatf("%s: %0d packets missing in all", where, shown));
    endfunction

    // drop what is left, once its loss has been accepted
    function void flush_optional();
      for (int o = 0; o < np; o++)
        for (int s = 0; s < np; s++) begin
          ExpPacket keep[$];
          foreach (expq[o][s][i])
            if (!expq[o][s][i].optional) keep.push_back(expq[o][s][i]);
          expq[o][s] = keep;
        end
    endfunction
  endclass

endpackage
