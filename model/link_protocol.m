const
  ROWS: 2;
  TX_ROWS: 1;
  BUFFER: 2;
  PACKET_ROWS: 2;
  MESSAGE: 2;
  RESETS: 0;
  STREAMS: 2;

  -- false gives the first draft, in which a data packet closes only with END
  DATA_PAUSE: true;

  -- for the negative runs, false restores a rule that a counterexample removed
  DOWN_EMPTIES_BUFFER: true;
  HEADER_WAITS_FOR_LINK: true;
  DOWN_EMPTIES_OUTPUT: true;
  REQUEST_TAG: true;
  SETD_IGNORES_ROWS: true;
  OWED_CLEARED_BY_CREDSET: true;
  REPLY_TAKEN_AT_HEADER: true;

type
  NodeId: 0..1;
  EndId: 0..1;
  RowCount: 0..ROWS;
  Seq: 0..MESSAGE - 1;

  TokenKind: enum { T_HEADER, T_DATA, T_END, T_PAUSE, T_ABORT,
                    T_CREDREQ, T_CREDIT, T_CREDSET };

  -- channel is the destination end of a header, count belongs to CREDIT
  -- and CREDSET, tag to CREDREQ and CREDSET, seq to data. unused fields
  -- stay undefined.
  Token: record
    kind: TokenKind;
    channel: EndId;
    count: RowCount;
    tag: boolean;
    seq: Seq;
  end;

  RowKind: enum { ROW_DATA, ROW_END };

  Row: record
    kind: RowKind;
    seq: Seq;
  end;

  Phase: enum { IDLE, HEAD, BODY };
  PacketKind: enum { P_DATA, P_REQUEST, P_REPLY };

  ChannelEnd: record
    tx: array [0..TX_ROWS - 1] of Row;
    tx_count: 0..TX_ROWS;
    rx: array [0..ROWS - 1] of Row;
    rx_count: RowCount;
    credit: RowCount;
    credit_wait: boolean;
    request: boolean;
    request_tag: boolean;
    reply: boolean;
    reply_tag: boolean;
    owed: RowCount;
    dest_valid: boolean;
    errored: boolean;
    phase: Phase;
    packet: PacketKind;
    packet_tag: boolean;
    sent: 0..PACKET_ROWS;
  end;

  -- the program on each end: the sender streams MESSAGE rows and END,
  -- the receiver takes rows. expect and complete are only for the checks.
  Thread: record
    may_setd: boolean;
    set_up: boolean;
    next: 0..MESSAGE;
    end_queued: boolean;
    expect: 0..MESSAGE;
    complete: boolean;
  end;

  -- out is the switch output register and transmit FIFO taken as one
  -- slot. owner is the channel end whose packet holds the output.
  Port: record
    in_reset: boolean;
    rx_up: boolean;
    saw_reset: boolean;
    granted: 0..BUFFER;
    buffer: array [0..BUFFER - 1] of Token;
    held: 0..BUFFER;
    passing: boolean;
    passing_to: EndId;
    tx_credit: 0..BUFFER;
    out: Token;
    out_valid: boolean;
    owner_valid: boolean;
    owner: EndId;
    dropping: boolean;
  end;

  Node: record
    ends: array [EndId] of ChannelEnd;
    threads: array [EndId] of Thread;
    port: Port;
  end;

var
  node: array [NodeId] of Node;
  resets_left: 0..RESETS;
  clean: boolean;
  relink: boolean;

function Peer(n: NodeId): NodeId;
begin
  return 1 - n;
end;

-- end e of node n pairs with end e of the other node, and node e sends
function IsSender(n: NodeId; e: EndId): boolean;
begin
  return n = e;
end;

function InUse(e: EndId): boolean;
begin
  return e < STREAMS;
end;

function OutputDown(n: NodeId): boolean;
begin
  return node[n].port.in_reset | !node[n].port.rx_up;
end;

-- transmit engine

function CanSendRow(n: NodeId; e: EndId): boolean;
begin
  alias c: node[n].ends[e] do
    if c.tx_count = 0 then
      return false;
    endif;
    if c.phase != IDLE & c.sent = PACKET_ROWS & DATA_PAUSE then
      return false;
    endif;
    if c.tx[0].kind = ROW_DATA then
      return c.credit >= 2;
    endif;
    return c.credit >= 1;
  endalias;
end;

function EngineHasToken(n: NodeId; e: EndId): boolean;
begin
  alias c: node[n].ends[e] do
    if c.phase = IDLE then
      return c.dest_valid & (c.request | c.reply | c.owed > 0 | CanSendRow(n, e));
    endif;
    if !DATA_PAUSE & c.packet = P_DATA & c.sent > 0 then
      return CanSendRow(n, e);
    endif;
    return true;
  endalias;
