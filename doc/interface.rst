.. ===========================================================================
.. interface.rst  Stromac-RMW ports, messages, streams and registers
.. ===========================================================================

==============================
Stromac-RMW interface
==============================

1. Overview
===========

Stromac-RMW accepts single-sector host writes for RAID-5 arrays of 4K-native
drives. Each accepted command becomes an update: the block reads the old 4 KB
data sector and the old 4 KB parity sector from the drive read stream, overlays
the host's valid 512-byte sub-sectors on the old data, and writes the new data
sector and the new parity sector on the drive write stream. New parity is old
parity XOR old data XOR new data.

Every command is held in a hazard table from acceptance until its release.
Commands that share a 4K physical sector or a stripe row are started in
acceptance order, and independent commands may start in any order.

The block is delivered in two revisions with the same ports and pins. The
base revision takes RAID-5 updates alone. The final revision also takes
RAID-6 updates, which in addition read the row's old Q sector and write its
new Q sector (section 5.6). A RAID-5 update behaves the same in both
revisions. Where the revisions differ, the text names the revision that a
rule belongs to, and a rule without a name holds in both.

This document gives everything that can be seen at the ports of the top module
``stromac`` in both revisions. A beat is 128 bits (16 bytes), a sub-sector is 32
beats and a sector is 256 beats. All data ports use ``clk``. The register ring
uses ``ring_clk``.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface. Directions are seen from the block.
The final revision has the same ports, widths and pin positions.

====================  =====  ======  ============================================
port                  dir    width   function
====================  =====  ======  ============================================
``clk``               in     1       core clock, 100 MHz
``rst_n``             in     1       core reset, active low, asynchronous assert
``cmd_valid``         in     1       command valid
``cmd_data``          in     96      command descriptor (section 3)
``cmd_ready``         out    1       command ready
``cpl_valid``         out    1       completion message valid
``cpl_data``          out    32      completion message (section 4)
``cpl_ready``         in     1       completion ready
``host_tvalid``       in     1       host write stream valid
``host_tdata``        in     128     host write stream data
``host_tlast``        in     1       last beat of the entry's host data
``host_tid``          in     8       entry index
``host_tready``       out    1       host write stream ready
``drd_tvalid``        in     1       drive read stream valid
``drd_tdata``         in     128     drive read stream data
``drd_tlast``         in     1       last beat of a sector
``drd_tid``           in     8       entry index
``drd_tuser``         in     2       sector kind (section 5.1)
``drd_tready``        out    1       drive read stream ready
``dwr_tvalid``        out    1       drive write stream valid
``dwr_tdata``         out    128     drive write stream data
``dwr_tlast``         out    1       last beat of a sector
``dwr_tid``           out    8       entry index
``dwr_tuser``         out    2       sector kind
``dwr_tready``        in     1       drive write stream ready
``ring_clk``          in     1       register ring clock, 25 MHz, asynchronous
``ring_rst_n``        in     1       ring reset, active low, asynchronous assert
``ring_si``           in     1       ring serial input
``ring_capture``      in     1       load the shift stage from the result
``ring_shift``        in     1       shift the shift stage by one bit
``ring_update``       in     1       load the update stage and launch an access
``ring_so``           out    1       ring serial output
``test_mode``         in     1       test mode, 0 in functional use
``scan_en``           in     1       scan shift enable, 0 in functional use
``scan_in``           in     16      scan chain inputs
``scan_out``          out    16      scan chain outputs
====================  =====  ======  ============================================

2.2 Handshakes
--------------

Every valid/ready pair follows the AXI4-Stream rules. A transfer takes place
on a rising edge of ``clk`` at which valid and ready are both high. Once valid
is high, the sender holds it and its data stable until the transfer. The block
never makes its valid depend on its ready input. The streams use ``rst_n`` as
their ARESETn, so a stream source must hold TVALID low while ``rst_n`` is low
and must begin again at a sector boundary after a core reset.

