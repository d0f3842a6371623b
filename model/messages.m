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
  WRITE_PLACES   : 4;

  -- Set to false to show what the drive DMAs must keep.
  DRIVE_ORDERING : true;

type
  Entry      : scalarset(ENTRIES);
  Tag        : scalarset(TAGS);
  WritePlace : scalarset(WRITE_PLACES);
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
    mask          : Content;
    waits         : array[Entry] of boolean;
    host_in       : boolean;
    data_in       : boolean;
    parity_in     : boolean;
    data_out      : boolean;
    staged        : Content;
    old_data      : Content;
    old_parity    : Content;
    expect_data   : Content;
    expect_parity : Content;
  end;

  TagState : record
    phase     : TagPhase;
    malformed : boolean;
    entry     : Entry;
    sector    : Key;
    older     : array[Tag] of boolean;
  end;

  VerdictMessage : record
    tag    : Tag;
    reject : boolean;
    entry  : Entry;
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

  WriteRecord : record
    valid   : boolean;
    kind    : SectorKind;
    key     : Key;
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
  host_dma      : EntryQueue;
  read_dma      : EntryQueue;
  read_parity   : boolean;
  writes        : array[WritePlace] of WriteRecord;

-- ---------------------------------------------------------------------------
-- Helpers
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

function conflict(a : Key; b : Key) : boolean;
begin
  return a = b | row_of[a] = row_of[b];
end;

function write_room() : boolean;
begin
  return exists w : WritePlace do !writes[w].valid end;
end;

-- A drive read of a sector waits for every write to it emitted before the
-- reading entry's start message.
function read_allowed(entry : Entry; kind : SectorKind; key : Key) : boolean;
begin
  if !DRIVE_ORDERING then
    return true;
  end;
  return forall w : WritePlace do
    !(writes[w].valid & writes[w].kind = kind & writes[w].key = key & writes[w].blocks[entry])
  end;
end;

procedure free_entry(entry : Entry);
begin
  entries[entry].phase := ENTRY_FREE;
  undefine entries[entry].tag;
  undefine entries[entry].sector;
  undefine entries[entry].mask;
  for other : Entry do
    undefine entries[entry].waits[other];
  end;
  undefine entries[entry].host_in;
  undefine entries[entry].data_in;
  undefine entries[entry].parity_in;
  undefine entries[entry].data_out;
  undefine entries[entry].staged;
  undefine entries[entry].old_data;
  undefine entries[entry].old_parity;
  undefine entries[entry].expect_data;
  undefine entries[entry].expect_parity;
end;

procedure free_tag(tag : Tag);
begin
  host[tag].phase := TAG_IDLE;
  undefine host[tag].malformed;
  undefine host[tag].entry;
  undefine host[tag].sector;
  for other : Tag do
    undefine host[tag].older[other];
    if host[other].phase != TAG_IDLE & other != tag then
      host[other].older[tag] := false;
    end;
  end;
end;

procedure free_write(place : WritePlace);
begin
  writes[place].valid := false;
  undefine writes[place].kind;
  undefine writes[place].key;
  undefine writes[place].content;
  for entry : Entry do
    undefine writes[place].blocks[entry];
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
    for place : WritePlace do
      if writes[place].valid then
        if (writes[place].kind = KIND_DATA & row_of[writes[place].key] = row)
           | (writes[place].kind = KIND_PARITY & writes[place].key = row) then
          busy := true;
        end;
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

procedure push_verdict(tag : Tag; reject : boolean; entry : Entry);
begin
  assert verdict_count < VERDICT_PLACES "verdict queue overflow";
  verdicts[verdict_count].tag := tag;
  verdicts[verdict_count].reject := reject;
  if !reject then
    verdicts[verdict_count].entry := entry;
  end;
  verdict_count := verdict_count + 1;
end;

procedure issue(tag : Tag);
begin
  for other : Tag do
    if other != tag then
      host[tag].older[other] := host[other].phase != TAG_IDLE;
    else
      host[tag].older[other] := false;
    end;
  end;
  host[tag].phase := TAG_ISSUED;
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

    clear_queue(host_dma);
    clear_queue(read_dma);
    undefine read_parity;
    for place : WritePlace do
      free_write(place);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Command and verdict
-- ---------------------------------------------------------------------------

-- The table checks the keys and allocates at acceptance. The pipeline model
-- covers the cycles between.
ruleset tag : Tag; entry : Entry; sector : Key; first : Subsector; last : Subsector do
  rule "command"
    host[tag].phase = TAG_IDLE
    & first <= last
    & entries[entry].phase = ENTRY_FREE
    & verdict_count < VERDICT_PLACES
  ==>
  begin
    issue(tag);
    host[tag].malformed := false;
    host[tag].sector := sector;

    -- Every host write flips its sub-sectors, so a lost one always shows.
    for sub : Subsector do
      entries[entry].mask[sub] := sub >= first & sub <= last;
      if entries[entry].mask[sub] then
        ref_data[sector][sub] := !ref_data[sector][sub];
        ref_parity[row_of[sector]][sub] := !ref_parity[row_of[sector]][sub];
      end;
    end;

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

    push_verdict(tag, false, entry);
  end;
end;

ruleset tag : Tag do
  rule "malformed command"
    host[tag].phase = TAG_IDLE
    & verdict_count < VERDICT_PLACES
  ==>
  var unused : Entry;
  begin
    issue(tag);
    host[tag].malformed := true;
    undefine unused;
    push_verdict(tag, true, unused);
  end;
end;

-- ---------------------------------------------------------------------------
-- Dispatch
-- ---------------------------------------------------------------------------