end;

function NextToken(n: NodeId; e: EndId): Token;
var t: Token;
begin
  undefine t;
  alias c: node[n].ends[e] do
    if c.phase = IDLE then
      t.kind := T_HEADER;
      t.channel := e;
    elsif c.phase = HEAD & c.packet = P_REQUEST then
      t.kind := T_CREDREQ;
      t.tag := c.request_tag;
    elsif c.phase = HEAD & c.packet = P_REPLY then
      t.kind := T_CREDSET;
      t.count := ROWS - c.rx_count;
      if REPLY_TAKEN_AT_HEADER then
        t.tag := c.packet_tag;
      else
        t.tag := c.reply_tag;
      endif;
    elsif c.phase = HEAD & c.owed > 0 then
      t.kind := T_CREDIT;
      t.count := c.owed;
    elsif c.packet = P_DATA & CanSendRow(n, e) then
      if c.tx[0].kind = ROW_DATA then
        t.kind := T_DATA;
        if clean then
          t.seq := c.tx[0].seq;
        endif;
      else
        t.kind := T_END;
      endif;
    else
      t.kind := T_PAUSE;
    endif;
  endalias;
  return t;
end;

procedure PopTransmitRow(n: NodeId; e: EndId);
var i: 0..TX_ROWS;
begin
  alias c: node[n].ends[e] do
    i := 1;
    while i < TX_ROWS do
      c.tx[i - 1] := c.tx[i];
      i := i + 1;
    endwhile;
    undefine c.tx[TX_ROWS - 1];
    c.tx_count := c.tx_count - 1;
    c.credit := c.credit - 1;
  endalias;
end;

procedure ClosePacket(n: NodeId; e: EndId);
begin
  alias c: node[n].ends[e] do
    c.phase := IDLE;
    undefine c.packet;
    undefine c.packet_tag;
    undefine c.sent;
  endalias;
end;

procedure AdvanceEngine(n: NodeId; e: EndId; t: Token);
begin
  alias c: node[n].ends[e] do
    switch t.kind
    case T_HEADER:
      c.phase := HEAD;
      c.sent := 0;
      if c.request then
        c.packet := P_REQUEST;
      elsif c.reply then
        c.packet := P_REPLY;
        if REPLY_TAKEN_AT_HEADER then
          c.packet_tag := c.reply_tag;
          c.reply := false;
        endif;
      else
        c.packet := P_DATA;
      endif;
    case T_CREDREQ:
      c.request := false;
      c.phase := BODY;
    case T_CREDSET:
      if OWED_CLEARED_BY_CREDSET then
        c.owed := 0;
      endif;
      if !REPLY_TAKEN_AT_HEADER then
        c.reply := false;
      endif;
      c.phase := BODY;
    case T_CREDIT:
      c.owed := 0;
      c.phase := BODY;
    case T_DATA:
      PopTransmitRow(n, e);
      c.sent := c.sent + 1;
      c.phase := BODY;
    case T_END:
      PopTransmitRow(n, e);
      ClosePacket(n, e);
    case T_PAUSE:
      ClosePacket(n, e);
    else
      error "engine made an unknown token";
    endswitch;
  endalias;
end;

-- switch

-- a header needs a free output whose link is up, every other token the
-- output that its own packet holds. a packet cut by a link reset is lost
-- up to its end.
function SwitchAccepts(n: NodeId; e: EndId; t: Token): boolean;
begin
  alias p: node[n].port do
    if t.kind = T_HEADER then
      return !p.owner_valid & !(OutputDown(n) & HEADER_WAITS_FOR_LINK) & !p.out_valid;
    endif;
    if !p.owner_valid | p.owner != e then
      return false;
    endif;
    return p.dropping | OutputDown(n) | !p.out_valid;
  endalias;
end;

procedure SwitchTake(n: NodeId; e: EndId; t: Token);
begin
  alias p: node[n].port do
    if t.kind = T_HEADER then
      p.owner_valid := true;
      p.owner := e;
    endif;
    if OutputDown(n) then
      p.dropping := true;
    endif;
    if !p.dropping then
      assert !p.out_valid "switch output register overwritten";
      p.out := t;
      p.out_valid := true;
    endif;
    if t.kind = T_END | t.kind = T_PAUSE then
      p.owner_valid := false;
      undefine p.owner;
      p.dropping := false;
    endif;
  endalias;
end;