The command and completion ports are registered: ``cmd_ready``,
``host_tready`` and ``drd_tready`` come from flip-flops, and every output of
the completion and drive write ports comes from a flip-flop.

2.3 Sizing parameter
--------------------

The table holds ``ENTRIES`` commands. The parameter takes values from 64 to 160
and sets the range of the entry index. Entry indexes run from 0 to
``ENTRIES`` - 1. The value that is built is given in the plan.

3. Command descriptor
=====================

3.1 Layout
----------

A command is one 96-bit descriptor on ``cmd_data``. Its fields are listed below.

=========  ================  ====  ==========================================
bits       field             size  meaning
=========  ================  ====  ==========================================
7:0        host tag          8     returned in every message of the command
10:8       first sub-sector  3     first valid 512-byte sub-sector, 0 to 7
13:11      count less one    3     number of valid sub-sectors less one
15:14      opcode            2     0 RAID-5 update, 1 RAID-6 update (final
                                   revision), 2 and 3 reserved
23:16      drive index       8     base revision: reserved, must be 0; final
                                   revision: section 3.4
63:24      sector key        40    4K physical sector address
95:64      row key           32    stripe row address
=========  ================  ====  ==========================================

The valid sub-sectors are ``first`` to ``first + count`` inclusive, where
``count`` is the field value. They must lie inside the 4K sector.

3.2 Checks
----------

Every command is checked in the cycle after acceptance. A command that fails a
check takes no entry and is answered by a rejecting verdict with the first
reject code that applies, from the table below.

====  ============================================================
code  condition
====  ============================================================
0     accepted
1     opcode 2 or 3, or opcode 1 (RAID-6) in the base revision
2     base revision: drive index not zero; final revision: drive
      index not zero in a RAID-5 command, or 255 in a RAID-6 command
3     first sub-sector + count less one greater than 7
====  ============================================================

3.3 Acceptance and back-pressure
--------------------------------

``cmd_ready`` is a register. It is high in a cycle only when a command
accepted in that cycle is certain to find a free entry and a place in the
verdict queue. The block counts entry credits as the free entries less the
commands accepted and not yet looked up, with a rejected command and each
release returning a credit. It counts verdict credits as the free places of
the four-place verdict queue less the verdicts still in the pipeline.
``cmd_ready`` is high in the next cycle exactly when both counts, after this
cycle's acceptance, rejections, releases and sent verdicts, are at least one.

It follows that with ``ENTRIES`` commands held and no release, ``cmd_ready``
stays low, and that no accepted command is ever lost. ``cmd_ready`` is low in
the first cycle after the end of a core reset and rises in the next one.

3.4 Drive index (final revision)
--------------------------------

A RAID-6 command (opcode 1) carries the index i of the data drive that holds
its sector, as numbered in the row's Q code, and the new Q sector uses the
multiplier g^i (section 5.6). The index runs from 0 to 254. Because g^255
equals g^0, index 255 would alias index 0 and is rejected with code 2. A
RAID-5 command must carry index 0, as in the base revision. The block takes
the index as given: it does not check it against the row's width or against
the sector key, and two commands of one row with the same index are not
flagged.

Every update of a row whose Q sector is kept must be a RAID-6 update. A
RAID-5 update of such a row writes new data and new parity and leaves the Q
sector as it was, so Q no longer matches the row's data. The block cannot
detect this, because it does not know which rows keep Q.

4. Completion messages
======================

4.1 Message kinds
-----------------

Each command produces one verdict. Each accepted command later produces one
start and one done, in that order, and its verdict always leaves before its
start. The message layout is given below. Unused bits are zero.

=======  ===========  ===========================================================
bits     field        meaning
=======  ===========  ===========================================================
31:30    kind         0 verdict, 1 start, 2 done (3 is never sent)
29:22    entry        entry index (0 in a rejecting verdict)
21:14    host tag     the command's host tag
13       sector hit   verdict: an entry with the same sector key was held
12       row hit      verdict: an entry with the same row key was held
11:10    reject code  verdict: section 3.2
13:10    status       done: error flags (section 5.4)
9:0      zero
=======  ===========  ===========================================================

