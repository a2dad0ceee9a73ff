const
  PACKETS: 2;
  QUEUE: 2;
  BUFFER: 2;
  SOURCE_RESETS: 1;
  SINK_RESETS: 1;

  -- for the negative runs, false restores an earlier rule of the output link.
  -- STALE_UNTIL_REQUEST and ASK_AGAIN both false is the first draft fix
  HANDSHAKE: true;
  STALE_UNTIL_REQUEST: true;
  ASK_AGAIN: true;
  WRITE_WAITS_FOR_DONE: true;
  FLUSH_KEEPS_CREDIT: true;

  -- the earlier model rule: the link side toggles a loss flag and waits for
  -- the request that copies it
  LOSS_FLAG: false;
  ANSWER_AFTER_DONE: true;

  -- the request toggles a core cycle after the last write and crosses on the
  -- same link_clk edge at the earliest, never ahead of it
  REQUEST_FOLLOWS_WRITES: true;

  -- the core sees a loss before a flush done taken after the loss began: down
  -- follows link_up through two core_clk flops, the done needs a link_clk
  -- cycle and two core_clk flops more
  DOWN_BEATS_DONE: true;

type
  PacketId: 0..PACKETS - 1;
  PacketCount: 0..PACKETS;
  Credit: 0..BUFFER;

  TokenKind: enum { T_HEADER, T_CREDIT, T_END, T_ABORT };

  -- packet is set on a header only
  Token: record
    kind: TokenKind;
    packet: PacketId;
  end;

  -- fresh: written after the core saw the link come back, with no loss since
  Entry: record
    token: Token;
    fresh: boolean;
  end;

  Receiver: record
    up: boolean;
    granted: Credit;
    buffer: array [0..BUFFER - 1] of Token;
    held: Credit;
  end;

  -- node W, the packet source on link N of the middle node
  Source: record
    in_reset: boolean;
    credit: Credit;
    next: PacketCount;
    position: 0..2;
  end;

  InputState: enum { I_HEAD, I_PASS, I_ABORT };

  -- link S of the middle node: switch output and transmit queue on core_clk,
  -- transmitter and receiver on link_clk
  Output: record
    holder: boolean;
    cut: boolean;
    out: Token;
    out_valid: boolean;
    down: boolean;
    loss_unseen: boolean;
    loss_core: boolean;
    request: boolean;
    wanted: boolean;
    done_core: boolean;
    queue: array [0..QUEUE - 1] of Entry;
    count: 0..QUEUE;
    crossed: 0..QUEUE;
    before_request: 0..QUEUE;
    done: boolean;
    loss: boolean;
    waiting: boolean;
    stale: boolean;
    done_after_loss: boolean;
    credit: Credit;
    rx_up: boolean;
    saw_reset: boolean;
  end;

  SinkPhase: enum { OUTSIDE, AFTER_HEADER, AFTER_BODY };

  -- node E beyond link S
  Sink: record
    in_reset: boolean;
    rx: Receiver;
    phase: SinkPhase;
    expect: PacketCount;
    whole: PacketCount;
  end;

var
  source: Source;
  input_rx: Receiver;
  input_saw_reset: boolean;
  input_state: InputState;
  output: Output;
  sink: Sink;
  source_resets: 0..SOURCE_RESETS;
  sink_resets: 0..SINK_RESETS;
  clean: boolean;
  started: boolean;

function SourceToken(): Token;
var t: Token;
begin
  undefine t;
  switch source.position
  case 0:
    t.kind := T_HEADER;
    t.packet := source.next;
  case 1:
    t.kind := T_CREDIT;
  else
    t.kind := T_END;
  endswitch;
  return t;
end;

function EndsPacket(t: Token): boolean;
begin
  return t.kind = T_END | t.kind = T_ABORT;
end;

-- output link S

function Discard(): boolean;
begin
  return output.down | output.cut;
end;

function CanLoad(): boolean;
begin
  return Discard() | !output.out_valid;
end;

function Held(): boolean;
begin
  return HANDSHAKE
       & (output.down
          | output.wanted
          | (LOSS_FLAG & output.loss_core != output.request)
          | (WRITE_WAITS_FOR_DONE & output.request != output.done_core));
end;

function Flushing(): boolean;
begin
  return !output.rx_up | output.waiting;
end;

procedure OutputLoad(t: Token);
begin
  alias o: output do
    if o.down then
      o.cut := true;
    endif;
    if !Discard() then
      assert !o.out_valid "switch output register overwritten";
      o.out := t;
      o.out_valid := true;
    endif;
    if EndsPacket(t) then
      o.holder := false;
      o.cut := false;
    endif;
  endalias;
end;

