-- ===========================================================================
-- messages.m  Messages between host, block and drive DMAs
-- ===========================================================================

const
  ENTRIES        : 3;
  TAGS           : 3;
  KEYS           : 2;
  SUBSECTORS     : 2;
  SLOTS          : 2;
  PARITY_SLOTS   : 2;
  VERDICT_PLACES : 4;

  -- Drive reads wait for earlier writes to their sector. Set to false
  -- only to show the update that is lost without that rule.
  DRIVE_ORDERING : true;

type
  Entry      : scalarset(ENTRIES);
  Tag        : scalarset(TAGS);
  Key        : 0..KEYS-1;
  Subsector  : 0..SUBSECTORS-1;
  Content    : array[Subsector] of boolean;

  EntryPhase : enum { ENTRY_FREE, ENTRY_HELD, ENTRY_STARTED };
  TagPhase   : enum { TAG_IDLE, TAG_ISSUED, TAG_ACCEPTED, TAG_STARTED };
  SectorKind : enum { KIND_DATA, KIND_PARITY };

  EntryState : record
    phase         : EntryPhase;
    tag           : Tag;
    sector        : Key;
    sub           : Subsector;
    waits         : array[Entry] of boolean;
    host_in       : boolean;
    data_in       : boolean;
    parity_in     : boolean;
    data_out      : boolean;
    delta         : boolean;
    expect_data   : Content;
    expect_parity : Content;
  end;

  TagState : record
    phase     : TagPhase;
    entry     : Entry;
    sector    : Key;
    older     : array[Tag] of boolean;
  end;

  VerdictMessage : record
    tag   : Tag;
    entry : Entry;
  end;

  DoneMessage : record
    tag   : Tag;
    entry : Entry;
  end;

  StartMessage : record
    valid : boolean;
    tag   : Tag;
    entry : Entry;
  end;

  EntryQueue : record
    items : array[0..SLOTS-1] of Entry;
    count : 0..SLOTS;
  end;

  TagQueue : record
    items : array[0..SLOTS-1] of Tag;
    count : 0..SLOTS;
  end;

  WriteRecord : record
    valid   : boolean;
    content : Content;
    blocks  : array[Entry] of boolean;
  end;

var
  -- drive contents and the reference applied in acceptance order
  row_of       : array[Key] of Key;
  media_data   : array[Key] of Content;
  media_parity : array[Key] of Content;
  ref_data     : array[Key] of Content;
  ref_parity   : array[Key] of Content;

  -- host
  host : array[Tag] of TagState;

  -- block
  entries       : array[Entry] of EntryState;
  sd_busy       : 0..SLOTS;
  parity_busy   : 0..PARITY_SLOTS;
  block_host    : EntryQueue;
  block_read    : EntryQueue;
  block_parity  : boolean;
  block_write   : EntryQueue;

  -- completion port queues
  verdicts      : array[0..VERDICT_PLACES-1] of VerdictMessage;
  verdict_count : 0..VERDICT_PLACES;
  dones         : array[0..ENTRIES-1] of DoneMessage;
  done_count    : 0..ENTRIES;
  start_message : StartMessage;

  -- DMAs, in the order of the start messages they saw
  host_dma      : TagQueue;
  read_dma      : TagQueue;
  read_parity   : boolean;
  writes        : array[SectorKind] of array[Key] of WriteRecord;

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

procedure clear_tags(var queue : TagQueue);
begin
  for i : 0..SLOTS-1 do
    undefine queue.items[i];
  end;
  queue.count := 0;
end;

procedure push_tag(var queue : TagQueue; tag : Tag);
begin
  assert queue.count < SLOTS "DMA queue overflow";
  queue.items[queue.count] := tag;
  queue.count := queue.count + 1;
end;

procedure pop_tag(var queue : TagQueue);
begin
  for i : 0..SLOTS-2 do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

function conflict(a : Key; b : Key) : boolean;
begin
  return a = b | row_of[a] = row_of[b];
end;

-- A drive read of a sector waits for every write to it emitted before the
-- reading entry's start message.
function read_allowed(entry : Entry; kind : SectorKind; key : Key) : boolean;
begin
  if !DRIVE_ORDERING then
    return true;
  end;
  return !(writes[kind][key].valid & writes[kind][key].blocks[entry]);
end;