The hits of a verdict count the entries that are valid in the lookup cycle
and are not released in that cycle. A rejecting verdict has both hits at
zero. An accepted command with a hit waits for
every entry that it hit. A start message carries only kind, entry and tag.
An entry index is reused as soon as it is released, so the verdict of a new
command can leave ahead of the done message of the same entry's previous
command, and messages must be matched by host tag.

4.2 Verdict latency
-------------------

Call the rising edge at which a command transfers edge A. The command is
looked up between edge A and edge A+1, its verdict is presented on
``cpl_data`` with ``cpl_valid`` high after edge A+2, and with ``cpl_ready``
high the verdict transfers at edge A+3. With no other message waiting and
``cpl_ready`` high, a verdict transfers no later than edge A+4.

4.3 Priority
------------

When several messages wait, the port sends verdicts first, then done
messages, then start messages. The one exception keeps each entry's messages
in order: a done message waits while its own entry's start message waits.
Verdicts leave in acceptance order and done messages in release order. While
a verdict waits in every cycle, as with rejected commands sent without a gap,
no done or start message leaves.

The block starts no entry while a start message waits, whether queued or in
the output register, so at most one start message waits at a time, and at
most two done messages wait, one for each entry in the datapath. A
back-pressured completion port therefore stops new starts after one, and
stops new commands once four verdicts wait, the one in the output register
included. A start or done message in the output register takes none of the
four places.

5. Streams
==========

5.1 Sector kinds
----------------

Every beat on the drive streams carries its sector kind on TUSER. The codes
are listed below.

=====  ================================================================
TUSER  sector kind
=====  ================================================================
0      data sector
1      parity sector (P)
2      Q sector; illegal in the base revision, and in the final
       revision sent and expected for RAID-6 entries only
3      reserved and illegal on the drive read stream; on the drive write
       stream, the last beat of a failed output sector (section 5.4)
=====  ================================================================

5.2 Order of transfers
----------------------

The block sends a start message when it grants an entry its buffers. Each
stream then carries the entries' transfers in the order of their start
messages, with TID equal to the entry index on every beat.

=============  =================================================================
stream         transfers of one entry
=============  =================================================================
host           (count less one + 1) x 32 beats, TLAST on the last. Host beat
               h is frame beat first x 32 + h of the 4K sector.
drive read     old data sector (TUSER 0, 256 beats), then old parity sector
               (TUSER 1, 256 beats), then for a RAID-6 entry the old Q sector
               (TUSER 2, 256 beats), TLAST on beat 255 of each
drive write    new data sector (TUSER 0), then new parity sector (TUSER 1),
               then for a RAID-6 entry the new Q sector (TUSER 2), 256 beats
               each, TLAST on beat 255 of each
=============  =================================================================

While no started entry awaits data on a stream, the port of that stream holds
its ready high as far as its four-beat input buffer has room, and drops every
beat that arrives (section 5.4). A beat sent ahead of its start message is
lost. Inside a sector without an error both readies stay high, except at the
last beat that the started entries await on the stream, where the ready can
fall for one cycle after each cycle in which the source offered no beat. In
the final revision ``drd_tready`` can also fall while a first beat waits for a
parity buffer (section 5.6).

In the final revision the host stream and the drive write stream must never
wait for a drive read transfer. While a drive read beat waits for
``drd_tready``, the host DMA must go on offering host beats and the drive
write DMA must go on accepting drive write beats, and the drive read DMA must
hold back neither. A neighbour that serves two of these streams with one
engine (for example a data mover shared by the host and drive read DMAs, or
one drive engine for both drive streams) must meet this for each stream on
its own. The reason is that a parity buffer is freed only after reads that
wait for host beats and for room on the drive write stream, so a neighbour
that holds these back behind a waiting drive read beat stops all three
streams for good. In the base revision a parity buffer is always free when
an old parity sector arrives, so the base does not need the rule, and a
neighbour that keeps it can serve either revision.

