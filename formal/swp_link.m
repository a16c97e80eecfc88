-- Link-level flow control of one data VL in both directions, with a reset of the tile alone

const
  MODULUS : 6;
  BUFFER_BLOCKS : 2;
  MAX_LENGTH : 2;
  SEND_QUEUE : 2;
  CHANNEL_DEPTH : 3;

  -- 0 is the design, and 1 or 2 seeds a known fault so that the checks are seen to fail
  FAULT : 0;

type
  end_t : 0..1;
  count_t : 0..MODULUS-1;
  length_t : 1..MAX_LENGTH;
  sequence_t : 0..1;
  kind_t : enum { DATA, FLOW };

  block_t : record
    sequence : sequence_t;
    first : boolean;
    last : boolean;
  end;

  message_t : record
    kind : kind_t;
    block : block_t;
    fctbs : count_t;
    fccl : count_t;
  end;

  sender_t : record
    granted : count_t;
    fctbs : count_t;
    limit : count_t;
    queue : array [0..SEND_QUEUE-1] of block_t;
    queued : 0..SEND_QUEUE;
    next_sequence : sequence_t;
  end;

  receiver_t : record
    abr : count_t;
    held : 0..BUFFER_BLOCKS;
    expected : sequence_t;
    in_packet : boolean;
    resync : boolean;
  end;

  channel_t : record
    message : array [0..CHANNEL_DEPTH-1] of message_t;
    count : 0..CHANNEL_DEPTH;
    flow_pending : boolean;
  end;

-- end 0 is the tile and end 1 its link partner, and channel[e] carries what end e sends
var
  sender : array [end_t] of sender_t;
  receiver : array [end_t] of receiver_t;
  channel : array [end_t] of channel_t;
  link_up : boolean;
  retrain : boolean;
  delivered : array [end_t] of boolean;

function link_open(e : end_t) : boolean;
begin
  if e = 0 then
    return link_up & !retrain;
  endif;
  return link_up;
end;

function available(e : end_t) : count_t;
begin
  return (sender[e].limit + MODULUS - sender[e].granted) % MODULUS;
end;

function free_blocks(e : end_t) : count_t;
begin
  return BUFFER_BLOCKS - receiver[e].held;
end;

procedure clear_sender(e : end_t);
begin
  sender[e].granted := 0;
  sender[e].fctbs := 0;
  sender[e].limit := 0;
  undefine sender[e].queue;
  sender[e].queued := 0;
end;

procedure clear_channel(e : end_t);
begin
  undefine channel[e].message;
  channel[e].count := 0;
  channel[e].flow_pending := false;
end;

procedure send(e : end_t; m : message_t);
begin
  channel[e].message[channel[e].count] := m;
  channel[e].count := channel[e].count + 1;
end;

procedure new_step();
begin
  delivered[0] := false;
  delivered[1] := false;
end;

startstate "link up"
begin
  for e : end_t do
    clear_sender(e);
    sender[e].next_sequence := 0;
    receiver[e].abr := 0;
    receiver[e].held := 0;
    receiver[e].expected := 0;
    receiver[e].in_packet := false;
    receiver[e].resync := false;
    clear_channel(e);
    delivered[e] := false;
  endfor;
  link_up := true;
  retrain := false;
end;

ruleset e : end_t; length : length_t do
  rule "grant"
    link_open(e) &
    sender[e].queued + length <= SEND_QUEUE &
    available(e) >= length & available(e) < MODULUS / 2
  ==>
  begin
    new_step();
    alias s : sender[e] do
      s.granted := (s.granted + length) % MODULUS;
      for i : 0..MAX_LENGTH-1 do
        if i < length then
          s.queue[s.queued].sequence := s.next_sequence;
          s.queue[s.queued].first := (i = 0);
          s.queue[s.queued].last := (i = length - 1);
          s.queued := s.queued + 1;
        endif;
      endfor;
      s.next_sequence := 1 - s.next_sequence;
    endalias;
  end;
endruleset;

