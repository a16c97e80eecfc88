-- Crossbar request, grant and data contracts between two tiles, with a reset of tile 0 alone

const
  NUM_PORTS : 2;
  NUM_TAGS : 2;
  NUM_OVLS : 2;
  MAX_LENGTH : 2;
  GRANT_LIMIT : 1;

  -- 0 is the design, and 1 or 2 seeds a known fault so that the checks are seen to fail
  FAULT : 0;

type
  port_t : 0..NUM_PORTS-1;
  tag_t : 0..NUM_TAGS-1;
  ovl_t : 0..NUM_OVLS-1;
  length_t : 1..MAX_LENGTH;
  blocks_t : 0..MAX_LENGTH;
  state_t : enum { IDLE, REQUESTED, QUEUED, GRANTED, RELAYED };

  packet_t : record
    state : state_t;
    dest : port_t;
    ovl : ovl_t;
    length : length_t;
    sent : blocks_t;
    sink : boolean;
  end;

  descriptor_t : record
    valid : boolean;
    source : port_t;
    tag : tag_t;
    length : length_t;
    pad : boolean;
  end;

  grant_t : record
    source : port_t;
    tag : tag_t;
    length : length_t;
    received : blocks_t;
    relayed : boolean;
    pad : boolean;
  end;

var
  -- receive side of each tile, one input VL with a request per tag
  packet : array [port_t] of array [tag_t] of packet_t;
  order : array [port_t] of array [tag_t] of tag_t;
  order_count : array [port_t] of 0..NUM_TAGS;

  -- transmit side, with a one-entry descriptor queue per output VL. A popped entry returns
  -- its credit to the crossbar at once.
  queue : array [port_t] of array [ovl_t] of descriptor_t;
  grants : array [port_t] of array [0..GRANT_LIMIT-1] of grant_t;
  grant_count : array [port_t] of 0..GRANT_LIMIT;

  -- crossbar
  crossbar_credit : array [port_t] of array [ovl_t] of 0..1;
  init_request : boolean;
  init_ack : boolean;
  reset_done : boolean;

function in_init(p : port_t) : boolean;
begin
  return p = 0 & (init_request | init_ack);
end;

function busy(s : port_t) : boolean;
begin
  return exists k : tag_t do packet[s][k].state = RELAYED endexists;
end;

function older(s : port_t; j : tag_t; k : tag_t) : boolean;
begin
  return exists i : tag_t do
    exists m : tag_t do
      i < m & m < order_count[s] & order[s][i] = j & order[s][m] = k
    endexists
  endexists;
end;

function oldest(s : port_t) : tag_t;
begin
  return order[s][0];
end;

procedure remove_order(s : port_t; k : tag_t);
var
  found : boolean;
begin
  found := false;
  for i : 0..NUM_TAGS-1 do
    if i < order_count[s] & order[s][i] = k then
      found := true;
    endif;
    if found & i + 1 < order_count[s] then
      order[s][i] := order[s][i + 1];
    endif;
  endfor;
  assert found "packet missing from the arrival order";
  undefine order[s][order_count[s] - 1];
  order_count[s] := order_count[s] - 1;
end;

procedure finish(s : port_t; k : tag_t);
begin
  remove_order(s, k);
  undefine packet[s][k];
  packet[s][k].state := IDLE;
end;

procedure pop_grant(o : port_t);
begin
  for i : 0..GRANT_LIMIT-1 do
    if i + 1 < grant_count[o] then
      grants[o][i] := grants[o][i + 1];
    endif;
  endfor;
  undefine grants[o][grant_count[o] - 1];
  grant_count[o] := grant_count[o] - 1;
end;

startstate "reset"
begin
  undefine packet;
  undefine order;
  undefine grants;
  undefine queue;
  for p : port_t do
    for k : tag_t do
      packet[p][k].state := IDLE;
    endfor;
    order_count[p] := 0;
    grant_count[p] := 0;
    for v : ovl_t do
      queue[p][v].valid := false;
      crossbar_credit[p][v] := 1;
    endfor;
  endfor;
  init_request := false;
  init_ack := false;
  reset_done := false;
end;

-- receive side pushes a request with a free tag
ruleset s : port_t; k : tag_t; o : port_t; v : ovl_t; length : length_t do
  rule "request"
    !in_init(s) & packet[s][k].state = IDLE
  ==>
  begin
    alias p : packet[s][k] do
      p.state := REQUESTED;
      p.dest := o;
      p.ovl := v;
      p.length := length;
      p.sent := 0;
      p.sink := false;
    endalias;
    order[s][order_count[s]] := k;
    order_count[s] := order_count[s] + 1;
  end;
endruleset;