5.3 Beat values
---------------

For frame beat b of the 4K sector, with v set when sub-sector b / 32
(integer division) is one of the command's valid sub-sectors, the drive write
beats are given below. S is the host beat for frame beat b, D the old data beat
and P the old parity beat.

=================  ===========================================
output sector      beat b
=================  ===========================================
new data           v ? S : D
new parity         P XOR (v ? S XOR D : 0)
new Q              Q XOR g^i x (v ? S XOR D : 0)
=================  ===========================================

Q is the old Q beat, i the command's drive index, and the product is taken
byte by byte as section 5.6 defines. New Q exists in the final revision for
RAID-6 entries alone.

New data beats can leave as soon as the matching old data beat and host beat
have arrived. A drive write beat leaves at most ten cycles after the last
input beat that it needs, unless the drive write stream is back-pressured or
an earlier drive write beat has yet to leave. With no back-pressure and the
streams fed without gaps, the block releases one RAID-5 update every 512
cycles, and the final revision one RAID-6 update every 768 cycles (section
5.6).

5.4 Stream errors
-----------------

The host and drive read ports each keep the list of sectors that they still
expect, in the order of the start messages. For the drive read stream that is
the old data sector and then the old parity sector of every started entry
that has not yet sent them, and in the final revision the old Q sector after
the old parity sector of a RAID-6 entry. For the host stream it is the host
transfer of every started entry that has not yet sent it. At most two entries
wait on each stream. A first beat is the first beat after the end of a core
reset or after a beat with TLAST, a beat that ends a sector early because its
TID or TUSER differs from the sector's, or a beat that ends a discard. The port
matches every first beat by TID (and TUSER on the drive read stream) against
the expected sectors, as listed below.

========================================  =======================================
first beat                                outcome
========================================  =======================================
matches the first expected sector         taken as that sector's first beat
matches a later expected sector           every expected sector ahead of it
                                          fails and counts as ended, and the
                                          beat is taken as the first beat of the
                                          matched sector
matches no expected sector (includes      dropped, a discard begins, and no
TUSER 3, TUSER 2 of an entry that         expected sector advances or fails
expects no Q sector, the rest of a
sector that has already failed, and
every beat that arrives while no
started entry awaits data on the stream)
========================================  =======================================

Once a sector is under way, each later beat is checked against it. The
checks and outcomes are listed below.

=======================================  =========================================
case                                     outcome
=======================================  =========================================
TID or TUSER differs from the sector's   error, the sector ends before the
                                         beat, and the beat is matched as a
                                         first beat
TLAST before the sector's last beat      error, and the sector ends at that beat
no TLAST on the sector's last beat       error, the sector ends at that beat, and
                                         a discard begins
=======================================  =========================================

A beat with TLAST that ends a sector early, or a last beat without TLAST, is
kept. A discard takes the TID (and on the drive read stream the TUSER) of the
beat that began it, which is a dropped first beat or the last beat without
TLAST, and drops the beats that carry them through the next TLAST. A beat
with another TID or TUSER ends the discard at once and is matched as a first
beat. A discard that began at a last beat without TLAST and has dropped no
beat yet also ends at a beat that the first expected sector matches, which
is then taken. Such a beat belongs to a command that started on the same
entry index after the discard began. Once a discard has dropped a beat, it
runs through its TLAST even when a later command on the same entry index
starts meanwhile, so the rest of a sector that runs long, or of a sector
that no started entry awaits, is never taken as that command's. A host
transfer is checked in the same way, with its last beat at
(count less one + 1) x 32 - 1.