procedure PopEntry();
begin
  alias o: output do
    for i := 1 to QUEUE - 1 do
      o.queue[i - 1] := o.queue[i];
    endfor;
    undefine o.queue[QUEUE - 1];
    o.count := o.count - 1;
    o.crossed := o.crossed - 1;
    if o.before_request > 0 then
      o.before_request := o.before_request - 1;
    endif;
  endalias;
end;

-- every entry whose write pointer has crossed is dropped
procedure FlushVisible();
begin
  while output.crossed > 0 do
    if output.queue[0].fresh then
      error "a token written after the link came back was flushed";
    endif;
    PopEntry();
  endwhile;
end;

procedure RequestFlush(value: boolean);
begin
  output.request := value;
  output.before_request := output.count;
end;

procedure ReceiverDown(var r: Receiver);
begin
  r.up := false;
  r.granted := 0;
  r.held := 0;
  undefine r.buffer;
end;

procedure Append(var r: Receiver; t: Token);
begin
  if r.granted = 0 then
    error "token sent without link credit";
  endif;
  if r.held = BUFFER then
    error "link input buffer overrun";
  endif;
  r.buffer[r.held] := t;
  r.held := r.held + 1;
  r.granted := r.granted - 1;
end;

procedure Pop(var r: Receiver);
begin
  for i := 1 to BUFFER - 1 do
    r.buffer[i - 1] := r.buffer[i];
  endfor;
  undefine r.buffer[BUFFER - 1];
  r.held := r.held - 1;
end;

function AllDone(): boolean;
begin
  return !source.in_reset & source.next = PACKETS & source.position = 0
       & input_rx.up & input_rx.held = 0 & input_state = I_HEAD
       & !output.holder & !output.cut & !output.out_valid & output.count = 0
       & output.rx_up & !output.down & !output.loss_unseen
       & (!HANDSHAKE | (output.request = output.done
                        & output.done = output.done_core
                        & !output.wanted & !output.waiting & !output.stale
                        & (!LOSS_FLAG | output.loss_core = output.request)))
       & !sink.in_reset & sink.rx.up & sink.rx.held = 0 & sink.phase = OUTSIDE;
end;

startstate
begin
  undefine source;
  undefine input_rx;
  undefine output;
  undefine sink;

  source.in_reset := false;
  source.credit := 0;
  source.next := 0;
  source.position := 0;

  input_rx.up := false;
  input_rx.granted := 0;
  input_rx.held := 0;
  input_saw_reset := false;
  input_state := I_HEAD;

  -- the core asks for a flush in its first cycle after the chip reset, because
  -- the link is down, and marks it wanted again in the next
  alias o: output do
    o.holder := false;
    o.cut := false;
    o.out_valid := false;
    o.down := true;
    o.loss_unseen := false;
    o.loss_core := false;
    o.request := HANDSHAKE & !LOSS_FLAG;
    o.wanted := HANDSHAKE & !LOSS_FLAG & ASK_AGAIN;
    o.done_core := false;
    o.count := 0;
    o.crossed := 0;
    o.before_request := 0;
    o.done := false;
    o.loss := false;
    o.waiting := false;
    o.stale := HANDSHAKE & !LOSS_FLAG & STALE_UNTIL_REQUEST;
    o.done_after_loss := false;
    o.credit := 0;
    o.rx_up := false;
    o.saw_reset := false;
  endalias;

  sink.in_reset := false;
  sink.rx.up := false;
  sink.rx.granted := 0;
  sink.rx.held := 0;
  sink.phase := OUTSIDE;
  sink.expect := 0;
  sink.whole := 0;

  source_resets := SOURCE_RESETS;
  sink_resets := SINK_RESETS;
  clean := true;
  started := false;
endstartstate;

-- node W and link N

-- packets routed to a link that is down are dropped, so the source starts
-- once the middle node has seen link S up
rule "source sends"
  started & !source.in_reset & source.credit > 0 & source.next < PACKETS
==>
var t: Token;
begin
  t := SourceToken();
  source.credit := source.credit - 1;
  if input_rx.up then
    Append(input_rx, t);
  endif;
  if t.kind = T_END then
    source.next := source.next + 1;
    source.position := 0;
  else
    source.position := source.position + 1;
  endif;
endrule;

rule "source enters reset"
  source_resets > 0 & !source.in_reset
==>
begin
  source_resets := source_resets - 1;
  clean := false;
  source.in_reset := true;
  source.credit := 0;
  if source.position > 0 then
    source.next := source.next + 1;
    source.position := 0;
  endif;
endrule;

-- the input's own delay from link_up to the core is left out: the switch
-- input closes the packet in the step that finds the link down
rule "middle node finds link N down"
  source.in_reset & !input_saw_reset
