const
  ROWS: 2;
  PACKET_ROWS: 2;

  -- credit requests: by thread 1 on end 1, and by the far sender to end 0
  SETD_ON_END: true;
  SETD_AT_SENDER: false;

  -- OUTCT END on end 1
  END_ROWS: false;

  -- unanswered credit requests a program may have on one channel end. a
  -- third SETD lets the first answer match the one-bit tag again
  REQUESTS: 2;

  -- for the negative runs, false restores a rule that a counterexample removed
  FETCH_AFTER_WRITE: true;
  MERGE_AT_LOAD: true;
  WINDOW_CLOSES_AT_WRITEBACK: true;
  REQUEST_TAG: true;
  CREDSET_ONLY_WHILE_WAITING: true;
  SETD_DROPS_CREDSET: true;
  SETD_DROPS_CREDIT: true;
  REPLY_TAG_AT_READ: true;
  CANCEL_ON_CREDREQ: true;

type
  EndId: 0..1;
  ThreadId: 0..1;
  RowIndex: 0..ROWS - 1;
  RowCount: 0..ROWS;
  Credit: 0..2 * ROWS;
  Seq: 0..1;

  -- a row in the engine: its sequence number, or 2 for END
  Content: 0..2;

  Operation: enum { OP_IN, OP_OUT, OP_SETD };
  Issue: enum { ISSUE_NONE, ISSUE_IN, ISSUE_OUT, ISSUE_OUTCT_END, ISSUE_SETD };
  LocalIn: enum { BLOCKED, ROOM, ROOM_AND_FREE };
  Arrival: enum { ARRIVE_NONE, ARRIVE_DATA, ARRIVE_CREDREQ, ARRIVE_CREDIT, ARRIVE_CREDSET };
  FarStep: enum { FAR_NONE, FAR_TAKE, FAR_REPLY };

  ThreadState: enum { ELIGIBLE, IN_FLIGHT, WAITING };

  Thread: record
    state: ThreadState;
    wait_op: Operation;
    wake: boolean;
    ready_cycles: 0..3;
  end;

  Stage: record
    valid: boolean;
    thread: ThreadId;
    op: Operation;
    row: RowIndex;
    seq: Seq;
  end;

  -- tx_seq is the transmit buffer content. send_credit is the credit the
  -- far receiver has granted, kept for the checks.
  ChannelEnd: record
    rx_write: RowIndex;
    rx_read: RowIndex;
    rx_count: RowCount;
    tx_write: RowIndex;
    tx_read: RowIndex;
    tx_count: RowCount;
    tx_seq: array [RowIndex] of Seq;
    tx_end: array [RowIndex] of boolean;
    owed: RowCount;
    pending: Credit;
    pending_override: boolean;
    credit_wait: boolean;
    request: boolean;
    reply: boolean;
    reply_tag: boolean;
    tag: boolean;
    base: Credit;
    link_known: boolean;
    send_credit: Credit;
    requests: 0..REQUESTS;
  end;

  ControlKind: enum { C_CREDREQ, C_CREDSET, C_CREDIT };

  Phase: enum { IDLE, LOAD, ROUTE, HEADER_X, HEADER_Y, HEADER_END, CONTROL,
                ROWS_PHASE, WRITEBACK };

  Slot: record
    phase: Phase;
    channel: EndId;
    credit: Credit;
    base: Credit;
    control_valid: boolean;
    control: ControlKind;
    control_count: RowCount;
    control_tag: boolean;
    snapshot: RowCount;
    rows_enabled: boolean;
    rows_left: RowCount;
    fetch_pointer: RowIndex;
    rows_sent: 0..PACKET_ROWS;
    first: boolean;
    current_valid: boolean;
    current_seq: Content;
    next_valid: boolean;
    next_seq: Content;
    inflight: boolean;
    inflight_seq: Content;
    head_end: boolean;
  end;

  TokenKind: enum { K_HEADER, K_CREDREQ, K_CREDSET, K_CREDIT, K_ROW, K_END, K_PAUSE };

  -- local in offer register with the effect still to be applied to its end
  Offer: record
    valid: boolean;
    kind: TokenKind;
    open: boolean;
    channel: EndId;
    count: RowCount;
    tag: boolean;
    seq: Seq;
    retire: boolean;
    credit_sent: boolean;
    snapshot: RowCount;
  end;

  -- far receiver of end 1
  Receiver: record
    rows: RowCount;
    owed: RowCount;
    request: boolean;
    request_tag: boolean;
    answer_valid: boolean;
    answer_tag: boolean;
    answer_count: RowCount;
    expect: Seq;
  end;

  -- far sender to end 0
  Sender: record
    credit: RowCount;
    wait: boolean;
    tag: boolean;
    requests: 0..REQUESTS;
  end;

