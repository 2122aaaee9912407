const
  LINK_COUNT: 2;
  DESKEW_SIZE: 3;
  DESKEW_RECORDS: 2;
  TX_SIZE: 3;
  TX_RECORDS: 2;
  LAST_LINE: 3;
  PACKET_BUDGET: 2;
  FAULT_BUDGET: 1;
  RESET_BUDGET: 1;

type
  link_t: 0..LINK_COUNT-1;
  line_t: 0..LAST_LINE+1;
  id_t: 0..PACKET_BUDGET;
  deskew_slot_t: 0..DESKEW_SIZE-1;
  deskew_offset_t: 0..DESKEW_SIZE;
  tx_slot_t: 0..TX_SIZE-1;
  tx_offset_t: 0..TX_SIZE;

  -- committed is a check field that the hardware does not hold
  deskew_entry_t: record
    id: id_t;
    last: boolean;
    committed: boolean;
  end;

  line_record_t: record
    number: line_t;
    finish: 0..DESKEW_SIZE;
  end;

  -- slot 0 is the next entry for the merger, offsets count from it
  deskew_queue_t: record
    memory: array [deskew_slot_t] of deskew_entry_t;
    write: deskew_offset_t;
    speculative: deskew_offset_t;
    records: array [0..DESKEW_RECORDS-1] of line_record_t;
    record_count: 0..DESKEW_RECORDS;
  end;

  receive_port_t: record
    alive: boolean;
    open_number: line_t;
    reference: line_t;
    packet_open: boolean;
    no_room: boolean;
    next_id: id_t;
  end;

  tx_entry_t: record
    link: link_t;
    id: id_t;
    last: boolean;
    committed: boolean;
  end;

  tx_record_t: record
    number: line_t;
    finish: tx_offset_t;
  end;

  -- slot 0 is the next entry for the transmit port
  tx_queue_t: record
    memory: array [tx_slot_t] of tx_entry_t;
    write: tx_offset_t;
    speculative: tx_offset_t;
    overflow: boolean;
    records: array [0..TX_RECORDS-1] of tx_record_t;
    record_count: 0..TX_RECORDS;
  end;

  phase_t: enum { merge_idle, merge_read, merge_end };

  merger_t: record
    expected: line_t;
    phase: phase_t;
    current: link_t;
    tx_open: boolean;
    empty: array [link_t] of boolean;
    timed_out: array [link_t] of boolean;
  end;

  committed_packet_t: record
    link: link_t;
    id: id_t;
    number: line_t;
  end;

  transmit_port_t: record
    in_line: boolean;
    last_line: line_t;
    last_link: link_t;
  end;

var
  active: array [link_t] of boolean;
  receive: array [link_t] of receive_port_t;
  deskew: array [link_t] of deskew_queue_t;
  merger: merger_t;
  tx: tx_queue_t;
  transmit: transmit_port_t;
  faults: 0..FAULT_BUDGET;
  resets: 0..RESET_BUDGET;

  -- checker state
  accounted: array [link_t] of id_t;
  pending: array [0..TX_SIZE-1] of committed_packet_t;
  pending_count: 0..TX_SIZE;
  reset_seen: boolean;

function has_head(k: link_t): boolean;
begin
  return deskew[k].record_count > 0;
end;

function head_number(k: link_t): line_t;
begin
  return deskew[k].records[0].number;
end;

-- links stay within one line of each other, as half-line skew allows
function within_skew(k: link_t): boolean;
begin
  return forall j: link_t do
           !receive[j].alive | receive[k].reference <= receive[j].reference
         end;
end;

function holds_line(k: link_t; number: line_t): boolean;
begin
  return active[k] & has_head(k) & head_number(k) = number;
end;

-- deskew queue

procedure deskew_truncate(k: link_t; first: deskew_offset_t);
begin
  for slot: deskew_slot_t do
    if slot >= first then
      undefine deskew[k].memory[slot];
    end;
  end;
  deskew[k].speculative := first;
  deskew[k].write := first;
end;

procedure deskew_shift(k: link_t; count: deskew_offset_t);
begin
  for slot: deskew_slot_t do
    if slot + count < DESKEW_SIZE then
      deskew[k].memory[slot] := deskew[k].memory[slot + count];
    else
      undefine deskew[k].memory[slot];
    end;
  end;
  deskew[k].write := deskew[k].write - count;
  deskew[k].speculative := deskew[k].speculative - count;
  for r := 0 to DESKEW_RECORDS-1 do
    if r < deskew[k].record_count then
      deskew[k].records[r].finish := deskew[k].records[r].finish - count;
    end;
  end;
end;

procedure deskew_pop_record(k: link_t);
begin
  for r := 0 to DESKEW_RECORDS-2 do
    deskew[k].records[r] := deskew[k].records[r+1];
  end;
  undefine deskew[k].records[DESKEW_RECORDS-1];
  deskew[k].record_count := deskew[k].record_count - 1;