==>
begin
  ReceiverDown(input_rx);
  input_saw_reset := true;
  if input_state = I_PASS then
    input_state := I_ABORT;
  endif;
endrule;

rule "source leaves reset"
  source.in_reset & input_saw_reset
==>
begin
  source.in_reset := false;
  input_saw_reset := false;
endrule;

rule "middle node samples idle on link N"
  !input_rx.up & !source.in_reset
==>
begin
  input_rx.up := true;
endrule;

rule "middle node grants link N credit"
  input_rx.up & !source.in_reset & input_rx.held + input_rx.granted < BUFFER
==>
begin
  while input_rx.held + input_rx.granted < BUFFER do
    input_rx.granted := input_rx.granted + 1;
    source.credit := source.credit + 1;
  endwhile;
endrule;

-- switch of the middle node

rule "switch input passes a token"
  input_rx.held > 0 & input_state != I_ABORT & CanLoad()
==>
var t: Token;
begin
  t := input_rx.buffer[0];
  Pop(input_rx);
  if input_state = I_HEAD then
    if t.kind != T_HEADER then
      error "a packet at the middle node starts without a header";
    endif;
    assert !output.holder "output S held without an open packet";
    output.holder := true;
    input_state := I_PASS;
  elsif t.kind = T_HEADER then
    error "header inside a packet at the middle node";
  elsif EndsPacket(t) then
    input_state := I_HEAD;
  endif;
  OutputLoad(t);
endrule;

rule "switch input sends ABORT"
  input_state = I_ABORT & CanLoad()
==>
var t: Token;
begin
  undefine t;
  t.kind := T_ABORT;
  input_state := I_HEAD;
  OutputLoad(t);
endrule;

rule "switch writes the transmit queue"
  output.out_valid & output.count < QUEUE & !Held()
==>
begin
  alias o: output do
    o.queue[o.count].token := o.out;
    o.queue[o.count].fresh := !o.loss_unseen;
    o.count := o.count + 1;
    o.out_valid := false;
    undefine o.out;
  endalias;
endrule;

-- core view of link S through the synchronizer of link_up

rule "core sees link S down"
  output.loss_unseen
==>
begin
  alias o: output do
    o.loss_unseen := false;
    o.down := true;
    o.done_after_loss := false;
    o.out_valid := false;
    undefine o.out;
    if o.holder then
      o.cut := true;
    endif;
    if HANDSHAKE & !LOSS_FLAG & ASK_AGAIN & o.request != o.done_core then
      o.wanted := true;
    endif;
    if HANDSHAKE & LOSS_FLAG then
      o.loss_core := o.loss;
      if o.request = o.done_core | !ANSWER_AFTER_DONE then
        RequestFlush(o.loss);
      endif;
    endif;
  endalias;
endrule;

-- a core cycle that sees the link down with the request answered toggles it,
-- also in the cycle in which down falls
rule "core sees link S up"
  output.down & output.rx_up & !output.loss_unseen
  & (!HANDSHAKE | LOSS_FLAG | output.request != output.done_core)
==>
begin
  output.down := false;
  started := true;
endrule;

-- a request raised while link_up is low is always followed by another core
-- cycle with down, because the synchronizer delays the link's return, so the
-- flush is marked wanted again in the same step
rule "core requests a flush"
  HANDSHAKE & !LOSS_FLAG & (output.down | output.wanted)
  & output.request = output.done_core
==>
begin
  RequestFlush(!output.request);
  output.wanted := ASK_AGAIN & !output.rx_up;
endrule;

rule "core marks a flush wanted"
  HANDSHAKE & !LOSS_FLAG & ASK_AGAIN & output.down & !output.wanted
  & output.request != output.done_core
==>
begin
  output.wanted := true;
endrule;

rule "core answers a loss"
  HANDSHAKE & LOSS_FLAG & output.loss_core != output.request
  & output.request = output.done_core
==>
begin
  RequestFlush(output.loss_core);
endrule;

rule "flush done reaches the core"
  HANDSHAKE & output.done_core != output.done
  & !(DOWN_BEATS_DONE & output.done_after_loss)
==>
begin
  output.done_core := output.done;
endrule;

-- link side of link S

rule "write pointer crosses"
  output.crossed < output.count
==>
begin
  output.crossed := output.crossed + 1;
  if Flushing() then
    FlushVisible();
  endif;
endrule;

rule "flush request crosses"
  HANDSHAKE & output.request != output.done
  & (output.crossed >= output.before_request | !REQUEST_FOLLOWS_WRITES)