The stream is thus back in step at the first beat of the next sector, so a
sector that is cut short, ends early or runs long fails only its own entry.
The port cannot tell a single beat with another TID or TUSER inside a sector
from the first beat of a sector that follows a cut. That beat ends the sector
and is matched as a first beat, so an expected sector that it matches fails
too, at the next beat of the interrupted sector. Nor can the port tell the
first beat that runs past a sector's last beat, when it comes only after a
later command on the same entry index has started, from that command's first
beat, so it is taken as that command's. When a sector that no started entry
awaits is cut short without TLAST, and a later command's sector with the
same TID and TUSER follows it, the discard drops that sector too, through
its TLAST.

The port keeps taking beats while it drops or discards them. Because
``tready`` comes from a register that follows the port's decisions, it can be
low for up to four cycles at the start of a drop, a discard or a skip, and
after a beat of another sector. In the final revision it can stay low longer
while a first beat waits for a parity buffer, and the beats behind that beat
are checked only once it moves on (section 5.6). After an error the port can take up to three beats more than
the started entries await before its count of awaited beats catches up, and
while no started entry awaits data it takes every beat (section 5.2). These
beats are matched or discarded like any other, and none is kept for an entry
that starts later.

The port cannot tell a beat of a failed entry from a beat of the next entry
on the same index, so the host and drive read DMAs must keep the rule below.
A DMA must present an entry's beats only after the entry's start message.
When a done message reports an error, the DMA must send the rest of any
sector of that entry that it has begun (on the host stream, the host
transfer), through its beat with TLAST, and then send nothing more of that
entry. It must not hold back the rest of a sector that it has begun, because
beats of it that arrive once a later command on the same entry index has
started are matched against that command.

A failed sector counts as ended, its entry completes with the error's status
flag in its done message, and the other entry's buffers are never written.
The block does not wait for the missing beats of a failed input sector. The
drive write stream always carries every output sector of an entry in full
(two, or three for a RAID-6 entry), so that the stream stays framed and the
entry is released (section 5.5). Their beats that depend on a missing or
discarded input beat are undefined. The last beat of a failed entry's last
output sector (new parity, or new Q for a RAID-6 entry) carries TUSER 3, and
the last beat of each earlier output sector carries TUSER 3 or its own kind.
The drive write DMA must therefore commit an entry's output sectors to the
drive only after its done message has arrived with status zero, and drop them
otherwise, so that a failed update leaves the old data, parity and Q in
place. The done status flags are given below.

===  ===========================================================
bit  flag
===  ===========================================================
10   host stream error
11   drive read error in the old data sector
12   drive read error in the old parity sector
13   base revision: zero; final revision: drive read error in the
     old Q sector, always zero for a RAID-5 entry
===  ===========================================================

5.5 Release
-----------

An entry is released one cycle after the edge at which the last beat of its
last output sector (new parity, or new Q for a RAID-6 entry) transfers on the
drive write stream, so that ``dwr_tready`` feeds only the output register. If that edge is edge R, the
release takes effect at edge R+1: the entry is freed, its done message is
queued, and a command looked up between R and R+1 no longer counts it as a
hit. The entries that waited for it may start from then on.

5.6 RAID-6 updates (final revision)
-----------------------------------

A RAID-6 update keeps the row's P and Q sectors in step with one changed data
sector. Its new data and new parity sectors are formed as in a RAID-5 update,
and its new Q sector from the old Q sector and the same data change, scaled
by the drive's multiplier g^i.

The Q arithmetic is GF(2^8) with the polynomial 0x11D (x^8 + x^4 + x^3 + x^2
+ 1) and the generator g = 2. Byte k of a beat is bits 8k+7:8k, and bit 8k+j
is the coefficient of x^j. The product of two bytes is their polynomial
product over GF(2) reduced modulo 0x11D. The product g^i x B of a beat B
multiplies each of its 16 bytes by g^i alone, so it is the same whether the
beat is handled whole or in lanes of 32 bits or any other whole number of
bytes. For example, g x 0x80 = 0x1D, g^8 = 0x1D, g^25 = 0x03, g^254 = 0x8E
and g^255 = 0x01.

