-- Token-level model of one link between ends 0 and 1.

const
  FCT_SIZE : 2;     -- tokens granted by one FCT (8 on the chip)
  MAXC     : 4;     -- most credit outstanding (56 on the chip)
  CH_DEPTH : 4;     -- line tokens in flight each way
  RXF      : 3;     -- receive FIFO depth
  TXF      : 2;     -- transmit FIFO depth
  NPKT     : 2;     -- packets queued at end 0; end 1 sends only FCTs
  FAULTS   : 1;     -- one-sided events after both ends first reach RUN

  -- Rules found by the model. Clearing one brings back its counterexample.
  STARTED_TIMEOUT   : true;   -- STARTED returns to HIGH when no NULL arrives in time
  HOLD_HIGH         : true;   -- HIGH ends only once the core has popped TOK_LINK_DOWN
  EEP_RESERVE       : 1;      -- space withheld from credit for the link_rx EEP
  BUF               : MAXC + EEP_RESERVE;   -- receive queue space in tokens

type
  Side   : 0..1;
  PktId  : 0..NPKT-1;
  State  : enum { DISABLED, HIGH, STARTED, RUN };
  Line   : enum { L_NULL, L_FCT, L_DATA, L_EOP, L_EEP, L_QUIET, L_WAKE, L_HIGH };
  Core   : enum { C_DATA, C_EOP, C_EEP, C_CUT, C_UP, C_DOWN };   -- C_CUT is the EEP that link_rx writes

  LineTok : record
    kind : Line;
    id   : PktId;         -- data only
  end;
  CoreTok : record
    kind : Core;
    id   : PktId;
  end;

  Channel : record
    n   : 0..CH_DEPTH;
    tok : array [0..CH_DEPTH-1] of LineTok;
  end;
  RxFifo : record
    n   : 0..RXF;
    tok : array [0..RXF-1] of CoreTok;
  end;
  TxFifo : record
    n   : 0..TXF;
    tok : array [0..TXF-1] of CoreTok;
  end;

  Port : record
    -- LINK SIDE
    st        : State;
    seen_ones : boolean;
    rx_quiet  : boolean;
    tx_quiet  : boolean;
    credit    : 0..MAXC;          -- held by link_tx
    rx_out    : 0..MAXC;          -- granted by link_rx, not yet received
    fct_owed  : 0..MAXC/FCT_SIZE+1;
    rx_in_pkt : boolean;
    pend_eep  : boolean;
    pend_down : boolean;
    rxf       : RxFifo;
    txf       : TxFifo;
    -- CORE SIDE, RECEIVE
    req_flight : 0..MAXC/FCT_SIZE;   -- FCT requests in the synchronizer
    core_up    : boolean;
    granted    : 0..MAXC;            -- words reserved for credited tokens
    stored     : 0..BUF;
    pkt_open   : boolean;
    last_id    : -1..NPKT-1;
    -- CORE SIDE, TRANSMIT
    src_next   : 0..NPKT;            -- next packet to send
    out_pos    : 0..1;               -- 0 data next, 1 end token next
    out_up     : boolean;            -- out_ctrl view of link_up
    out_discard : boolean;
  end;

var
  port    : array [Side] of Port;
  chan    : array [Side] of Channel;   -- chan[e] carries e's transmitter to the other end
  faults  : 0..FAULTS;
  calm    : boolean;
  ran     : boolean;                  -- both ends have reached RUN once

-- CHANNEL
procedure line_push(e : Side; k : Line; id : PktId);
begin
  assert chan[e].n < CH_DEPTH "line overflow";
  chan[e].tok[chan[e].n].kind := k;
  if k = L_DATA then
    chan[e].tok[chan[e].n].id := id;
  else
    undefine chan[e].tok[chan[e].n].id;
  endif;
  chan[e].n := chan[e].n + 1;
end;

procedure line_pop(e : Side);
begin
  for i : 0..CH_DEPTH-2 do
    chan[e].tok[i] := chan[e].tok[i+1];
  endfor;
  undefine chan[e].tok[CH_DEPTH-1];
  chan[e].n := chan[e].n - 1;
end;