end;

procedure deskew_line_end(k: link_t; number: line_t);
var
  first: deskew_offset_t;
begin
  if deskew[k].record_count = DESKEW_RECORDS then
    -- no free record: the line's packets are dropped, its number is lost
    cover "line dropped, no free record" true;
    first := deskew[k].records[DESKEW_RECORDS-1].finish;
    if first != deskew[k].write then
      receive[k].next_id := deskew[k].memory[first].id;
    end;
    deskew_truncate(k, first);
  else
    deskew[k].records[deskew[k].record_count].number := number;
    deskew[k].records[deskew[k].record_count].finish := deskew[k].write;
    deskew[k].record_count := deskew[k].record_count + 1;
  end;
end;

-- transmit queue

procedure tx_truncate(first: tx_offset_t);
begin
  for slot: tx_slot_t do
    if slot >= first then
      undefine tx.memory[slot];
    end;
  end;
  tx.speculative := first;
end;

procedure tx_shift(count: tx_offset_t);
begin
  for slot: tx_slot_t do
    if slot + count < TX_SIZE then
      tx.memory[slot] := tx.memory[slot + count];
    else
      undefine tx.memory[slot];
    end;
  end;
  tx.write := tx.write - count;
  tx.speculative := tx.speculative - count;
  for r := 0 to TX_RECORDS-1 do
    if r < tx.record_count then
      tx.records[r].finish := tx.records[r].finish - count;
    end;
  end;
end;

procedure tx_pop_record();
begin
  for r := 0 to TX_RECORDS-2 do
    tx.records[r] := tx.records[r+1];
  end;
  undefine tx.records[TX_RECORDS-1];
  tx.record_count := tx.record_count - 1;
end;

procedure pending_pop();
begin
  for p := 0 to TX_SIZE-2 do
    pending[p] := pending[p+1];
  end;
  undefine pending[TX_SIZE-1];
  pending_count := pending_count - 1;
end;

-- merger sequencing

procedure merger_next_link(first: 0..LINK_COUNT);
var
  k: 0..LINK_COUNT;
begin
  k := first;
  while k < LINK_COUNT & merger.empty[k] do
    k := k + 1;
  end;
  if k = LINK_COUNT then
    merger.phase := merge_end;
    undefine merger.current;
    undefine merger.empty;
  else
    merger.current := k;
  end;
end;

procedure clear_core();
begin
  for k: link_t do
    undefine deskew[k].memory;
    undefine deskew[k].records;
    deskew[k].write := 0;
    deskew[k].speculative := 0;
    deskew[k].record_count := 0;
    accounted[k] := receive[k].next_id;
  end;
  undefine merger;
  merger.phase := merge_idle;
  merger.tx_open := false;
  for k: link_t do
    merger.timed_out[k] := false;
  end;
  undefine tx;
  tx.write := 0;
  tx.speculative := 0;
  tx.overflow := false;
  tx.record_count := 0;
  undefine pending;
  pending_count := 0;
end;

procedure start_run();
begin
  for k: link_t do
    undefine receive[k];
    receive[k].alive := active[k];
    receive[k].open_number := 0;
    receive[k].reference := 1;
    receive[k].packet_open := false;
    receive[k].no_room := false;
    receive[k].next_id := 0;
  end;
  faults := FAULT_BUDGET;
  clear_core();
  undefine transmit;
  transmit.in_line := false;
  resets := RESET_BUDGET;
  reset_seen := false;
end;

-- link 0 alone, link 1 alone, or both
ruleset mask: 1..3 do
  startstate "links enabled"
  begin
    active[0] := mask != 2;
    active[1] := mask != 1;
    start_run();
  end;
end;

-- receive port

ruleset k: link_t; length: 1..2 do
  rule "packet write"
    receive[k].alive & !receive[k].packet_open &
    receive[k].next_id < PACKET_BUDGET & receive[k].reference <= LAST_LINE
  ==>
  begin
    for word := 1 to length do
      if deskew[k].speculative < DESKEW_SIZE then
        deskew[k].memory[deskew[k].speculative].id := receive[k].next_id;
        deskew[k].memory[deskew[k].speculative].last := word = length;
        deskew[k].memory[deskew[k].speculative].committed := false;
        deskew[k].speculative := deskew[k].speculative + 1;
      else
        receive[k].no_room := true;
      end;
    end;
    receive[k].packet_open := true;
  end;
end;

