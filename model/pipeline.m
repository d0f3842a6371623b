-- ===========================================================================
-- pipeline.m  Hazard table and dispatch pipeline, cycle by cycle
-- ===========================================================================

const
  ENTRIES        : 3;
  SLOTS          : 2;
  PARITY_SLOTS   : 2;
  Q_SLOT         : 1;
  VERDICT_PLACES : 4;
  -- false leaves the base revision's commands alone
  RAID6_OFFERS   : true;
  -- Neighbours that break the stream obligation of the interface: true
  -- holds host beats, or drive write beats, while a drive read beat is
  -- offered.
  HOST_WAITS_FOR_READ  : false;
  WRITE_WAITS_FOR_READ : false;

type
  Entry      : 0..ENTRIES-1;
  Key        : 0..1;
  ParitySlot : 0..PARITY_SLOTS-1;

  -- Commands offered on the port. The key pairs give a sector hit, a row
  -- hit without a sector hit, and an independent command. The RAID-6
  -- command of the final revision hits the first pair by sector and the
  -- third by row.
  Offer : enum { OFFER_NONE, OFFER_SECTOR0_ROW0, OFFER_SECTOR1_ROW0,
                 OFFER_SECTOR1_ROW1, OFFER_MALFORMED, OFFER_RAID6_SECTOR0_ROW1 };

  MessageKind : enum { MESSAGE_VERDICT, MESSAGE_DONE, MESSAGE_START };

  -- next sector of the drive read stream's head entry
  ReadPhase : enum { PHASE_DATA, PHASE_PARITY, PHASE_Q };

  EntryState : record
    valid      : boolean;
    sector     : Key;
    row        : Key;
    raid6      : boolean;
    started    : boolean;
    waits      : array[Entry] of boolean;
    announced  : boolean;
    host_in    : boolean;
    data_in    : boolean;
    parity_in  : boolean;
    q_in       : boolean;
    data_out   : boolean;
    parity_out : boolean;
    -- slot of the old parity sector while it is held
    parity_slot : ParitySlot;
    -- checks only
    before       : array[Entry] of boolean;
    verdict_sent : boolean;
    passed       : 0..ENTRIES;
  end;

  Intake : record
    valid     : boolean;
    malformed : boolean;
    sector    : Key;
    row       : Key;
    raid6     : boolean;
  end;

  Lookup : record
    valid  : boolean;
    reject : boolean;
    entry  : Entry;
    match  : array[Entry] of boolean;
  end;

  Release : record
    valid : boolean;
    entry : Entry;
  end;

  Verdict : record
    reject : boolean;
    entry  : Entry;
  end;

  Message : record
    valid  : boolean;
    kind   : MessageKind;
    reject : boolean;
    entry  : Entry;
  end;

  EntryQueue : record
    items : array[0..SLOTS-1] of Entry;
    count : 0..SLOTS;
  end;

var
  -- command intake and table
  cmd_ready     : boolean;
  intake        : Intake;
  lookup        : Lookup;
  released_last : Release;
  release_next  : Release;
  table         : array[Entry] of EntryState;

  -- dispatch
  pointer      : Entry;
  started_last : boolean;
  slot_free    : boolean;
  start_free   : boolean;

  -- buffer manager
  sd_busy     : 0..SLOTS;
  host_order  : EntryQueue;
  read_order  : EntryQueue;
  read_phase  : ReadPhase;
  write_order : EntryQueue;

  -- completion arbiter
  verdicts      : array[0..VERDICT_PLACES-1] of Verdict;
  verdict_count : 0..VERDICT_PLACES;
  done_count    : 0..ENTRIES;
  start_wait    : Release;
  output        : Message;

  -- checks only
  release_after_lookup : boolean;

-- ---------------------------------------------------------------------------
-- Queues and common functions
-- ---------------------------------------------------------------------------

procedure clear_queue(var queue : EntryQueue);
begin
  for i : 0..SLOTS-1 do
    undefine queue.items[i];
  end;
  queue.count := 0;
end;

