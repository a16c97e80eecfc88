-- VL arbiter and link credit loop, one rule firing per clock cycle

const
  NUM_VLS : 2;
  QUEUE_DEPTH : 2;
  MAX_LENGTH : 2;
  MODULUS : 6;
  PARTNER_BLOCKS : 2;

  -- 0 is the design, and 1 or 2 seeds a known fault so that the checks are seen to fail
  FAULT : 0;

type
  vl_t : 0..NUM_VLS-1;
  vl_or_none_t : 0..NUM_VLS;
  length_t : 1..MAX_LENGTH;
  count_t : 0..MODULUS-1;
  depth_t : 0..QUEUE_DEPTH;
  slot_t : 0..QUEUE_DEPTH-1;

  queue_t : record
    count : depth_t;
    length : array [slot_t] of length_t;
  end;

var
  -- tile
  queue : array [vl_t] of queue_t;
  limit : array [vl_t] of count_t;
  granted : array [vl_t] of count_t;
  last_valid : boolean;
  last_vl : vl_t;
  last_length : length_t;
  credit_pulse : array [vl_t] of boolean;
  pause_seen : boolean;
  grant_seen : array [vl_t] of boolean;

  -- crossbar and link partner
  crossbar_credit : array [vl_t] of depth_t;
  partner_held : array [vl_t] of 0..PARTNER_BLOCKS;

-- credit check

function available(v : vl_t) : count_t;
var
  pending : 0..MAX_LENGTH;
begin
  pending := 0;
  if last_valid & last_vl = v & FAULT != 1 then
    pending := last_length;
  endif;
  return (limit[v] + 2 * MODULUS - granted[v] - pending) % MODULUS;
end;

-- credit the partner really has left, counting the grant still in flight
function true_credit(v : vl_t) : count_t;
var
  pending : 0..MAX_LENGTH;
begin
  pending := 0;
  if last_valid & last_vl = v then
    pending := last_length;
  endif;
  return (limit[v] + 2 * MODULUS - granted[v] - pending) % MODULUS;
end;

function eligible(v : vl_t) : boolean;
var
  credit : count_t;
begin
  if queue[v].count = 0 | pause_seen then
    return false;
  endif;
  if FAULT = 2 & last_valid & last_vl = v then
    return false;
  endif;
  credit := available(v);
  return credit < MODULUS / 2 & queue[v].length[0] <= credit;
end;

function could_grant(v : vl_t) : boolean;
var
  credit : count_t;
begin
  if queue[v].count = 0 | pause_seen then
    return false;
  endif;
  credit := true_credit(v);
  return credit < MODULUS / 2 & queue[v].length[0] <= credit;
end;

function any_eligible() : boolean;
begin
  return exists v : vl_t do eligible(v) endexists;
end;

procedure pop(v : vl_t);
begin
  for i : slot_t do
    if i < queue[v].count - 1 then
      queue[v].length[i] := queue[v].length[i + 1];
    endif;
  endfor;
  undefine queue[v].length[queue[v].count - 1];
  queue[v].count := queue[v].count - 1;
end;

procedure push(v : vl_t; length : length_t);
begin
  assert queue[v].count < QUEUE_DEPTH "descriptor queue overflow";
  queue[v].length[queue[v].count] := length;
  queue[v].count := queue[v].count + 1;
end;

startstate "reset"
begin
  for v : vl_t do
    queue[v].count := 0;
    undefine queue[v].length;
    limit[v] := 0;
    granted[v] := 0;
    credit_pulse[v] := false;
    grant_seen[v] := false;
    crossbar_credit[v] := QUEUE_DEPTH;
    partner_held[v] := 0;
  endfor;
  last_valid := false;
  undefine last_vl;
  undefine last_length;
  pause_seen := false;
end;

-- One firing is one clock edge. The parameters are the inputs of that cycle and the
-- choice of the priority tables, which the model leaves free among the eligible VLs.
ruleset
  choice : vl_t;
  push_vl : vl_or_none_t;
  push_length : length_t;
  send_vl : vl_or_none_t;
  drain_vl : vl_or_none_t;
  pause_in : boolean
do
  rule "clock"
    (push_vl < NUM_VLS -> crossbar_credit[push_vl] > 0) &
    (push_vl = NUM_VLS -> push_length = 1) &
    (drain_vl < NUM_VLS -> partner_held[drain_vl] > 0) &
    (eligible(choice) | (choice = 0 & !any_eligible()))
  ==>
  var
    grant_valid : boolean;
    grant_vl : vl_t;
    grant_length : length_t;
    any_could : boolean;
    update_value : count_t;
  begin

    -- arbiter decision
    grant_valid := eligible(choice);
    grant_vl := choice;

    any_could := false;
    for v : vl_t do
      if could_grant(v) then
        any_could := true;
      endif;
    endfor;
    assert any_could -> grant_valid "a VL had a packet and credit but no grant was made";
    assert grant_valid -> !pause_seen "grant in the cycle after pause";

    -- partner flow-control update, computed before this edge
    if send_vl < NUM_VLS then
      update_value := (granted[send_vl] + PARTNER_BLOCKS - partner_held[send_vl]) % MODULUS;
    endif;

    -- deduction of the previous grant and arrival at the partner
    if last_valid then
      granted[last_vl] := (granted[last_vl] + last_length) % MODULUS;
      assert partner_held[last_vl] + last_length <= PARTNER_BLOCKS "partner buffer overrun";
      partner_held[last_vl] := partner_held[last_vl] + last_length;
    endif;

    if drain_vl < NUM_VLS then
      partner_held[drain_vl] := partner_held[drain_vl] - 1;
    endif;

    -- flow-control update may land in the same cycle as a deduction
    if send_vl < NUM_VLS then
      limit[send_vl] := update_value;
    endif;

    -- credit return to the crossbar, registered
    for v : vl_t do
      if credit_pulse[v] then
        crossbar_credit[v] := crossbar_credit[v] + 1;
      endif;
      credit_pulse[v] := false;
      grant_seen[v] := false;
    endfor;

    -- grant pops its queue in the same cycle
    if grant_valid then
      grant_length := queue[grant_vl].length[0];
      pop(grant_vl);
      last_valid := true;
      last_vl := grant_vl;
      last_length := grant_length;
      credit_pulse[grant_vl] := true;
      grant_seen[grant_vl] := true;
    else
      last_valid := false;
      undefine last_vl;
      undefine last_length;
    endif;

    -- descriptor push from the crossbar
    if push_vl < NUM_VLS then
      crossbar_credit[push_vl] := crossbar_credit[push_vl] - 1;
      push(push_vl, push_length);
    endif;

    pause_seen := pause_in;
  end;
endruleset;

invariant "credit never overdrawn"
  forall v : vl_t do true_credit(v) < MODULUS / 2 endforall;

invariant "queue entries and crossbar credits add up"
  forall v : vl_t do
    queue[v].count + crossbar_credit[v] + (credit_pulse[v] ? 1 : 0) = QUEUE_DEPTH
  endforall;

liveness "VL 0 is granted" grant_seen[0];
liveness "VL 1 is granted" grant_seen[1];