ruleset k: link_t do
  rule "packet commit"
    receive[k].packet_open
  ==>
  begin
    if receive[k].no_room then
      cover "deskew no room" true;
      deskew_truncate(k, deskew[k].write);
    else
      for slot: deskew_slot_t do
        if slot >= deskew[k].write & slot < deskew[k].speculative then
          deskew[k].memory[slot].committed := true;
        end;
      end;
      deskew[k].write := deskew[k].speculative;
      receive[k].next_id := receive[k].next_id + 1;
    end;
    receive[k].packet_open := false;
    receive[k].no_room := false;
  end;

  rule "packet rewind"
    receive[k].packet_open
  ==>
  begin
    deskew_truncate(k, deskew[k].write);
    receive[k].packet_open := false;
    receive[k].no_room := false;
  end;

  rule "trs"
    receive[k].alive & !receive[k].packet_open & receive[k].reference <= LAST_LINE &
    within_skew(k)
  ==>
  begin
    deskew_line_end(k, receive[k].open_number);
    receive[k].open_number := receive[k].reference;
    receive[k].reference := receive[k].reference + 1;
  end;

  rule "trs lost"
    receive[k].alive & faults > 0 & receive[k].reference < LAST_LINE &
    within_skew(k)
  ==>
  begin
    receive[k].reference := receive[k].reference + 1;
    faults := faults - 1;
  end;

  rule "trs spurious, same number"
    receive[k].alive & faults > 0 & !receive[k].packet_open &
    receive[k].reference <= LAST_LINE
  ==>
  begin
    deskew_line_end(k, receive[k].open_number);
    faults := faults - 1;
  end;

  rule "trs spurious, next number"
    receive[k].alive & faults > 0 & !receive[k].packet_open &
    receive[k].reference <= LAST_LINE
  ==>
  begin
    deskew_line_end(k, receive[k].open_number);
    receive[k].open_number := receive[k].reference;
    faults := faults - 1;
  end;

  rule "link stops"
    receive[k].alive & faults > 0 & !receive[k].packet_open
  ==>
  begin
    receive[k].alive := false;
    faults := faults - 1;
  end;
end;

-- merger lockstep

ruleset k: link_t do
  rule "expected line from first record"
    merger.phase = merge_idle & isundefined(merger.expected) & active[k] & has_head(k)
  ==>
  begin
    merger.expected := head_number(k);
  end;

  rule "late record released unread"
    merger.phase = merge_idle & !isundefined(merger.expected) & active[k] &
    has_head(k) & head_number(k) < merger.expected
  ==>
  begin
    cover "late record released" true;
    for slot: deskew_slot_t do
      if slot < deskew[k].records[0].finish then
        if deskew[k].memory[slot].last then
          assert deskew[k].memory[slot].id = accounted[k] "late record out of order";
          accounted[k] := accounted[k] + 1;
        end;
      end;
    end;
    deskew_shift(k, deskew[k].records[0].finish);
    deskew_pop_record(k);
  end;

  rule "skew timeout"
    merger.phase = merge_idle & !isundefined(merger.expected) & active[k] &
    !has_head(k) & !merger.timed_out[k] &
    exists j: link_t do holds_line(j, merger.expected) end
  ==>
  begin
    cover "skew timeout" true;
    merger.timed_out[k] := true;
  end;
end;

function link_ready(k: link_t): boolean;
begin
  return !active[k] | merger.timed_out[k] |
         (has_head(k) & head_number(k) >= merger.expected);
end;

function link_late(k: link_t): boolean;
begin
  return active[k] & has_head(k) & head_number(k) < merger.expected;
end;

rule "line start"
  merger.phase = merge_idle & !isundefined(merger.expected) &
  merger.expected <= LAST_LINE &
  !(exists k: link_t do link_late(k) end) &
  ((forall k: link_t do link_ready(k) end) |
   (!(exists k: link_t do holds_line(k, merger.expected) end) &
    (exists k: link_t do active[k] & has_head(k) & head_number(k) > merger.expected end)))
==>
begin
  if !(exists k: link_t do holds_line(k, merger.expected) end) then
    cover "line empty on every link" true;
  end;
  for k: link_t do
    merger.empty[k] := !holds_line(k, merger.expected);
    merger.timed_out[k] := false;
  end;
  merger.phase := merge_read;
  merger_next_link(0);
end;

rule "record released"
  merger.phase = merge_read & !merger.tx_open &
  deskew[merger.current].records[0].finish = 0
==>
begin
  deskew_pop_record(merger.current);
  merger_next_link(merger.current + 1);
end;

-- one packet per step, committed or rewound in the next step, and an entry
-- is free for the receive side once read
rule "packet read"
  merger.phase = merge_read & !merger.tx_open &
  deskew[merger.current].records[0].finish > 0
==>
var
  k: link_t;
  entry: deskew_entry_t;
  length: deskew_offset_t;
  done: boolean;