function line_last(e : Side) : Line;
begin
  return chan[e].tok[chan[e].n-1].kind;
end;

-- Line high is a level. The item stays while the far transmitter still drives it.
procedure drive_high(e : Side);
begin
  if chan[e].n = 0 | line_last(e) != L_HIGH then
    if chan[e].n = CH_DEPTH then
      -- the bit stream is cut, so the last token in flight is lost
      undefine chan[e].tok[CH_DEPTH-1];
      chan[e].n := chan[e].n - 1;
    endif;
    line_push(e, L_HIGH, 0);
  endif;
end;

-- FIFOS
procedure rxf_push(e : Side; k : Core; id : PktId);
begin
  assert port[e].rxf.n < RXF "receive FIFO overflow";
  port[e].rxf.tok[port[e].rxf.n].kind := k;
  if k = C_DATA then
    port[e].rxf.tok[port[e].rxf.n].id := id;
  else
    undefine port[e].rxf.tok[port[e].rxf.n].id;
  endif;
  port[e].rxf.n := port[e].rxf.n + 1;
end;

procedure rxf_pop(e : Side);
begin
  for i : 0..RXF-2 do
    port[e].rxf.tok[i] := port[e].rxf.tok[i+1];
  endfor;
  undefine port[e].rxf.tok[RXF-1];
  port[e].rxf.n := port[e].rxf.n - 1;
end;

procedure txf_push(e : Side; k : Core; id : PktId);
begin
  port[e].txf.tok[port[e].txf.n].kind := k;
  if k = C_DATA then
    port[e].txf.tok[port[e].txf.n].id := id;
  else
    undefine port[e].txf.tok[port[e].txf.n].id;
  endif;
  port[e].txf.n := port[e].txf.n + 1;
end;

procedure txf_pop(e : Side);
begin
  for i : 0..TXF-2 do
    port[e].txf.tok[i] := port[e].txf.tok[i+1];
  endfor;
  undefine port[e].txf.tok[TXF-1];
  port[e].txf.n := port[e].txf.n - 1;
end;

function rxf_has_down(e : Side) : boolean;
begin
  for i : 0..RXF-1 do
    if i < port[e].rxf.n then
      if port[e].rxf.tok[i].kind = C_DOWN then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function credited_in_flight(e : Side) : boolean;
begin
  for i : 0..CH_DEPTH-1 do
    if i < chan[e].n then
      if chan[e].tok[i].kind = L_DATA | chan[e].tok[i].kind = L_EOP | chan[e].tok[i].kind = L_EEP then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- HIGH lasts at least 64 bit times. Untimed, that means the far end has seen our
-- ones and reacted, and what it sent before reacting has arrived.
function high_long_enough(e : Side) : boolean;
begin
  if chan[e].n != 1 | port[1-e].st = RUN then
    return false;
  endif;
  for i : 0..CH_DEPTH-1 do
    if i < chan[1-e].n then
      if chan[1-e].tok[i].kind != L_NULL & chan[1-e].tok[i].kind != L_HIGH then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function done() : boolean;
begin
  return forall e : Side do
    port[e].st = RUN & port[e].core_up & port[e].src_next = NPKT & port[e].out_pos = 0
    & port[e].txf.n = 0 & port[e].rxf.n = 0 & !port[e].pkt_open & !credited_in_flight(e)
  endforall;
end;

-- PORT EVENTS
procedure clear_link(e : Side);
begin
  port[e].seen_ones := false;
  port[e].rx_quiet := false;
  port[e].tx_quiet := false;
  port[e].credit := 0;
  port[e].rx_out := 0;
  port[e].fct_owed := 0;
end;

procedure link_error(e : Side);
begin
  clear_link(e);
  port[e].st := HIGH;
  port[e].pend_eep := port[e].rx_in_pkt;
  port[e].pend_down := true;
  port[e].rx_in_pkt := false;
  drive_high(e);
end;

