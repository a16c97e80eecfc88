-- Receive buffer placement, read scheduling and region change, one rule firing per clock cycle

const
  NUM_VLS : 2;
  NUM_ROWS : 4;
  MAX_LENGTH : 3;
  NUM_SLOTS : 2;
  GRANT_DEPTH : 3;

  -- 0 is the design, and 1 to 3 seeds a known fault so that the checks are seen to fail
  FAULT : 0;

  -- the link may go down and come back between packets
  LINK_DROPS : false;

  -- read registers and the two-block FIFO, and the grant-to-data delay that goes with them
  READ_FIFO : true;
  READ_QUEUE : READ_FIFO ? 3 : 2;
  OUTPUT_DELAY : READ_FIFO ? 3 : 2;

  -- The design advertises the fuller ring's free rows, less the blocks still arriving, so
  -- the ring a write needs always has room. Fault 3 is the first plan: two blocks a row.
  MIN_CREDIT : FAULT != 3;
  BLOCKS_PER_ROW : (FAULT = 3) ? 2 : 1;

type
  vl_t : 0..NUM_VLS-1;
  bank_t : 0..1;
  row_t : 0..NUM_ROWS-1;
  slot_t : 0..NUM_SLOTS-1;
  length_t : 1..MAX_LENGTH;
  block_t : 0..MAX_LENGTH-1;
  blocks_t : 0..MAX_LENGTH;
  capacity_t : 0..2 * NUM_ROWS;

  entry_t : record
    vl : vl_t;
    slot : slot_t;
    block : block_t;
  end;

  packet_t : record
    live : boolean;
    length : length_t;
    written : blocks_t;
    read : blocks_t;
    sent : blocks_t;
    granted : boolean;
    released : boolean;
    bank : array [block_t] of bank_t;
    pointer : array [bank_t] of row_t;
  end;

  ring_t : record
    head : row_t;
    count : 0..NUM_ROWS;
  end;

  grant_t : record
    vl : vl_t;
    slot : slot_t;
    age : 0..OUTPUT_DELAY;
  end;

var
  memory : array [row_t] of array [bank_t] of entry_t;
  packet : array [vl_t] of array [slot_t] of packet_t;
  arrival : array [vl_t] of array [slot_t] of slot_t;
  arrival_count : array [vl_t] of 0..NUM_SLOTS;
  ring : array [vl_t] of array [bank_t] of ring_t;
  first_row : array [vl_t] of row_t;
  last_row : array [vl_t] of row_t;
  credit : array [vl_t] of capacity_t;

  region_pending : boolean;
  region_last : row_t;
  link_up : boolean;

  incoming_valid : boolean;
  incoming_vl : vl_t;
  incoming_slot : slot_t;
  write_parity : bank_t;

  grants : array [0..GRANT_DEPTH-1] of grant_t;
  grant_count : 0..GRANT_DEPTH;
  read_queue : array [0..READ_QUEUE-1] of entry_t;
  read_count : 0..READ_QUEUE;

-- ring arithmetic

function next_row(v : vl_t; r : row_t) : row_t;
begin
  if r = last_row[v] then
    return first_row[v];
  endif;
  if r = NUM_ROWS - 1 then
    return 0;
  endif;
  return r + 1;
end;

function advance(v : vl_t; r : row_t; n : 0..NUM_ROWS) : row_t;
var
  result : row_t;
begin
  result := r;
  for i : 1..NUM_ROWS do
    if i <= n then
      result := next_row(v, result);
    endif;
  endfor;
  return result;
end;

function capacity(v : vl_t) : capacity_t;
begin
  return BLOCKS_PER_ROW * (last_row[v] - first_row[v] + 1);
end;

function rows(v : vl_t) : 0..NUM_ROWS;
begin
  return last_row[v] - first_row[v] + 1;
end;

function min_free(v : vl_t) : 0..NUM_ROWS;
begin
  if ring[v][0].count > ring[v][1].count then
    return rows(v) - ring[v][0].count;
  endif;
  return rows(v) - ring[v][1].count;
end;

function held(v : vl_t) : capacity_t;
begin
  return ring[v][0].count + ring[v][1].count;
end;

function incoming_blocks(v : vl_t) : blocks_t;
begin
  if incoming_valid & incoming_vl = v then
    return packet[v][incoming_slot].length - packet[v][incoming_slot].written;
  endif;
  return 0;