procedure free_entry(entry : Entry);
begin
  entries[entry].phase := ENTRY_FREE;
  undefine entries[entry].tag;
  undefine entries[entry].sector;
  undefine entries[entry].sub;
  for other : Entry do
    undefine entries[entry].waits[other];
  end;
  undefine entries[entry].host_in;
  undefine entries[entry].data_in;
  undefine entries[entry].parity_in;
  undefine entries[entry].data_out;
  undefine entries[entry].delta;
  undefine entries[entry].expect_data;
  undefine entries[entry].expect_parity;
end;

procedure free_tag(tag : Tag);
begin
  host[tag].phase := TAG_IDLE;
  undefine host[tag].entry;
  undefine host[tag].sector;
  for other : Tag do
    undefine host[tag].older[other];
    if host[other].phase != TAG_IDLE & other != tag then
      host[other].older[tag] := false;
    end;
  end;
end;

procedure free_write(kind : SectorKind; key : Key);
begin
  writes[kind][key].valid := false;
  undefine writes[kind][key].content;
  for entry : Entry do
    undefine writes[kind][key].blocks[entry];
  end;
end;

-- A row that no entry holds and no held write touches must match the
-- reference. It is then set back to zero, with the reference, to keep
-- the number of states down.
procedure settle_rows();
var busy : boolean;
begin
  for row : Key do
    busy := false;
    for entry : Entry do
      if entries[entry].phase != ENTRY_FREE then
        if row_of[entries[entry].sector] = row then
          busy := true;
        end;
      end;
    end;
    if writes[KIND_PARITY][row].valid then
      busy := true;
    end;
    for sector : Key do
      if writes[KIND_DATA][sector].valid & row_of[sector] = row then
        busy := true;
      end;
    end;
    if !busy then
      if media_parity[row] != ref_parity[row] then
        error "parity sector differs from the reference";
      end;
      for sub : Subsector do
        media_parity[row][sub] := false;
        ref_parity[row][sub] := false;
      end;
      for sector : Key do
        if row_of[sector] = row then
          if media_data[sector] != ref_data[sector] then
            error "data sector differs from the reference";
          end;
          for sub : Subsector do
            media_data[sector][sub] := false;
            ref_data[sector][sub] := false;
          end;
        end;
      end;
    end;
  end;
end;

function idle() : boolean;
begin
  return (forall tag : Tag do host[tag].phase = TAG_IDLE end)
         & (forall kind : SectorKind do
              forall key : Key do !writes[kind][key].valid end
            end);
end;

function started_entries() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for entry : Entry do
    if entries[entry].phase = ENTRY_STARTED then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ---------------------------------------------------------------------------
-- Rule conditions
-- ---------------------------------------------------------------------------

function can_start(entry : Entry) : boolean;
begin
  return entries[entry].phase = ENTRY_HELD
         & (forall other : Entry do !entries[entry].waits[other] end)
         & sd_busy < SLOTS
         & !start_message.valid;
end;

function can_send_verdict() : boolean;
begin
  return verdict_count > 0;
end;

function can_send_done() : boolean;
begin
  return verdict_count = 0 & done_count > 0;
end;

function can_send_start() : boolean;
begin
  return verdict_count = 0 & done_count = 0 & start_message.valid;
end;

function can_send_host() : boolean;
begin
  return host_dma.count > 0;
end;

-- drd_tready is held low at a parity sector until a parity slot is free.
function can_read() : boolean;
var tag : Tag;
begin
  if read_dma.count = 0 then
    return false;
  end;
  tag := read_dma.items[0];
  if read_parity then
    return parity_busy < PARITY_SLOTS
           & read_allowed(host[tag].entry, KIND_PARITY, row_of[host[tag].sector]);
  end;
  return read_allowed(host[tag].entry, KIND_DATA, host[tag].sector);
end;

function can_write_data() : boolean;
var entry : Entry;
begin
  if block_write.count = 0 then
    return false;
  end;
  entry := block_write.items[0];
  return entries[entry].host_in
         & entries[entry].data_in
         & !entries[entry].data_out
         & !writes[KIND_DATA][entries[entry].sector].valid;
end;

function can_write_parity() : boolean;
var entry : Entry;
begin
  if block_write.count = 0 then
    return false;
  end;
  entry := block_write.items[0];
  return entries[entry].data_out
         & entries[entry].parity_in
         & !writes[KIND_PARITY][row_of[entries[entry].sector]].valid;