-- local out into a channel end, which never waits
procedure Deliver(n: NodeId; e: EndId; t: Token);
begin
  alias c: node[n].ends[e] do
  alias th: node[n].threads[e] do
    switch t.kind
    case T_DATA, T_END:
      if IsSender(n, e) then
        error "rows arrived at a sending channel end";
      endif;
      if c.rx_count = ROWS then
        error "receive row overwritten";
      endif;
      undefine c.rx[c.rx_count];
      if t.kind = T_DATA then
        c.rx[c.rx_count].kind := ROW_DATA;
        if clean then
          c.rx[c.rx_count].seq := t.seq;
        endif;
      else
        c.rx[c.rx_count].kind := ROW_END;
      endif;
      c.rx_count := c.rx_count + 1;
    case T_ABORT:
      c.errored := true;
    case T_CREDREQ:
      c.reply := true;
      c.reply_tag := t.tag;
      if !OWED_CLEARED_BY_CREDSET then
        c.owed := 0;
      endif;
    case T_CREDIT:
      if !c.credit_wait then
        if c.credit + t.count > ROWS then
          error "send credit above the receiver's rows";
        endif;
        c.credit := c.credit + t.count;
      endif;
    case T_CREDSET:
      if c.credit_wait & (t.tag = c.request_tag | !REQUEST_TAG) then
        c.credit := t.count;
        c.credit_wait := false;
      endif;
    else
      error "unexpected token at local out";
    endswitch;
  endalias;
  endalias;
end;

procedure DeliverAbort(n: NodeId; e: EndId);
var t: Token;
begin
  undefine t;
  t.kind := T_ABORT;
  Deliver(n, e, t);
end;

-- link port

procedure ReceiverDown(n: NodeId);
begin
  alias p: node[n].port do
    p.rx_up := false;
    p.granted := 0;
    p.tx_credit := 0;
    if p.passing then
      DeliverAbort(n, p.passing_to);
      p.passing := false;
      undefine p.passing_to;
    endif;
    if DOWN_EMPTIES_BUFFER then
      p.held := 0;
      undefine p.buffer;
    endif;
    if DOWN_EMPTIES_OUTPUT then
      p.out_valid := false;
      undefine p.out;
    endif;
    if p.owner_valid then
      p.dropping := true;
    endif;
  endalias;
end;

function ChannelEndIdle(n: NodeId; e: EndId): boolean;
begin
  alias c: node[n].ends[e] do
    return c.phase = IDLE & c.tx_count = 0 & !c.request & !c.reply
         & c.owed = 0 & c.rx_count = 0 & !c.errored & !c.credit_wait;
  endalias;
end;

function AllDone(): boolean;
begin
  for n: NodeId do
    alias p: node[n].port do
      if p.in_reset | !p.rx_up | p.out_valid | p.held > 0 | p.passing
         | p.owner_valid then
        return false;
      endif;
    endalias;
    for e: EndId do
      if !ChannelEndIdle(n, e) | (InUse(e) & !node[n].threads[e].set_up) then
        return false;
      endif;
      if InUse(e) & IsSender(n, e) & !node[n].threads[e].end_queued then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

-- rows of stream e that the sender has sent and the receiver has not
-- yet taken into a row
function RowsInFlight(e: EndId): 0..2 * BUFFER + 1;
var count: 0..2 * BUFFER + 1;
begin
  count := 0;
  alias p: node[e].port do
  alias q: node[Peer(e)].port do
    if p.out_valid & (p.out.kind = T_DATA | p.out.kind = T_END) then
      count := count + 1;
    endif;
    for i := 0 to BUFFER - 1 do
      if i < q.held & (q.buffer[i].kind = T_DATA | q.buffer[i].kind = T_END) then
        count := count + 1;
      endif;
    endfor;
  endalias;
  endalias;
  return count;
end;

startstate
begin
  undefine node;
  for n: NodeId do
    for e: EndId do
      alias c: node[n].ends[e] do
        c.tx_count := 0;
        c.rx_count := 0;
        c.credit := 0;
        c.credit_wait := false;
        c.request := false;
        c.request_tag := false;
        c.reply := false;
        c.owed := 0;
        c.dest_valid := false;
        c.errored := false;
        c.phase := IDLE;
      endalias;
      alias th: node[n].threads[e] do
        th.may_setd := true;
        th.set_up := false;
        th.next := 0;
        th.end_queued := false;
        th.expect := 0;
        th.complete := false;
      endalias;
    endfor;
    alias p: node[n].port do
      p.in_reset := false;
      p.rx_up := false;
      p.saw_reset := false;
      p.granted := 0;
      p.held := 0;
      p.passing := false;
      p.tx_credit := 0;
      p.out_valid := false;
      p.owner_valid := false;
      p.dropping := false;
    endalias;
  endfor;
  resets_left := RESETS;
  clean := true;
  relink := false;
