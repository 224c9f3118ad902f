// Header capture, random header and route search for one input.
module hdr_unit
  import lamoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                 // core_rst_n of the port

  // RECEIVE FIFO
  input  logic        rx_valid,
  input  logic [8:0]  rx_tok,
  output logic        rx_pop,

  // CONFIGURATION
  input  logic [31:0] link_enable,
  input  logic [31:0] terminal,
  input  logic        random_en,             // this input's bit
  input  logic        hdr_two_byte,
  input  logic        cfg_changed,

  // LOOKUP ENGINE
  output logic        search_req,            // held until search_ack
  output logic        search_draw,           // 1: draw a random header and search it
  output logic [15:0] search_header,
  input  logic        search_ack,            // the engine took the request
  input  logic        search_done,           // result of the taken request
  input  logic [4:0]  result_port,
  input  logic        result_discard,
  input  logic        result_invalid,
  input  logic [15:0] result_header,         // header searched (the draw)

  // QUEUE WRITES TO BUF_CTRL
  output logic        word_valid,            // append a packet word
  output logic [31:0] word_data,
  input  logic [6:0]  word_addr,             // address the appended packet word takes
  output logic        push_valid,            // append a payload token
  output logic [8:0]  push_tok,

  // CREDIT EVENTS TO BUF_CTRL
  output logic        credit_used,           // a credited token left the FIFO
  output logic        link_start,            // TOK_LINK_UP left the FIFO
  output logic        link_stop,             // TOK_LINK_DOWN left the FIFO

  // ROUTE WRITES TO BUF_CTRL
  output logic        route_valid,           // held until route_take
  output logic [6:0]  route_addr,
  output logic [31:0] route_data,
  output logic [31:0] route_mask,
  input  logic        route_take,

  // READ BACK THROUGH BUF_CTRL
  output logic        back_req,              // held until back_take
  output logic [6:0]  back_addr,
  input  logic        back_take,
  input  logic        back_valid,
  input  logic [31:0] back_data,
  output logic        hold_valid,            // keep the word at hold_addr and every later one readable
  output logic [6:0]  hold_addr,

  // STATUS
  output logic        hdr_busy,
  output logic        ev_drop
);

  // PACKET WORD FIELDS
  localparam int PW_LEN2     = 16;
  localparam int PW_FILLED   = 17;
  localparam int PW_DROP     = 18;
  localparam int PW_DEL1     = 19;
  localparam int PW_DEL2     = 20;
  localparam int PW_PORT     = 21;
  localparam int PW_DEFERRED = 26;
  localparam int PW_DRAW     = 27;
  localparam logic [31:0] ROUTE_MASK  = 32'h03FE_0000;
  localparam logic [31:0] HEADER_MASK = 32'h0801_FFFF;

  localparam logic [1:0] RS_EMPTY = 2'd0;
  localparam logic [1:0] RS_REQ   = 2'd1;
  localparam logic [1:0] RS_RUN   = 2'd2;
  localparam logic [1:0] RS_HELD  = 2'd3;

  localparam logic [1:0] BACK_FILL = 2'd0;
  localparam logic [1:0] BACK_WALK = 2'd1;
  localparam logic [1:0] BACK_F2   = 2'd2;
  localparam logic [1:0] BACK_F1   = 2'd3;

  typedef struct packed {
    logic        valid;
    logic        await_addr;                 // packet word address not yet known
    logic [6:0]  addr;
    logic        rs_bound;                   // first search is the random draw in flight
    logic        draw_needed;                // first search draws its own random header
    logic        stage;                      // 1: first header discarded
    logic        is_current;                 // second header comes from the capture below
    logic        f1_need_read;               // first header is read back from the SRAM
    logic        f2_need_read;               // second header is read back from the SRAM
  } entry_t;

  function automatic logic is_end(input logic [8:0] t);
    is_end = t[8] & (t[7:2] == 6'd0) & (t[1:0] != 2'd3);
  endfunction

  function automatic logic [16:0] word_header(input logic len2, input logic [15:0] value);
    word_header = len2 ? {1'b1, value[7:0], value[15:8]} : {9'd0, value[7:0]};
  endfunction

  function automatic logic [15:0] header_value(input logic len2, input logic [7:0] first, input logic [7:0] second);
    header_value = len2 ? {first, second} : {8'd0, first};
  endfunction

  // STATE
  logic        link_active;
  logic        in_packet;
  logic        hdr_wait;                     // two-byte header, first byte held

  logic [7:0]  cap_first;
  logic [7:0]  cap_second;
  logic [1:0]  cap_count;
  logic        cap_end;
  logic        cur_stale;
  logic        last_deferred;                // the last packet word written was deferred

  logic [1:0]  pf_valid;                     // second entry: a random packet's first token, kept in cap_first
  logic        pf_word;
  logic [8:0]  pf_tok;                       // first entry: a token, or the token that completed a header
  logic        pf_held;                      // packet word of a random packet with the held draw
  logic        pf_draw;
  logic        pf_deferred;

  entry_t      entry [2];

  // HEADERS OF THE OLDEST ENTRY
  // Only the oldest entry is searched, so only it keeps its header values; the younger entry reads
  // its own back through port B when its turn comes.
  logic [15:0] f1;
  logic [15:0] f2;
  logic [1:0]  f2_count;
  logic        f2_end;

  logic        srch_wait;
  logic        srch_owner_rs;

  logic [1:0]  rs_state;
  logic        rs_void;
  logic        rs_bound;
  logic        rs_bound_deferred;
  logic        rs_await;
  logic [6:0]  rs_bound_addr;
  logic [15:0] rs_value;
  logic        rs_drop;
  logic        rs_discard;
  logic        rs_term;
  logic [4:0]  rs_port;

  logic [6:0]  defer_count;
  logic        defer_next_valid;
  logic [6:0]  scan_addr;                    // next deferred packet word, or the walk's next read
  logic        defer_await;
  logic        walk_active;
  logic        walk_pw;

  logic        bk_wait;
  logic [1:0]  bk_purpose;

  logic        rt_valid;
  logic [6:0]  rt_addr;
  logic [25:0] rt_data;
  logic        rt_header;                    // the write carries the header bytes too

  // NEXT STATE
  logic        link_active_n;
  logic        in_packet_n;
  logic        hdr_wait_n;
  logic [7:0]  cap_first_n;
  logic [7:0]  cap_second_n;
  logic [1:0]  cap_count_n;
  logic        cap_end_n;
  logic        cur_stale_n;
  logic        last_deferred_n;
  logic [1:0]  pf_valid_n;
  logic        pf_word_n;
  logic [8:0]  pf_tok_n;
  logic        pf_held_n;
  logic        pf_draw_n;
  logic        pf_deferred_n;
  entry_t      entry_n [2];
  logic [15:0] f1_n;
  logic [15:0] f2_n;
  logic [1:0]  f2_count_n;
  logic        f2_end_n;
  logic        search_req_n;
  logic        search_draw_n;
  logic        srch_wait_n;
  logic        srch_owner_rs_n;
  logic [1:0]  rs_state_n;
  logic        rs_void_n;
  logic        rs_bound_n;
  logic        rs_bound_deferred_n;
  logic        rs_await_n;
  logic [6:0]  rs_bound_addr_n;
  logic [15:0] rs_value_n;
  logic        rs_drop_n;
  logic        rs_discard_n;
  logic        rs_term_n;
  logic [4:0]  rs_port_n;
  logic [6:0]  defer_count_n;
  logic        defer_next_valid_n;
  logic [6:0]  scan_addr_n;
  logic        defer_await_n;
  logic        walk_active_n;
  logic        walk_pw_n;
  logic        back_req_n;
  logic [6:0]  back_addr_n;
  logic        bk_wait_n;
  logic [1:0]  bk_purpose_n;
  logic        rt_valid_n;
  logic        ev_drop_n;
  logic [1:0]  drop_backlog;
  logic [1:0]  drop_backlog_n;
  logic        drop_result;
  logic        drop_stream;
  logic        credit_used_n;
  logic        link_start_n;
  logic        link_stop_n;

  // ROUTE WRITE
  logic        push_route;
  logic [6:0]  push_route_addr;
  logic [25:0] push_route_data;
  logic        push_route_header;

  // READ HOLD
  // The fill and the walk read words that may already be routed, and a routed word can leave the
  // queue, so the queue keeps the next word they read until the read has landed. A header read
  // needs no hold, since its entry's packet word is not routed yet, and neither does a deferred
  // word before its address is known, since both entries ahead of it are then still unrouted.
  assign hold_valid = walk_active | defer_next_valid;
  assign hold_addr  = scan_addr;

  assign route_valid = rt_valid;
  assign route_addr  = rt_addr;
  assign route_data  = {6'd0, rt_data};
  assign route_mask  = ROUTE_MASK | (rt_header ? HEADER_MASK : 32'd0);

  // SEARCH HEADER
  // Taken by the engine in the cycle of its acknowledge, and the oldest entry does not change while
  // its request waits, so the header is read from the entry and the capture registers.
  assign search_header = srch_owner_rs ? 16'd0
                       : ~entry[0].stage ? f1
                       : entry[0].is_current ? header_value(hdr_two_byte, cap_first, cap_second)
                       : f2;

  // PUSH FIFO OUTPUT
  assign word_valid = pf_valid[0] & pf_word;
  assign push_valid = pf_valid[0] & ~pf_word;
  assign push_tok   = pf_tok;

  // PACKET WORD
  // Built a cycle after the token that completed it, from registers that hold still until then: the
  // first header byte in cap_first, and a held draw with its result in the random registers.
  always_comb begin
    word_data                = '0;
    word_data[16:0]          = word_header(hdr_two_byte, hdr_two_byte ? {cap_first, pf_tok[7:0]} : {8'd0, pf_tok[7:0]});
    word_data[PW_DEFERRED]   = pf_deferred;
    word_data[PW_DRAW]       = pf_draw;
    if (pf_held) begin
      word_data[16:0]        = word_header(hdr_two_byte, rs_value);
      word_data[PW_FILLED]   = rs_drop | ~rs_discard;
      word_data[PW_DROP]     = rs_drop;
      word_data[PW_DEL1]     = ~rs_drop & (rs_discard | rs_term);
      word_data[PW_PORT +: 5] = (rs_drop | rs_discard) ? 5'd0 : rs_port;
    end
  end

  // RECEIVE POP
  assign rx_pop = rx_valid & ~pf_valid[1];

  // RESULT DECISION
  logic        res_drop;
  logic [25:0] res_route_s0;
  logic [25:0] res_route_s1;

  always_comb begin
    res_drop  = result_invalid | (~result_discard & ~link_enable[result_port]);
    res_route_s0 = 26'd0;
    res_route_s0[PW_FILLED] = 1'b1;
    res_route_s0[PW_DROP]   = res_drop;
    res_route_s0[PW_DEL1]   = terminal[result_port];
    res_route_s0[PW_PORT +: 5] = result_port;
    res_route_s1 = 26'd0;
    res_route_s1[PW_FILLED] = 1'b1;
    res_route_s1[PW_DROP]   = res_drop | result_discard;
    res_route_s1[PW_DEL1]   = 1'b1;
    res_route_s1[PW_DEL2]   = terminal[result_port];
    res_route_s1[PW_PORT +: 5] = result_port;
  end

  // SECOND HEADER OF AN ENTRY
  function automatic logic f2_ready(input logic is_current, input logic need_read, input logic [1:0] own_count,
                                    input logic [1:0] count, input logic [1:0] need);
    f2_ready = is_current ? (count == need) : (~need_read & (own_count == need));
  endfunction

  always_comb begin
    logic        pop;
    logic [8:0]  t;
    logic        t_data;
    logic        t_end;
    logic        len2;
    logic [1:0]  need;
    logic        new_packet;
    logic        new_entry;
    entry_t      fresh;
    logic [15:0] fresh_f1;
    entry_t      loaded;
    logic        pw_held;
    logic        pw_draw;
    logic        pw_deferred;
    logic        pw_push;
    logic        tok_push;
    logic        done_e0;
    logic        done_rs;
    logic        remove0;
    logic        remove1;
    logic        searching;
    logic        e0_can;
    logic        issue_f1;
    logic        issue_f2;
    logic [6:0]  issue_addr;
    logic [1:0]  issue_free;
    logic [6:0]  issue_deferred;
    logic        issue_await;
    logic        issue_rs_pending;
    logic        back_busy;
    logic [6:0]  parsed_next;
    logic [6:0]  defer_count_after_fill;

    // defaults
    pop                    = 1'b0;
    t                      = '0;
    t_data                 = 1'b0;
    t_end                  = 1'b0;
    len2                   = 1'b0;
    need                   = '0;
    new_packet             = 1'b0;
    new_entry              = 1'b0;
    fresh                  = '0;
    fresh_f1               = '0;
    loaded                 = '0;
    pw_held                = 1'b0;
    pw_draw                = 1'b0;
    pw_deferred            = 1'b0;
    pw_push                = 1'b0;
    tok_push               = 1'b0;
    push_route             = 1'b0;
    push_route_addr        = '0;
    push_route_data        = '0;
    push_route_header      = 1'b0;
    done_e0                = 1'b0;
    done_rs                = 1'b0;
    searching              = 1'b0;
    e0_can                 = 1'b0;
    issue_f1               = 1'b0;
    issue_f2               = 1'b0;
    issue_addr             = '0;
    issue_free             = '0;
    issue_deferred         = '0;
    issue_await            = 1'b0;
    issue_rs_pending       = 1'b0;
    back_busy              = 1'b0;
    parsed_next            = '0;
    defer_count_after_fill = '0;
    link_active_n       = link_active;
    in_packet_n         = in_packet;
    hdr_wait_n          = hdr_wait;
    cap_first_n         = cap_first;
    cap_second_n        = cap_second;
    cap_count_n         = cap_count;
    cap_end_n           = cap_end;
    cur_stale_n         = cur_stale;
    last_deferred_n     = last_deferred;
    pf_valid_n          = pf_valid;
    pf_word_n           = pf_word;
    pf_tok_n            = pf_tok;
    pf_held_n           = pf_held;
    pf_draw_n           = pf_draw;
    pf_deferred_n       = pf_deferred;
    entry_n[0]          = entry[0];
    entry_n[1]          = entry[1];
    f1_n                = f1;
    f2_n                = f2;
    f2_count_n          = f2_count;
    f2_end_n            = f2_end;
    search_req_n        = search_req & ~search_ack;
    search_draw_n       = search_draw;
    srch_wait_n         = srch_wait | (search_req & search_ack);
    srch_owner_rs_n     = srch_owner_rs;
    rs_state_n          = rs_state;
    rs_void_n           = rs_void;
    rs_bound_n          = rs_bound;
    rs_bound_deferred_n = rs_bound_deferred;
    rs_await_n          = rs_await;
    rs_bound_addr_n     = rs_bound_addr;
    rs_value_n          = rs_value;
    rs_drop_n           = rs_drop;
    rs_discard_n        = rs_discard;
    rs_term_n           = rs_term;
    rs_port_n           = rs_port;
    defer_count_n       = defer_count;
    defer_next_valid_n  = defer_next_valid;
    scan_addr_n         = scan_addr;
    defer_await_n       = defer_await;
    walk_active_n       = walk_active;
    walk_pw_n           = walk_pw;
    back_req_n          = back_req & ~back_take;
    back_addr_n         = back_addr;
    bk_wait_n           = bk_wait | (back_req & back_take);
    bk_purpose_n        = bk_purpose;
    ev_drop_n           = 1'b0;
    drop_result         = 1'b0;
    drop_stream         = 1'b0;
    credit_used_n       = 1'b0;
    link_start_n        = 1'b0;
    link_stop_n         = 1'b0;
    remove0             = 1'b0;
    remove1             = 1'b0;

    // PUSH FIFO DRAIN
    if (pf_valid[0]) begin
      pf_valid_n = {1'b0, pf_valid[1]};
      pf_word_n  = 1'b0;
      pf_tok_n   = {1'b0, cap_first};
    end

    // PACKET WORD ADDRESS
    if (word_valid) begin
      cur_stale_n   = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (entry[k].await_addr) begin
          entry_n[k].await_addr = 1'b0;
          entry_n[k].addr       = word_addr;
        end
      end
      if (rs_await) begin
        rs_await_n      = 1'b0;
        rs_bound_addr_n = word_addr;
      end
      if (defer_await) begin
        defer_await_n      = 1'b0;
        scan_addr_n        = word_addr;
        defer_next_valid_n = 1'b1;
      end
    end

    // SEARCH RESULTS
    // A route carries header bytes only for a header drawn by the search, which is the result
    // header; every other route leaves the header bytes as written, or deletes or drops them.
    push_route      = 1'b0;
    push_route_addr = '0;
    push_route_data = '0;
    push_route_header = 1'b0;
    done_e0         = search_done & srch_wait & ~srch_owner_rs;
    done_rs         = search_done & srch_wait & srch_owner_rs;
    if (search_done && srch_wait) begin
      srch_wait_n = 1'b0;
    end

    if (done_e0) begin
      if (entry[0].draw_needed) begin
        entry_n[0].draw_needed = 1'b0;
      end
      if (entry[0].stage == 1'b0 && result_discard && !result_invalid) begin
        entry_n[0].stage = 1'b1;
      end else begin
        push_route      = 1'b1;
        push_route_addr = entry[0].addr;
        push_route_data = entry[0].stage ? res_route_s1 : res_route_s0;
        push_route_header = entry[0].draw_needed;
        drop_result     = entry[0].stage ? (res_drop | result_discard) : res_drop;
        remove0         = 1'b1;
      end
    end

    if (done_rs) begin
      rs_void_n = 1'b0;
      if (rs_void) begin
        rs_state_n = rs_bound ? RS_REQ : RS_EMPTY;
      end else if (!rs_bound) begin
        rs_state_n   = RS_HELD;
        rs_value_n   = hdr_two_byte ? result_header : {8'd0, result_header[7:0]};
        rs_drop_n    = res_drop;
        rs_discard_n = result_discard & ~result_invalid;
        rs_term_n    = terminal[result_port];
        rs_port_n    = result_port;
      end else begin
        // The draw can return in the cycle that the packet word takes its address, so the route
        // takes the address from the next state, which already holds word_addr then.
        rs_state_n = RS_EMPTY;
        rs_bound_n = 1'b0;
        for (int k = 0; k < 2; k++) begin
          if (entry[k].valid && entry[k].rs_bound) begin
            entry_n[k].rs_bound = 1'b0;
            if (result_discard && !result_invalid) begin
              entry_n[k].stage = 1'b1;
            end else begin
              push_route      = 1'b1;
              push_route_addr = entry_n[k].addr;
              push_route_data = res_route_s0;
              push_route_header = 1'b1;
              drop_result     = res_drop;
              if (k == 0) begin
                remove0 = 1'b1;
              end else begin
                remove1 = 1'b1;
              end
            end
          end
        end
        if (rs_bound_deferred) begin
          rs_bound_deferred_n = 1'b0;
          push_route          = 1'b1;
          push_route_addr     = rs_bound_addr_n;
          push_route_header   = 1'b1;
          drop_result         = res_drop;
          if (result_discard && !result_invalid) begin
            push_route_data[PW_DEL1] = 1'b1;
          end else begin
            push_route_data = res_route_s0;
          end
        end
      end
    end

    // PACKET ENDED BEFORE ITS SECOND HEADER
    if (!search_done && !rt_valid && entry[0].valid && entry[0].stage && !entry[0].rs_bound && !srch_wait && !search_req
        && (entry[0].is_current ? cap_end : (~entry[0].f2_need_read & f2_end))) begin
      push_route      = 1'b1;
      push_route_addr = entry[0].addr;
      push_route_data[PW_FILLED] = 1'b1;
      push_route_data[PW_DROP]   = 1'b1;
      drop_result     = 1'b1;
      remove0         = 1'b1;
    end

    // ROUTE REGISTER
    // A search is issued only while the route register is free, and a route comes only from a search
    // result or, with no search out, from a packet that ended early, so a new route always finds it free.
    rt_valid_n = push_route | (rt_valid & ~route_take);

    // ENTRY REMOVAL
    if (remove0) begin
      entry_n[0] = entry_n[1];
      entry_n[1] = '0;
    end else if (remove1) begin
      entry_n[1] = '0;
    end

    // BACK READ RESULTS
    if (back_valid && bk_wait) begin
      bk_wait_n = 1'b0;
      case (bk_purpose)
        BACK_FILL: begin
          defer_count_n      = defer_count - 7'd1;
          defer_next_valid_n = 1'b0;
          if (defer_count != 7'd1) begin
            walk_active_n = 1'b1;
            walk_pw_n     = 1'b0;
            scan_addr_n   = scan_addr + 7'd1;
          end
          if (!back_data[PW_FILLED]) begin
            loaded              = '0;
            loaded.valid        = 1'b1;
            loaded.addr         = scan_addr;
            loaded.stage        = back_data[PW_DEL1];
            loaded.draw_needed  = back_data[PW_DRAW];
            loaded.is_current   = ~cur_stale & last_deferred & (defer_count == 7'd1);
            loaded.f2_need_read = ~loaded.is_current;
            if (!entry_n[0].valid) begin
              entry_n[0] = loaded;
              f1_n       = header_value(hdr_two_byte, back_data[7:0], back_data[15:8]);
            end else begin
              loaded.f1_need_read = 1'b1;
              entry_n[1]          = loaded;
            end
          end
        end
        BACK_WALK: begin
          parsed_next = scan_addr + 7'd1;
          if (walk_pw && back_data[PW_DEFERRED]) begin
            walk_active_n      = 1'b0;
            defer_next_valid_n = 1'b1;
          end else begin
            scan_addr_n = parsed_next;
          end
          if (walk_pw) begin
            if (!back_data[PW_DEFERRED]) begin
              walk_pw_n = 1'b0;
            end
          end else if (is_end(back_data[8:0]) || is_end(back_data[17:9]) || is_end(back_data[26:18])) begin
            walk_pw_n = 1'b1;
          end
        end
        BACK_F1: begin
          if (entry_n[0].valid && entry_n[0].f1_need_read) begin
            entry_n[0].f1_need_read = 1'b0;
            f1_n                    = header_value(hdr_two_byte, back_data[7:0], back_data[15:8]);
          end
        end
        default: begin
          if (entry_n[0].valid && entry_n[0].f2_need_read) begin
            entry_n[0].f2_need_read = 1'b0;
            f2_n                    = header_value(hdr_two_byte, back_data[7:0], back_data[16:9]);
            f2_count_n              = hdr_two_byte ? 2'd2 : 2'd1;
            f2_end_n                = is_end(back_data[8:0]) | (hdr_two_byte & is_end(back_data[17:9]));
          end
        end
      endcase
    end

    // BACK READ CHOICE
    // The read is chosen before this cycle's token is placed, since a new entry never needs one at
    // once, so that the held draw taken by that token stays off the path into the read request.
    issue_f2         = entry_n[0].valid & entry_n[0].stage & entry_n[0].f2_need_read & ~entry_n[0].await_addr;
    issue_f1         = entry_n[0].valid & ~entry_n[0].stage & entry_n[0].f1_need_read & ~entry_n[0].rs_bound
                     & ~entry_n[0].draw_needed & ~entry_n[0].await_addr;
    issue_addr       = entry_n[0].addr;
    issue_free       = {1'b0, ~entry_n[0].valid} + {1'b0, ~entry_n[1].valid};
    issue_deferred   = defer_count_n;
    issue_await      = defer_await_n;
    issue_rs_pending = rs_bound_deferred_n;

    // RECEIVED TOKEN
    pop        = rx_pop;
    t          = rx_tok;
    t_data     = ~t[8];
    t_end      = is_end(t);
    len2       = hdr_two_byte;
    need       = len2 ? 2'd2 : 2'd1;
    new_packet = 1'b0;
    new_entry  = 1'b0;
    pw_push    = 1'b0;
    tok_push   = 1'b0;
    pw_held    = 1'b0;
    pw_draw    = 1'b0;
    pw_deferred = 1'b0;
    fresh      = '0;
    fresh_f1   = '0;

    if (pop) begin
      credit_used_n = t_data | t_end;
      if (t == TOK_LINK_UP) begin
        link_start_n  = 1'b1;
        link_active_n = 1'b1;
      end
      if (t == TOK_LINK_DOWN) begin
        link_stop_n   = 1'b1;
        link_active_n = 1'b0;
      end
      if (t_data || t_end) begin
        if (!in_packet) begin
          if (t_end) begin
            drop_stream = 1'b1;
          end else if (random_en) begin
            new_packet    = 1'b1;
            in_packet_n   = 1'b1;
            pw_push       = 1'b1;
            tok_push      = 1'b1;
            cap_first_n   = t[7:0];
            cap_count_n   = 2'd1;
            if (rs_state_n == RS_HELD) begin
              pw_held    = 1'b1;
              rs_state_n = RS_EMPTY;
              if (rs_drop_n) begin
                drop_stream   = 1'b1;
              end else if (rs_discard_n) begin
                new_entry   = 1'b1;
                fresh.stage = 1'b1;
              end
            end else if (rs_bound_n) begin
              // the draw is still owed to an earlier packet, so this one draws its own when its turn comes
              new_entry         = 1'b1;
              fresh.draw_needed = 1'b1;
              pw_draw           = 1'b1;
            end else begin
              new_entry      = 1'b1;
              fresh.rs_bound = 1'b1;
              rs_bound_n     = 1'b1;
              if (rs_state_n == RS_EMPTY) begin
                rs_state_n = RS_REQ;
              end
            end
          end else if (len2) begin
            in_packet_n = 1'b1;
            hdr_wait_n  = 1'b1;
            new_packet  = 1'b1;
          end else begin
            new_packet    = 1'b1;
            in_packet_n   = 1'b1;
            pw_push       = 1'b1;
            new_entry     = 1'b1;
            fresh_f1      = {8'd0, t[7:0]};
          end
        end else if (hdr_wait) begin
          hdr_wait_n = 1'b0;
          if (t_end) begin
            in_packet_n = 1'b0;
            drop_stream = 1'b1;
          end else begin
            pw_push       = 1'b1;
            new_entry     = 1'b1;
            fresh_f1      = {cap_first, t[7:0]};
          end
        end else begin
          tok_push = 1'b1;
          if (!cap_end && cap_count != need) begin
            if (t_end) begin
              cap_end_n = 1'b1;
            end else if (cap_count == 2'd0) begin
              cap_first_n = t[7:0];
              cap_count_n = 2'd1;
            end else begin
              cap_second_n = t[7:0];
              cap_count_n  = 2'd2;
            end
          end
          if (t_end) begin
            in_packet_n   = 1'b0;
          end
        end
      end
    end

    // CONFIGURATION CHANGE AND LINK STOP VOID A HELD DRAW
    if (cfg_changed || (link_active && !link_active_n)) begin
      if (rs_state_n == RS_HELD) begin
        rs_state_n = RS_EMPTY;
      end else if ((rs_state_n == RS_REQ || rs_state_n == RS_RUN) && !rs_bound_n) begin
        rs_void_n = 1'b1;
      end
    end

    // NEW PACKET: FREEZE THE SECOND HEADER OF THE LAST ONE
    if (new_packet) begin
      if (entry_n[0].is_current) begin
        entry_n[0].is_current = 1'b0;
        f2_n                  = header_value(hdr_two_byte, cap_first, cap_second);
        f2_count_n            = cap_count;
        f2_end_n              = cap_end;
      end
      if (entry_n[1].is_current) begin
        entry_n[1].is_current   = 1'b0;
        entry_n[1].f2_need_read = 1'b1;
      end
      cur_stale_n     = 1'b1;
      last_deferred_n = 1'b0;
      // The first byte is kept here while a two-byte header waits for its second, and a random
      // packet's first byte is the first of its captured header; otherwise it is overwritten.
      cap_first_n = t[7:0];
      cap_count_n = random_en ? 2'd1 : 2'd0;
      cap_end_n    = 1'b0;
    end

    // NEW ENTRY PLACEMENT
    defer_count_after_fill = defer_count_n;
    if (new_entry) begin
      fresh.valid      = 1'b1;
      fresh.await_addr = 1'b1;
      fresh.is_current = 1'b1;
      if (defer_count_n == 7'd0 && !entry_n[0].valid) begin
        entry_n[0] = fresh;
        f1_n       = fresh_f1;
      end else if (defer_count_n == 7'd0 && !entry_n[1].valid) begin
        fresh.f1_need_read = 1'b1;
        entry_n[1]         = fresh;
      end else begin
        pw_deferred     = 1'b1;
        last_deferred_n = 1'b1;
        if (defer_count_n == 7'd0 && !walk_active_n && !defer_next_valid_n) begin
          defer_await_n = 1'b1;
        end
        defer_count_n = defer_count_after_fill + 7'd1;
        if (fresh.rs_bound) begin
          rs_bound_deferred_n = 1'b1;
        end
      end
      if (fresh.rs_bound) begin
        rs_await_n = 1'b1;
      end
    end

    // PUSH FIFO FILL
    // The FIFO is empty after its drain whenever a token is popped.
    if (pw_push) begin
      pf_valid_n[0] = 1'b1;
      pf_word_n     = 1'b1;
      pf_tok_n      = t;
      pf_held_n     = pw_held;
      pf_draw_n     = pw_draw;
      pf_deferred_n = pw_deferred;
    end
    if (tok_push && pw_push) begin
      pf_valid_n[1] = 1'b1;
    end else if (tok_push) begin
      pf_valid_n[0] = 1'b1;
      pf_word_n     = 1'b0;
      pf_tok_n      = t;
    end

    // RANDOM DRAW REQUEST
    if (rs_state_n == RS_EMPTY && random_en && link_active_n && !in_packet_n) begin
      rs_state_n = RS_REQ;
    end

    // SEARCH ISSUE
    searching = search_req_n | srch_wait_n;
    e0_can    = entry_n[0].valid & ~entry_n[0].rs_bound
              & ((entry_n[0].stage == 1'b0 & ~entry_n[0].f1_need_read) | entry_n[0].draw_needed
                 | entry_n[0].stage
                   & f2_ready(entry_n[0].is_current, entry_n[0].f2_need_read, f2_count_n, cap_count_n, need) & ~(entry_n[0].is_current ? cap_end_n : f2_end_n));
    if (!searching && !rt_valid_n) begin
      if (e0_can) begin
        search_req_n    = 1'b1;
        search_draw_n   = entry_n[0].draw_needed;
        srch_owner_rs_n = 1'b0;
      end else if (rs_state_n == RS_REQ) begin
        search_req_n    = 1'b1;
        search_draw_n   = 1'b1;
        srch_owner_rs_n = 1'b1;
        rs_state_n      = RS_RUN;
      end
    end

    // DROP EVENTS
    // Two drops can fall in one cycle, one from a search result and one from the stream, and the
    // second is sent a cycle later.
    begin
      logic [2:0] drops;
      drops = {1'b0, drop_backlog} + {2'b00, drop_result} + {2'b00, drop_stream};
      ev_drop_n = drops != 3'd0;
      drop_backlog_n = (drops == 3'd0) ? 2'd0 : 2'(drops - 3'd1);
    end

    // BACK READS
    back_busy  = back_req_n | bk_wait_n;
    if (!back_busy) begin
      if (issue_f2) begin
        back_req_n   = 1'b1;
        back_addr_n  = issue_addr + 7'd1;
        bk_purpose_n = BACK_F2;
      end else if (issue_f1) begin
        back_req_n   = 1'b1;
        back_addr_n  = issue_addr;
        bk_purpose_n = BACK_F1;
      end else if (issue_deferred != 7'd0 && defer_next_valid_n && issue_free != 2'd0 && !issue_await && !rt_valid_n
                   && !(issue_rs_pending && rs_bound_addr_n == scan_addr_n)) begin
        back_req_n   = 1'b1;
        back_addr_n  = scan_addr_n;
        bk_purpose_n = BACK_FILL;
      end else if (walk_active_n) begin
        back_req_n   = 1'b1;
        back_addr_n  = scan_addr_n;
        bk_purpose_n = BACK_WALK;
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_active       <= 1'b0;
      in_packet         <= 1'b0;
      hdr_wait          <= 1'b0;
      cap_first         <= '0;
      cap_second        <= '0;
      cap_count         <= '0;
      cap_end           <= 1'b0;
      cur_stale         <= 1'b1;
      last_deferred     <= 1'b0;
      pf_valid          <= '0;
      pf_word           <= '0;
      pf_tok            <= '0;
      pf_held           <= 1'b0;
      pf_draw           <= 1'b0;
      pf_deferred       <= 1'b0;
      entry[0]          <= '0;
      entry[1]          <= '0;
      f1                <= '0;
      f2                <= '0;
      f2_count          <= '0;
      f2_end            <= 1'b0;
      search_req        <= 1'b0;
      search_draw       <= 1'b0;
      srch_wait         <= 1'b0;
      srch_owner_rs     <= 1'b0;
      rs_state          <= RS_EMPTY;
      rs_void           <= 1'b0;
      rs_bound          <= 1'b0;
      rs_bound_deferred <= 1'b0;
      rs_await          <= 1'b0;
      rs_bound_addr     <= '0;
      rs_value          <= '0;
      rs_drop           <= 1'b0;
      rs_discard        <= 1'b0;
      rs_term           <= 1'b0;
      rs_port           <= '0;
      defer_count       <= '0;
      defer_next_valid  <= 1'b0;
      scan_addr         <= '0;
      defer_await       <= 1'b0;
      walk_active       <= 1'b0;
      walk_pw           <= 1'b0;
      back_req          <= 1'b0;
      back_addr         <= '0;
      bk_wait           <= 1'b0;
      bk_purpose        <= '0;
      ev_drop           <= 1'b0;
      drop_backlog      <= '0;
      credit_used       <= 1'b0;
      link_start        <= 1'b0;
      link_stop         <= 1'b0;
    end else begin
      link_active       <= link_active_n;
      in_packet         <= in_packet_n;
      hdr_wait          <= hdr_wait_n;
      cap_first         <= cap_first_n;
      cap_second        <= cap_second_n;
      cap_count         <= cap_count_n;
      cap_end           <= cap_end_n;
      cur_stale         <= cur_stale_n;
      last_deferred     <= last_deferred_n;
      pf_valid          <= pf_valid_n;
      pf_word           <= pf_word_n;
      pf_tok            <= pf_tok_n;
      pf_held           <= pf_held_n;
      pf_draw           <= pf_draw_n;
      pf_deferred       <= pf_deferred_n;
      entry[0]          <= entry_n[0];
      entry[1]          <= entry_n[1];
      f1                <= f1_n;
      f2                <= f2_n;
      f2_count          <= f2_count_n;
      f2_end            <= f2_end_n;
      search_req        <= search_req_n;
      search_draw       <= search_draw_n;
      srch_wait         <= srch_wait_n;
      srch_owner_rs     <= srch_owner_rs_n;
      rs_state          <= rs_state_n;
      rs_void           <= rs_void_n;
      rs_bound          <= rs_bound_n;
      rs_bound_deferred <= rs_bound_deferred_n;
      rs_await          <= rs_await_n;
      rs_bound_addr     <= rs_bound_addr_n;
      rs_value          <= rs_value_n;
      rs_drop           <= rs_drop_n;
      rs_discard        <= rs_discard_n;
      rs_term           <= rs_term_n;
      rs_port           <= rs_port_n;
      defer_count       <= defer_count_n;
      defer_next_valid  <= defer_next_valid_n;
      scan_addr         <= scan_addr_n;
      defer_await       <= defer_await_n;
      walk_active       <= walk_active_n;
      walk_pw           <= walk_pw_n;
      back_req          <= back_req_n;
      back_addr         <= back_addr_n;
      bk_wait           <= bk_wait_n;
      bk_purpose        <= bk_purpose_n;
      ev_drop           <= ev_drop_n;
      drop_backlog      <= drop_backlog_n;
      credit_used       <= credit_used_n;
      link_start        <= link_start_n;
      link_stop         <= link_stop_n;
    end
  end

  // ROUTE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_valid  <= 1'b0;
      rt_addr   <= '0;
      rt_data   <= '0;
      rt_header <= 1'b0;
    end else if (push_route) begin
      rt_valid  <= 1'b1;
      rt_addr   <= push_route_addr;
      rt_data   <= push_route_data | {9'd0, word_header(hdr_two_byte, result_header)};
      rt_header <= push_route_header;
    end else if (route_take) begin
      rt_valid <= 1'b0;
    end
  end

  // CLOCK GATE
  // The cfg_changed term reaches the latch of the port's clock gate in the same cycle, so a held draw
  // sees the pulse even while the port is otherwise idle.
  assign hdr_busy = pf_valid[0] | entry[0].valid | entry[1].valid | search_req | srch_wait
                  | (rs_state == RS_REQ) | (rs_state == RS_RUN) | back_req | bk_wait | walk_active
                  | (defer_count != 7'd0) | rt_valid | ev_drop | (drop_backlog != 2'd0) | credit_used | link_start | link_stop
                  | (cfg_changed & (rs_state == RS_HELD))
                  | ((rs_state == RS_EMPTY) & random_en & link_active & ~in_packet);

endmodule