end;

function empty(e : entry_t) : boolean;
begin
  return isundefined(e.vl);
end;

-- the next block the reader needs, walking the grants in order
function read_target(skip : 0..1; var target : entry_t) : boolean;
var
  seen : 0..MAX_LENGTH * GRANT_DEPTH;
begin
  seen := 0;
  for g : 0..GRANT_DEPTH-1 do
    if g < grant_count then
      alias p : packet[grants[g].vl][grants[g].slot] do
        for j : block_t do
          if j < p.length & j >= p.read then
            if seen = skip then
              target.vl := grants[g].vl;
              target.slot := grants[g].slot;
              target.block := j;
              return j < p.written;
            endif;
            seen := seen + 1;
          endif;
        endfor;
      endalias;
    endif;
  endfor;
  return false;
end;

procedure release_oldest(v : vl_t);
var
  s : slot_t;
begin
  while arrival_count[v] > 0 &
        packet[v][arrival[v][0]].read = packet[v][arrival[v][0]].length do
    s := arrival[v][0];
    alias p : packet[v][s] do
      for j : block_t do
        if j < p.length then
          alias r : ring[v][p.bank[j]] do
            assert !empty(memory[r.head][p.bank[j]]) &
                   memory[r.head][p.bank[j]].vl = v &
                   memory[r.head][p.bank[j]].slot = s &
                   memory[r.head][p.bank[j]].block = j "rows freed out of order";
            undefine memory[r.head][p.bank[j]];
            r.head := next_row(v, r.head);
            r.count := r.count - 1;
          endalias;
        endif;
      endfor;
      p.released := true;
      if link_up & !(region_pending & v = 1) then
        if MIN_CREDIT then
          credit[v] := min_free(v) - incoming_blocks(v);
        else
          credit[v] := credit[v] + p.length;
        endif;
      endif;
    endalias;
    if arrival_count[v] > 1 then
      arrival[v][0] := arrival[v][1];
    endif;
    undefine arrival[v][NUM_SLOTS - 1];
    arrival_count[v] := arrival_count[v] - 1;
  endwhile;
end;

startstate "reset"
begin
  undefine memory;
  undefine packet;
  undefine arrival;
  undefine grants;
  undefine read_queue;
  for v : vl_t do
    for s : slot_t do
      packet[v][s].live := false;
    endfor;
    arrival_count[v] := 0;
    first_row[v] := 2 * v;
    last_row[v] := 2 * v + 1;
    credit[v] := 2 * BLOCKS_PER_ROW;
    for b : bank_t do
      ring[v][b].head := 2 * v;
      ring[v][b].count := 0;
    endfor;
  endfor;
  region_pending := false;
  undefine region_last;
  link_up := true;
  incoming_valid := false;
  undefine incoming_vl;
  undefine incoming_slot;
  write_parity := 0;
  grant_count := 0;
  read_count := 0;
end;

-- One firing is one clock edge. The parameters are the inputs of that cycle, which are a new
-- packet from the PCS (when none is in progress), a grant from the crossbar, a region write
-- that moves the last row of the VL 1 range between 3 and 2, and the link going down or
-- coming back between packets.
ruleset
  start_vl : vl_t;
  start_length : length_t;
  start_now : boolean;
  grant_vl : vl_t;
  grant_slot : slot_t;
  grant_now : boolean;
  region_write : boolean;
  link_change : boolean