procedure push(var queue : EntryQueue; entry : Entry);
begin
  assert queue.count < SLOTS "stream order queue overflow";
  queue.items[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : EntryQueue);
begin
  for i : 0..SLOTS-2 do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

procedure clear_entry(entry : Entry);
begin
  table[entry].valid := false;
  undefine table[entry].sector;
  undefine table[entry].row;
  undefine table[entry].raid6;
  undefine table[entry].started;
  for other : Entry do
    undefine table[entry].waits[other];
    undefine table[entry].before[other];
  end;
  undefine table[entry].announced;
  undefine table[entry].host_in;
  undefine table[entry].data_in;
  undefine table[entry].parity_in;
  undefine table[entry].q_in;
  undefine table[entry].data_out;
  undefine table[entry].parity_out;
  undefine table[entry].parity_slot;
  undefine table[entry].verdict_sent;
  undefine table[entry].passed;
end;

function conflict(a : Entry; b : Entry) : boolean;
begin
  return table[a].sector = table[b].sector | table[a].row = table[b].row;
end;

-- The row is written in the cycle after the lookup.
function written(entry : Entry) : boolean;
begin
  return table[entry].valid
         & !(lookup.valid & !lookup.reject & lookup.entry = entry);
end;

function ready(entry : Entry) : boolean;
begin
  return written(entry)
         & !table[entry].started
         & forall other : Entry do !table[entry].waits[other] end;
end;

-- Parity slots held: an old parity sector until its new parity sector
-- has left (RAID-6) or its entry is released (RAID-5), and an old Q sector
-- until its entry is released. Old Q always uses the Q slot.
function parity_slot_holders(slot : ParitySlot) : 0..ENTRIES * 2;
var count : 0..ENTRIES * 2;
begin
  count := 0;
  for entry : Entry do
    if table[entry].valid then
      if table[entry].started then
        if table[entry].parity_in & !table[entry].parity_out then
          if table[entry].parity_slot = slot then
            count := count + 1;
          end;
        end;
        if table[entry].q_in & slot = Q_SLOT then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function parity_slot_busy(slot : ParitySlot) : boolean;
begin
  return parity_slot_holders(slot) > 0;
end;

function parity_slots_busy() : 0..PARITY_SLOTS;
var count : 0..PARITY_SLOTS;
begin
  count := 0;
  for slot : ParitySlot do
    if parity_slot_busy(slot) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- An old parity sector binds the lowest free slot.
function free_parity_slot() : ParitySlot;
begin
  for slot : ParitySlot do
    if !parity_slot_busy(slot) then
      return slot;
    end;
  end;
  error "no free parity slot";
end;

-- The drive read DMA has a beat to offer once the head entry's start
-- message has been sent.
function read_offered() : boolean;
begin
  return read_order.count > 0 & table[read_order.items[0]].announced;
end;

function host_can() : boolean;
begin
  return host_order.count > 0 & table[host_order.items[0]].announced
         & !(HOST_WAITS_FOR_READ & read_offered());
end;

-- drd_tready is held low at a parity sector until a parity slot is free,
-- and at a Q sector until the Q slot is free.
function read_can() : boolean;
begin
  if !read_offered() then
    return false;
  end;
  switch read_phase
    case PHASE_DATA:
      return true;
    case PHASE_PARITY:
      return parity_slots_busy() < PARITY_SLOTS;
    case PHASE_Q:
      return !parity_slot_busy(Q_SLOT);
  end;
end;

function write_can() : boolean;
var head : Entry;
begin
  if write_order.count = 0 then
    return false;
  end;
  if WRITE_WAITS_FOR_READ & read_offered() then
    return false;
  end;
  head := write_order.items[0];
  if table[head].parity_out then
    return table[head].q_in;
  end;
  if table[head].data_out then
    return table[head].parity_in;
  end;
  return table[head].host_in & table[head].data_in;
end;

-- After an entry leaves the drive read stream, the next one starts with
-- its data sector.
procedure next_read_entry();
begin
  pop(read_order);
  if read_order.count > 0 then
    read_phase := PHASE_DATA;
  else
    undefine read_phase;
  end;
end;

