-- Cycle model of buf_ctrl and hdr_unit of one input toward one output.

const
  QW      : 3;      -- SRAM queue words of this input
  NIN     : 6;      -- tokens in the input script
  NSEQ    : 4;      -- packet words of the script

  -- Rules found by the model. Clearing one brings back its counterexample.
  ROUTE_TO_HEAD  : true;   -- a route also lands in the read data flop and the head register
  TAIL_END_FLUSH : true;   -- the tail writes its word after an end token

type
  Kind   : enum { HDR, DAT, EOP, EEP };
  PktId  : 0..1;
  Seq    : 0..NSEQ-1;
  Status : enum { PENDING, ROUTED, DISCARD, AS_DATA };
  Tok : record
    kind : Kind;
    pkt  : PktId;
    disc : boolean;       -- header in a discard interval
  end;
  Word : record
    n      : 0..3;
    tok    : array [0..2] of Tok;
    packet : boolean;     -- packet word: one header or the token after it
    seq    : Seq;
    status : Status;
    route  : PktId;
  end;

var
  script   : array [0..NIN-1] of Tok;
  in_pos   : 0..NIN;
  gap      : boolean;          -- a token arrived last cycle
  after_hdr : boolean;         -- the next token is the candidate after a header

  credit_out : 0..QW;          -- credited tokens not yet arrived
  tail     : Word;
  sram     : array [0..QW-1] of Word;
  sram_n   : 0..QW;
  rd_flop  : Word;
  rd_valid : boolean;
  head     : Word;
  head_pos : 0..3;
  head_valid : boolean;

  lk_tok   : array [Seq] of Tok;   -- header registers and read-back copies
  lk_cand  : array [Seq] of boolean;
  lk_alloc : 0..NSEQ;
  lk_next  : 0..NSEQ;
  lk_prev_discard : boolean;
  rw_valid : boolean;              -- route write waiting for port A
  rw_seq   : Seq;
  rw_status : Status;
  rw_route : PktId;

  pkt_active : boolean;            -- request held for the head packet
  pkt_route  : PktId;
  req_reg    : boolean;            -- request registered at the arbiter
  locked     : boolean;
  after_end  : boolean;

  exp_pos  : 0..NIN;               -- next script token the output must see
  out_open : boolean;
  flush_run : boolean;             -- this run may clear the link enable
  flushing : boolean;
  flushed  : boolean;
  eep_sent : boolean;

-- QUEUE HELPERS
procedure clear_word(var w : Word);
begin
  w.n := 0;
  undefine w.tok;
  w.packet := false;
  undefine w.seq;
  undefine w.status;
  undefine w.route;
end;

procedure sram_push(w : Word);
begin
  assert sram_n < QW "SRAM queue over-committed";
  sram[sram_n] := w;
  sram_n := sram_n + 1;
end;

procedure sram_pop(var w : Word);
begin
  w := sram[0];
  for i : 0..QW-2 do
    sram[i] := sram[i+1];
  endfor;
  clear_word(sram[QW-1]);
  sram_n := sram_n - 1;
end;

function committed() : 0..QW+1;
begin
  return sram_n + (tail.n > 0 ? 1 : 0) + credit_out;
end;

-- Expected output: the script without headers in discard intervals.
procedure skip_discarded();
begin
  while exp_pos < NIN & script[exp_pos].kind = HDR & script[exp_pos].disc do
    exp_pos := exp_pos + 1;
  endwhile;
end;

procedure output_takes(t : Tok);
begin
  if t.kind = EEP then
    assert flushing "EEP outside a flush";
    out_open := false;
  else
    skip_discarded();
    assert exp_pos < NIN "token not in the script";
    assert t.kind = script[exp_pos].kind & t.pkt = script[exp_pos].pkt "token lost, duplicated or reordered";
    if t.kind = HDR then
      assert !out_open "header inside a packet";
      assert pkt_route = t.pkt "packet routed by another header";
      out_open := true;
    else
      assert out_open "token outside a packet";
      if t.kind = EOP then
        out_open := false;
      endif;
    endif;
    exp_pos := exp_pos + 1;
  endif;
end;

procedure apply_route(var w : Word);
begin
  if w.packet & w.seq = rw_seq then
    if w.status = PENDING then
      w.status := rw_status;
      if rw_status = ROUTED then
        w.route := rw_route;
      endif;
    endif;
  endif;
end;

