`timescale 1ns/1ps

package lamoni_link;
  import lamoni_ref::*;

  localparam int L_DISABLED = 0;
  localparam int L_HIGH     = 1;
  localparam int L_STARTED  = 2;
  localparam int L_RUN      = 3;

  localparam int CODE_FCT = 0;
  localparam int CODE_EOP = 1;
  localparam int CODE_EOM = 2;
  localparam int CODE_ESC = 3;

  localparam bit [7:0] NULL_BITS = 8'b0111_0100;   // ESC FCT in line order, first bit left

  localparam int ITEM_TOKEN  = 0;
  localparam int ITEM_ESCESC = 1;
  localparam int ITEM_WAIT   = 2;

  localparam int RX_TOKEN = 0;
  localparam int RX_QUIET = 1;

  // ONE ITEM OF THE BENCH TRANSMITTER
  class TxItem;
    int  kind;
    tok_t tok;
    bit  bad_parity;
    bit  no_credit;
    int  packet_id;
    bit  packet_first;
    bit  packet_last;
    bit  cut_exact;
    int  mark;
    real wait_until;
    real t_first;
    real t_last;
  endclass

  // FAR END OF ONE LINK
  class LinkEnd;
    int          port;
    SwitchModel  sb;

    // test controls
    bit  enabled;
    bit  expect_restart;
    int  allowance;          // tokens that may still be granted, -1 for no limit
    bit  hold;               // hold the next item back
    bit  keep_null;          // send NULLs in RUN (only for error cases)
    bit  hold_started;       // stay in STARTED past its time-out, sending NULLs

    // state
    int  state;
    int  restarts;
    int  runs;
    int  violations;
    real t_run;

    // transmitter
    bit    txbits[$];
    TxItem txev_item[$];
    int    txev_flag[$];     // 1 first bit of an item, 2 last bit of an item, 4 last bit of an FCT
    TxItem txq[$];
    int    high_count;
    bit    tx_quiet;
    int    tx_credit;
    int    fct_owed;
    int    outstanding;      // granted to the switch, including FCTs not yet sent
    int    credit_given;     // granted by FCTs fully sent, not yet used
    bit    in_packet;
    int    cur_packet;
    bit    cur_cut_exact;
    int    data_sent;
    real   data_sent_t[$];
    real   mark_end[int];
    real   mark_start[int];
    int    fcts_sent;
    int    quiets_sent;

    // receiver
    int       rx_bitno;
    int       ones_run;
    int       long_run;
    bit [7:0] last8;
    bit       seen16;
    bit       seen_null;
    int       rx_mode;
    int       rx_count;
    int       rx_len;
    bit [9:0] rx_shift;
    real      rx_tok_t0;
    bit       pending_esc;
    real      esc_t0;
    bit       dut_running;
    bit       after_wake;
    int       err_pending;
    int       started_bits;
    int       nulls_in_run;
    int       err_bits;
    string    err_text;
    bit       rx_in_pkt;
    tok_q_t   rx_pkt;
    int       rx_pkt_lastbit[$];
    real      rx_pkt_t0;
    int       rx_tokens;
    int       rx_data;
    real      rx_data_t[$];
    int       rx_fcts;
    int       rx_ones;
    int       rx_cut_packets;
    real      rx_last_token_t;
    ExpPacket last_delivered;

    function new(int port_number, SwitchModel model);
      port = port_number;
      sb = model;
      enabled = 0;
      expect_restart = 1;
      allowance = -1;
      hold = 0;
      keep_null = 0;
      hold_started = 0;
      state = L_DISABLED;
      restarts = 0;
      runs = 0;
      violations = 0;
      t_run = 0;
      high_count = 0;
      tx_quiet = 0;
      tx_credit = 0;
      fct_owed = 0;
      outstanding = 0;
      credit_given = 0;
      in_packet = 0;
      cur_packet = 0;
      data_sent = 0;
      fcts_sent = 0;
      quiets_sent = 0;
      rx_bitno = 0;
      ones_run = 0;
      long_run = 0;
      last8 = 8'hff;
      rx_mode = RX_TOKEN;
      rx_count = 0;
      rx_len = 10;
      pending_esc = 0;
      dut_running = 0;
      after_wake = 0;
      err_pending = 0;
      started_bits = 0;
      nulls_in_run = 0;
      rx_in_pkt = 0;
      rx_tokens = 0;
      rx_data = 0;
      rx_fcts = 0;
      rx_ones = 0;
      rx_cut_packets = 0;
      rx_last_token_t = 0;
      last_delivered = null;
    endfunction

    function void violation(string what);
      violations++;
      fail($sformatf("link %0d: %s", port, what));
    endfunction

    // QUEUEING
    function TxItem add_token(tok_t tok, int packet_id = 0, bit first = 0, bit last = 0);
      TxItem it;
      it = new();
      it.kind = ITEM_TOKEN;
      it.tok = tok;
      it.bad_parity = 0;
      it.no_credit = 0;
      it.packet_id = packet_id;
      it.packet_first = first;
      it.packet_last = last;
      it.cut_exact = 0;
      it.mark = 0;
      txq.push_back(it);
      return it;
    endfunction

    function void add_escesc();
      TxItem it;
      it = new();
      it.kind = ITEM_ESCESC;
      it.packet_id = 0;
      txq.push_back(it);
    endfunction

    function void add_wait(real until_ns);
      TxItem it;
      it = new();
      it.kind = ITEM_WAIT;
      it.wait_until = until_ns;
      it.packet_id = 0;
      txq.push_back(it);
    endfunction

    function int queued_items();
      return txq.size();
    endfunction

    function bit idle();
      return txq.size() == 0 && !in_packet && txbits.size() == 0;
    endfunction

    function void clear_queue();
      txq.delete();
      in_packet = 0;
    endfunction

    // LINK STATE CHANGES
    function void void_credit();
      tx_credit = 0;
      fct_owed = 0;
      outstanding = 0;
      credit_given = 0;
      tx_quiet = 0;
      pending_esc = 0;
    endfunction

    // rest of the packet in progress is dropped: the switch ends it with EEP
    function void flush_tx_packet();
      TxItem it;
      if (!in_packet) return;
      if (!cur_cut_exact) sb.void_packet(cur_packet);
      while (txq.size() > 0) begin
        it = txq.pop_front();
        if (it.kind == ITEM_TOKEN && it.packet_last) break;
      end
      in_packet = 0;
    endfunction

    function void cut_rx_packet();
      int start;
      ExpPacket e;
      if (!rx_in_pkt) return;
      // tokens that end inside the present run of ones may be made of the line going high
      start = rx_bitno - ones_run + 1;
      while (rx_pkt.size() > 0 && rx_pkt_lastbit[rx_pkt_lastbit.size()-1] >= start) begin
        void'(rx_pkt.pop_back());
        void'(rx_pkt_lastbit.pop_back());
      end
      rx_cut_packets++;
      e = sb.packet_out(port, rx_pkt, 1, rx_pkt_t0, expect_restart);
      rx_in_pkt = 0;
      rx_pkt.delete();
      rx_pkt_lastbit.delete();
    endfunction

    function void enter_high();
      state = L_HIGH;
      high_count = 0;
      seen16 = 0;
      seen_null = 0;
      restarts++;
      txbits.delete();
      txev_item.delete();
      txev_flag.delete();
      void_credit();
      flush_tx_packet();
      cut_rx_packet();
      rx_mode = RX_TOKEN;
      rx_count = 0;
    endfunction

    function void go_disabled();
      enter_high();
      state = L_DISABLED;
    endfunction

    function void enter_run(real t);
      state = L_RUN;
      runs++;
      t_run = t;
      rx_mode = RX_TOKEN;
      rx_count = 0;
      pending_esc = 0;
      dut_running = 0;
      after_wake = 0;
      tx_credit = 0;
      fct_owed = 0;
      outstanding = 0;
      credit_given = 0;
      tx_quiet = 0;
      if (verbose) note($sformatf("link %0d: RUN", port));
    endfunction

    // TRANSMITTER
    function void push_bit(bit b, TxItem it = null, int flag = 0);
      txbits.push_back(b);
      txev_item.push_back(it);
      txev_flag.push_back(flag);
    endfunction

    function void push_ctrl(int code, bit bad_parity, TxItem it, int first_flag, int last_flag);
      bit c0;
      bit c1;
      bit parity;
      c0 = code[0];
      c1 = code[1];
      parity = ~(1'b1 ^ c0 ^ c1);
      if (bad_parity) parity = ~parity;
      push_bit(parity, it, first_flag);
      push_bit(1'b1, it, 0);
      push_bit(c0, it, 0);
      push_bit(c1, it, last_flag);
    endfunction

    function void push_data(bit [7:0] value, bit bad_parity, TxItem it);
      bit parity;
      parity = ~(^value);
      if (bad_parity) parity = ~parity;
      push_bit(parity, it, 1);
      push_bit(1'b0, it, 0);
      for (int i = 0; i < 8; i++) push_bit(value[i], it, i == 7 ? 2 : 0);
    endfunction

    function void update_grants();
      while (outstanding + 8 <= 56 && (allowance < 0 || allowance >= 8)) begin
        fct_owed++;
        outstanding += 8;
        if (allowance >= 0) allowance -= 8;
      end
    endfunction

    function bit item_ready(real t);
      while (txq.size() > 0 && txq[0].kind == ITEM_WAIT && t >= txq[0].wait_until)
        void'(txq.pop_front());
      if (hold || txq.size() == 0) return 0;
      if (txq[0].kind == ITEM_WAIT) return 0;
      if (txq[0].kind == ITEM_ESCESC) return 1;
      return tx_credit > 0 || txq[0].no_credit;
    endfunction

    function void send_item();
      TxItem it;
      it = txq.pop_front();
      if (it.kind == ITEM_ESCESC) begin
        push_ctrl(CODE_ESC, 0, null, 0, 0);
        push_ctrl(CODE_ESC, 0, null, 0, 0);
        return;
      end
      if (tx_credit > 0) tx_credit--;
      if (it.packet_first) begin
        in_packet = 1;
        cur_packet = it.packet_id;
        cur_cut_exact = it.cut_exact;
      end
      if (it.packet_last) in_packet = 0;
      if (it.tok == TOK_EEP) begin
        push_ctrl(CODE_ESC, 0, it, 1, 0);
        push_ctrl(CODE_EOP, it.bad_parity, it, 0, 2);
      end else if (it.tok == TOK_EOP) begin
        push_ctrl(CODE_EOP, it.bad_parity, it, 1, 2);
      end else if (it.tok == TOK_EOM) begin
        push_ctrl(CODE_EOM, it.bad_parity, it, 1, 2);
      end else begin
        push_data(it.tok[7:0], it.bad_parity, it);
      end
    endfunction

    function void plan(real t);
      case (state)
        L_HIGH: begin
          push_bit(1'b1);
          high_count++;
          if (high_count >= 64 && seen16) begin
            state = L_STARTED;
            started_bits = 0;
          end
        end
        L_STARTED: begin
          for (int i = 7; i >= 0; i--) push_bit(NULL_BITS[i]);
        end
        L_RUN: begin
          update_grants();
          if (tx_quiet) begin
            if (fct_owed > 0 || item_ready(t)) begin
              push_bit(1'b1);
              tx_quiet = 0;
            end else begin
              push_bit(1'b0);
            end
          end else if (fct_owed > 0) begin
            push_ctrl(CODE_FCT, 0, null, 0, 4);
            fct_owed--;
            fcts_sent++;
          end else if (item_ready(t)) begin
            send_item();
          end else if (keep_null) begin
            for (int i = 7; i >= 0; i--) push_bit(NULL_BITS[i]);
          end else begin
            push_ctrl(CODE_ESC, 0, null, 0, 0);
            push_ctrl(CODE_EOM, 0, null, 0, 0);
            tx_quiet = 1;
            quiets_sent++;
          end
        end
        default: push_bit(1'b1);
      endcase
    endfunction

    // next bit toward the switch, launched at the link clock edge t
    function bit next_bit(real t);
      bit b;
      TxItem it;
      int flag;
      if (!enabled) begin
        if (state != L_DISABLED) go_disabled();
        return 1'b1;
      end
      if (state == L_DISABLED) enter_high();
      if (txbits.size() == 0) plan(t);
      b = txbits.pop_front();
      it = txev_item.pop_front();
      flag = txev_flag.pop_front();
      if (it != null && (flag & 1)) begin
        it.t_first = t;
        if (it.packet_first) sb.mark_sent(it.packet_id);
        if (it.mark != 0) mark_start[it.mark] = t;
        if (!it.tok[8]) begin
          data_sent++;
          data_sent_t.push_back(t);
        end
      end
      if (it != null && (flag & 2)) begin
        it.t_last = t;
        if (it.mark != 0) mark_end[it.mark] = t;
      end
      if (flag & 4) credit_given += 8;
      return b;
    endfunction

    // RECEIVER
    function void rx_error(string what);
      if (err_pending == 0) begin
        err_pending = 1;
        err_bits = 0;
        err_text = what;
      end
      enter_high();
    endfunction

    function void deliver(tok_t tok, real t0);
      ExpPacket e;
      dut_running = 1;
      if (credit_given <= 0) begin
        rx_error($sformatf("token %s sent without credit", tok_str(tok)));
        return;
      end
      credit_given--;
      outstanding--;
      rx_tokens++;
      rx_last_token_t = t0;
      if (!rx_in_pkt) begin
        rx_in_pkt = 1;
        rx_pkt.delete();
        rx_pkt_lastbit.delete();
        rx_pkt_t0 = t0;
      end
      rx_pkt.push_back(tok);
      rx_pkt_lastbit.push_back(rx_bitno);
      if (!tok[8]) begin
        rx_data++;
        rx_data_t.push_back(t0);
      end
      if (is_end(tok)) begin
        e = sb.packet_out(port, rx_pkt, 0, rx_pkt_t0);
        if (e != null) last_delivered = e;
        rx_in_pkt = 0;
        rx_pkt.delete();
        rx_pkt_lastbit.delete();
      end
    endfunction

    function void decode(real t0);
      bit flag;
      int code;
      bit odd;
      flag = rx_shift[1];
      odd = 0;
      for (int i = 0; i < rx_len; i++) odd ^= rx_shift[i];
      if (!odd) begin
        rx_error($sformatf("parity error in a %s token", flag ? "control" : "data"));
        return;
      end
      if (!flag) begin
        if (pending_esc) begin
          rx_error("ESC followed by a data token");
          return;
        end
        after_wake = 0;
        deliver({1'b0, rx_shift[9:2]}, t0);
        return;
      end
      code = {30'b0, rx_shift[3], rx_shift[2]};
      if (pending_esc) begin
        pending_esc = 0;
        case (code)
          CODE_FCT: begin
            nulls_in_run++;
            after_wake = 0;
          end
          CODE_EOP: begin
            after_wake = 0;
            deliver(TOK_EEP, esc_t0);
          end
          CODE_EOM: begin
            if (after_wake) violation("QUIET right after a wake bit");
            dut_running = 1;
            after_wake = 0;
            rx_mode = RX_QUIET;
          end
          default: rx_error("ESC ESC");
        endcase
        return;
      end
      case (code)
        CODE_FCT: begin
          dut_running = 1;
          after_wake = 0;
          rx_fcts++;
          tx_credit += 8;
          if (tx_credit > 56) rx_error($sformatf("FCT beyond 56 credits (%0d)", tx_credit));
        end
        CODE_EOP: begin
          after_wake = 0;
          deliver(TOK_EOP, t0);
        end
        CODE_EOM: begin
          after_wake = 0;
          deliver(TOK_EOM, t0);
        end
        default: begin
          pending_esc = 1;
          esc_t0 = t0;
        end
      endcase
    endfunction

    // bit from the switch, launched by it at the link clock edge t
    function void rx_bit(bit b, real t);
      rx_bitno++;
      if (b) begin
        ones_run++;
        rx_ones++;
      end else begin
        if (ones_run >= 16) long_run = ones_run;
        ones_run = 0;
      end
      last8 = {last8[6:0], b};
      if (ones_run >= 16 && state == L_HIGH) seen16 = 1;

      // a decode error is the switch restarting if the line stays high, else a fault of its stream
      if (err_pending != 0) begin
        err_bits++;
        if (ones_run >= 12) begin
          if (!expect_restart) violation($sformatf("the switch restarted the link unexpectedly (%s)", err_text));
          err_pending = 0;
        end else if (err_bits >= 14) begin
          violation($sformatf("protocol violation by the switch: %s", err_text));
          err_pending = 0;
        end
      end

      case (state)
        L_STARTED: begin
          started_bits++;
          if (started_bits >= 8 && last8 == NULL_BITS) begin
            if (long_run > 0 && long_run < 64)
              violation($sformatf("the switch left HIGH after %0d bit times", long_run));
            long_run = 0;
            enter_run(t);
          end else if (started_bits >= 256 && !hold_started) begin
            // no NULL within the time-out: a far end waiting in HIGH gets its ones
            enter_high();
          end
        end
        L_RUN: begin
          if (ones_run >= 16 && err_pending == 0) begin
            err_pending = 1;
            err_bits = 0;
            err_text = "16 ones";
            enter_high();
            if (!expect_restart) violation("the switch restarted the link unexpectedly (16 ones)");
            err_pending = 0;
            return;
          end
          if (rx_mode == RX_QUIET) begin
            if (b) begin
              rx_mode = RX_TOKEN;
              rx_count = 0;
              after_wake = 1;
            end
            return;
          end
          if (rx_count == 0) rx_tok_t0 = t;
          rx_shift[rx_count] = b;
          rx_count++;
          if (rx_count == 2) rx_len = b ? 4 : 10;
          if (rx_count >= 2 && rx_count == rx_len) begin
            rx_count = 0;
            decode(rx_tok_t0);
          end
        end
        default: ;
      endcase
    endfunction

    // MEASUREMENT
    // average link time per data token over whole packets between t_from and t_to
    function real period_of(real times[$], int packet_data, real t_from, real t_to, output int tokens);
      int first;
      int last;
      int count;
      first = -1;
      last = -1;
      tokens = 0;
      for (int i = 0; i < times.size(); i++) begin
        if (i % packet_data != 0) continue;
        if (times[i] < t_from || times[i] > t_to) continue;
        if (first < 0) first = i;
        last = i;
      end
      if (first < 0 || last <= first) return -1.0;
      count = last - first;
      tokens = count;
      return (times[last] - times[first]) / count;
    endfunction
  endclass

endpackage