A RAID-6 update moves 768 beats on each drive stream, against 512 for a RAID-5
update. With no back-pressure, the host stream keeping up and the drive read
stream fed without gaps, back-to-back RAID-6 updates are released every 768
cycles, and alternating RAID-5 and RAID-6 updates every 1,280 cycles per
pair, 640 cycles on average. RAID-5 updates alone still take 512 cycles
each.

The block has two parity buffers, 0 and 1. The first beat of an old parity
sector takes the lower-numbered free buffer, and the first beat of an old Q
sector always takes buffer 1. A sector that the first beat of a later sector
skips (section 5.4) takes its buffer in the same way, at that beat, and the
buffer is free again once the entry's output sector of that kind has been
read. A buffer is free again once the last beat of its sector has been read
for the output sector. A first beat where an old parity sector is expected
waits in the port's four-beat input buffer while both parity buffers are
held, and one where an old Q sector is expected waits while buffer 1 is held,
whatever the beat turns out to be. The port takes up to three beats behind
it, of that sector or of what follows it, and then holds ``drd_tready`` low
until the parity buffer is free. Those beats are checked only when the
waiting beat moves on.

A RAID-6 entry therefore holds both buffers while its old Q sector arrives,
and the next entry's old parity sector waits until the RAID-6 entry's new
parity sector has been read. If buffer 0 is still held by an earlier entry
when a RAID-6 entry's old parity sector arrives (its reads wait for host
beats or for room on the drive write stream), that old parity takes buffer
1, and the entry's old Q sector waits until the entry's own new parity
sector has been read. Every such wait ends once the earlier reads have their
host beats and their room on the drive write stream, which the obligation of
section 5.2 provides.

The outcomes of the cases that concern Q are listed below. Each follows from
the rules of sections 3.2, 5.4 and 7.1.

=====================================  =============================================
case                                   outcome
=====================================  =============================================
RAID-6 command with drive index 255    Rejecting verdict with code 2. The command
                                       takes no entry and has no start or done
                                       message, nothing is read or written, and
                                       ``REJECT_COUNT`` counts it.
RAID-5 command with a non-zero drive   Rejecting verdict with code 2, as in the
index                                  base revision.
old Q sector that fails a check (TID   The sector ends as section 5.4 states, and
or TUSER mismatch, early or missing    the done status has bit 13 set. All three
TLAST, skipped by the first beat of a  output sectors are sent in full. New Q beats
later sector)                          that depend on a missing old Q beat are
                                       undefined, and the last beat of new Q
                                       carries TUSER 3. The drive write DMA drops
                                       the three sectors, so old data, parity and Q
                                       stay on the drives.
Q sector offered for a RAID-5 entry    No expected sector matches, or no started
(TUSER 2 with the TID of an entry      entry awaits a drive read sector, so the
that expects no Q sector)              sector is dropped with every beat through its
                                       TLAST, and no beat of it is written anywhere.
                                       The RAID-5 entry completes with the status of
                                       its own sectors, and a RAID-6 entry that
                                       starts later takes its own old Q sector.
old Q sector sent ahead of the old     Its first beat matches a later expected
parity sector of its entry             sector, so the old parity sector fails (bit
                                       12) and the Q sector is taken.
RAID-5 update of a row that keeps Q    The update completes normally, and the row's
                                       Q sector is left stale (section 3.4).
core reset during a Q sector, on       As for any core reset (section 7.1). The
either stream                          transfer ends, no done message is sent for
                                       any held entry, and the neighbours drop
                                       their held beats and treat those updates as
                                       failed. The drive write DMA drops the output
                                       sectors that it holds, so old data, parity
                                       and Q stay on the drives.
=====================================  =============================================

6. Hazards and ordering
=======================

6.1 Lookup
----------