function raid6_held() : boolean;
begin
  return exists entry : Entry do table[entry].valid & table[entry].raid6 end;
end;

function free_count() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for entry : Entry do
    if !table[entry].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The four places of the verdict queue include the output register.
function verdicts_waiting() : 0..VERDICT_PLACES + 1;
begin
  if output.valid & output.kind = MESSAGE_VERDICT then
    return verdict_count + 1;
  end;
  return verdict_count;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

procedure clock(offer : Offer; cpl_ready : boolean;
                host_go : boolean; read_go : boolean; write_go : boolean);
var release_now   : boolean;
var release_entry : Entry;
var write_head    : Entry;
var data_out_now  : boolean;
var parity_out_now : boolean;
var q_out_now     : boolean;
var last_out_now  : boolean;
var allocate      : boolean;
var new_entry     : Entry;
var match         : array[Entry] of boolean;
var start_now     : boolean;
var start_entry   : Entry;
var candidate     : Entry;
var sent          : boolean;
var load          : boolean;
var load_message  : Message;
var verdict_taken : boolean;
var verdict_pop   : boolean;
var old_sd_busy   : 0..SLOTS;
var old_start     : boolean;
var pipeline      : 0..2;
begin
  -- The release takes effect one edge after the last beat of the entry's
  -- last output sector, new parity (RAID-5) or new Q (RAID-6).
  release_now := release_next.valid;
  if release_now then
    release_entry := release_next.entry;
  else
    undefine release_entry;
  end;

  -- drive write stream
  data_out_now := false;
  parity_out_now := false;
  q_out_now := false;
  undefine write_head;
  if write_go then
    write_head := write_order.items[0];
    if table[write_head].parity_out then
      q_out_now := true;
    elsif table[write_head].data_out then
      parity_out_now := true;
    else
      data_out_now := true;
    end;
  end;

  -- lookup of the intake register, lowest free entry
  allocate := false;
  undefine new_entry;
  if intake.valid & !intake.malformed then
    for entry : Entry do
      match[entry] := table[entry].valid
                      & (table[entry].sector = intake.sector | table[entry].row = intake.row);
    end;
    for entry : Entry do
      if !allocate & !table[entry].valid then
        allocate := true;
        new_entry := entry;
      end;
    end;
    assert allocate "accepted command finds no free entry";
  end;

  -- round-robin pick
  start_now := false;
  undefine start_entry;
  if slot_free & start_free & !started_last then
    for step : 1..ENTRIES do
      candidate := (pointer + step) % ENTRIES;
      if !start_now & ready(candidate) then
        start_now := true;
        start_entry := candidate;
      end;
    end;
  end;

  -- completion port
  sent := output.valid & cpl_ready;
  if sent then
    if output.kind = MESSAGE_VERDICT & !output.reject then
      table[output.entry].verdict_sent := true;
    end;
    if output.kind = MESSAGE_START then
      assert table[output.entry].verdict_sent "start message before its verdict";
      table[output.entry].announced := true;
    end;
  end;

  -- output register by priority
  load := !output.valid | sent;
  verdict_taken := false;
  verdict_pop := false;
  undefine load_message;
  if load then
    load_message.valid := true;
    if verdict_count > 0 then
      load_message.kind := MESSAGE_VERDICT;
      load_message.reject := verdicts[0].reject;
      if !verdicts[0].reject then
        load_message.entry := verdicts[0].entry;
      end;
      verdict_pop := true;
    elsif lookup.valid then
      load_message.kind := MESSAGE_VERDICT;
      load_message.reject := lookup.reject;
      if !lookup.reject then
        load_message.entry := lookup.entry;
      end;
      verdict_taken := true;
    elsif done_count > 0 then
      load_message.kind := MESSAGE_DONE;
      done_count := done_count - 1;
    elsif start_wait.valid then
      load_message.kind := MESSAGE_START;
      load_message.entry := start_wait.entry;
      start_wait.valid := false;
      undefine start_wait.entry;
    else
      load_message.valid := false;
    end;
    output := load_message;
  end;

  if verdict_pop then
    for i : 0..VERDICT_PLACES-2 do
      verdicts[i] := verdicts[i + 1];
    end;
    verdict_count := verdict_count - 1;
    undefine verdicts[verdict_count];
  end;

  -- verdict of the lookup register enters the queue
  if lookup.valid & !verdict_taken then
    assert verdict_count < VERDICT_PLACES "verdict queue overflow";
    verdicts[verdict_count].reject := lookup.reject;
    if !lookup.reject then
      verdicts[verdict_count].entry := lookup.entry;
    end;
    verdict_count := verdict_count + 1;
  end;

  -- Matrix row of the entry looked up last cycle, masked by both releases.
  -- The row write takes priority over this cycle's column clear.
  if lookup.valid & !lookup.reject then
    for other : Entry do
      table[lookup.entry].waits[other] :=
        lookup.match[other]
        & !(released_last.valid & released_last.entry = other)
        & !(release_now & release_entry = other);
    end;
  end;

  -- round-robin bound
  if start_now then
    for entry : Entry do
      if entry != start_entry & ready(entry) then
        assert table[entry].passed < ENTRIES - 1 "ready entry passed over too often";
        table[entry].passed := table[entry].passed + 1;
      end;
    end;
  end;

  -- release
  old_sd_busy := sd_busy;
  release_after_lookup := release_now & lookup.valid & !lookup.reject;
  if release_after_lookup then
    release_after_lookup := lookup.match[release_entry];
  end;
  if release_now then
    for other : Entry do
      if table[other].valid & other != release_entry then
        if table[release_entry].before[other] & conflict(release_entry, other) then
          error "release ahead of an older conflicting entry";
        end;
        if !(lookup.valid & !lookup.reject & lookup.entry = other) then
          table[other].waits[release_entry] := false;
        end;
        table[other].before[release_entry] := false;
      end;
    end;
    assert done_count < ENTRIES "done queue overflow";
    done_count := done_count + 1;
    sd_busy := sd_busy - 1;
    clear_entry(release_entry);
  end;

  -- allocation
  if allocate then
    assert !table[new_entry].valid "allocation of a held entry";
    table[new_entry].valid := true;
    table[new_entry].sector := intake.sector;
    table[new_entry].row := intake.row;
    table[new_entry].raid6 := intake.raid6;
    table[new_entry].started := false;
    table[new_entry].verdict_sent := false;
    table[new_entry].passed := 0;
    for other : Entry do
      table[new_entry].before[other] := table[other].valid & other != new_entry;
    end;
  end;

  -- lookup register
  if intake.valid then
    lookup.valid := true;
    lookup.reject := intake.malformed;
    if allocate then
      lookup.entry := new_entry;
      lookup.match := match;
    else
      undefine lookup.entry;
      undefine lookup.match;
    end;
  else
    lookup.valid := false;
    undefine lookup.reject;
    undefine lookup.entry;
    undefine lookup.match;
  end;
  released_last.valid := release_now;
  if release_now then
    released_last.entry := release_entry;
  else
    undefine released_last.entry;
  end;

  -- start
  old_start := start_wait.valid | (output.valid & output.kind = MESSAGE_START);
  if start_now then
    for other : Entry do
      if table[start_entry].before[other] & conflict(start_entry, other) then
        error "start ahead of an older conflicting entry";
      end;
    end;
    assert sd_busy < SLOTS "start without a free S and D slot";
    assert !start_wait.valid "start message overwritten";
    sd_busy := sd_busy + 1;
    table[start_entry].started := true;
    table[start_entry].announced := false;
    table[start_entry].host_in := false;
    table[start_entry].data_in := false;
    table[start_entry].parity_in := false;
    table[start_entry].q_in := false;
    table[start_entry].data_out := false;
    table[start_entry].parity_out := false;
    undefine table[start_entry].passed;
    start_wait.valid := true;
    start_wait.entry := start_entry;
    pointer := start_entry;
    push(host_order, start_entry);
    push(read_order, start_entry);
    if read_order.count = 1 then
      read_phase := PHASE_DATA;
    end;
    push(write_order, start_entry);
  end;
  started_last := start_now;

  -- host and drive read streams
  if host_go then
    table[host_order.items[0]].host_in := true;
    pop(host_order);
  end;
  if read_go then
    switch read_phase
      case PHASE_DATA:
        table[read_order.items[0]].data_in := true;
        read_phase := PHASE_PARITY;
      case PHASE_PARITY:
        table[read_order.items[0]].parity_slot := free_parity_slot();
        table[read_order.items[0]].parity_in := true;
        if table[read_order.items[0]].raid6 then
          read_phase := PHASE_Q;
        else
          next_read_entry();
        end;
      case PHASE_Q:
        assert !parity_slot_busy(Q_SLOT) "old Q sector without its slot";
        table[read_order.items[0]].q_in := true;
        next_read_entry();
    end;
  end;

  -- A RAID-6 entry frees its parity slot once its new parity sector has
  -- left, and its Q slot at the release.
  last_out_now := q_out_now;
  if data_out_now then
    table[write_head].data_out := true;
  end;
  if parity_out_now then
    if table[write_head].raid6 then
      table[write_head].parity_out := true;
      undefine table[write_head].parity_slot;
    else
      last_out_now := true;
    end;
  end;
  if last_out_now then
    assert !release_next.valid | release_now "release overrun";
    release_next.valid := true;
    release_next.entry := write_head;
    pop(write_order);
  elsif release_now then
    release_next.valid := false;
    undefine release_next.entry;
  end;

  -- dispatch flags reflect the state before this edge
  slot_free := old_sd_busy < SLOTS;
  start_free := !old_start;

  -- credits for cmd_ready
  pipeline := 0;
  if offer != OFFER_NONE then
    pipeline := pipeline + 1;
  end;
  if lookup.valid then
    pipeline := pipeline + 1;
  end;
  if offer != OFFER_NONE then
    cmd_ready := free_count() >= 2 & verdicts_waiting() + pipeline + 1 <= VERDICT_PLACES;
  else
    cmd_ready := free_count() >= 1 & verdicts_waiting() + pipeline + 1 <= VERDICT_PLACES;
  end;

  -- command register
  intake.valid := offer != OFFER_NONE;
  switch offer
    case OFFER_NONE:
      undefine intake.malformed;
      undefine intake.sector;
      undefine intake.row;
      undefine intake.raid6;
    case OFFER_MALFORMED:
      intake.malformed := true;
      undefine intake.sector;
      undefine intake.row;
      undefine intake.raid6;
    case OFFER_SECTOR0_ROW0:
      intake.malformed := false;
      intake.sector := 0;
      intake.row := 0;
      intake.raid6 := false;
    case OFFER_SECTOR1_ROW0:
      intake.malformed := false;
      intake.sector := 1;
      intake.row := 0;
      intake.raid6 := false;
    case OFFER_SECTOR1_ROW1:
      intake.malformed := false;
      intake.sector := 1;
      intake.row := 1;
      intake.raid6 := false;
    case OFFER_RAID6_SECTOR0_ROW1:
      intake.malformed := false;
      intake.sector := 0;
      intake.row := 1;
      intake.raid6 := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Initial state, the first cycle after reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  cmd_ready := false;
  intake.valid := false;
  undefine intake.malformed;
  undefine intake.sector;
  undefine intake.row;
  undefine intake.raid6;
  lookup.valid := false;
  undefine lookup.reject;
  undefine lookup.entry;
  undefine lookup.match;
  released_last.valid := false;
  undefine released_last.entry;
  release_next.valid := false;
  undefine release_next.entry;
  for entry : Entry do
    clear_entry(entry);
  end;

  pointer := ENTRIES - 1;
  started_last := false;
  slot_free := true;
  start_free := true;

  sd_busy := 0;
  clear_queue(host_order);
  clear_queue(read_order);
  clear_queue(write_order);
  undefine read_phase;

  for i : 0..VERDICT_PLACES-1 do
    undefine verdicts[i];
  end;
  verdict_count := 0;
  done_count := 0;
  start_wait.valid := false;
  undefine start_wait.entry;
  release_after_lookup := false;
  output.valid := false;
  undefine output.kind;
  undefine output.reject;
  undefine output.entry;