begin
  k := merger.current;
  length := 0;
  done := false;
  while !done do
    entry := deskew[k].memory[length];
    assert entry.committed "merger read a speculative entry";
    assert entry.id = accounted[k] "merger read out of order";
    length := length + 1;
    if tx.speculative < TX_SIZE then
      tx.memory[tx.speculative].link := k;
      tx.memory[tx.speculative].id := entry.id;
      tx.memory[tx.speculative].last := entry.last;
      tx.memory[tx.speculative].committed := false;
      tx.speculative := tx.speculative + 1;
    else
      tx.overflow := true;
    end;
    done := entry.last;
  end;
  deskew_shift(k, length);
  merger.tx_open := true;
end;

ruleset duplicate: boolean do
  rule "packet end"
    merger.phase = merge_read & merger.tx_open
  ==>
  var
    k: link_t;
  begin
    k := merger.current;
    if duplicate | tx.overflow then
      if tx.overflow then
        cover "transmit no room" true;
      end;
      tx_truncate(tx.write);
    else
      for slot: tx_slot_t do
        if slot >= tx.write & slot < tx.speculative then
          tx.memory[slot].committed := true;
        end;
      end;
      tx.write := tx.speculative;
      pending[pending_count].link := k;
      pending[pending_count].id := accounted[k];
      pending[pending_count].number := merger.expected;
      pending_count := pending_count + 1;
    end;
    tx.overflow := false;
    accounted[k] := accounted[k] + 1;
    merger.tx_open := false;
  end;
end;

rule "line end"
  merger.phase = merge_end & tx.record_count < TX_RECORDS
==>
begin
  tx.records[tx.record_count].number := merger.expected;
  tx.records[tx.record_count].finish := tx.write;
  tx.record_count := tx.record_count + 1;
  merger.expected := merger.expected + 1;
  merger.phase := merge_idle;
end;

-- transmit port, one committed line at a time

function line_stale(): boolean;
begin
  return !isundefined(transmit.last_line) & tx.records[0].number <= transmit.last_line;
end;

rule "output line without packets"
  !transmit.in_line & tx.record_count > 0 & tx.records[0].finish = 0
==>
begin
  if !line_stale() then
    transmit.last_line := tx.records[0].number;
  end;
  tx_pop_record();
end;

rule "stale line discarded"
  !transmit.in_line & tx.record_count > 0 & tx.records[0].finish > 0 & line_stale()
==>
begin
  assert reset_seen "stale line without a reset";
  cover "stale output line" true;
  for slot: tx_slot_t do
    if slot < tx.records[0].finish then
      if tx.memory[slot].last then
        assert tx.memory[slot].id = pending[0].id "stale line out of order";
        pending_pop();
      end;
    end;
  end;
  tx_shift(tx.records[0].finish);
  tx_pop_record();
end;

rule "output packet"
  tx.record_count > 0 & tx.records[0].finish > 0 & (transmit.in_line | !line_stale())
==>
var
  length: tx_offset_t;
  done: boolean;
begin
  assert pending_count > 0 "transmit port read a packet that was never committed";
  assert pending[0].number = tx.records[0].number "packet sent in the wrong line";
  if transmit.in_line then
    assert pending[0].link >= transmit.last_link "link order broken within a line";
  else
    if !isundefined(transmit.last_line) then
      assert tx.records[0].number > transmit.last_line "output lines out of order";
    end;
  end;
  length := 0;
  done := false;
  while !done do
    assert tx.memory[length].committed "transmit port read a speculative entry";
    assert tx.memory[length].link = pending[0].link & tx.memory[length].id = pending[0].id
      "packet differs from the committed order";
    done := tx.memory[length].last;
    length := length + 1;
  end;
  transmit.last_link := pending[0].link;
  pending_pop();
  tx_shift(length);
  if tx.records[0].finish = 0 then
    transmit.last_line := tx.records[0].number;
    transmit.in_line := false;
    undefine transmit.last_link;
    tx_pop_record();
  else
    transmit.in_line := true;
  end;
end;

-- core datapath reset while the link domain runs on

rule "core datapath reset"
  resets > 0
==>
begin
  for k: link_t do
    receive[k].packet_open := false;
    receive[k].no_room := false;
  end;
  clear_core();
  transmit.in_line := false;
  undefine transmit.last_link;
  resets := resets - 1;
  reset_seen := true;
end;

-- a finished run starts again, so that a stuck state is a real deadlock

function finished(): boolean;
begin
  return (forall k: link_t do
            (!receive[k].alive | receive[k].reference > LAST_LINE) &
            !receive[k].packet_open & deskew[k].record_count = 0
          end) &
         merger.phase = merge_idle & tx.record_count = 0;
end;

rule "run finished"
  finished()
==>
begin
  for k: link_t do
    if receive[k].alive then
      assert accounted[k] = receive[k].next_id "committed packet lost";
    end;
  end;
  assert pending_count = 0 "committed packet left in the transmit queue";
  cover "run finished" true;
  start_run();
end;