==>
begin
  alias o: output do
    FlushVisible();
    o.done := o.request;
    o.before_request := 0;
    o.done_after_loss := o.loss_unseen;
    if o.done = o.loss then
      o.waiting := false;
    endif;
    if o.rx_up then
      o.stale := false;
    endif;
    if !FLUSH_KEEPS_CREDIT then
      o.credit := 0;
    endif;
  endalias;
endrule;

rule "transmitter sends"
  output.crossed > 0 & !Flushing() & !output.stale & output.credit > 0
==>
var t: Token;
begin
  t := output.queue[0].token;
  PopEntry();
  output.credit := output.credit - 1;
  if !sink.in_reset & sink.rx.up then
    Append(sink.rx, t);
  endif;
endrule;

-- only a loss after the core has seen the link up: the neighbour's reset line
-- state must be sampled four times before the link is lost
rule "middle node finds link S down"
  sink.in_reset & !output.saw_reset
  & !(output.rx_up & (output.down | output.loss_unseen))
==>
begin
  alias o: output do
    o.saw_reset := true;
    if o.rx_up then
      o.rx_up := false;
      o.loss_unseen := true;
      o.credit := 0;
      for i := 0 to QUEUE - 1 do
        if i < o.count then
          o.queue[i].fresh := false;
        endif;
      endfor;
      FlushVisible();
      if HANDSHAKE & LOSS_FLAG then
        o.loss := !o.loss;
        o.waiting := true;
      endif;
      o.stale := HANDSHAKE & !LOSS_FLAG & STALE_UNTIL_REQUEST;
    endif;
  endalias;
endrule;

rule "middle node samples idle on link S"
  !output.rx_up & !sink.in_reset
==>
begin
  output.rx_up := true;
endrule;

-- node E

rule "sink enters reset"
  sink_resets > 0 & !sink.in_reset
==>
begin
  sink_resets := sink_resets - 1;
  clean := false;
  sink.in_reset := true;
  ReceiverDown(sink.rx);
  sink.phase := OUTSIDE;
endrule;

rule "sink leaves reset"
  sink.in_reset & output.saw_reset
==>
begin
  sink.in_reset := false;
  output.saw_reset := false;
endrule;

rule "sink samples idle"
  !sink.in_reset & !sink.rx.up
==>
begin
  sink.rx.up := true;
endrule;

-- the sink's first grant is counted a link cycle after the middle node's
-- receiver has found the link up
rule "sink grants link S credit"
  sink.rx.up & output.rx_up & sink.rx.held + sink.rx.granted < BUFFER
==>
begin
  while sink.rx.held + sink.rx.granted < BUFFER do
    sink.rx.granted := sink.rx.granted + 1;
    if output.credit = BUFFER then
      error "link credit above the input buffer";
    endif;
    output.credit := output.credit + 1;
  endwhile;
endrule;

rule "sink takes a token"
  sink.rx.held > 0
==>
var t: Token;
begin
  t := sink.rx.buffer[0];
  Pop(sink.rx);
  switch sink.phase
  case OUTSIDE:
    if t.kind != T_HEADER then
      error "token outside a packet";
    endif;
    if t.packet < sink.expect then
      error "packet repeated or out of order";
    endif;
    sink.expect := t.packet + 1;
    sink.phase := AFTER_HEADER;
  case AFTER_HEADER:
    switch t.kind
    case T_CREDIT:
      sink.phase := AFTER_BODY;
    case T_ABORT:
      sink.phase := OUTSIDE;
    case T_HEADER:
      error "header inside a packet";
    else
      error "token out of order inside a packet";
    endswitch;
  case AFTER_BODY:
    switch t.kind
    case T_END:
      sink.whole := sink.whole + 1;
      sink.phase := OUTSIDE;
    case T_ABORT:
      sink.phase := OUTSIDE;
    case T_HEADER:
      error "header inside a packet";
    else
      error "token out of order inside a packet";
    endswitch;
  endswitch;
endrule;

rule "traffic complete"
  AllDone()
==>
begin
endrule;

-- checks

invariant "output S is held exactly while a packet from link N is open"
  output.holder = (input_state != I_HEAD);

invariant "only a held output is cut"
  output.cut -> output.holder;

invariant "a discarding output holds no token"
  Discard() -> !output.out_valid;

invariant "link S credit equals the sink's grants"
  (sink.rx.up & output.rx_up) -> output.credit = sink.rx.granted;

invariant "link N credit equals the middle node's grants"
  (input_rx.up & !source.in_reset) -> source.credit = input_rx.granted;

invariant "every packet arrives whole without a reset"
  (clean & AllDone()) -> sink.whole = PACKETS;

liveness "traffic can always complete"
  AllDone();