var
  threads: array [ThreadId] of Thread;
  ends: array [EndId] of ChannelEnd;
  mem: Stage;
  wb: Stage;
  slot: Slot;
  offer: Offer;
  pick_valid: boolean;
  pick_end: EndId;
  pick_last: EndId;
  held: boolean;
  receiver: Receiver;
  sender: Sender;
  out_seq: Seq;

function Next(r: RowIndex): RowIndex;
begin
  if r = ROWS - 1 then
    return 0;
  endif;
  return r + 1;
end;

function NextSeq(s: Seq): Seq;
begin
  return 1 - s;
end;

function IssuerOf(i: Issue): ThreadId;
begin
  if i = ISSUE_OUT | i = ISSUE_OUTCT_END | i = ISSUE_SETD then
    return 1;
  endif;
  return 0;
end;

function Ready(c: ChannelEnd; e: EndId; op: Operation): boolean;
begin
  switch op
  case OP_IN:
    return c.rx_count > 0;
  case OP_OUT:
    return c.tx_count < ROWS;
  case OP_SETD:
    return !(slot.phase != IDLE & slot.channel = e) & !(pick_valid & pick_end = e);
  endswitch;
  return false;
end;

function Fetching(p: Phase): boolean;
begin
  return p = ROUTE | p = HEADER_X | p = HEADER_Y | p = HEADER_END | p = CONTROL
         | p = ROWS_PHASE;
end;

function SetdInMem(e: EndId): boolean;
begin
  return mem.valid & mem.op = OP_SETD & mem.thread = e;
end;

-- registered credit level beside the table, cleared by SETD in EXE
function CreditLevel(e: EndId): 0..2;
begin
  if SetdInMem(e) then
    return 0;
  endif;
  if ends[e].base > 1 then
    return 2;
  endif;
  return ends[e].base;
end;

function Candidate(e: EndId): boolean;
var one: boolean; two: boolean;
begin
  alias c: ends[e] do
    if slot.phase != IDLE & slot.channel = e then
      return false;
    endif;
    one := (!c.pending_override & CreditLevel(e) > 0) | c.pending > 0;
    two := (!c.pending_override & CreditLevel(e) = 2) | c.pending > 1
           | (!c.pending_override & CreditLevel(e) > 0 & c.pending > 0);
    return c.request | c.reply | (c.owed > 0 & !c.credit_wait)
           | (c.tx_count > 0 & (two | (one & c.tx_end[c.tx_read])));
  endalias;
end;

function LinkWaited(e: EndId): boolean;
begin
  return ends[e].link_known & (slot.phase = HEADER_X | held);
end;

-- credit of a channel end as the flops and the table hold it
function HeldCredit(e: EndId): 0..4 * ROWS;
var table: 0..4 * ROWS;
begin
  alias c: ends[e] do
    if c.pending_override then
      table := c.pending;
    else
      table := c.base + c.pending;
    endif;
    if slot.phase = IDLE | slot.channel != e then
      return table;
    endif;
    switch slot.phase
    case LOAD:
      return table + slot.credit;
    case ROUTE:
      return slot.credit + slot.base;
    else
      return slot.credit;
    endswitch;
  endalias;
end;

function OfferedRows(e: EndId): 0..1;
begin
  if offer.valid & (offer.kind = K_ROW | offer.kind = K_END) & offer.channel = e then
    return 1;
  endif;
  return 0;
end;