end;

-- ---------------------------------------------------------------------------
-- Inputs of a cycle
-- ---------------------------------------------------------------------------

ruleset offer : Offer; cpl_ready : boolean; host_go : boolean; read_go : boolean; write_go : boolean do
  rule "cycle"
    (offer = OFFER_NONE | cmd_ready)
    & (RAID6_OFFERS | offer != OFFER_RAID6_SECTOR0_ROW1)
    & (cpl_ready -> output.valid)
    & (host_go -> host_can())
    & (read_go -> read_can())
    & (write_go -> write_can())
  ==>
  begin
    clock(offer, cpl_ready, host_go, read_go, write_go);
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ownership"
  forall a : Entry do
    forall b : Entry do
      (a != b & table[a].valid & table[b].valid & table[a].started & table[b].started)
      -> !conflict(a, b)
    end
  end;

-- A written row holds exactly the older conflicting entries still held.
invariant "no stale or missing dependency"
  forall a : Entry do
    written(a)
    -> forall b : Entry do
         table[a].waits[b] = (table[a].before[b] & table[b].valid & conflict(a, b))
       end
  end;

invariant "at most one start message waits"
  !(start_wait.valid & output.valid & output.kind = MESSAGE_START);

-- Without a RAID-6 entry the parity-slot stall cannot occur.
invariant "parity slots follow S and D slots"
  !raid6_held() -> parity_slots_busy() <= sd_busy;