do
  rule "clock"
    (start_now -> link_up & !link_change & !incoming_valid & credit[start_vl] >= start_length &
                  exists s : slot_t do !packet[start_vl][s].live endexists) &
    (!start_now -> start_vl = 0 & start_length = 1) &
    (grant_now -> grant_count < GRANT_DEPTH &
                  packet[grant_vl][grant_slot].live &
                  !packet[grant_vl][grant_slot].granted &
                  packet[grant_vl][grant_slot].written > 0) &
    (!grant_now -> grant_vl = 0 & grant_slot = 0) &
    (region_write -> !region_pending) &
    (link_change -> LINK_DROPS & !incoming_valid)
  ==>
  var
    target : entry_t;
    second : entry_t;
    read_first : boolean;
    read_second : boolean;
    read_bank : bank_t;
    write_valid : boolean;
    write_vl : vl_t;
    write_slot : slot_t;
    write_block : block_t;
    write_bank : bank_t;
    row : row_t;
    new_slot : slot_t;
    new_last : row_t;
  begin

    -- The partner holds no credit while the link is down. When it returns, the partner gets
    -- the credit of the range in force, or none while a change of it is pending.
    if link_change then
      link_up := !link_up;
      for v : vl_t do
        if !link_up | (region_pending & v = 1) then
          credit[v] := 0;
        elsif MIN_CREDIT then
          credit[v] := min_free(v);
        else
          credit[v] := capacity(v) - held(v);
        endif;
      endfor;
    endif;

    -- output stage
    if grant_count > 0 then
      alias head : grants[0] do
        alias p : packet[head.vl][head.slot] do
          if p.sent > 0 | head.age + 1 >= OUTPUT_DELAY then
            assert p.sent > 0 | read_count > 0 "first block later than the grant-to-data delay";
            assert read_count > 0 "gap inside a packet on the crossbar";
            assert read_queue[0].vl = head.vl &
                   read_queue[0].slot = head.slot &
                   read_queue[0].block = p.sent "wrong block on the crossbar";
            for i : 0..READ_QUEUE-2 do
              read_queue[i] := read_queue[i + 1];
            endfor;
            undefine read_queue[READ_QUEUE - 1];
            read_count := read_count - 1;
            p.sent := p.sent + 1;
          endif;
        endalias;
      endalias;
    endif;

    -- new packet from the PCS
    if start_now then
      new_slot := 0;
      if packet[start_vl][0].live then
        new_slot := 1;
      endif;
      alias p : packet[start_vl][new_slot] do
        p.live := true;
        p.length := start_length;
        p.written := 0;
        p.read := 0;
        p.sent := 0;
        p.granted := false;
        p.released := false;
        undefine p.bank;
      endalias;
      arrival[start_vl][arrival_count[start_vl]] := new_slot;
      arrival_count[start_vl] := arrival_count[start_vl] + 1;
      credit[start_vl] := credit[start_vl] - start_length;
      incoming_valid := true;
      incoming_vl := start_vl;
      incoming_slot := new_slot;
    endif;

    write_valid := incoming_valid;
    if write_valid then
      write_vl := incoming_vl;
      write_slot := incoming_slot;
      write_block := packet[write_vl][write_slot].written;
    endif;

    -- read plan, two blocks only in a cycle without a write
    read_first := false;
    read_second := false;
    if read_count < READ_QUEUE then
      read_first := read_target(0, target);
    endif;
    if read_first & !write_valid & read_count + 1 < READ_QUEUE then
      read_second := read_target(1, second);
      if read_second then
        read_second := packet[second.vl][second.slot].bank[second.block] !=
                       packet[target.vl][target.slot].bank[target.block];
      endif;
    endif;
    if read_first then
      read_bank := packet[target.vl][target.slot].bank[target.block];
    endif;

    -- bank choice for the write
    if write_valid then
      if FAULT = 2 then
        write_bank := write_parity;
        write_parity := 1 - write_parity;
        assert ring[write_vl][write_bank].count < last_row[write_vl] - first_row[write_vl] + 1
               "write finds no row in its bank";
        if read_first then
          if read_bank = write_bank then
            read_first := false;
          endif;
        endif;
      elsif read_first then
        write_bank := 1 - read_bank;
        if ring[write_vl][write_bank].count = last_row[write_vl] - first_row[write_vl] + 1 then
          write_bank := read_bank;
          read_first := false;
        endif;
      elsif ring[write_vl][1].count < ring[write_vl][0].count then
        write_bank := 1;
      else
        write_bank := 0;
      endif;
      assert ring[write_vl][write_bank].count < last_row[write_vl] - first_row[write_vl] + 1
             "write finds both rings full";
    endif;

    -- reads through the per-packet pointers
    if read_first then
      alias p : packet[target.vl][target.slot] do
        row := p.pointer[read_bank];
        assert !empty(memory[row][read_bank]) &
               memory[row][read_bank].vl = target.vl &
               memory[row][read_bank].slot = target.slot &
               memory[row][read_bank].block = target.block "read returns the wrong block";
        p.pointer[read_bank] := next_row(target.vl, row);
        p.read := p.read + 1;
      endalias;
      read_queue[read_count] := target;
      read_count := read_count + 1;
    endif;
    if read_second then
      alias p : packet[second.vl][second.slot] do
        row := p.pointer[1 - read_bank];
        assert !empty(memory[row][1 - read_bank]) &
               memory[row][1 - read_bank].vl = second.vl &
               memory[row][1 - read_bank].slot = second.slot &
               memory[row][1 - read_bank].block = second.block "read returns the wrong block";
        p.pointer[1 - read_bank] := next_row(second.vl, row);
        p.read := p.read + 1;
      endalias;
      read_queue[read_count] := second;
      read_count := read_count + 1;
    endif;

    -- write at the tail of the chosen ring
    if write_valid then
      alias r : ring[write_vl][write_bank] do
        row := advance(write_vl, r.head, r.count);
        assert empty(memory[row][write_bank]) "write over unread data";
        memory[row][write_bank].vl := write_vl;
        memory[row][write_bank].slot := write_slot;
        memory[row][write_bank].block := write_block;
        r.count := r.count + 1;
      endalias;
      alias p : packet[write_vl][write_slot] do
        if write_block = 0 then
          p.pointer[0] := advance(write_vl, ring[write_vl][0].head, ring[write_vl][0].count);
          p.pointer[1] := advance(write_vl, ring[write_vl][1].head, ring[write_vl][1].count);
          p.pointer[write_bank] := row;
        endif;
        p.bank[write_block] := write_bank;
        p.written := p.written + 1;
        if p.written = p.length then
          incoming_valid := false;
          undefine incoming_vl;
          undefine incoming_slot;
        endif;
      endalias;
    endif;

    -- rows are freed in arrival order
    for v : vl_t do
      release_oldest(v);
    endfor;

    -- finished packets leave the grant list and free their tag
    if grant_count > 0 then
      if packet[grants[0].vl][grants[0].slot].sent = packet[grants[0].vl][grants[0].slot].length then
        for i : 0..GRANT_DEPTH-2 do
          grants[i] := grants[i + 1];
        endfor;
        undefine grants[GRANT_DEPTH - 1];
        grant_count := grant_count - 1;
      endif;
    endif;
    for g : 0..GRANT_DEPTH-1 do
      if g < grant_count & grants[g].age + 1 < OUTPUT_DELAY then
        grants[g].age := grants[g].age + 1;
      endif;
    endfor;
    for v : vl_t do
      for s : slot_t do
        alias p : packet[v][s] do
          if p.live & p.released & p.sent = p.length then
            undefine p;
            p.live := false;
          endif;
        endalias;
      endfor;
    endfor;

    -- grant from the crossbar, any tag in any order
    if grant_now then
      packet[grant_vl][grant_slot].granted := true;
      grants[grant_count].vl := grant_vl;
      grants[grant_count].slot := grant_slot;
      grants[grant_count].age := 0;
      grant_count := grant_count + 1;
    endif;

    -- region change of VL 1
    if region_write then
      region_last := (last_row[1] = 3) ? 2 : 3;
      region_pending := true;
    endif;
    if region_pending then
      new_last := region_last;
      if FAULT = 1 then
        if credit[1] + held(1) + incoming_blocks(1) <= BLOCKS_PER_ROW * (new_last - first_row[1] + 1) then
          last_row[1] := new_last;
          credit[1] := BLOCKS_PER_ROW * (new_last - first_row[1] + 1) - held(1) - incoming_blocks(1);
          region_pending := false;
          undefine region_last;
        endif;
      elsif held(1) = 0 & !incoming_valid & credit[1] <= BLOCKS_PER_ROW * (new_last - first_row[1] + 1) then
        last_row[1] := new_last;
        ring[1][0].head := first_row[1];
        ring[1][1].head := first_row[1];
        credit[1] := link_up ? BLOCKS_PER_ROW * (new_last - first_row[1] + 1) : 0;
        region_pending := false;
        undefine region_last;
      endif;
    endif;
  end;
endruleset;

invariant "credit covers the stored blocks"
  forall v : vl_t do
    credit[v] + held(v) <= 2 * rows(v)
  endforall;

invariant "credit and arriving blocks fit the fuller ring"
  forall v : vl_t do
    !MIN_CREDIT | credit[v] + incoming_blocks(v) <= min_free(v)
  endforall;

invariant "credit, stored and arriving blocks add up to the range"
  forall v : vl_t do
    MIN_CREDIT | (region_pending & v = 1) | !link_up | credit[v] + held(v) + incoming_blocks(v) = capacity(v)
  endforall;