endstartstate;

ruleset n: NodeId; e: EndId do

  -- program

  rule "SETD"
    InUse(e) & node[n].threads[e].may_setd & node[n].ends[e].phase = IDLE
    & (SETD_IGNORES_ROWS | node[n].ends[e].tx_count = 0)
  ==>
  begin
    alias c: node[n].ends[e] do
    alias th: node[n].threads[e] do
      c.dest_valid := true;
      c.credit := 0;
      c.credit_wait := true;
      c.request := true;
      c.request_tag := !c.request_tag;
      th.may_setd := false;
      th.set_up := true;
      if IsSender(n, e) then
        th.next := 0;
        th.end_queued := false;
      endif;
    endalias;
    endalias;
  endrule;

  rule "OUT"
    IsSender(n, e) & node[n].threads[e].set_up
    & node[n].threads[e].next < MESSAGE
    & node[n].ends[e].tx_count < TX_ROWS
  ==>
  begin
    alias c: node[n].ends[e] do
    alias th: node[n].threads[e] do
      undefine c.tx[c.tx_count];
      c.tx[c.tx_count].kind := ROW_DATA;
      if clean then
        c.tx[c.tx_count].seq := th.next;
      endif;
      c.tx_count := c.tx_count + 1;
      th.next := th.next + 1;
    endalias;
    endalias;
  endrule;

  rule "OUTCT END"
    IsSender(n, e) & node[n].threads[e].set_up
    & node[n].threads[e].next = MESSAGE & !node[n].threads[e].end_queued
    & node[n].ends[e].tx_count < TX_ROWS
  ==>
  begin
    alias c: node[n].ends[e] do
    alias th: node[n].threads[e] do
      undefine c.tx[c.tx_count];
      c.tx[c.tx_count].kind := ROW_END;
      c.tx_count := c.tx_count + 1;
      th.end_queued := true;
    endalias;
    endalias;
  endrule;

  rule "IN"
    node[n].ends[e].rx_count > 0
  ==>
  var row: Row;
  begin
    alias c: node[n].ends[e] do
    alias th: node[n].threads[e] do
      row := c.rx[0];
      for i := 1 to ROWS - 1 do
        c.rx[i - 1] := c.rx[i];
      endfor;
      undefine c.rx[ROWS - 1];
      c.rx_count := c.rx_count - 1;
      if c.owed = ROWS then
        error "owed credits above the receiver's rows";
      endif;
      c.owed := c.owed + 1;
      if clean then
        if row.kind = ROW_DATA then
          assert th.expect < MESSAGE & row.seq = th.expect "data row out of order, lost or repeated";
          th.expect := th.expect + 1;
        else
          assert th.expect = MESSAGE "END before the last data row";
          th.complete := true;
        endif;
      endif;
    endalias;
    endalias;
  endrule;

  rule "IN sees ABORT"
    node[n].ends[e].rx_count = 0 & node[n].ends[e].errored
  ==>
  begin
    node[n].ends[e].errored := false;
  endrule;

  -- transmit engine and local in

  rule "engine token"
    EngineHasToken(n, e) & SwitchAccepts(n, e, NextToken(n, e))
  ==>
  var t: Token;
  begin
    t := NextToken(n, e);
    AdvanceEngine(n, e, t);
    SwitchTake(n, e, t);
  endrule;

endruleset;