startstate
begin
  undefine threads;
  undefine ends;
  undefine mem;
  undefine wb;
  undefine slot;
  undefine offer;
  undefine receiver;
  undefine sender;
  for t: ThreadId do
    threads[t].state := ELIGIBLE;
    threads[t].wake := false;
    threads[t].ready_cycles := 0;
  endfor;

  -- both channel ends start set up, with full credit both ways
  for e: EndId do
    alias c: ends[e] do
      c.rx_write := 0;
      c.rx_read := 0;
      c.rx_count := 0;
      c.tx_write := 0;
      c.tx_read := 0;
      c.tx_count := 0;
      c.owed := 0;
      c.pending := 0;
      c.pending_override := false;
      c.credit_wait := false;
      c.request := false;
      c.reply := false;
      c.tag := false;
      c.base := ROWS;
      c.link_known := false;
      c.send_credit := ROWS;
      c.requests := 0;
    endalias;
  endfor;
  mem.valid := false;
  wb.valid := false;
  slot.phase := IDLE;
  offer.valid := false;
  pick_valid := false;
  pick_last := 1;
  held := false;
  receiver.rows := 0;
  receiver.owed := 0;
  receiver.request := false;
  receiver.answer_valid := false;
  receiver.expect := 0;
  sender.credit := ROWS;
  sender.wait := false;
  sender.tag := false;
  sender.requests := 0;
  out_seq := 0;
endstartstate;

-- one firing is one core_clk cycle and its parameters are the inputs of
-- that cycle. every next value is computed from the copies taken at the
-- start (now_*). thread 0 receives on end 0, thread 1 sends and sets up
-- end 1. local_in stands for local_in_room and local_in_free of the one
-- link output that both ends use.
ruleset issue: Issue; arrival: Arrival; far_step: FarStep; local_in: LocalIn do
rule "cycle"
  (issue = ISSUE_NONE | threads[IssuerOf(issue)].state = ELIGIBLE)
  & (issue != ISSUE_SETD | (SETD_ON_END & ends[1].requests < REQUESTS))
  & (issue != ISSUE_OUTCT_END | END_ROWS)
  & (arrival != ARRIVE_CREDREQ | SETD_AT_SENDER)
  & (arrival != ARRIVE_DATA | sender.credit > 0)
  & (arrival != ARRIVE_CREDREQ | sender.requests < REQUESTS)
  & (arrival != ARRIVE_CREDIT | (receiver.owed > 0 & !receiver.request & !receiver.answer_valid))
  & (arrival != ARRIVE_CREDSET | receiver.answer_valid)
  & (far_step != FAR_TAKE | receiver.rows > 0)
  & (far_step != FAR_REPLY | (receiver.request & !receiver.answer_valid))
  & (local_in != ROOM_AND_FREE | !held)
==>
var
  now_threads: array [ThreadId] of Thread;
  now_ends: array [EndId] of ChannelEnd;
  now_mem: Stage;
  now_slot: Slot;
  now_offer: Offer;
  now_receiver: Receiver;
  now_sender: Sender;
  waited: array [EndId] of boolean;
  candidate: array [EndId] of boolean;
  ready: array [ThreadId] of boolean;
  op: Operation;
  e: EndId;
  exe_end: EndId;
  setd_now: boolean;
  send_row: boolean;
  take_free: boolean;
  rx_port_a: boolean;
  rx_row_a: RowIndex;
  rx_port_b: boolean;
  rx_row_b: RowIndex;
  tx_port_a: boolean;
  tx_row_a: RowIndex;
  tx_port_b: boolean;
  tx_row_b: RowIndex;
  setd_write: boolean;
  writeback_done: boolean;
  window: boolean;
  count: RowCount;
  credit_live: boolean;
  credset_taken: boolean;
  credit_add: boolean;
  credit_set: boolean;
  to_pending: boolean;
  loading: boolean;
  load_request: boolean;
  load_reply: boolean;
  load_credit: boolean;
  stale: boolean;
  issue_open: boolean;
  open_any: boolean;
  open_end: EndId;
  learn: boolean;
  packet_empty: boolean;
  close_now: boolean;
  offer_valid: boolean;
  accept: boolean;
  retire: boolean;
  fetch_grant: boolean;
  buffered: 0..3;
  issuer: ThreadId;
  room: boolean;
  free: boolean;
  credit_sum: 0..4 * ROWS;
  owed_sent: RowCount;
  freed: 0..1;