end;

function can_finish_write() : boolean;
begin
  return exists kind : SectorKind do
           exists key : Key do writes[kind][key].valid end
         end;
end;

-- ---------------------------------------------------------------------------
-- Initial state
-- ---------------------------------------------------------------------------

ruleset second_row : Key do
  startstate "reset"
  begin
    row_of[0] := 0;
    row_of[1] := second_row;
    for key : Key do
      for sub : Subsector do
        media_data[key][sub] := false;
        media_parity[key][sub] := false;
        ref_data[key][sub] := false;
        ref_parity[key][sub] := false;
      end;
    end;

    for tag : Tag do
      host[tag].phase := TAG_IDLE;
    end;
    for tag : Tag do
      free_tag(tag);
    end;
    for entry : Entry do
      free_entry(entry);
    end;

    sd_busy := 0;
    parity_busy := 0;
    clear_queue(block_host);
    clear_queue(block_read);
    clear_queue(block_write);
    undefine block_parity;

    for i : 0..VERDICT_PLACES-1 do
      undefine verdicts[i];
    end;
    verdict_count := 0;
    for i : 0..ENTRIES-1 do
      undefine dones[i];
    end;
    done_count := 0;
    start_message.valid := false;
    undefine start_message.tag;
    undefine start_message.entry;

    clear_tags(host_dma);
    clear_tags(read_dma);
    undefine read_parity;
    for kind : SectorKind do
      for key : Key do
        free_write(kind, key);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Command and verdict
-- ---------------------------------------------------------------------------

-- The table checks the keys and allocates at acceptance. The pipeline model
-- covers the cycles between, and the rejecting verdicts.
ruleset tag : Tag; entry : Entry; sector : Key; sub : Subsector do
  rule "command"
    host[tag].phase = TAG_IDLE
    & entries[entry].phase = ENTRY_FREE
    & verdict_count < VERDICT_PLACES
  ==>
  begin
    host[tag].phase := TAG_ISSUED;
    host[tag].sector := sector;
    for other : Tag do
      host[tag].older[other] :=
        other != tag
        & host[other].phase != TAG_IDLE
        & conflict(host[other].sector, sector);
    end;

    -- Every host write flips its sub-sector, so a lost one always shows.
    entries[entry].sub := sub;
    ref_data[sector][sub] := !ref_data[sector][sub];
    ref_parity[row_of[sector]][sub] := !ref_parity[row_of[sector]][sub];

    entries[entry].phase := ENTRY_HELD;
    entries[entry].tag := tag;
    entries[entry].sector := sector;
    entries[entry].expect_data := ref_data[sector];
    entries[entry].expect_parity := ref_parity[row_of[sector]];
    for other : Entry do
      entries[entry].waits[other] :=
        other != entry
        & entries[other].phase != ENTRY_FREE
        & conflict(entries[other].sector, sector);
    end;
    entries[entry].host_in := false;
    entries[entry].data_in := false;
    entries[entry].parity_in := false;
    entries[entry].data_out := false;

    verdicts[verdict_count].tag := tag;
    verdicts[verdict_count].entry := entry;
    verdict_count := verdict_count + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Dispatch
-- ---------------------------------------------------------------------------

ruleset entry : Entry do
  rule "start"
    can_start(entry)
  ==>
  begin
    entries[entry].phase := ENTRY_STARTED;
    sd_busy := sd_busy + 1;
    start_message.valid := true;
    start_message.tag := entries[entry].tag;
    start_message.entry := entry;
    push(block_host, entry);
    push(block_read, entry);
    if block_read.count = 1 then
      block_parity := false;
    end;
    push(block_write, entry);
  end;
end;

-- ---------------------------------------------------------------------------
-- Completion port
-- ---------------------------------------------------------------------------

rule "verdict to host"
  can_send_verdict()
==>
var message : VerdictMessage;
begin
  message := verdicts[0];
  for i : 0..VERDICT_PLACES-2 do
    verdicts[i] := verdicts[i + 1];
  end;
  verdict_count := verdict_count - 1;
  undefine verdicts[verdict_count];

  if host[message.tag].phase != TAG_ISSUED then
    error "verdict for a command that awaits none";
  end;
  host[message.tag].phase := TAG_ACCEPTED;
  host[message.tag].entry := message.entry;