ruleset entry : Entry do
  rule "start"
    entries[entry].phase = ENTRY_HELD
    & (forall other : Entry do !entries[entry].waits[other] end)
    & sd_busy < SLOTS
    & !start_message.valid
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
  verdict_count > 0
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
  if message.reject != host[message.tag].malformed then
    error "verdict disagrees with the command";
  end;
  if message.reject then
    free_tag(message.tag);
  else
    host[message.tag].phase := TAG_ACCEPTED;
    host[message.tag].entry := message.entry;
  end;
end;

rule "done to host"
  verdict_count = 0
  & done_count > 0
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
  verdict_count = 0
  & done_count = 0
  & start_message.valid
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

  push(host_dma, entry);
  push(read_dma, entry);
  if read_dma.count = 1 then
    read_parity := false;
  end;
  for place : WritePlace do
    if writes[place].valid then
      writes[place].blocks[entry] := true;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Host and drive read streams
-- ---------------------------------------------------------------------------

rule "host sector"
  host_dma.count > 0
==>
var entry : Entry;
begin
  entry := host_dma.items[0];
  pop(host_dma);
  if block_host.count = 0 then
    error "host sector while no entry awaits one";
  end;
  if block_host.items[0] != entry then
    error "host sector for an entry out of start order";
  end;
  pop(block_host);

  -- The host data of a command is the reference content after it.
  entries[entry].host_in := true;
  for sub : Subsector do
    if entries[entry].mask[sub] then
      entries[entry].staged[sub] := entries[entry].expect_data[sub];
    end;
  end;
end;

rule "drive read sector"
  read_dma.count > 0
  & (read_parity -> parity_busy < PARITY_SLOTS)
  & (read_parity
       -> read_allowed(read_dma.items[0], KIND_PARITY,
                       row_of[host[entries[read_dma.items[0]].tag].sector]))
  & (!read_parity
       -> read_allowed(read_dma.items[0], KIND_DATA,
                       host[entries[read_dma.items[0]].tag].sector))
==>
var entry : Entry;
var sector : Key;
var kind : SectorKind;
begin
  entry := read_dma.items[0];
  sector := host[entries[entry].tag].sector;
  if read_parity then
    kind := KIND_PARITY;
    pop(read_dma);
    if read_dma.count > 0 then
      read_parity := false;
    else
      undefine read_parity;
    end;
    for place : WritePlace do
      if writes[place].valid then
        writes[place].blocks[entry] := false;
      end;
    end;
  else
    kind := KIND_DATA;
    read_parity := true;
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
    entries[entry].old_data := media_data[sector];
    entries[entry].data_in := true;
    block_parity := true;
  else
    parity_busy := parity_busy + 1;
    entries[entry].old_parity := media_parity[row_of[sector]];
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

ruleset place : WritePlace do
  rule "new data sector"
    block_write.count > 0
    & !writes[place].valid
    & entries[block_write.items[0]].host_in
    & entries[block_write.items[0]].data_in
    & !entries[block_write.items[0]].data_out
  ==>
  var entry : Entry;
  var merged : Content;
  begin
    entry := block_write.items[0];
    for sub : Subsector do
      if entries[entry].mask[sub] then
        merged[sub] := entries[entry].staged[sub];
      else
        merged[sub] := entries[entry].old_data[sub];
      end;
    end;
    if merged != entries[entry].expect_data then
      error "new data sector lost an earlier update";
    end;

    writes[place].valid := true;
    writes[place].kind := KIND_DATA;
    writes[place].key := entries[entry].sector;
    writes[place].content := merged;
    for other : Entry do
      writes[place].blocks[other] := false;
    end;
    entries[entry].data_out := true;
  end;
end;

ruleset place : WritePlace do
  rule "new parity sector and release"
    block_write.count > 0
    & !writes[place].valid
    & entries[block_write.items[0]].data_out
    & entries[block_write.items[0]].parity_in
  ==>
  var entry : Entry;
  var parity : Content;
  begin
    entry := block_write.items[0];
    for sub : Subsector do
      if entries[entry].mask[sub] then
        parity[sub] := entries[entry].old_parity[sub]
                       != (entries[entry].staged[sub] != entries[entry].old_data[sub]);
      else
        parity[sub] := entries[entry].old_parity[sub];
      end;
    end;
    if parity != entries[entry].expect_parity then
      error "new parity sector lost an earlier update";
    end;

    writes[place].valid := true;
    writes[place].kind := KIND_PARITY;
    writes[place].key := row_of[entries[entry].sector];
    writes[place].content := parity;
    for other : Entry do
      writes[place].blocks[other] := false;
    end;

    -- release
    for other : Entry do
      if entries[other].phase != ENTRY_FREE & other != entry then
        if host[entries[entry].tag].older[entries[other].tag]
           & conflict(entries[other].sector, entries[entry].sector) then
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
end;

-- The write DMA may finish held writes in any order.
ruleset place : WritePlace do
  rule "drive write done"
    writes[place].valid
  ==>
  begin
    if writes[place].kind = KIND_DATA then
      media_data[writes[place].key] := writes[place].content;
    else
      media_parity[writes[place].key] := writes[place].content;
    end;
    free_write(place);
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
  ((forall tag : Tag do host[tag].phase = TAG_IDLE end)
   & (forall place : WritePlace do !writes[place].valid end))
  -> (forall key : Key do
        media_data[key] = ref_data[key]
        & media_parity[key] = ref_parity[key]
      end
      & forall row : Key do
          forall sub : Subsector do
            media_parity[row][sub]
            = ((row_of[0] = row & media_data[0][sub])
               != (row_of[1] = row & media_data[1][sub]))
          end
        end);

invariant "slot counts"
  sd_busy = started_entries();

liveness "every command completes"
  (forall tag : Tag do host[tag].phase = TAG_IDLE end)
  & (forall place : WritePlace do !writes[place].valid end);