-- Port disable resets the link side and both FIFO sides and flushes the queue.
procedure port_down(e : Side);
begin
  clear_link(e);
  port[e].st := DISABLED;
  port[e].rx_in_pkt := false;
  port[e].pend_eep := false;
  port[e].pend_down := false;
  port[e].rxf.n := 0;
  undefine port[e].rxf.tok;
  port[e].txf.n := 0;
  undefine port[e].txf.tok;
  port[e].req_flight := 0;
  port[e].core_up := false;
  port[e].granted := 0;
  port[e].stored := 0;
  port[e].pkt_open := false;
  port[e].out_up := false;
  port[e].out_discard := port[e].out_pos = 1;
  drive_high(e);
end;

startstate
begin
  for e : Side do
    clear_link(e);
    port[e].st := DISABLED;
    port[e].rx_in_pkt := false;
    port[e].pend_eep := false;
    port[e].pend_down := false;
    port[e].rxf.n := 0;
    undefine port[e].rxf.tok;
    port[e].txf.n := 0;
    undefine port[e].txf.tok;
    port[e].req_flight := 0;
    port[e].core_up := false;
    port[e].granted := 0;
    port[e].stored := 0;
    port[e].pkt_open := false;
    port[e].last_id := -1;
    port[e].src_next := (e = 0) ? 0 : NPKT;
    port[e].out_pos := 0;
    port[e].out_up := false;
    port[e].out_discard := false;
    chan[e].n := 0;
    undefine chan[e].tok;
    line_push(e, L_HIGH, 0);
  endfor;
  faults := 0;
  calm := false;
  ran := false;
end;

-- ENVIRONMENT
rule "environment goes quiet"
  !calm & ran
==>
begin
  calm := true;
end;