end;

rule "done to host"
  can_send_done()
==>
var message : DoneMessage;
begin
  message := dones[0];
  for i : 0..ENTRIES-2 do
    dones[i] := dones[i + 1];
  end;
  done_count := done_count - 1;
  undefine dones[done_count];

  if host[message.tag].phase != TAG_STARTED | host[message.tag].entry != message.entry then
    error "done for a command that was not started";
  end;
  for other : Tag do
    if host[message.tag].older[other]
       & (host[other].phase = TAG_ACCEPTED | host[other].phase = TAG_STARTED)
       & conflict(host[other].sector, host[message.tag].sector) then
      error "conflicting updates complete out of acceptance order";
    end;
  end;
  free_tag(message.tag);
end;

-- The DMAs take their order from the start messages, and the write DMA marks
-- the writes it holds now as ones this entry's reads must wait for.
rule "start to host"
  can_send_start()
==>
var tag : Tag;
var entry : Entry;
begin
  tag := start_message.tag;
  entry := start_message.entry;
  start_message.valid := false;
  undefine start_message.tag;
  undefine start_message.entry;

  if host[tag].phase != TAG_ACCEPTED | host[tag].entry != entry then
    error "start for a command without an accepting verdict";
  end;
  host[tag].phase := TAG_STARTED;

  push_tag(host_dma, tag);
  push_tag(read_dma, tag);
  if read_dma.count = 1 then
    read_parity := false;
  end;
  if writes[KIND_DATA][host[tag].sector].valid then
    writes[KIND_DATA][host[tag].sector].blocks[entry] := true;
  end;
  if writes[KIND_PARITY][row_of[host[tag].sector]].valid then
    writes[KIND_PARITY][row_of[host[tag].sector]].blocks[entry] := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Host and drive read streams
-- ---------------------------------------------------------------------------

rule "host sector"
  can_send_host()
==>
var entry : Entry;
begin
  entry := host[host_dma.items[0]].entry;
  pop_tag(host_dma);
  if block_host.count = 0 then
    error "host sector while no entry awaits one";
  end;
  if block_host.items[0] != entry then
    error "host sector for an entry out of start order";
  end;
  pop(block_host);
  entries[entry].host_in := true;
end;

-- The merge is evaluated when the old sector arrives, because the host
-- data is known from acceptance. The write carries the checked result.
rule "drive read sector"
  can_read()
==>
var entry : Entry;
var sector : Key;
var row : Key;
var kind : SectorKind;
var merged : Content;
var parity : Content;
begin
  entry := host[read_dma.items[0]].entry;
  sector := host[read_dma.items[0]].sector;
  row := row_of[sector];
  if read_parity then
    kind := KIND_PARITY;
    pop_tag(read_dma);
    if read_dma.count > 0 then
      read_parity := false;
    else
      undefine read_parity;
    end;
    if writes[KIND_PARITY][row].valid then
      writes[KIND_PARITY][row].blocks[entry] := false;
    end;
  else
    kind := KIND_DATA;
    read_parity := true;
    if writes[KIND_DATA][sector].valid then
      writes[KIND_DATA][sector].blocks[entry] := false;
    end;
  end;

  if block_read.count = 0 then
    error "drive read sector while no entry awaits one";
  end;
  if block_read.items[0] != entry then
    error "drive read sector for an entry out of start order";
  end;
  if (kind = KIND_PARITY) != block_parity then
    error "drive read sector of the wrong kind";
  end;

  if kind = KIND_DATA then
    merged := media_data[sector];
    merged[entries[entry].sub] := entries[entry].expect_data[entries[entry].sub];
    if merged != entries[entry].expect_data then
      error "new data sector lost an earlier update";
    end;
    entries[entry].delta := merged[entries[entry].sub] != media_data[sector][entries[entry].sub];
    entries[entry].data_in := true;
    block_parity := true;
  else
    parity := media_parity[row];
    parity[entries[entry].sub] := parity[entries[entry].sub] != entries[entry].delta;
    if parity != entries[entry].expect_parity then
      error "new parity sector lost an earlier update";
    end;
    undefine entries[entry].delta;
    parity_busy := parity_busy + 1;
    entries[entry].parity_in := true;
    pop(block_read);
    if block_read.count > 0 then
      block_parity := false;
    else
      undefine block_parity;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Drive write stream and release
