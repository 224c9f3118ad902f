// Input queue of one port: packer, SRAM pointers, head register and credit.
module buf_ctrl
  import lamoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PORT RESET
  input  logic        flush,
  output logic        flush_done,

  // CONFIGURATION
  input  logic        random_en,             // this input's bit

  // QUEUE WRITES FROM HDR_UNIT
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic [6:0]  word_addr,
  input  logic        push_valid,
  input  logic [8:0]  push_tok,

  // CREDIT EVENTS FROM HDR_UNIT
  input  logic        credit_used,
  input  logic        link_start,
  input  logic        link_stop,

  // ROUTE WRITES FROM HDR_UNIT
  input  logic        route_valid,
  input  logic [6:0]  route_addr,
  input  logic [31:0] route_data,
  input  logic [31:0] route_mask,
  output logic        route_take,

  // READ BACK FOR HDR_UNIT
  input  logic        back_req,
  input  logic [6:0]  back_addr,
  output logic        back_take,
  output logic        back_valid,
  output logic [31:0] back_data,
  input  logic        hold_valid,
  input  logic [6:0]  hold_addr,

  input  logic        hdr_busy,

  // CREDIT AND LINK STATUS
  output logic        fct_req,
  output logic        link_up,
  output logic        ev_link_error,

  // ARBITRATION AND CROSSBAR
  output logic        req_valid,
  output logic [4:0]  req_port,
  input  logic        grant,
  input  logic        ready,
  output logic        tok_valid,
  output logic [8:0]  tok,

  // SRAM PORTS THROUGH BUF_GROUP
  output logic        wr_req,
  output logic [6:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [31:0] wr_mask,
  input  logic        wr_take,               // the group takes the write this cycle
  output logic        rd_req,
  output logic [6:0]  rd_addr,
  input  logic        rd_take,               // the group takes the read this cycle
  input  logic        rd_valid,              // read data for this port
  input  logic [31:0] rd_data,

  // CLOCK GATE
  output logic        in_busy
);

  // PACKET WORD FIELDS
  localparam int PW_LEN2     = 16;
  localparam int PW_FILLED   = 17;
  localparam int PW_DROP     = 18;
  localparam int PW_DEL1     = 19;
  localparam int PW_DEL2     = 20;
  localparam int PW_PORT     = 21;
  localparam int WORDS       = QUEUE_WORDS;
  localparam int CREDIT_MAX  = 56;
  localparam int SPARE_WORDS = 2;            // own EEP and a random packet word

  function automatic logic is_end(input logic [8:0] t);
    is_end = t[8] & (t[7:2] == 6'd0) & (t[1:0] != 2'd3);
  endfunction

  // STATE
  logic        flushing;
  logic [2:0]  flush_timer;
  logic        eep_sent;

  logic [6:0]  alloc_addr;
  logic [26:0] tail_slots;
  logic [1:0]  tail_count;                   // tokens in the open tail word, 0 while none is open

  logic [1:0]  wq_valid;
  logic [27:0] wq_data  [2];

  logic [7:0]  sram_words;
  logic [6:0]  fetch_addr;

  logic        hd_valid;
  logic        hd_in_tail;
  logic        hd_pw;
  logic        hd_hdr;
  logic [26:0] hd_data;
  logic [6:0]  hd_addr;                      // always fetch_addr - 1, kept as a register for the route compare
  logic [1:0]  hd_index;
  logic [1:0]  hd_count;                     // tokens in the head word: three, or the header's one or two

  logic        rd_busy;
  logic        rd_kind_back;

  logic        request;                    // registered request, cut by a flush at once
  logic        at_start;
  logic        pkt_drop;
  logic [1:0]  skip;
  logic        just_ended;

  logic [7:0]  used_words;
  logic [5:0]  credit;

  // INPUT QUALIFIERS
  logic flush_mode;
  logic tail_open;
  logic pw_in;
  logic tok_in;
  logic route_in;

  assign flush_mode = flush | flushing;
  assign tail_open  = tail_count != 2'd0;
  assign pw_in      = word_valid & ~flush_mode;
  assign tok_in     = push_valid & ~flush_mode;
  assign route_in   = route_valid & ~flush_mode;
  assign word_addr  = alloc_addr;

  // ROUTE WRITE MASK
  // The header unit sends the route field alone or with the header bytes, so bit 0 of its mask
  // stands for the whole mask.
  logic        route_header;
  logic [26:0] route_bits;
  logic [25:0] route_word;

  assign route_header = route_mask[0];
  assign route_bits   = {1'b0, 9'h1FF, {17{route_header}}};
  assign route_word   = route_data[25:0];

  // DERIVED ADDRESSES
  // Words are allocated, written and fetched in order, so a head read in flight is for the last
  // word fetched, and the first write queue entry is the word after those in the SRAM.
  logic [6:0] rd_addr_q;
  logic [6:0] wq_addr;

  assign rd_addr_q = hd_addr;
  assign wq_addr   = fetch_addr + sram_words[6:0];

  // TAIL CLOSE
  logic [1:0]  tok_slot;
  logic [26:0] tail_next_slots;
  logic        tok_closes;
  logic        close_valid;
  logic [27:0] close_data;

  assign tok_slot   = tail_open ? tail_count : 2'd0;
  assign tok_closes = tok_in & ((tok_slot == 2'd2) | is_end(push_tok));

  // Each slot is chosen by a case rather than an indexed part-select, so that no
  // slot index ever points past the 27 bits.
  always_comb begin
    tail_next_slots = tail_open ? tail_slots : 27'd0;
    case (tok_slot)
      2'd0: tail_next_slots[8:0] = push_tok;
      2'd1: tail_next_slots[17:9] = push_tok;
      default: tail_next_slots[26:18] = push_tok;
    endcase
  end

  assign close_valid = pw_in | tok_closes;
  assign close_data  = pw_in ? word_data[27:0] : {1'b0, tail_next_slots};

  // HEAD WORD SOURCE
  // With the SRAM and the write queue empty and no head read out, every word before the one
  // closing or open in the tail has been fetched, so that word is the next to fetch.
  logic       head_free;
  logic       head_wait_read;
  logic       held_next;
  logic       held_head;
  logic       bypass_close;
  logic       copy_close;
  logic       enter_tail;

  // The header unit's held word is neither taken past SRAM nor released, so its read can land.
  assign held_next      = hold_valid & (hold_addr == fetch_addr);
  assign held_head      = hold_valid & (hold_addr == hd_addr);
  assign head_wait_read = rd_busy & ~rd_kind_back;
  assign head_free      = ~hd_valid & ~hd_in_tail & ~head_wait_read & ~flush_mode;
  assign bypass_close   = head_free & (sram_words == 8'd0) & ~wq_valid[0] & close_valid & ~held_next;
  assign copy_close     = hd_in_tail & tok_closes;
  assign enter_tail     = head_free & (sram_words == 8'd0) & ~wq_valid[0] & ~close_valid & tail_open & ~held_next;

  // HEAD READ LANDING
  // A route for a word being read is held back from port A until the word has landed, and then
  // reaches it in the head register, so read data needs no patch.
  logic        landing_head;

  assign landing_head = rd_valid & rd_busy & ~rd_kind_back;

  // ROUTE TO THE HEAD REGISTER
  // A route stays at the header unit until port A writes it. Meanwhile it patches the packet word
  // in the head register, which is taken as routed in the same cycle.
  logic        route_to_head;
  logic [26:0] pw_word;

  assign route_to_head = route_in & hd_valid & hd_pw & (hd_addr == route_addr);
  assign pw_word       = route_to_head ? ((hd_data & ~route_bits) | ({1'b0, route_word} & route_bits)) : hd_data;

  // HEAD TOKEN
  logic [8:0] head_tok;
  logic       head_avail;
  logic       head_is_end;
  logic       pw_ready;
  logic       send;
  logic       consume;
  logic       word_done;
  logic       eep_send;

  logic [26:0] head_slots;

  assign head_slots = hd_in_tail ? tail_slots : hd_data;

  always_comb begin
    case (hd_index)
      2'd0: head_tok = head_slots[8:0];
      2'd1: head_tok = head_slots[17:9];
      default: head_tok = head_slots[26:18];
    endcase
    head_avail = 1'b0;
    if (hd_valid && !hd_pw) begin
      head_avail = (hd_index < hd_count);
    end
    if (hd_in_tail) begin
      head_avail = (hd_index < tail_count);
    end
  end

  assign head_is_end = is_end(head_tok);
  assign pw_ready    = hd_valid & hd_pw & pw_word[PW_FILLED] & ~flush_mode & ~held_head;
  assign eep_send    = flush_mode & grant & ready & ~just_ended & ~eep_sent;

  always_comb begin
    send    = 1'b0;
    consume = 1'b0;
    if (head_avail && !flush_mode) begin
      if (skip != 2'd0 && !hd_hdr) begin
        consume = 1'b1;
      end else if (pkt_drop) begin
        consume = 1'b1;
      end else if (request && grant && ready && !just_ended) begin
        consume = 1'b1;
        send    = 1'b1;
      end
    end
  end

  assign hd_count  = ~hd_hdr ? 2'd3 : (hd_data[18] ? 2'd2 : 2'd1);
  assign word_done = consume & hd_valid & (head_is_end | (hd_index == hd_count - 2'd1));
  assign tok_valid = send | eep_send;
  assign tok       = eep_send ? TOK_EEP : head_tok;

  // SRAM WRITE PORT
  logic route_blocked;
  logic wq_write;
  logic route_write;

  assign route_blocked = head_wait_read & (rd_addr_q == route_addr);
  assign wr_req     = ~flush_mode & (wq_valid[0] | (route_valid & ~route_blocked));
  assign wr_addr    = wq_valid[0] ? wq_addr : route_addr;
  assign wr_data    = wq_valid[0] ? {4'd0, wq_data[0]} : {6'd0, route_word};
  assign wr_mask    = wq_valid[0] ? 32'hFFFF_FFFF : {4'd0, route_header, route_bits};
  assign route_take = route_write | flush_mode;
  assign wq_write   = wr_take & wr_req & wq_valid[0];
  assign route_write = wr_take & wr_req & ~wq_valid[0];

  // SRAM READ PORT
  logic       fetch_ok;
  logic [6:0] back_offset;
  logic       back_ok;
  logic       fetch_read;
  logic       back_read;

  assign back_offset = back_addr - fetch_addr;
  assign fetch_ok    = head_free & (sram_words != 8'd0) & ~(route_valid & (route_addr == fetch_addr)) & ~held_next;
  // A deferred packet word may already wait in the head register; its SRAM copy is kept current.
  assign back_ok     = back_req & (({1'b0, back_offset} < sram_words) | (hd_valid & hd_pw & (hd_addr == back_addr)))
                     & ~(route_valid & (route_addr == back_addr));
  assign rd_req      = ~rd_busy & ~flush_mode & (fetch_ok | back_ok);
  assign rd_addr     = fetch_ok ? fetch_addr : back_addr;
  assign fetch_read  = rd_take & rd_req & fetch_ok;
  assign back_read   = rd_take & rd_req & ~fetch_ok;
  assign back_take   = back_read | (flush_mode & back_req & ~rd_busy);
  assign back_valid  = rd_valid & rd_busy & rd_kind_back;
  assign back_data   = rd_data;

  // CREDIT
  logic [7:0] free_words;
  logic       fct_ok;

  assign free_words = 8'(WORDS) - used_words;
  assign fct_ok     = link_up & ~flush_mode & (credit <= 6'(CREDIT_MAX - 8)) & (free_words >= {2'b00, credit} + 8'(8 + SPARE_WORDS));

  // QUEUE AND HEAD REGISTERS
  logic alloc_step;
  logic free_step;

  assign alloc_step = pw_in | (tok_in & ~tail_open);
  assign free_step  = word_done | (pw_ready & (pw_word[PW_DROP] | pw_word[PW_DEL1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_addr <= '0;
      tail_slots <= '0;
      tail_count <= '0;
    end else if (flush_mode) begin
      alloc_addr <= '0;
      tail_count <= '0;
    end else begin
      if (alloc_step) begin
        alloc_addr <= alloc_addr + 7'd1;
      end
      if (tok_in) begin
        tail_slots <= tail_next_slots;
        if (tok_closes) begin
          tail_count <= 2'd0;
        end else begin
          tail_count <= tok_slot + 2'd1;
        end
      end
    end
  end

  // WRITE QUEUE
  logic wq_push;

  assign wq_push = close_valid & ~bypass_close & ~copy_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_valid   <= '0;
      wq_data[0] <= '0;
      wq_data[1] <= '0;
    end else if (flush_mode) begin
      wq_valid <= '0;
    end else begin
      case ({wq_push, wq_write})
        2'b01: begin
          wq_valid   <= {1'b0, wq_valid[1]};
          wq_data[0] <= wq_data[1];
        end
        2'b10: begin
          if (!wq_valid[0]) begin
            wq_valid[0] <= 1'b1;
            wq_data[0]  <= close_data;
          end else begin
            wq_valid[1] <= 1'b1;
            wq_data[1]  <= close_data;
          end
        end
        2'b11: begin
          if (wq_valid[1]) begin
            wq_data[0] <= wq_data[1];
            wq_data[1] <= close_data;
          end else begin
            wq_data[0] <= close_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_busy      <= 1'b0;
      rd_kind_back <= 1'b0;
    end else if (rd_take && rd_req) begin
      rd_busy      <= 1'b1;
      rd_kind_back <= ~fetch_ok;
    end else if (rd_valid) begin
      rd_busy <= 1'b0;
    end
  end

  // SRAM WORD COUNT AND FETCH POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_words <= '0;
      fetch_addr <= '0;
      hd_addr    <= 7'h7F;
    end else if (flush_mode) begin
      sram_words <= '0;
      fetch_addr <= '0;
      hd_addr    <= 7'h7F;
    end else begin
      case ({wq_write, fetch_read})
        2'b10: sram_words <= sram_words + 8'd1;
        2'b01: sram_words <= sram_words - 8'd1;
        default: begin
        end
      endcase
      if (fetch_read || bypass_close || enter_tail) begin
        fetch_addr <= fetch_addr + 7'd1;
        hd_addr    <= fetch_addr;
      end
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid   <= 1'b0;
      hd_in_tail <= 1'b0;
      hd_pw      <= 1'b0;
      hd_hdr     <= 1'b0;
      hd_data    <= '0;
      hd_index   <= '0;
    end else if (flush_mode) begin
      hd_valid   <= 1'b0;
      hd_in_tail <= 1'b0;
    end else if (landing_head) begin
      hd_valid <= 1'b1;
      hd_pw    <= at_start;
      hd_hdr   <= 1'b0;
      hd_data  <= rd_data[26:0];
      hd_index <= 2'd0;
    end else if (bypass_close) begin
      hd_valid <= 1'b1;
      hd_pw    <= at_start;
      hd_hdr   <= 1'b0;
      hd_data  <= close_data[26:0];
      hd_index <= 2'd0;
    end else if (enter_tail) begin
      hd_in_tail <= 1'b1;
      hd_pw      <= 1'b0;
      hd_hdr     <= 1'b0;
      hd_index   <= 2'd0;
    end else if (pw_ready) begin
      if (pw_word[PW_DROP] || pw_word[PW_DEL1]) begin
        hd_valid <= 1'b0;
      end else begin
        hd_pw    <= 1'b0;
        hd_hdr   <= 1'b1;
        hd_data  <= {8'd0, pw_word[PW_LEN2], 1'b0, pw_word[15:8], 1'b0, pw_word[7:0]};
        hd_index <= 2'd0;
      end
    end else begin
      if (route_to_head) begin
        hd_data <= pw_word;
      end
      if (copy_close) begin
        hd_in_tail <= 1'b0;
        hd_valid   <= 1'b1;
        hd_data    <= close_data[26:0];
      end
      if (consume) begin
        hd_index <= hd_index + 2'd1;
      end
      if (word_done) begin
        hd_valid <= 1'b0;
      end
    end
  end

  // PACKET STATE AND REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_start   <= 1'b1;
      pkt_drop   <= 1'b0;
      skip       <= '0;
      just_ended <= 1'b0;
      request    <= 1'b0;
      req_port   <= '0;
    end else if (flush_mode) begin
      at_start   <= 1'b1;
      pkt_drop   <= 1'b0;
      skip       <= '0;
      request    <= 1'b0;
      just_ended <= eep_send;
    end else begin
      just_ended <= send & head_is_end;
      if (pw_ready) begin
        at_start <= 1'b0;
        if (pw_word[PW_DROP]) begin
          pkt_drop <= 1'b1;
        end else begin
          request   <= 1'b1;
          req_port  <= pw_word[PW_PORT +: 5];
          skip      <= pw_word[PW_DEL2] ? (pw_word[PW_LEN2] ? 2'd2 : 2'd1) : 2'd0;
        end
      end else if (consume) begin
        if (skip != 2'd0 && !hd_hdr) begin
          skip <= skip - 2'd1;
        end else if (head_is_end) begin
          at_start  <= 1'b1;
          pkt_drop  <= 1'b0;
          request   <= 1'b0;
        end
      end
    end
  end

  // USED WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_words <= '0;
    end else if (flush_mode) begin
      used_words <= '0;
    end else begin
      case ({alloc_step, free_step})
        2'b10: used_words <= used_words + 8'd1;
        2'b01: used_words <= used_words - 8'd1;
        default: begin
        end
      endcase
    end
  end

  // CREDIT AND LINK STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up       <= 1'b0;
      credit        <= '0;
      fct_req       <= 1'b0;
      ev_link_error <= 1'b0;
    end else if (flush_mode) begin
      link_up       <= 1'b0;
      credit        <= '0;
      fct_req       <= 1'b0;
      ev_link_error <= 1'b0;
    end else begin
      fct_req       <= fct_ok;
      ev_link_error <= link_stop & link_up;
      if (link_stop) begin
        link_up <= 1'b0;
        credit  <= '0;
      end else begin
        if (link_start) begin
          link_up <= 1'b1;
        end
        case ({fct_ok, credit_used && credit != 6'd0})
          2'b10: credit <= credit + 6'd8;
          2'b01: credit <= credit - 6'd1;
          2'b11: credit <= credit + 6'd7;
          default: begin
          end
        endcase
      end
    end
  end

  // FLUSH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing    <= 1'b0;
      flush_timer <= '0;
      eep_sent    <= 1'b0;
      flush_done  <= 1'b0;
    end else if (!flush) begin
      flushing    <= 1'b0;
      flush_timer <= '0;
      eep_sent    <= 1'b0;
      flush_done  <= 1'b0;
    end else begin
      flushing <= 1'b1;
      if (eep_send) begin
        eep_sent <= 1'b1;
      end else if (!grant) begin
        eep_sent <= 1'b0;
      end
      if (flush_timer != 3'd7) begin
        flush_timer <= flush_timer + 3'd1;
      end else if (!grant && !just_ended && !rd_busy) begin
        flush_done <= 1'b1;
      end
    end
  end

  // CLOCK GATE
  assign req_valid = request & ~flush;
  assign in_busy = hdr_busy | tail_open | (used_words != 8'd0) | wq_valid[0] | rd_busy | request
                 | just_ended | fct_ok | fct_req | ev_link_error | (flush & ~flush_done) | (flushing & ~flush);

  // random_en is taken by the word reserve above: SPARE_WORDS covers a random packet word in any mode
  logic unused_random;
  assign unused_random = random_en;

  // UNUSED WORD BITS
  logic unused_bits;
  assign unused_bits = ^{word_data[31:28], route_data[31:26], route_mask[31:1]};

endmodule