Each accepted command is compared with every valid entry on its sector key
and on its row key, in the cycle after acceptance. A match on either key is a
hazard. The new entry waits for every entry that it matched, and it is written
into the table at the end of the lookup cycle, so a command accepted in the
next cycle already sees it. The outcomes where requests meet are listed below.

======================================================  ===============================================
case                                                    outcome
======================================================  ===============================================
two commands on one 4K sector, back to back             the second has sector hit, starts after the
                                                        first's release
two commands on one stripe row, back to back            the second has row hit, starts after the
                                                        first's release
a chain of commands on one sector or row                each starts after the release of all earlier
                                                        ones that it hit, so they start and complete
                                                        in acceptance order
a release in the lookup cycle of a matching command     the released entry is not counted as a hit,
                                                        and the command does not wait for it
a release in the cycle after the lookup                 the hit is reported, and the command does not
                                                        wait for the released entry
RAID-5 and RAID-6 commands on one stripe row            ordered as two commands on one row, with
                                                        the row key covering the Q sector as well
                                                        as the parity sector; on a row that keeps
                                                        Q this traffic is not allowed (section 3.4)
independent commands                                    start in any order; the pick is round-robin
                                                        over ready entries, so a ready entry waits
                                                        for at most ``ENTRIES`` starts
table full                                              ``cmd_ready`` low until a release
completion port back-pressured                          at most four verdicts and one start wait;
                                                        ``cmd_ready`` falls, starts stop
======================================================  ===============================================

6.2 Drive ordering rule
-----------------------

A release means that the block has handed the new sectors to the drive write
stream, not that the drive holds them. The drive read and drive write DMAs
must therefore serve a drive read after every drive write to the same 4K
sector that the block emitted before the start message of the reading entry
transferred on the completion port.
Without this rule, an update that starts just after another one's release
can read stale data and lose the other's sub-sectors and parity change. In
the final revision the rule covers Q sectors in the same way as parity
sectors.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer on ``clk``. The core reset ends on the second rising edge of
``clk`` after ``rst_n`` rises. While it lasts, ``cmd_ready``,
``host_tready`` and ``drd_tready`` are low and ``cpl_valid`` and
``dwr_tvalid`` are low. A core reset clears the table, the buffers' states,
the message queues and the core registers, and ends every transfer in
progress. The ring keeps running: an access in flight is answered with the
status aborted (section 8.3).

Entry indexes start again from 0 after a core reset, and a beat carries no
more than its TID and TUSER, so a beat that a neighbour still holds from
before the reset can be taken for a new entry and merged into another
sector without an error. Before ``rst_n`` rises, the command, host and drive
neighbours must therefore drop every command, beat and transfer for this
block that they hold, offered beats included, and must treat every update
without a done message as failed.

7.2 Ring reset
--------------

``ring_rst_n`` asserts asynchronously and is released through a two-stage
synchronizer on ``ring_clk``. The ring reset ends on the second rising edge of
``ring_clk`` after ``ring_rst_n`` rises, and controls at that edge are still
ignored. While it lasts the ring ignores ``ring_capture``, ``ring_shift`` and
``ring_update``, and ``ring_so`` is low. It clears the shift stage, the
request strobe and the status, and the update stage keeps the request fields.
The core keeps running. An access already seen by the core is completed once,
and an access not yet seen is not performed.

7.3 Minimum lengths
-------------------

Each reset must stay low for at least 4 periods of ``ring_clk`` (160 ns at
25 MHz), with both clocks running, so that the other domain's synchronizers
see it. The ring side then sees a core reset while it lasts, ends its
access as aborted and lowers its request, and the core sees the request low
before it acts on the next one. A core reset must in addition last until the
neighbours have dropped their work for the block (section 7.1). Both resets may be applied together, and either may be applied at any
time, in any cycle of a ring access.

8. Register ring
================

8.1 Frame
---------

The ring slave has a 41-bit shift stage between ``ring_si`` and ``ring_so``
and a 41-bit update stage, as in a boundary-scan data register. On a rising
edge of ``ring_clk`` the controls act as listed below. If several are high,
capture wins over shift and shift over update.