-- ---------------------------------------------------------------------------

rule "new data sector"
  can_write_data()
==>
var entry : Entry;
var sector : Key;
begin
  entry := block_write.items[0];
  sector := entries[entry].sector;
  writes[KIND_DATA][sector].valid := true;
  writes[KIND_DATA][sector].content := entries[entry].expect_data;
  for other : Entry do
    writes[KIND_DATA][sector].blocks[other] := false;
  end;
  entries[entry].data_out := true;
  undefine entries[entry].expect_data;
end;

rule "new parity sector and release"
  can_write_parity()
==>
var entry : Entry;
var row : Key;
begin
  entry := block_write.items[0];
  row := row_of[entries[entry].sector];
  writes[KIND_PARITY][row].valid := true;
  writes[KIND_PARITY][row].content := entries[entry].expect_parity;
  for other : Entry do
    writes[KIND_PARITY][row].blocks[other] := false;
  end;

  -- release
  for other : Entry do
    if entries[other].phase != ENTRY_FREE & other != entry then
      if host[entries[entry].tag].older[entries[other].tag] then
        error "release ahead of an older conflicting entry";
      end;
      entries[other].waits[entry] := false;
    end;
  end;
  assert done_count < ENTRIES "done queue overflow";
  dones[done_count].tag := entries[entry].tag;
  dones[done_count].entry := entry;
  done_count := done_count + 1;
  pop(block_write);
  sd_busy := sd_busy - 1;
  parity_busy := parity_busy - 1;
  free_entry(entry);
end;

-- The write DMA may finish held writes in any order. It holds one write per
-- sector, and a second one waits on the drive write stream.
ruleset kind : SectorKind; key : Key do
  rule "drive write done"
    writes[kind][key].valid
  ==>
  begin
    if kind = KIND_DATA then
      media_data[key] := writes[kind][key].content;
    else
      media_parity[key] := writes[kind][key].content;
    end;
    free_write(kind, key);
    settle_rows();
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ownership"
  forall a : Entry do
    forall b : Entry do
      (a != b
       & entries[a].phase = ENTRY_STARTED
       & entries[b].phase = ENTRY_STARTED)
      -> !conflict(entries[a].sector, entries[b].sector)
    end
  end;

invariant "parity equals XOR of data when idle"
  idle()
  -> forall row : Key do
       forall sub : Subsector do
         media_parity[row][sub]
         = ((row_of[0] = row & media_data[0][sub])
            != (row_of[1] = row & media_data[1][sub]))
       end
     end;

-- Every rule but "command" moves a message, an entry or a write one step
-- along a finite sequence, so with no new command every path ends. A state
-- that is not idle must therefore leave a rule other than "command" enabled.
invariant "no deadlock"
  idle()
  | (exists entry : Entry do can_start(entry) end)
  | can_send_verdict() | can_send_done() | can_send_start()
  | can_send_host() | can_read()
  | can_write_data() | can_write_parity()
  | can_finish_write();

invariant "done messages wait for at most one entry per S and D slot"
  done_count <= SLOTS;

invariant "slot counts"
  sd_busy = started_entries() & parity_busy <= sd_busy;

-- Under the ordering rule a drive write never waits for an older one to the
-- same sector, so the write DMA needs no order of its own.
invariant "one held write per sector"
  DRIVE_ORDERING
  -> (block_write.count > 0
      & entries[block_write.items[0]].host_in
      & entries[block_write.items[0]].data_in
      & !entries[block_write.items[0]].data_out
      -> !writes[KIND_DATA][entries[block_write.items[0]].sector].valid)
     & (block_write.count > 0
        & entries[block_write.items[0]].data_out
        & entries[block_write.items[0]].parity_in
        -> !writes[KIND_PARITY][row_of[entries[block_write.items[0]].sector]].valid);

cover "two independent entries started"
  started_entries() = 2;

cover "read waits for a held write"
  read_dma.count > 0 & !can_read() & parity_busy < PARITY_SLOTS;

cover "verdict of a reused entry waits ahead of its last done"
  exists i : 0..VERDICT_PLACES-1 do
    exists j : 0..ENTRIES-1 do
      i < verdict_count & j < done_count & verdicts[i].entry = dones[j].entry
    end
  end;