ruleset e : Side do

  rule "port enabled"
    port[e].st = DISABLED
  ==>
  begin
    port[e].st := HIGH;
    port[e].seen_ones := false;
  end;

  rule "link error injected"
    !calm & ran & faults < FAULTS & port[e].st = RUN
  ==>
  begin
    faults := faults + 1;
    link_error(e);
  end;

  rule "port disabled"
    !calm & ran & faults < FAULTS & port[e].st != DISABLED
  ==>
  begin
    faults := faults + 1;
    port_down(e);
  end;

  rule "chip reset of one end"
    !calm & ran & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    port_down(e);
    port[e].src_next := NPKT;
    port[e].out_pos := 0;
    port[e].out_discard := false;
    port[e].last_id := -1;
  end;

  -- LINK_RX
  rule "link_rx writes EEP"
    port[e].pend_eep & port[e].rxf.n < RXF
  ==>
  begin
    rxf_push(e, C_CUT, 0);
    port[e].pend_eep := false;
  end;

  rule "link_rx writes TOK_LINK_DOWN"
    !port[e].pend_eep & port[e].pend_down & port[e].rxf.n < RXF
  ==>
  begin
    rxf_push(e, C_DOWN, 0);
    port[e].pend_down := false;
  end;

  rule "link_rx takes a line token"
    chan[1-e].n > 0 & !port[e].pend_eep & !port[e].pend_down
  ==>
  var h : LineTok;
      last : boolean;
  begin
    h := chan[1-e].tok[0];
    last := chan[1-e].n = 1;
    switch port[e].st
    case DISABLED:
      if h.kind != L_HIGH | !last then
        line_pop(1-e);
      endif;
    case HIGH:
      if h.kind = L_HIGH then
        port[e].seen_ones := true;
        if !last then
          line_pop(1-e);
        endif;
      else
        line_pop(1-e);
      endif;
    case STARTED:
      if h.kind = L_NULL then
        if port[e].rxf.n < RXF & chan[e].n < CH_DEPTH then
          line_pop(1-e);
          rxf_push(e, C_UP, 0);
          port[e].st := RUN;
          -- the NULL in progress is finished
          line_push(e, L_NULL, 0);
        endif;
      elsif h.kind != L_HIGH | !last then
        line_pop(1-e);
      endif;
    case RUN:
      if h.kind = L_HIGH then
        link_error(e);
      elsif port[e].rx_quiet then
        assert h.kind = L_WAKE "token on a quiet line";
        line_pop(1-e);
        port[e].rx_quiet := false;
      else
        switch h.kind
        case L_NULL:
          line_pop(1-e);
        case L_FCT:
          assert port[e].credit + FCT_SIZE <= MAXC "FCT beyond the credit limit";
          line_pop(1-e);
          port[e].credit := port[e].credit + FCT_SIZE;
        case L_DATA, L_EOP, L_EEP:
          assert port[e].rx_out > 0 "token without credit";
          if port[e].rxf.n < RXF then
            line_pop(1-e);
            port[e].rx_out := port[e].rx_out - 1;
            if h.kind = L_DATA then
              rxf_push(e, C_DATA, h.id);
              port[e].rx_in_pkt := true;
            elsif h.kind = L_EOP then
              rxf_push(e, C_EOP, 0);
              port[e].rx_in_pkt := false;
            else
              rxf_push(e, C_EEP, 0);
              port[e].rx_in_pkt := false;
            endif;
          endif;
        case L_QUIET:
          line_pop(1-e);
          port[e].rx_quiet := true;
        case L_WAKE:
          error "wake without QUIET";
        endswitch;
      endif;
    endswitch;
  end;

  -- LINK_TX
  rule "link_tx leaves HIGH"
    port[e].st = HIGH & port[e].seen_ones & !port[e].pend_eep & !port[e].pend_down
    & chan[e].n < CH_DEPTH
    & port[e].txf.n = 0 & high_long_enough(e)
    & (!HOLD_HIGH | (!rxf_has_down(e) & port[e].req_flight = 0 & !port[e].out_up))
  ==>
  begin
    port[e].st := STARTED;
    line_push(e, L_NULL, 0);
  end;

  -- Without the time-out a far end enabled late waits in HIGH for ones that never come.
  rule "STARTED times out"
    STARTED_TIMEOUT & port[e].st = STARTED
  ==>
  begin
    port[e].st := HIGH;
    port[e].seen_ones := false;
    drive_high(e);
  end;

  rule "link_tx sends NULL"
    port[e].st = STARTED & chan[e].n < CH_DEPTH & (chan[e].n = 0 | line_last(e) != L_NULL)
  ==>
  begin
    line_push(e, L_NULL, 0);
  end;

  rule "link_tx drains its FIFO"
    (port[e].st = HIGH | port[e].st = DISABLED) & port[e].txf.n > 0
  ==>
  begin
    txf_pop(e);
  end;

  rule "link_tx sends"
    port[e].st = RUN & !port[e].tx_quiet & chan[e].n < CH_DEPTH
  ==>
  var t : CoreTok;
  begin
    if port[e].fct_owed > 0 then
      line_push(e, L_FCT, 0);
      port[e].fct_owed := port[e].fct_owed - 1;
      assert port[e].rx_out + FCT_SIZE <= MAXC "receiver grants beyond the limit";
      port[e].rx_out := port[e].rx_out + FCT_SIZE;
    elsif port[e].txf.n > 0 & port[e].credit > 0 then
      t := port[e].txf.tok[0];
      txf_pop(e);
      port[e].credit := port[e].credit - 1;
      if t.kind = C_DATA then
        line_push(e, L_DATA, t.id);
      elsif t.kind = C_EOP then
        line_push(e, L_EOP, 0);
      else
        line_push(e, L_EEP, 0);
      endif;
    else
      line_push(e, L_QUIET, 0);
      port[e].tx_quiet := true;
    endif;
  end;

  rule "link_tx wakes"
    port[e].st = RUN & port[e].tx_quiet & chan[e].n < CH_DEPTH
    & (port[e].fct_owed > 0 | (port[e].txf.n > 0 & port[e].credit > 0))
  ==>
  begin
    line_push(e, L_WAKE, 0);
    port[e].tx_quiet := false;
  end;

  rule "FCT request reaches link_tx"
    port[e].req_flight > 0
  ==>
  begin
    port[e].req_flight := port[e].req_flight - 1;
    if port[e].st = RUN then
      port[e].fct_owed := port[e].fct_owed + 1;
    endif;
  end;

  -- BUF_CTRL RECEIVE SIDE
  rule "buf_ctrl requests an FCT"
    port[e].core_up
    & BUF - EEP_RESERVE - port[e].stored - port[e].granted >= FCT_SIZE
    & port[e].granted + FCT_SIZE <= MAXC
    & port[e].req_flight < MAXC/FCT_SIZE
  ==>
  begin
    port[e].granted := port[e].granted + FCT_SIZE;
    port[e].req_flight := port[e].req_flight + 1;
  end;

  rule "buf_ctrl pops the receive FIFO"
    port[e].rxf.n > 0
  ==>
  var t : CoreTok;
  begin
    t := port[e].rxf.tok[0];
    rxf_pop(e);
    switch t.kind
    case C_UP:
      assert !port[e].core_up "TOK_LINK_UP while up";
      port[e].core_up := true;
    case C_DOWN:
      assert port[e].core_up "TOK_LINK_DOWN while down";
      assert !port[e].pkt_open "TOK_LINK_DOWN inside a packet";
      port[e].core_up := false;
      port[e].granted := 0;
    case C_DATA:
      assert port[e].core_up "token while down";
      assert port[e].granted > 0 "token without a reserved word";
      assert !port[e].pkt_open "data after data";
      assert t.id > port[e].last_id "packet out of order";
      port[e].granted := port[e].granted - 1;
      port[e].stored := port[e].stored + 1;
      port[e].pkt_open := true;
      port[e].last_id := t.id;
    case C_EOP, C_EEP:
      assert port[e].core_up "token while down";
      assert port[e].pkt_open "end token without data";
      assert port[e].granted > 0 "token without a reserved word";
      port[e].granted := port[e].granted - 1;
      port[e].stored := port[e].stored + 1;
      port[e].pkt_open := false;
    case C_CUT:
      assert port[e].pkt_open "cut outside a packet";
      assert port[e].granted + port[e].stored < BUF "no room for the EEP of a cut packet";
      port[e].stored := port[e].stored + 1;
      port[e].pkt_open := false;
    endswitch;
  end;

  rule "output drains the queue"
    port[e].stored > 0
  ==>
  begin
    port[e].stored := port[e].stored - 1;
  end;

  -- OUT_CTRL
  rule "out_ctrl samples link_up"
    port[e].out_up != (port[e].st = RUN)
  ==>
  begin
    port[e].out_up := port[e].st = RUN;
    if !port[e].out_up & port[e].out_pos = 1 then
      port[e].out_discard := true;
    endif;
  end;

  rule "out_ctrl discards"
    port[e].src_next < NPKT & (port[e].out_discard | (port[e].st = DISABLED & ran))
  ==>
  begin
    -- a discard once begun runs to the end token, even if flush falls first
    if port[e].out_pos = 0 then
      port[e].out_pos := 1;
      port[e].out_discard := true;
    else
      port[e].out_pos := 0;
      port[e].src_next := port[e].src_next + 1;
      port[e].out_discard := false;
    endif;
  end;

  rule "out_ctrl writes the transmit FIFO"
    port[e].src_next < NPKT & !port[e].out_discard & port[e].st != DISABLED
    & port[e].out_up & port[e].txf.n < TXF
  ==>
  begin
    if port[e].out_pos = 0 then
      txf_push(e, C_DATA, port[e].src_next);
      port[e].out_pos := 1;
    else
      -- the last packet ends in EEP, as a packet cut upstream does
      if port[e].src_next = NPKT-1 then
        txf_push(e, C_EEP, 0);
      else
        txf_push(e, C_EOP, 0);
      endif;
      port[e].out_pos := 0;
      port[e].src_next := port[e].src_next + 1;
    endif;
  end;

endruleset;

rule "link idle with every packet sent"
  calm & done()
==>
begin
end;

rule "both ends ran"
  !ran & port[0].st = RUN & port[1].st = RUN
==>
begin
  ran := true;
end;

-- PROPERTIES
invariant "credit never negative or above the limit"
  forall e : Side do
    port[e].credit <= MAXC & port[e].rx_out <= MAXC
  endforall;

invariant "reserved and stored words within the queue"
  forall e : Side do
    port[e].granted + port[e].stored <= BUF
  endforall;

liveness "link runs again and every queued packet is sent"
  calm & done();