function drained() : boolean;
begin
  return exp_pos = NIN & !locked & !head_valid & !rd_valid & sram_n = 0 & tail.n = 0;
end;

-- SCRIPTS
procedure set_tok(i : 0..NIN-1; k : Kind; p : PktId; d : boolean);
begin
  script[i].kind := k;
  script[i].pkt := p;
  script[i].disc := d;
end;

ruleset choice : 0..2; may_flush : boolean do
  startstate "input script"
  begin
    flush_run := may_flush;
    if choice = 0 then
      -- random header in a discard interval ahead of the real one
      set_tok(0, HDR, 0, true);
      set_tok(1, HDR, 0, false);
      set_tok(2, DAT, 0, false);
      set_tok(3, EOP, 0, false);
      set_tok(4, HDR, 1, false);
      set_tok(5, EOP, 1, false);
    elsif choice = 1 then
      -- payload that fills a word
      set_tok(0, HDR, 0, false);
      set_tok(1, DAT, 0, false);
      set_tok(2, DAT, 0, false);
      set_tok(3, EOP, 0, false);
      set_tok(4, HDR, 1, false);
      set_tok(5, EOP, 1, false);
    else
      -- two minimum packets back to back
      set_tok(0, HDR, 0, false);
      set_tok(1, EOP, 0, false);
      set_tok(2, HDR, 1, false);
      set_tok(3, DAT, 1, false);
      set_tok(4, DAT, 1, false);
      set_tok(5, EOP, 1, false);
    endif;
    in_pos := 0;
    gap := false;
    after_hdr := false;
    credit_out := 0;
    clear_word(tail);
    for i : 0..QW-1 do
      clear_word(sram[i]);
    endfor;
    sram_n := 0;
    clear_word(rd_flop);
    rd_valid := false;
    clear_word(head);
    head_pos := 0;
    head_valid := false;
    undefine lk_tok;
    for s : Seq do
      lk_cand[s] := false;
    endfor;
    lk_alloc := 0;
    lk_next := 0;
    lk_prev_discard := false;
    rw_valid := false;
    undefine rw_seq;
    undefine rw_status;
    undefine rw_route;
    pkt_active := false;
    undefine pkt_route;
    req_reg := false;
    locked := false;
    after_end := false;
    exp_pos := 0;
    out_open := false;
    flushing := false;
    flushed := false;
    eep_sent := false;
  end;
endruleset;

-- ONE CORE CYCLE
-- arrive: the receive FIFO offers its head token, found: the search returns,
-- grant_ok: the arbiter may grant, ready: the locked output can take a token,
-- disable: the link enable is cleared.
ruleset arrive : boolean; found : boolean; grant_ok : boolean; ready : boolean; disable : boolean do
rule "cycle"
  !flushed & !(disable & (flushing | !flush_run))
==>
var t : Tok;
    w : Word;
    sent : boolean;
    port_a_busy : boolean;
    was_req : boolean;
    was_locked : boolean;
    was_after_end : boolean;
    writes : 0..3;