begin
  now_threads := threads;
  now_ends := ends;
  now_mem := mem;
  now_slot := slot;
  now_offer := offer;
  now_receiver := receiver;
  now_sender := sender;
  rx_port_a := false;
  rx_port_b := false;
  tx_port_a := false;
  tx_port_b := false;
  undefine rx_row_a;
  undefine rx_row_b;
  undefine tx_row_a;
  undefine tx_row_b;
  undefine count;
  issuer := IssuerOf(issue);
  room := local_in != BLOCKED;
  free := local_in = ROOM_AND_FREE;

  -- registered flags of the cycle
  for t: ThreadId do
    ready[t] := now_threads[t].state = WAITING & Ready(now_ends[t], t, now_threads[t].wait_op);
  endfor;
  for c: EndId do
    waited[c] := LinkWaited(c);
    candidate[c] := Candidate(c);
  endfor;
  stale := pick_valid & waited[pick_end];
  setd_write := now_mem.valid & now_mem.op = OP_SETD;
  writeback_done := now_slot.phase = WRITEBACK & !setd_write;
  issue_open := pick_valid & !stale & now_slot.phase = IDLE & !setd_write
                & issue != ISSUE_SETD;

  -- wake flags, registered from waiting and ready
  for t: ThreadId do
    alias th: threads[t] do
      if now_threads[t].wake then
        th.state := ELIGIBLE;
        undefine th.wait_op;
        th.ready_cycles := 0;
      endif;
      th.wake := ready[t];
      if ready[t] then
        assert now_threads[t].ready_cycles < 2 "waiting thread not woken";
        th.ready_cycles := now_threads[t].ready_cycles + 1;
      endif;
    endalias;
  endfor;

  -- WB
  if wb.valid then
    threads[wb.thread].state := ELIGIBLE;
  endif;
  wb := now_mem;
  if !wb.valid then
    undefine wb;
    wb.valid := false;
  endif;

  -- MEM: buffer access and the SETD table write
  if now_mem.valid then
    switch now_mem.op
    case OP_IN:
      rx_port_b := true;
      rx_row_b := now_mem.row;
    case OP_OUT:
      tx_port_a := true;
      tx_row_a := now_mem.row;
      if isundefined(now_mem.seq) then
        undefine ends[now_mem.thread].tx_seq[now_mem.row];
      else
        ends[now_mem.thread].tx_seq[now_mem.row] := now_mem.seq;
      endif;
    else
    endswitch;
  endif;

  -- EXE: ready test from registered state
  undefine mem;
  mem.valid := false;
  setd_now := false;
  send_row := false;
  take_free := false;
  exe_end := issuer;
  if issue != ISSUE_NONE then
    switch issue
    case ISSUE_IN:
      op := OP_IN;
    case ISSUE_OUT, ISSUE_OUTCT_END:
      op := OP_OUT;
    else
      op := OP_SETD;
    endswitch;
    if Ready(now_ends[exe_end], exe_end, op) then
      mem.valid := true;
      mem.thread := issuer;
      mem.op := op;
      undefine mem.row;
      undefine mem.seq;
      threads[issuer].state := IN_FLIGHT;
      switch op
      case OP_IN:
        mem.row := now_ends[exe_end].rx_read;
        take_free := true;
      case OP_OUT:
        mem.row := now_ends[exe_end].tx_write;
        if issue = ISSUE_OUT then
          mem.seq := out_seq;
          out_seq := NextSeq(out_seq);
        endif;
        send_row := true;
      case OP_SETD:
        setd_now := true;
      endswitch;
    else
      threads[issuer].state := WAITING;
      threads[issuer].wait_op := op;
    endif;
  endif;

  -- far receiver: its own tokens first, then what local in sent it
  switch arrival
  case ARRIVE_CREDIT:
    count := now_receiver.owed;
    receiver.owed := 0;
  case ARRIVE_CREDSET:
    count := now_receiver.answer_count;
    receiver.answer_valid := false;
    undefine receiver.answer_tag;
    undefine receiver.answer_count;
  else
  endswitch;
  switch far_step
  case FAR_TAKE:
    receiver.rows := receiver.rows - 1;
    receiver.owed := receiver.owed + 1;
  case FAR_REPLY:
    receiver.request := false;
    undefine receiver.request_tag;
    receiver.answer_valid := true;
    receiver.answer_tag := now_receiver.request_tag;
    receiver.answer_count := ROWS - now_receiver.rows;
    receiver.owed := 0;
  else
  endswitch;

  -- local in: the switch takes the offer register
  if now_offer.valid then
    if now_offer.open then
      assert !held "first token from local in while its output is held";
      held := true;
    else
      assert held "token from local in without its route";
    endif;
    if now_offer.kind = K_PAUSE | now_offer.kind = K_END then
      held := false;
    endif;
    switch now_offer.kind
    case K_ROW:
      if receiver.rows = ROWS then
        error "row sent beyond the far end's free rows";
      endif;
      assert now_offer.seq = receiver.expect "data row out of order, lost or repeated";
      receiver.rows := receiver.rows + 1;
      receiver.expect := NextSeq(receiver.expect);
    case K_END:
      if receiver.rows = ROWS then
        error "row sent beyond the far end's free rows";
      endif;
      receiver.rows := receiver.rows + 1;
    case K_CREDREQ:
      receiver.request := true;
      receiver.request_tag := now_offer.tag;
      receiver.owed := 0;
    case K_CREDIT:
      if !sender.wait then
        sender.credit := sender.credit + now_offer.count;
      endif;
    case K_CREDSET:
      if sender.wait & now_offer.tag = sender.tag then
        sender.credit := now_offer.count;
        sender.wait := false;
        sender.requests := 0;
      endif;
    else
    endswitch;
  endif;

  -- far sender
  switch arrival
  case ARRIVE_DATA:
    sender.credit := sender.credit - 1;
  case ARRIVE_CREDREQ:
    sender.credit := 0;
    sender.wait := true;
    sender.tag := !sender.tag;
    sender.requests := sender.requests + 1;
  else
  endswitch;

  -- local out into end 0 (rows, CREDREQ) and end 1 (CREDIT, CREDSET)
  credit_live := arrival = ARRIVE_CREDIT & !now_ends[1].credit_wait;
  credset_taken := arrival = ARRIVE_CREDSET
                   & (now_ends[1].credit_wait | !CREDSET_ONLY_WHILE_WAITING)
                   & (now_receiver.answer_tag = now_ends[1].tag | !REQUEST_TAG);
  if arrival = ARRIVE_DATA then
    if now_ends[0].rx_count = ROWS then
      error "receive row overwritten";
    endif;
    rx_port_a := true;
    rx_row_a := now_ends[0].rx_write;
  endif;

  -- credits go to the register while it holds the end, up to its write-back
  if now_slot.phase = IDLE then
    window := false;
  elsif now_slot.channel != 1 then
    window := false;
  elsif now_slot.phase = WRITEBACK & WINDOW_CLOSES_AT_WRITEBACK then
    window := !writeback_done;
  else
    window := true;
  endif;
  credit_add := window & credit_live;
  credit_set := window & credset_taken;
  to_pending := !credit_add & !credit_set;

  -- open-packet register
  loading := now_slot.phase = LOAD;
  load_request := false;
  load_reply := false;
  load_credit := false;
  retire := false;
  learn := false;
  offer_valid := false;
  close_now := false;
  undefine offer;
  offer.valid := false;

  if now_slot.phase != IDLE then
    e := now_slot.channel;
    alias c: now_ends[e] do

      -- offer to local in, judged from the switch's flags
      switch now_slot.phase
      case HEADER_X, HEADER_Y, HEADER_END, CONTROL:
        offer_valid := true;
      case ROWS_PHASE:
        close_now := !now_slot.rows_enabled | now_slot.rows_sent = PACKET_ROWS
                     | now_slot.credit = 0
                     | (!now_slot.current_valid & !now_slot.inflight & now_slot.rows_left = 0)
                     | (now_slot.current_valid & now_slot.credit < 2
                        & !(now_slot.credit = 1 & now_slot.current_seq = 2));
        offer_valid := close_now | now_slot.current_valid;
      else
      endswitch;
      accept := false;
      if offer_valid & room & !now_offer.valid then
        accept := !now_slot.first | free;
      endif;

      if accept then
        retire := now_slot.phase = ROWS_PHASE & !close_now;
        offer.valid := true;
        offer.open := now_slot.first;
        offer.channel := e;
        offer.retire := retire;

        -- a CREDREQ in the cycle a credit token is taken has cleared the owed count already
        offer.credit_sent := now_slot.phase = CONTROL
                             & !(CANCEL_ON_CREDREQ & arrival = ARRIVE_CREDREQ & e = 0);
        offer.snapshot := now_slot.snapshot;
        switch now_slot.phase
        case HEADER_X, HEADER_Y, HEADER_END:
          offer.kind := K_HEADER;
        case CONTROL:
          switch now_slot.control
          case C_CREDREQ:
            offer.kind := K_CREDREQ;
            offer.tag := now_slot.control_tag;
          case C_CREDSET:
            offer.kind := K_CREDSET;
            offer.count := now_slot.control_count;
            offer.tag := now_slot.control_tag;
          case C_CREDIT:
            offer.kind := K_CREDIT;
            offer.count := now_slot.control_count;
          endswitch;
        else
          if close_now then
            offer.kind := K_PAUSE;
          elsif now_slot.current_seq = 2 then
            offer.kind := K_END;
          else
            offer.kind := K_ROW;
            offer.seq := now_slot.current_seq;
          endif;
        endswitch;
        slot.first := false;
      endif;

      -- transmit row fetch on port B, held for a cycle when MEM writes the row
      fetch_grant := false;
      if Fetching(now_slot.phase) & now_slot.rows_enabled then
        buffered := (now_slot.current_valid ? 1 : 0) + (now_slot.next_valid ? 1 : 0)
                    + (now_slot.inflight ? 1 : 0);
        if now_slot.rows_left > 0 & !now_slot.inflight & buffered < 2
           & now_slot.rows_sent + buffered < PACKET_ROWS then
          fetch_grant := true;
          if FETCH_AFTER_WRITE & tx_port_a & now_mem.thread = e then
            fetch_grant := tx_row_a != now_slot.fetch_pointer;
          endif;
        endif;
      endif;
      if fetch_grant then
        tx_port_b := true;
        tx_row_b := now_slot.fetch_pointer;
        slot.inflight := true;
        undefine slot.inflight_seq;
        if !(tx_port_a & tx_row_a = now_slot.fetch_pointer & now_mem.thread = e) then
          if c.tx_end[now_slot.fetch_pointer] then
            slot.inflight_seq := 2;
          else
            slot.inflight_seq := c.tx_seq[now_slot.fetch_pointer];
          endif;
        endif;
        slot.fetch_pointer := Next(now_slot.fetch_pointer);
      elsif now_slot.phase != LOAD then
        slot.inflight := false;
        undefine slot.inflight_seq;
      endif;

      -- row buffer of two entries, filled a cycle after the read
      if retire then
        slot.current_valid := now_slot.next_valid;
        undefine slot.current_seq;
        if now_slot.next_valid then
          slot.current_seq := now_slot.next_seq;
        endif;
        slot.next_valid := false;
        undefine slot.next_seq;
      endif;
      if Fetching(now_slot.phase) & now_slot.inflight then
        if slot.current_valid then
          slot.next_valid := true;
          slot.next_seq := now_slot.inflight_seq;
        else
          slot.current_valid := true;
          slot.current_seq := now_slot.inflight_seq;
        endif;
      endif;

      -- send credit and rows
      if loading then
        credit_sum := c.pending;
      else
        credit_sum := now_slot.credit;
      endif;
      if credit_add & (MERGE_AT_LOAD | !loading) then
        credit_sum := credit_sum + count;
      endif;
      if now_slot.phase = ROUTE then
        credit_sum := credit_sum + now_slot.base;
      endif;
      if credit_set then
        credit_sum := count;
      endif;
      if retire then
        credit_sum := credit_sum - 1;
        slot.rows_sent := now_slot.rows_sent + 1;
      endif;
      slot.credit := credit_sum;
      if loading then
        slot.rows_left := c.tx_count;
      endif;
      if send_row & exe_end = e & now_slot.phase != WRITEBACK then
        slot.rows_left := slot.rows_left + 1;
      endif;
      if fetch_grant then
        slot.rows_left := slot.rows_left - 1;
      endif;

      -- phase sequence
      switch now_slot.phase
      case LOAD:
        load_request := c.request;
        load_reply := !c.request & c.reply;
        load_credit := !c.request & !c.reply & c.owed > 0 & !c.credit_wait;
        slot.phase := ROUTE;
        slot.base := (c.pending_override | credit_set) ? 0 : c.base;
        slot.control_valid := load_request | load_reply | load_credit;
        slot.snapshot := 0;
        if load_request then
          slot.control := C_CREDREQ;
          slot.control_tag := c.tag;
        elsif load_reply then
          slot.control := C_CREDSET;
          slot.control_count := ROWS - c.rx_count;
          slot.snapshot := c.owed;
          if REPLY_TAG_AT_READ then
            slot.control_tag := c.reply_tag;
          endif;
        elsif load_credit then
          slot.control := C_CREDIT;
          slot.control_count := c.owed;
          slot.snapshot := c.owed;
        endif;
        slot.rows_enabled := !load_request & !load_reply;
        slot.head_end := c.tx_count > 0 & c.tx_end[c.tx_read];
        slot.rows_sent := 0;
        slot.fetch_pointer := c.tx_read;
        slot.inflight := false;
        slot.current_valid := false;
        slot.next_valid := false;
      case ROUTE:
        packet_empty := !now_slot.control_valid
                        & !(now_slot.rows_enabled & now_slot.rows_left > 0
                            & (now_slot.credit + now_slot.base > 1
                               | (now_slot.credit + now_slot.base = 1 & now_slot.head_end)));
        slot.base := 0;
        if packet_empty then
          slot.phase := WRITEBACK;
        else
          learn := true;
          slot.phase := HEADER_X;
          slot.first := true;
        endif;
      case HEADER_X:
        if accept then
          slot.phase := HEADER_Y;
          if !REPLY_TAG_AT_READ & now_slot.control_valid then
            if now_slot.control = C_CREDSET then
              slot.control_tag := c.reply_tag;
            endif;
          endif;
        endif;
      case HEADER_Y:
        if accept then
          slot.phase := HEADER_END;
        endif;
      case HEADER_END:
        if accept then
          slot.phase := now_slot.control_valid ? CONTROL : ROWS_PHASE;
        endif;
      case CONTROL:
        if accept then
          slot.phase := ROWS_PHASE;
        endif;
      case ROWS_PHASE:
        if accept & (close_now | now_slot.current_seq = 2) then
          slot.phase := WRITEBACK;
        endif;
      case WRITEBACK:
        if writeback_done then
          undefine slot;
          slot.phase := IDLE;
        endif;
      endswitch;

      if slot.phase = WRITEBACK & now_slot.phase != WRITEBACK then
        slot.current_valid := false;
        slot.next_valid := false;
        slot.inflight := false;
        undefine slot.current_seq;
        undefine slot.next_seq;
        undefine slot.inflight_seq;
        undefine slot.rows_left;
        undefine slot.head_end;
        undefine slot.fetch_pointer;
        undefine slot.rows_sent;
        undefine slot.first;
      endif;
    endalias;
  endif;

  -- registered pick of the next open, then the table read
  if !pick_valid | issue_open | stale then
    open_any := false;
    undefine open_end;
    for k: EndId do
      e := (pick_last = 1) ? k : 1 - k;
      if !open_any & candidate[e] & !(issue_open & pick_end = e) & !waited[e] then
        open_any := true;
        open_end := e;
      endif;
    endfor;
    if issue_open then
      undefine slot;
      slot.phase := LOAD;
      slot.channel := pick_end;
      slot.credit := 0;
    endif;
    pick_valid := open_any;
    undefine pick_end;
    if open_any then
      pick_end := open_end;
      pick_last := open_end;
    endif;
  endif;

  -- per channel-end state
  for c: EndId do
    alias x: ends[c] do
    alias n: now_ends[c] do

      -- transmit rows
      if send_row & exe_end = c then
        x.tx_end[n.tx_write] := issue = ISSUE_OUTCT_END;
        x.tx_write := Next(n.tx_write);
        x.tx_count := x.tx_count + 1;
      endif;
      if now_offer.valid & now_offer.channel = c then
        if now_offer.retire then
          x.tx_read := Next(n.tx_read);
          x.tx_count := x.tx_count - 1;
        endif;
      endif;
      if setd_now & exe_end = c then
        x.request := true;
      elsif loading & now_slot.channel = c & load_request then
        x.request := false;
      endif;

      -- receive rows
      if arrival = ARRIVE_DATA & c = 0 then
        x.rx_write := Next(n.rx_write);
        x.rx_count := x.rx_count + 1;
      endif;
      freed := 0;
      if take_free & exe_end = c then
        x.rx_read := Next(n.rx_read);
        x.rx_count := x.rx_count - 1;
        freed := 1;
      endif;

      -- credits owed to the far sender
      owed_sent := n.owed;
      if now_offer.valid & now_offer.channel = c then
        if now_offer.credit_sent then
          owed_sent := (n.owed > now_offer.snapshot) ? n.owed - now_offer.snapshot : 0;
        endif;
      endif;
      if arrival = ARRIVE_CREDREQ & c = 0 then
        x.owed := freed;
        x.reply := true;
        x.reply_tag := sender.tag;
      else
        if owed_sent + freed > ROWS then
          error "owed credits above the receiver's rows";
        endif;
        x.owed := owed_sent + freed;
        if loading & now_slot.channel = c & load_reply then
          x.reply := false;
        endif;
      endif;

      -- link of the last packet
      if setd_now & exe_end = c then
        x.link_known := false;
      elsif learn & now_slot.channel = c then
        x.link_known := true;
      endif;

      -- own send credit
      if setd_now & exe_end = c then
        x.credit_wait := true;
        x.tag := !n.tag;
        x.pending := 0;
        x.pending_override := false;
        x.send_credit := 0;
        x.requests := n.requests + 1;

        -- an answer in this cycle still matches the old tag, so SETD must win
        if !SETD_DROPS_CREDSET & credset_taken then
          x.credit_wait := false;
          x.pending := count;
          x.pending_override := true;
          x.send_credit := count;
        endif;
        if !SETD_DROPS_CREDIT & credit_live then
          x.pending := count;
          x.send_credit := count;
        endif;
      elsif c = 1 then
        if credset_taken then
          x.credit_wait := false;
          x.send_credit := count;
          x.requests := 0;
        elsif credit_live then
          x.send_credit := n.send_credit + count;
        endif;
        if loading & now_slot.channel = c then
          x.pending := 0;
          x.pending_override := false;
        elsif to_pending & credset_taken then
          x.pending := count;
          x.pending_override := true;
        elsif to_pending & credit_live then
          x.pending := n.pending + count;
        endif;
      elsif loading & now_slot.channel = c then
        x.pending := 0;
        x.pending_override := false;
      endif;
      if retire & now_slot.channel = c then
        x.send_credit := x.send_credit - 1;
      endif;
    endalias;
    endalias;
  endfor;

  -- table writes
  if setd_write then
    ends[now_mem.thread].base := 0;
  elsif writeback_done then
    ends[now_slot.channel].base := now_slot.credit;
  endif;

  -- two-port buffers
  if rx_port_a & rx_port_b then
    assert rx_row_a != rx_row_b "both ports of the receive buffer on one row";
  endif;
  if tx_port_a & tx_port_b then
    assert tx_row_a != tx_row_b | now_mem.thread != now_slot.channel "both ports of the transmit buffer on one row";
  endif;
endrule;
endruleset;

invariant "send credit matches the flops and the table"
  forall e: EndId do
    !SetdInMem(e) -> HeldCredit(e) = ends[e].send_credit
  end;

invariant "send credit within the far end's free rows"
  ends[1].send_credit + receiver.rows + OfferedRows(1) <= ROWS;

invariant "send credit conserved"
  !ends[1].credit_wait
  -> ends[1].send_credit + receiver.rows + receiver.owed + OfferedRows(1) = ROWS;

invariant "receive credit within the free rows"
  sender.credit + ends[0].rx_count <= ROWS;

invariant "receive credit conserved"
  !sender.wait -> sender.credit + ends[0].rx_count + ends[0].owed = ROWS;