ruleset e : end_t do

  -- FCTBS counts blocks that have gone onto the link, not blocks granted
  rule "transmit block"
    link_up & sender[e].queued > 0 & channel[e].count < CHANNEL_DEPTH
  ==>
  var
    m : message_t;
  begin
    new_step();
    alias s : sender[e] do
      m.kind := DATA;
      m.block := s.queue[0];
      for i : 0..SEND_QUEUE-2 do
        s.queue[i] := s.queue[i + 1];
      endfor;
      undefine s.queue[SEND_QUEUE - 1];
      s.queued := s.queued - 1;
      s.fctbs := (s.fctbs + 1) % MODULUS;
    endalias;
    send(e, m);
  end;

  rule "flow-control packet"
    link_up & !channel[e].flow_pending & channel[e].count < CHANNEL_DEPTH
  ==>
  var
    m : message_t;
  begin
    new_step();
    m.kind := FLOW;
    if FAULT = 1 & e = 0 then
      m.fctbs := sender[e].granted;
    else
      m.fctbs := sender[e].fctbs;
    endif;
    m.fccl := (receiver[e].abr + free_blocks(e)) % MODULUS;
    send(e, m);
    channel[e].flow_pending := true;
  end;

  rule "receive"
    channel[1 - e].count > 0
  ==>
  var
    m : message_t;
  begin
    new_step();
    m := channel[1 - e].message[0];
    alias c : channel[1 - e] do
      for i : 0..CHANNEL_DEPTH-2 do
        c.message[i] := c.message[i + 1];
      endfor;
      undefine c.message[CHANNEL_DEPTH - 1];
      c.count := c.count - 1;
      if m.kind = FLOW then
        c.flow_pending := false;
      endif;
    endalias;

    alias r : receiver[e] do
      if !link_open(e) then
        -- link closed, so blocks are dropped and partner credits ignored
      elsif m.kind = FLOW then
        r.abr := m.fctbs;
        sender[e].limit := m.fccl;
      elsif r.resync & !m.block.first then
        -- tail of a packet cut by a reset
      else
        if r.resync then
          r.expected := m.block.sequence;
          r.resync := false;
        endif;
        if m.block.first then
          assert !r.in_packet "new packet inside a packet";
          r.in_packet := true;
        else
          assert r.in_packet "block outside a packet";
        endif;
        assert m.block.sequence = r.expected "packet lost or duplicated";
        assert r.held < BUFFER_BLOCKS "receive buffer overrun";
        r.held := r.held + 1;
        r.abr := (r.abr + 1) % MODULUS;
        if m.block.last then
          r.in_packet := false;
          r.expected := 1 - r.expected;
          delivered[e] := true;
        endif;
      endif;
    endalias;
  end;

  rule "drain"
    receiver[e].held > 0
  ==>
  begin
    new_step();
    receiver[e].held := receiver[e].held - 1;
  end;

endruleset;

-- Reset of the tile alone. Its counters and buffer restart, and it asks the PCS to retrain,
-- which takes the link down and restarts flow control at both ends.
rule "tile reset"
  FAULT != 2 | (sender[0].queued = 0 & !receiver[0].in_packet)
==>
begin
  new_step();
  clear_sender(0);
  receiver[0].abr := 0;
  receiver[0].held := 0;
  receiver[0].in_packet := false;
  if FAULT = 2 then
    receiver[0].resync := true;
  else
    retrain := true;
  endif;
end;

rule "link down"
  retrain & link_up
==>
begin
  new_step();
  link_up := false;
  for e : end_t do
    clear_channel(e);
    clear_sender(e);
    receiver[e].abr := 0;
    receiver[e].in_packet := false;
  endfor;
end;

rule "tile sees link down"
  retrain & !link_up
==>
begin
  new_step();
  retrain := false;
end;

rule "link up"
  !retrain & !link_up
==>
begin
  new_step();
  link_up := true;
  for e : end_t do
    receiver[e].expected := sender[1 - e].next_sequence;
  endfor;
end;

liveness "tile delivers to partner" delivered[1];
liveness "partner delivers to tile" delivered[0];