begin
  was_after_end := after_end;
  after_end := false;
  writes := 0;
  was_req := req_reg;
  was_locked := locked;
  sent := false;
  port_a_busy := false;

  -- FLUSH
  if disable & !flushing then
    flushing := true;
    pkt_active := false;
  endif;

  if flushing then
    if locked & ready & !was_after_end then
      t.kind := EEP;
      undefine t.pkt;
      t.disc := false;
      output_takes(t);
      locked := false;
      after_end := true;
      eep_sent := true;
    elsif !locked & !was_req then
      flushed := true;
    endif;
    req_reg := pkt_active;
    if !was_locked & was_req & grant_ok then
      locked := true;
    endif;
  else

  -- HEAD SENDS
  if head_valid & was_locked & ready & !was_after_end & !(head.packet & head.status = PENDING) then
    if !head.packet | head.status = AS_DATA | head.status = ROUTED then
      assert pkt_active "token at the head without a route";
      t := head.tok[head_pos];
      output_takes(t);
      sent := true;
      head_pos := head_pos + 1;
      if t.kind = EOP then
        locked := false;
        pkt_active := false;
        after_end := true;
      endif;
    endif;
  endif;

  -- HEAD WORD DONE OR DELETED
  if head_valid then
    if head.packet & head.status = DISCARD then
      head_valid := false;
    elsif head.packet & head.status = ROUTED & !pkt_active & !sent then
      pkt_active := true;
      pkt_route := head.route;
    elsif head_pos = head.n then
      head_valid := false;
    endif;
    if !head_valid then
      clear_word(head);
      head_pos := 0;
    endif;
  endif;

  -- HEAD LOADS
  if !head_valid then
    if rd_valid then
      head := rd_flop;
      clear_word(rd_flop);
      rd_valid := false;
      head_valid := true;
    elsif sram_n = 0 & tail.n > 0 then
      -- tail-to-head bypass
      head := tail;
      clear_word(tail);
      head_valid := true;
    endif;
  endif;

  -- PORT B READ
  if !rd_valid & sram_n > 0 then
    sram_pop(w);
    rd_flop := w;
    rd_valid := true;
  endif;

  -- ARBITER
  req_reg := pkt_active;
  if !was_locked & was_req & grant_ok then
    assert pkt_active "grant to a dropped request";
    locked := true;
  endif;

  -- ARRIVAL
  if arrive & !gap & in_pos < NIN & credit_out > 0 then
    t := script[in_pos];
    in_pos := in_pos + 1;
    credit_out := credit_out - 1;
    gap := true;
    if t.kind = HDR | after_hdr then
      -- packet word of its own, after any partial tail word
      if tail.n > 0 then
        sram_push(tail);
        writes := writes + 1;
        clear_word(tail);
      endif;
      clear_word(w);
      w.n := 1;
      w.tok[0] := t;
      w.packet := true;
      w.seq := lk_alloc;
      w.status := PENDING;
      lk_tok[lk_alloc] := t;
      lk_cand[lk_alloc] := after_hdr;
      lk_alloc := lk_alloc + 1;
      if sram_n = 0 & !rd_valid & !head_valid then
        head := w;
        head_valid := true;
        head_pos := 0;
      else
        sram_push(w);
        writes := writes + 1;
      endif;
      assert writes <= 1 "port A written twice in a cycle";
      port_a_busy := true;
      after_hdr := t.kind = HDR & !after_hdr;
    else
      tail.tok[tail.n] := t;
      tail.n := tail.n + 1;
      if tail.n = 3 | (TAIL_END_FLUSH & t.kind = EOP) then
        if sram_n = 0 & !rd_valid & !head_valid then
          head := tail;
          head_valid := true;
          head_pos := 0;
        else
          sram_push(tail);
          port_a_busy := true;
        endif;
        clear_word(tail);
      endif;
    endif;
  else
    gap := false;
  endif;

  -- SEARCH RETURNS IN PACKET ORDER
  if found & !rw_valid & lk_next < lk_alloc then
    rw_valid := true;
    rw_seq := lk_next;
    if lk_cand[lk_next] then
      if lk_prev_discard then
        rw_status := ROUTED;
        rw_route := lk_tok[lk_next].pkt;
      else
        rw_status := AS_DATA;
        undefine rw_route;
      endif;
      lk_prev_discard := false;
    elsif lk_tok[lk_next].disc then
      rw_status := DISCARD;
      undefine rw_route;
      lk_prev_discard := true;
    else
      rw_status := ROUTED;
      rw_route := lk_tok[lk_next].pkt;
      lk_prev_discard := false;
    endif;
    undefine lk_tok[lk_next];
    lk_next := lk_next + 1;
  endif;

  -- ROUTE WRITE THROUGH PORT A WITH THE BIT MASK
  if rw_valid & !port_a_busy then
    for i : 0..QW-1 do
      if i < sram_n then
        apply_route(sram[i]);
      endif;
    endfor;
    if ROUTE_TO_HEAD then
      if rd_valid then
        apply_route(rd_flop);
      endif;
      if head_valid then
        apply_route(head);
      endif;
    endif;
    rw_valid := false;
    undefine rw_seq;
    undefine rw_status;
    undefine rw_route;
  endif;

  -- CREDIT IN WORDS
  if committed() < QW & in_pos + credit_out < NIN then
    credit_out := credit_out + 1;
  endif;

  endif;
end;
endruleset;

rule "flushed or drained"
  flushed | drained()
==>
begin
end;

-- PROPERTIES
invariant "words never over-committed"
  committed() <= QW;

invariant "flush leaves the output unlocked"
  flushed -> !locked;

invariant "a packet cut by the flush is ended by EEP"
  flushed -> !out_open;

liveness "every packet delivered, or flushed in a run that disables"
  (flush_run & flushed) | (!flush_run & drained());