ruleset s : port_t; k : tag_t do

  -- crossbar pushes a descriptor against credit, keeping request order per output VL
  rule "push descriptor"
    packet[s][k].state = REQUESTED &
    crossbar_credit[packet[s][k].dest][packet[s][k].ovl] > 0 &
    !(packet[s][k].dest = 0 & init_ack) &
    !exists j : tag_t do
      packet[s][j].state = REQUESTED & older(s, j, k) &
      packet[s][j].dest = packet[s][k].dest & packet[s][j].ovl = packet[s][k].ovl
    endexists
  ==>
  begin
    alias p : packet[s][k] do
      crossbar_credit[p.dest][p.ovl] := crossbar_credit[p.dest][p.ovl] - 1;
      p.state := QUEUED;
      if !(p.dest = 0 & init_request) then
        alias q : queue[p.dest][p.ovl] do
          assert !q.valid "descriptor pushed into a full queue";
          q.valid := true;
          q.source := s;
          q.tag := k;
          q.length := p.length;
          q.pad := false;
        endalias;
      endif;
    endalias;
  end;

  -- granted packets leave in grant order, each block straight after the last
  rule "send block"
    packet[s][k].state = RELAYED
  ==>
  var
    o : port_t;
  begin
    alias p : packet[s][k] do
      o := p.dest;
      if p.sink | in_init(o) then
        p.sent := p.sent + 1;
      else
        assert grant_count[o] > 0 & !grants[o][0].pad &
               grants[o][0].source = s & grants[o][0].tag = k &
               grants[o][0].relayed & grants[o][0].received = p.sent "data out of grant order";
        grants[o][0].received := grants[o][0].received + 1;
        p.sent := p.sent + 1;
        if p.sent = p.length then
          pop_grant(o);
          assert !exists j : tag_t do
            packet[s][j].state != IDLE & older(s, j, k) &
            packet[s][j].dest = o & packet[s][j].ovl = p.ovl
          endexists "packet overtook an older one of the same output VL";
        endif;
      endif;
      if p.sent = p.length then
        finish(s, k);
      endif;
    endalias;
  end;

endruleset;

ruleset o : port_t; v : ovl_t do

  -- the arbiter may pick any VL with a descriptor, which stands for credits and tables
  rule "grant"
    !in_init(o) & queue[o][v].valid & grant_count[o] < GRANT_LIMIT
  ==>
  begin
    alias q : queue[o][v] do
      alias g : grants[o][grant_count[o]] do
        g.source := q.source;
        g.tag := q.tag;
        g.length := q.length;
        g.received := 0;
        g.relayed := false;
        g.pad := q.pad;
      endalias;
      if !q.pad & packet[q.source][q.tag].state = QUEUED then
        packet[q.source][q.tag].state := GRANTED;
      endif;
      undefine q;
      q.valid := false;
    endalias;
    grant_count[o] := grant_count[o] + 1;
    assert crossbar_credit[o][v] = 0 "crossbar credit above the queue depth";
    crossbar_credit[o][v] := 1;
  end;

endruleset;

ruleset o : port_t do

  -- one connection per output and per source at a time, in the output's grant order
  rule "relay grant"
    grant_count[o] > 0 & !grants[o][0].relayed & !grants[o][0].pad &
    !busy(grants[o][0].source) & !(grants[o][0].source = 0 & init_ack) &
    (FAULT = 1 -> order_count[grants[o][0].source] > 0 &
                  grants[o][0].tag = oldest(grants[o][0].source))
  ==>
  begin
    alias g : grants[o][0] do
      g.relayed := true;
      if !(g.source = 0 & init_request) then
        assert packet[g.source][g.tag].state = GRANTED "grant for a tag that is not waiting";
        packet[g.source][g.tag].state := RELAYED;
      endif;
    endalias;
  end;

  rule "pad block"
    grant_count[o] > 0 & grants[o][0].pad
  ==>
  begin
    grants[o][0].received := grants[o][0].received + 1;
    if grants[o][0].received = grants[o][0].length then
      pop_grant(o);
    endif;
  end;

endruleset;

-- Reset of tile 0 alone. Its receive and transmit state is lost and it asks the
-- crossbar to clear this port. One reset per run, because a reset that is always
-- possible would let every deadlock drain.
rule "tile reset"
  !reset_done
==>
begin
  reset_done := true;
  for k : tag_t do
    undefine packet[0][k];
    packet[0][k].state := IDLE;
  endfor;
  undefine order[0];
  order_count[0] := 0;
  for v : ovl_t do
    undefine queue[0][v];
    queue[0][v].valid := false;
  endfor;
  undefine grants[0];
  grant_count[0] := 0;
  if FAULT != 2 then
    init_request := true;
  endif;
end;

rule "crossbar clears port 0"
  init_request & !init_ack
==>
begin
  for k : tag_t do
    alias p : packet[1][k] do
      if p.state != IDLE & p.dest = 0 then
        if p.state = RELAYED then
          p.sink := true;
        else
          p.state := REQUESTED;
        endif;
      endif;
    endalias;
  endfor;
  for v : ovl_t do
    if queue[1][v].valid & queue[1][v].source = 0 then
      queue[1][v].pad := true;
    endif;
    crossbar_credit[0][v] := 1;
  endfor;
  for i : 0..GRANT_LIMIT-1 do
    if i < grant_count[1] & grants[1][i].source = 0 then
      grants[1][i].pad := true;
    endif;
  endfor;
  init_ack := true;
end;

rule "tile sees init done"
  init_request & init_ack
==>
begin
  init_request := false;
end;

rule "crossbar drops acknowledge"
  !init_request & init_ack
==>
begin
  init_ack := false;
end;

liveness "all traffic can drain"
  (forall s : port_t do forall k : tag_t do packet[s][k].state = IDLE endforall endforall) &
  (forall o : port_t do grant_count[o] = 0 endforall);