ruleset n: NodeId do

  -- link

  rule "transmit token"
    node[n].port.out_valid & !node[n].port.in_reset & node[n].port.tx_credit > 0
  ==>
  var t: Token;
  begin
    alias p: node[n].port do
    alias q: node[Peer(n)].port do
      t := p.out;
      p.out_valid := false;
      undefine p.out;
      p.tx_credit := p.tx_credit - 1;
      if !q.in_reset & q.rx_up then
        if q.granted = 0 then
          error "token sent without link credit";
        endif;
        if q.held = BUFFER then
          error "link input buffer overrun";
        endif;
        q.buffer[q.held] := t;
        q.held := q.held + 1;
        q.granted := q.granted - 1;
      endif;
    endalias;
    endalias;
  endrule;

  -- every free entry is granted at once, where the port grants one a cycle
  rule "grant link credit"
    node[n].port.rx_up & !node[n].port.in_reset
    & node[n].port.held + node[n].port.granted < BUFFER
  ==>
  begin
    alias p: node[n].port do
    alias q: node[Peer(n)].port do
      while p.held + p.granted < BUFFER do
        p.granted := p.granted + 1;
        if !q.in_reset then
          if q.tx_credit = BUFFER then
            error "link credit above the input buffer";
          endif;
          q.tx_credit := q.tx_credit + 1;
        endif;
      endwhile;
    endalias;
    endalias;
  endrule;

  rule "switch takes link input"
    node[n].port.held > 0
  ==>
  var t: Token;
  begin
    alias p: node[n].port do
      t := p.buffer[0];
      for i := 1 to BUFFER - 1 do
        p.buffer[i - 1] := p.buffer[i];
      endfor;
      undefine p.buffer[BUFFER - 1];
      p.held := p.held - 1;
      if !p.passing then
        if t.kind != T_HEADER then
          error "token outside a packet";
        endif;
        p.passing := true;
        p.passing_to := t.channel;
      else
        switch t.kind
        case T_HEADER, T_ABORT:
          error "header or ABORT inside a packet";
        case T_PAUSE:
          p.passing := false;
          undefine p.passing_to;
        case T_END:
          Deliver(n, p.passing_to, t);
          p.passing := false;
          undefine p.passing_to;
        else
          Deliver(n, p.passing_to, t);
        endswitch;
      endif;
    endalias;
  endrule;

  -- link resets

  rule "port enters reset"
    resets_left > 0 & !node[n].port.in_reset
  ==>
  begin
    resets_left := resets_left - 1;
    clean := false;
    relink := true;
    node[n].port.in_reset := true;
    ReceiverDown(n);

    -- data order is checked only up to the first reset
    for m: NodeId do
      for e: EndId do
        undefine node[m].threads[e].expect;
        undefine node[m].threads[e].complete;
        for i := 0 to TX_ROWS - 1 do
          undefine node[m].ends[e].tx[i].seq;
        endfor;
        for i := 0 to ROWS - 1 do
          undefine node[m].ends[e].rx[i].seq;
        endfor;
      endfor;
      undefine node[m].port.out.seq;
      for i := 0 to BUFFER - 1 do
        undefine node[m].port.buffer[i].seq;
      endfor;
    endfor;
  endrule;

  -- this happens whether or not the receiver had framed the link before
  rule "receiver finds link down"
    node[Peer(n)].port.in_reset & !node[n].port.saw_reset
  ==>
  begin
    ReceiverDown(n);
    node[n].port.saw_reset := true;
  endrule;

  -- the minimum reset length lets the neighbour see the reset line state
  rule "port leaves reset"
    node[n].port.in_reset & node[Peer(n)].port.saw_reset
  ==>
  begin
    node[n].port.in_reset := false;
    node[Peer(n)].port.saw_reset := false;
  endrule;

  rule "receiver samples idle"
    !node[n].port.in_reset & !node[n].port.rx_up & !node[Peer(n)].port.in_reset
  ==>
  begin
    assert node[Peer(n)].port.tx_credit = 0 "neighbour holds link credit while the link is down";
    node[n].port.rx_up := true;

    -- programs set their channels up again once the link is back
    if relink & node[Peer(n)].port.rx_up then
      relink := false;
      for m: NodeId do
        for e: EndId do
          node[m].threads[e].may_setd := true;
        endfor;
      endfor;
    endif;
  endrule;

endruleset;

rule "traffic complete"
  AllDone()
==>
begin
endrule;

-- checks

invariant "an open packet holds its own output"
  forall n: NodeId do forall e: EndId do
    node[n].ends[e].phase != IDLE
    -> (node[n].port.owner_valid & node[n].port.owner = e)
  end end;

invariant "an output is held only by an open packet"
  forall n: NodeId do
    node[n].port.owner_valid -> node[n].ends[node[n].port.owner].phase != IDLE
  end;

invariant "a route is never held waiting for credit"
  forall n: NodeId do forall e: EndId do
    node[n].ends[e].phase != IDLE -> EngineHasToken(n, e)
  end end;

invariant "send credit within the receiver's free rows"
  forall e: EndId do
    node[e].ends[e].credit + RowsInFlight(e) + node[Peer(e)].ends[e].rx_count <= ROWS
  end;

invariant "link credit within the input buffer"
  forall n: NodeId do
    (node[n].port.rx_up & !node[n].port.in_reset)
    -> (node[Peer(n)].port.tx_credit <= node[n].port.granted
        & node[n].port.held + node[n].port.granted <= BUFFER)
  end;

invariant "every message arrives whole without a reset"
  (clean & AllDone())
  -> forall e: EndId do InUse(e) -> node[Peer(e)].threads[e].complete end;

liveness "traffic can always complete"
  AllDone();