================  =======================================================
control           action
================  =======================================================
``ring_capture``  the shift stage loads the result frame (section 8.2)
``ring_shift``    the shift stage moves one bit towards ``ring_so``; bit 40
                  takes ``ring_si``
``ring_update``   the update stage loads the shift stage and an access is
                  launched (section 8.3)
================  =======================================================

``ring_so`` is bit 0 of the shift stage. A frame is therefore shifted in and
out least significant bit first, and 41 shifts replace the whole frame.

The request frame (loaded by update) and the result frame (loaded by capture)
are laid out as below.

=======  ==================  =========================================
bits     request frame       result frame
=======  ==================  =========================================
31:0     write data          read data when status is done after a read,
                             zero otherwise
39:32    register address    33:32 status, 39:34 zero
40       1 write, 0 read     zero
=======  ==================  =========================================

The result status codes are listed below.

======  ===============================================================
status  meaning
======  ===============================================================
0       idle: no access has finished since the ring reset
1       done: the last access finished, and bits 31:0 hold its read data
2       busy: an access is in flight
3       aborted: the core was in reset, the access may not have happened
======  ===============================================================

8.2 Access timing
-----------------

An update is accepted unless an access is in flight or already waiting, in
which case it is ignored and leaves no trace. An accepted update takes the
request across into the core by a four-phase handshake with two-stage
synchronizers each way. A capture on the seventh rising edge of ``ring_clk``
after the update's edge, or later, returns the result of that access. A
capture before then returns busy or the result, and never repeats the access.
These counts assume that ``clk`` runs at least three times as fast as
``ring_clk``.

The handshake returns to zero after the result arrives. An update accepted
meanwhile waits with the status busy and is launched once the return to zero
ends, so the next update may follow the capture at once. The same wait applies
to the first update after a ring reset.

8.3 Crossing into the core
--------------------------

The request fields (update stage) and the response (read data) are held
stable while their strobe is high. A reset clears only its own side's strobe.
The core acts only on a request strobe that rises after its reset ends, and
the ring side acts only on an acknowledge that rises after its reset ends. If
the ring side sees the core in reset while an access is in flight, or at the
update, the access ends with status aborted, and the ring side lowers its
request strobe at once, so the next access after the core reset is
performed normally. The ring side sees the core
reset through a synchronizer, so an update on the first three edges of
``ring_clk`` after the core reset ends can still end aborted, and an
acknowledge seen in the same cycle as the core reset also ends aborted.
An access cut by a ring reset may or may not be performed, and its result is
lost (the status reads idle).

8.4 Core registers
------------------

The core registers are 32 bits wide at word addresses. Unlisted addresses read
as zero and ignore writes, and writes to read-only registers are ignored. A
core reset sets every register to its reset value.

=======  ================  ====  ============  ====================================
address  name              type  reset         contents
=======  ================  ====  ============  ====================================
0x00     ``ID``            RO    0x524D0100    block and revision; 0x524D0200 in the
                                               final revision
0x01     ``CONFIG``        RO    ``ENTRIES``   bits 7:0 hold ``ENTRIES``
0x02     ``SCRATCH``       RW    0             free for software
0x04     ``IN_USE``        RO    0             entries held now
0x05     ``DONE_COUNT``    RO    0             done messages queued, modulo 2^32
0x06     ``REJECT_COUNT``  RO    0             rejecting verdicts queued
0x07     ``ERROR_COUNT``   RO    0             done messages with a non-zero status
=======  ================  ====  ============  ====================================

9. Test
=======

With ``test_mode`` high, both reset synchronizers are bypassed, so ``rst_n``
and ``ring_rst_n`` act directly. With ``scan_en`` high every clock gate is
enabled and the scan chains shift. In functional use both are held low. The
scan ports exist from the first netlist; ``scan_out`` is low until the chains
are stitched. The chains are described in the integration notes.