invariant "a parity slot holds one sector at most"
  forall slot : ParitySlot do
    parity_slot_holders(slot) <= 1
  end;

-- The RAID-6 covers count as hit in the base revision, which never reaches
-- them, and in the copies whose neighbours break the stream obligation,
-- which deadlock before reaching some of them.
function raid6_covered() : boolean;
begin
  return !RAID6_OFFERS | HOST_WAITS_FOR_READ | WRITE_WAITS_FOR_READ;
end;

cover "a RAID-6 entry holds both parity slots"
  raid6_covered()
  | exists entry : Entry do
      table[entry].valid & table[entry].raid6 & table[entry].started
      & table[entry].q_in & !table[entry].parity_out
    end;

cover "a parity sector waits for a parity slot"
  raid6_covered()
  | (read_offered() & read_phase = PHASE_PARITY
     & parity_slots_busy() = PARITY_SLOTS);

cover "an old Q sector waits for the Q slot while the other slot is free"
  raid6_covered()
  | (read_offered() & read_phase = PHASE_Q
     & parity_slot_busy(Q_SLOT) & parity_slots_busy() < PARITY_SLOTS);

cover "a RAID-6 old parity sector in the Q slot"
  raid6_covered()
  | exists entry : Entry do
      table[entry].valid & table[entry].raid6 & table[entry].started
      & table[entry].parity_in & !table[entry].parity_out
      & table[entry].parity_slot = Q_SLOT
    end;

cover "RAID-5 and RAID-6 entries started together"
  raid6_covered()
  | exists a : Entry do
      exists b : Entry do
        table[a].valid & table[b].valid & table[a].started & table[b].started
        & table[a].raid6 & !table[b].raid6
      end
    end;

cover "release in the lookup cycle of a matching command"
  released_last.valid & lookup.valid & !lookup.reject
  & lookup.match[released_last.entry];

cover "release in the cycle after the lookup of a matching command"
  release_after_lookup;

cover "four verdicts wait"
  verdicts_waiting() = VERDICT_PLACES;

invariant "at most four verdicts wait"
  verdicts_waiting() <= VERDICT_PLACES;

invariant "done messages wait for at most one entry per S and D slot"
  done_count <= SLOTS;

cover "table full"
  free_count() = 0;

liveness "every command is released"
  (forall entry : Entry do !table[entry].valid end)
  & !intake.valid & !lookup.valid
  & verdict_count = 0 & done_count = 0 & !release_next.valid
  & !output.valid & !start_wait.valid;
