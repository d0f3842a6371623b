.. ===========================================================================
.. plan.rst  Stromac-RMW specification, floorplan and clocking
.. ===========================================================================

==============================
Stromac-RMW plan
==============================

1. Design
=========

Stromac-RMW turns each single-sector host write for a RAID-5 array of
4K-native drives into a physical-sector read-modify-write nested in a
stripe-parity read-modify-write. The ports, messages, streams and registers
are specified in the Stromac-RMW interface document. This plan gives the
units, their boundaries and pipelines, the clocking, and the floorplan with
its derived sizes. The block is implemented flat on sky130hd at 100 MHz (ss,
1.60 V, 100 C) with twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
Sections 2 to 6 describe the base revision. The final revision adds the
RAID-6 Q update in the same outline and is planned in section 7.

2. Clocks, resets and modes
===========================

The clocks and resets are listed below.

==============  ===========  ======================================================
name            frequency    scope
==============  ===========  ======================================================
``clk``         100 MHz      every core register, both ports of every SRAM
``ring_clk``    25 MHz       ring shift and update stages, ring side of the bridge
``rst_n``       async        core, released by ``reset_sync`` on ``clk``
``ring_rst_n``  async        ring, released by ``reset_sync`` on ``ring_clk``
==============  ===========  ======================================================

The two clocks are asynchronous. The only paths between them are the
bridge's request and acknowledge strobes, each through a ``sync_2ff``, the
held request and response fields, which are read only while their strobe is
synchronized high, and the core reset state, which the ring side reads through
a ``sync_2ff``.

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both
clocks at 25 MHz with ``test_mode`` and ``scan_en`` high. The reset
synchronizers are then bypassed and every clock gate is enabled through its
test pin.

3. Units
========

3.1 Unit list
-------------

The units and their boundaries are listed below. Every module has its own
file under ``rtl/``. Entry indexes are 8 bits wide everywhere.

==================  ==========================================================
unit                function
==================  ==========================================================
``stromac``         top; parameter ``ENTRIES``
``cmd_intake``      command register, field checks, entry and verdict credits,
                    ``cmd_ready``
``hazard_table``    keys, descriptors, states, two-key lookup, dependency
                    matrix, allocation, release, ready vector
``dispatch``        round-robin pick of a ready entry, start
``cpl_arbiter``     verdict queue, start and done messages, completion port
``host_port``       host stream registers, skid buffer, TID and TLAST checks
``drd_port``        drive read stream registers, skid buffer, TID, TUSER and
                    TLAST checks
``dwr_port``        drive write stream output stage
``buffer_manager``  slot state, write and read sequencing, beat guards, twelve
                    ``sram_512x32``, four ``rmw_slice``
``rmw_slice``       merge and parity for 32 bits of a beat
``ring_slave``      ring shift and update stages
``ring_bridge``     four-phase crossing between ring and core
``csr``             core registers
``sram_512x32``     wrapper of one SRAM macro
``clock_gate``      wrapper of ``sky130_fd_sc_hd__sdlclkp_1``
``sync_2ff``        two-stage synchronizer
``reset_sync``      reset synchronizer with test bypass
==================  ==========================================================

3.2 Boundaries between the control and data units
-------------------------------------------------

The control units and the buffer manager meet at three events, each a
one-cycle pulse on ``clk``.

=========  ===================  =============================================
event      from, to             fields
=========  ===================  =============================================
start      dispatch to table,   entry, host tag, first sub-sector, count less
           buffer manager,      one, opcode, drive index
           completion arbiter
release    buffer manager to    entry, host tag, status (4 bits)
           table, intake,
           completion arbiter,
           registers
verdict    table to completion  entry, host tag, sector hit, row hit, reject
           arbiter, registers   code
=========  ===================  =============================================

The buffer manager shows ``slot_free`` when it can take a start, and the
completion arbiter shows ``start_free`` when no start message waits. Both
reflect every start up to the previous cycle, and ``dispatch`` leaves at least
one idle cycle after each start so that neither is read stale.

Inside the data units the buffer manager and the two drive ports exchange
the signals below in the base revision. The final revision widens them as
listed, and section 7.2 gives the reasons.

=========================  ==================  =================================
base revision              direction           final revision
=========================  ==================  =================================
``expect_entry``,          buffer manager to   adds ``expect_raid6`` and
``expect_second_entry``    ``drd_port``        ``expect_second_raid6``, the
                                               RAID-6 flag of each expected
                                               entry
``entry_push``             buffer manager to   adds ``entry_push_raid6``, so
                           ``drd_port``        that a RAID-6 start counts 768
                                               awaited beats
``parity_slot_free``       buffer manager to   adds ``q_slot_free`` (parity
                           ``drd_port``        slot 1 free)
``write_parity``,          ``drd_port`` to     become ``write_kind[1:0]`` and
``sector_parity``          buffer manager      ``sector_kind[1:0]``, the kind
                                               of the beat and of the ending
                                               sector
``push_parity``            buffer manager to   becomes ``push_kind[1:0]``, and
                           ``dwr_port``        ``push_entry_last`` marks the
                                               last output sector of its entry
``last_parity_sent``,      ``dwr_port`` to     become ``last_sector_sent`` and
``last_parity_entry``      buffer manager      ``last_sector_entry``, the last
                                               beat of an entry's last sector
status bit 3, always 0     buffer manager to   set by an error in the old Q
                           release event       sector
=========================  ==================  =================================

3.3 Command pipeline
--------------------

A command transfers at edge A and is held in ``cmd_intake``. Between A and
A+1 the table compares both keys with every entry, picks the lowest free entry
and writes the new entry's keys, descriptor and valid bit at A+1. The match
vectors and the verdict are registered at A+1. Between A+1 and A+2 the
registered match vector, masked by the releases of both cycles, is written
into the new entry's matrix row, and the verdict enters the completion
arbiter, whose output register shows it after A+2. The new entry can be ready
from A+2 on.

3.4 Dependency matrix
---------------------

Row i of the ``ENTRIES`` by ``ENTRIES`` matrix holds the entries that entry i
waits for. A release of entry j clears column j in every row in the same
cycle. An entry is ready when it is valid, its row has been written, it has
not started and its row is zero. Conflicting commands therefore start in
acceptance order.

3.5 Data pipeline
-----------------

An update takes one of two slots in the staged (S) and old data (D) classes
at its start and frees them at its release. A parity (P) slot is taken at the
first beat of an old parity sector and freed after that sector's last read.
Address bit 8 of every SRAM selects the slot and bits 7:0 the beat. Port 0 of
every SRAM writes and port 1 reads. A read of a beat is issued only after its
write, as counted by a beat counter for each slot and class.

SRAM read data is valid after the falling edge of ``clk`` and is captured on
the next rising edge by a register beside the macro. Each ``rmw_slice``
combines S and D beside its D macro and the parity beside its P macro, and
registers the result for the drive write stage near the east edge.

In the final revision the P class holds old Q sectors as well, always in
its second slot (slot 1), a RAID-6 entry reads S and D a third time for its
new Q sector, and the multiply by g^i is done in the merge stage of each
``rmw_slice`` (section 7).

4. Constraints
==============

4.1 Clocks and margins
----------------------

The constraints are written for the modes ``func`` and ``shift``. Both
modes share one file of port budgets, drivers, loads, derates and crossing
bounds, and each mode file adds its clocks and case analysis.

============================  ========  ========  ==========================
item                          func      shift     reason
============================  ========  ========  ==========================
``clk`` period                10 ns     40 ns     core at 100 MHz, tester
``ring_clk`` period           40 ns     40 ns     ring at 25 MHz
setup uncertainty             0.30 ns   0.30 ns   specification
hold uncertainty              0.05 ns   0.05 ns   specification
cell and net derate           5 %       5 %       on-chip variation
SRAM cell derate              10 %      10 %      typical view only
max transition                0.5 ns    0.5 ns    the SRAM's own input limit
``test_mode``, ``scan_en``    0         1         case analysis
============================  ========  ========  ==========================

4.2 Port budgets, drivers and loads
-----------------------------------

Every budget counts from the clock arrival of the register that lies nearest
the mean arrival of all the clock's registers (the sign-off command's
reference for port budgets), so the budgets hold once the neighbours'
insertion delay matches the block's own. Because sign-off moves the
neighbours' clock with the block's own, the port registers of both clocks
are balanced to the arrival that the neighbours are told to assume, 4.0 ns
at the slow corner: their mean lies between 3.7 and 4.0 ns at the slow
corner, with no sink later than 4.0 ns. A chain of clock delay cells at each
tree root moves every sink together, and delay cells ahead of the leaf
buffers of the ``clk`` port registers lift those registers alone, so that
the port registers can sit later than the rest of the tree. The neighbours are told to assume 1.5 ns at the fast corner,
which is the arrival that such a tree gives there. An own clock report of
the routed layout holds both limits. In run route-full the ``ring_clk``
port registers arrive at 3.943 ns at the slow corner and 1.432 ns at the
fast one, while the ``clk`` tree alone arrives at 3.79 to 4.27 ns, so its
port registers stand at 4.100 ns (1.447 ns fast) and both limits are
missed (clock tree record, sections 4 to 6).
The external delays are listed below, with the time left inside the block at
10 ns.

=========================  ==========  ======  ====================================
interface                  external    inside  consequence in the RTL
=========================  ==========  ======  ====================================
drive read                 6.5 ns      3.5 ns  inputs and ``drd_tready`` at flops
                                               beside the pins
drive write                4.5 ns      5.5 ns  ``dwr_tready`` only enables the output
                                               register
host                       4.0 ns      6.0 ns  inputs and ``host_tready`` at flops
command, completion        5.0 ns      5.0 ns  ``cmd_ready`` and ``cpl_*`` from flops
ring (on ``ring_clk``)     16 ns       24 ns   controls sampled by the shift stage
scan (own figure)          40 %        60 %    of the chain's clock period
=========================  ==========  ======  ====================================

Data inputs are driven by ``sky130_fd_sc_hd__buf_4``, which stands for a
neighbour's port buffer and is weaker than the strongest allowed driver, so
the input slews are on the safe side. The clocks are driven by
``sky130_fd_sc_hd__clkbuf_8``, the last stage of the chip's clock
distribution. Every output carries 20 fF, one buffer input and about 100 um
of wire to the neighbour's first repeater.

4.3 Exceptions
--------------

There is no multicycle path and no false path inside one clock. The raw
resets and the five crossings between the clocks are bounded at 10 ns with
``set_max_delay -ignore_clock_latency`` and have no hold check. The crossings
are the request and acknowledge strobes, the core reset state read by the
ring side, the held request fields into the registers and the response
register, and the response into the ring side. The held fields are read only
while their strobe is synchronized high, which takes at least two periods of
the reading clock after the strobe, so the 10 ns bound leaves a full core
period of margin.

5. Protocol models
==================

The hazard protocol is checked by two Murphi models in ``model/`` before its
RTL is written. ``make model`` generates each model's verifier with Rumur,
compiles it with ``-O2 -mcx16``, runs it with two threads and fails when a
model reports an error, runs for more than five minutes or Rumur is not
installed. The target runs outside CI. Fields that hold nothing in a state are
left undefined, so that two states differ only in what is live.

5.1 Message model
-----------------

``messages.m`` treats the host, the block and the drive DMAs as separate
actors. They exchange the messages of the interface: command, verdict, start,
host sector, old data and old parity sectors on the drive read stream, new data
and new parity sectors on the drive write stream, and done. Each actor keeps
its own view of the order of started entries, and a message that its receiver
does not expect in its present state is an error. The completion port sends
verdicts, then done messages, then start messages. The write DMA holds emitted
writes and completes them in any order, and the drive read DMA follows the
ordering rule of the interface specification, section 6.2.

Each host write flips one sub-sector against a reference that applies the
updates in acceptance order, so a lost update always changes a bit of the new
data or parity. A row that no entry holds and no held write touches is compared
with the reference and then set back to zero with it, which keeps the number of
states down without losing a case.

A constant, ``DRIVE_ORDERING``, removes the ordering rule. ``make model`` runs
that variant as well and requires it to fail on the data check.

5.2 Pipeline model
------------------

``pipeline.m`` advances the control units by one clock per step. It holds the
command register, the lookup with lowest-free allocation, the registered match
vector written into the new row in the next cycle under the masks of both
cycles' releases, the column clear of a release, the ready vector, the
round-robin pick with ``slot_free``, ``start_free`` and the idle cycle after
each start, two S and D slot pairs, two parity slots bound at the first parity
beat, the four-place verdict queue, the completion port with its priorities
and back-pressure, and the ``cmd_ready`` credits. Only the stalls and bypasses
of section 3 are modeled. A sector on a stream is one event, and a release
takes effect one edge after the last beat of the new parity sector. Each cycle
offers one of three key pairs (a sector hit, a row hit alone, no hit), a
malformed command or nothing, and any combination of stream events and
``cpl_ready``.

For the final revision the model also offers a RAID-6 command on a fourth key
pair, which hits the first pair by sector and the third by row. A RAID-6
entry reads an old Q sector after its old parity sector and writes a new Q
sector after its new parity sector, and its release follows the new Q
sector. An old parity sector takes the lower-numbered free parity slot and
an old Q sector always slot 1. The drive read stream waits at an old parity
sector while both slots are taken and at an old Q sector while slot 1 is
taken. A RAID-6 entry frees its parity slot when its new parity sector has
left and its Q slot at the release, and a RAID-5 entry frees its parity
slot at the release. The constant ``RAID6_OFFERS`` removes the RAID-6
command.

The neighbours meet the stream obligation of the interface specification,
section 5.2: host beats and drive write beats move whenever the block takes
them. Two constants replace them with neighbours that break it.
``HOST_WAITS_FOR_READ`` holds host beats while the drive read DMA offers a
beat, as a data mover shared by the two streams does, and
``WRITE_WAITS_FOR_READ`` holds drive write beats in the same way, as one
engine for both drive streams does.

5.3 Sizes
---------

Both models run at the smallest size at which requests collide. The sizes are
listed below.

===================  ===============================  ==================
item                 message model                    pipeline model
===================  ===============================  ==================
entries              3                                3
sector keys          2                                2
row keys             2, second sector in either row   2
sub-sectors          2                                not modeled
RAID-6 commands      not modeled                      one key pair
S and D slot pairs   2                                2
parity slots         2                                2
verdict places       4                                4
host tags            3                                not modeled
===================  ===============================  ==================

5.4 Properties
--------------

The properties below are checked in every reachable state or transition.

=====================  ==========================================  ============================================
property               message model                               pipeline model
=====================  ==========================================  ============================================
ownership              no two conflicting entries started at once  same
data                   new data and parity hold every earlier      not modeled
                       update, and idle media match the reference
                       with parity equal to the XOR of the row
order                  releases and done messages of conflicting   starts and releases of conflicting entries
                       updates follow acceptance order             follow acceptance order
dependencies           not modeled                                 a written row holds exactly the older
                                                                   conflicting entries still held
parity slots           not modeled                                 a slot holds one sector at most, and
                                                                   without a RAID-6 entry the slots in use
                                                                   never exceed the S and D pairs in use
acceptance             no queue overflow                           no lost command, no allocation of a held
                                                                   entry, no queue overflow, at most four
                                                                   verdicts and one start message wait
deadlock               every state that is not idle enables a      every state can reach idle (liveness)
                       step other than a new command
=====================  ==========================================  ============================================

Cover points confirm that the cases of interest are reached, among them a
release in the lookup cycle of a matching command and in the cycle after it,
four waiting verdicts, a full table, a drive read waiting for a held write, and
a verdict naming a reused entry waiting ahead of the previous holder's done.
The pipeline model's RAID-6 covers are a RAID-6 entry holding both parity
slots, an old parity sector waiting for a slot, an old Q sector waiting for
slot 1 while slot 0 is free, a RAID-6 old parity sector in slot 1, and
RAID-5 and RAID-6 entries started together. They count as hit when
``RAID6_OFFERS`` is false, so that the base configuration passes, and in the
copies with neighbours that break the obligation, which deadlock before some
of them.

5.5 Results
-----------

The runs below were made by ``make model`` with Rumur 2025.02.02 on two
threads, on the project machine, which other jobs shared. Times are the
range of the runs made of each model as it now stands, and the state counts
of a failing copy vary with thread timing. The whole target takes about 18
minutes.

===========================================  ================  ==========  ===========  ============
run                                          result            states      rules        time
===========================================  ================  ==========  ===========  ============
message model                                no error          5,877,494   26,335,484   150 to 153 s
pipeline model                               no error          1,095,102   8,509,257    188 to 227 s
pipeline model, ``RAID6_OFFERS`` false       no error          429,907     3,169,177    70 to 90 s
message model, no ordering                   data check fails  about 20k   about 56k    under 1 s
pipeline model, host waits for drive read    liveness fails    790,065     4,363,314    136 to 150 s
pipeline model, drive write waits for drive  liveness fails    942,312     6,446,508    221 s
read
both copies above, ``RAID6_OFFERS`` false    no error          341,026     1,873,045    57 s
                                                               399,616     2,620,021    75 s
===========================================  ================  ==========  ===========  ============

Without the ordering rule, two updates of different sub-sectors of one sector
are enough. The first is released while its two drive writes are still held,
the second starts, and its old data read is served ahead of the first write,
so the first update's sub-sector is lost (design review case R4). With the
rule, that read waits and every check passes.

With neighbours that hold host or drive write beats behind an offered drive
read beat, the final configuration breaks the liveness property and the base
configuration keeps it. Two started entries are enough. The later entry's
old parity (or an old Q) sector waits at its first beat for a parity slot
that the earlier entry holds, the earlier entry's reads wait for its host
beats or for drive write beats, and the neighbour holds those behind the
waiting drive read beat. ``make model`` requires both final copies to fail
in this way and both base copies to pass.

The pipeline model takes under four minutes, against the five-minute limit.
If a later change takes it past the limit, the RAID-6 offer is the first
thing to cut down.

5.6 Rules fixed by the models
-----------------------------

The models take the rules below, which the interface specification should
state.

* An entry index can appear in a verdict before the done message of its
  previous holder, because verdicts go first. The host matches completions by
  host tag.
* At most two done messages wait, one for each S and D slot pair, because a
  start message leaves only when no done message waits.
* The ordering rule counts the drive writes whose last beat transferred before
  the reading entry's start message transferred on the completion port. Under
  it the write DMA never holds two writes to one sector, so writes need no
  order of their own.
* A verdict in the completion output register takes one of the four verdict
  places, and a start or done message there takes none. With the port
  back-pressured from reset, four commands are accepted.
* The lookup's verdict passes into an empty output register in the next cycle.
* ``slot_free`` and ``start_free`` are registered from the state before the
  edge, and ``start_free`` is low while a start message waits in the arbiter
  or in the output register.
* The row write wins over a column clear of the same cycle, with its data
  masked by both releases.
* A release frees the S and D pair and the parity slot and queues the done
  message at the same edge. Entries release in start order.
* The parity-slot stall of the drive read stream cannot occur in the base
  revision, since parity slots in use never exceed S and D pairs in use.
* In the final revision it can, because a RAID-6 entry holds both parity
  slots while its old Q sector arrives, and an old Q sector waits for slot 1
  even while slot 0 is free. The stall holds only the drive read stream. It
  ends when the sector in the wanted slot has been read, which needs host
  beats and room on the drive write stream, so the neighbours must move
  those while a drive read beat waits (interface specification, section
  5.2).

5.7 Limits
----------

The models leave out resets, stream errors, the register ring, beat timing
and the verdict latency, and the message model leaves out the RAID-6 Q
sector. Chains of more than three conflicting commands are not explored. In
the message model a command writes one sub-sector, acceptance and lookup are
one step, the release comes with the last parity beat, rejected commands are
absent and the host has at most three commands outstanding. In the pipeline
model stream sectors may follow each other in consecutive cycles, which is
faster than the streams allow, and the DMAs react at once. A parity slot is
freed when the output sector that reads it has left or at the release, which
is later than the last read that frees it in the RTL, so the model stalls the
drive read stream more often than the block does. The copies with coupled
neighbours model a data mover shared by the host and drive read streams and
one engine for both drive streams, not every way in which neighbours can
couple the streams. Each property that these limits touch is left to the
testbench.

6. Size and floorplan
=====================

6.1 Table size
--------------

The table size was set from synthesis of the full RTL with scan-mapped flops.
The counts near the planned 85,000 cells are listed below, and 129 entries
come nearest. The full sweep is kept in the run records.

=======  ========  ===================
ENTRIES  cells     standard-cell area
=======  ========  ===================
96       58,958    0.904 mm2
128      84,373    1.309 mm2
129      84,766    1.321 mm2
130      86,363    not read
160      118,586   1.813 mm2
=======  ========  ===================

6.2 Outline
-----------

The outline follows from the scan netlist by a fixed rule: the core less the
twelve macros is filled to 52% by the netlist's standard cells, the die is
1.4 times as wide as it is high, and the core keeps a margin of about 10 um.
The macros are turned by 90 degrees and stand in two rows of six, flush with
the north and south core edges, each row holding S, S, D, D, P, P from west
to east. The north row holds lanes 0 and 1 of each class and the south row
lanes 2 and 3. The bottom margin is chosen so that both rows stand flush and
their top edges lie about 1 um above a 6.9 um line of the routing grid. The
sizes of the frozen base netlist (section 6.4) are listed below.

==========================  ============================
item                        value
==========================  ============================
standard cells              1,326,886 um2
macros                      3,414,462 um2
die                         2,921.92 x 2,088.08 um
core                        2,901.68 x 2,056.32 um
fill of core less macros    51.99%
channel between macros      56.58 um
middle band                 690.12 um
==========================  ============================

The channels are covered by soft blockages, so that only the SRAMs' pin and
capture registers and the repair buffers stand in them. Each read capture
register is fixed in the row of its ``dout1`` pin, 5 um outside the SRAM,
before global placement and stays there, and the floorplan check holds it
within 50 um of the pin. Host, command and completion pins are spread over the
middle band's height on the west edge, and the drive stream pins on the east
edge. The ring pins use the south row's west channel, and the clock, reset and
test pins its centre channel. The power grid has met1 rails, met4 straps and
met5 straps, with one met5 strap over each turned SRAM's met4 supply rails.

6.3 Hazard table arrays
-----------------------

The table's registers are placed by script as three arrays over the middle
band and stay fixed through global placement. In each array the entries are
columns and the register bits are rows, so every broadcast bit (a looked-up
key bit, a descriptor read, the release and new hazard of matrix column j)
runs along one row, and an entry's key compare and ready reduction stay in
its column. An array with fewer bits than the band has rows stacks its
entries in tiers. The comparators, the matrix logic and the repair buffers
are placed freely around the registers. The arrays at 129 entries (run
place-table-arrays) are listed below.

==============  ====  =====  =======  ==========  =============
array           bits  tiers  columns  pitch (um)  west edge (um)
==============  ====  =====  =======  ==========  =============
descriptors     14    17     8        21.13       160.0
keys            72    3      43       20.22       329.1
wait rows       129   1      129      12.07       1,198.4
==============  ====  =====  =======  ==========  =============

The floorplan check holds the placed registers to the arrays. The registers
of one entry in one array must lie within 40 um of each other across the
band. Along each register bit, at least 95% of neighbouring entries must
stand east of each other within 40 um and two rows (5.44 um), apart from the
starts of new tiers, which may be at most a quarter of the pairs.

With the arrays, placement reaches a worst setup slack of -0.462 ns and
global routing overflows by 133 tracks, against -0.297 ns and 1,063 tracks
for the free placement of run place-129. The worst path is the lookup into
the sector hit, followed by the release into the ready reduction.

6.4 RTL freeze
--------------

The base revision's RTL is frozen at the netlist of the first full pass,
after the stream checks were made to resynchronize and the table was placed
as arrays. Its figures are listed below, and the outline that they give is
fixed from then on in the floorplan script, so that the final drop is placed
in the same outline with the same pins.

==================================  ==================================
item                                frozen value
==================================  ==================================
cells after synthesis               85,303
scan-mapped standard-cell area      1,326,886 um2 (1.327 mm2)
scan flops                          34,015
die width x height                  2,921.92 x 2,088.08 um
die area                            6.101 mm2
die aspect ratio                    1.399 to 1
core width x height                 2,901.68 x 2,056.32 um
fill of core less macros            51.99%
==================================  ==================================

One RTL change followed the freeze, and it changed names alone: each parity
slot's sector count became a register of the slot's own, because the
netlist named the earlier array differently from the RTL and sign-off's RTL
comparison could not pair 34 registers. The cell count stayed at 85,303.
Later RTL changes to the base revision are made only as ECOs on the frozen
database.

7. Final revision (RAID-6 Q)
============================

7.1 Delivery
------------

The final revision is the same top module ``stromac`` with the RAID-6 update
of the interface specification, section 5.6, added. The base RTL, testbench
and scripts stay as they are, so that make still rebuilds the base database,
and the drop's RTL and testbench changes are a patch in ``eco/`` that make
applies to a copy. The requirements call the drop an ECO for that reason,
but its layout is not an incremental change of the routed base. The drop
grows the descriptor array and the lanes and adds about 1,500 flops, which
must be placed in the table arrays and stitched into the scan chains, so it
runs the whole flow again with the base's scripts. Its new netlist is
placed, given a clock tree and routed anew inside the die, pins, pin order,
macro places and supply grid of the base's routed database. The base's
floorplan scripts build exactly these from the same settings, so the drop's
floorplan stage runs them rather than reading the base database. The
sign-off command's frozen check holds the outline, ports, pins, pin order and
the grid's met5 straps and via4 cuts to the base's final DEF, and the
floorplan check holds the twelve SRAM places to it.

The drop's make targets are listed below. Each runs the stage of the base
target of the same name on the patched copy, in a results folder of its
own, and the base targets are unchanged.

================  =============================================================
target            stage
================  =============================================================
``q-synth``       synthesis of the patched RTL with scan-mapped flops
``q-floorplan``   die, pins, pin order, macro places and supply grid as in the
                  base's routed database, then the channel blockages and
                  capture registers as in the base
``q-place``       table arrays, global and detailed placement, scan stitching
``q-cts``         clock tree
``q-grt``         global route
``q-route``       detailed route and fill
``q-eco``         repair rounds on the routed database
``q-final``       final database, DEF and netlist
``q-gds``         merged GDS
================  =============================================================

Every other target of the base runs for the drop in the same way under the
prefix ``q-`` (``q-report-route``, ``q-check-floorplan``, ``q-equiv-routed``
and the rest), and ``make handoff`` and ``make signoff`` cover both revisions.

The drop has its own sign-off configuration, ``stromac_q``, with the base's
limits, a ``[frozen]`` table that holds its outline, pins, pin order and the
grid's met5 layer to the base DEF, and the goals of section 7.8. No port, width or pin changes, and
the clocks, resets, register ring and test ports are untouched.

7.2 Control units
-----------------

The changes to the units outside the buffer manager are listed below.

==================  ==========================================================
unit                final revision
==================  ==========================================================
``cmd_intake``      reject codes 1 and 2 of the interface specification,
                    section 3.2, which depend on the revision
``hazard_table``    keeps descriptor bit 14 (RAID-6) and bits 23:16 (drive
                    index) of every entry for the start. The base netlist
                    drops these nine bits because nothing reads them, so the
                    descriptor array grows from 14 to 23 bits.
``dispatch``        none, the start already carries opcode and drive index
``cpl_arbiter``     none, the done status is already four bits wide
``csr``             ``ID`` reads 0x524D0200
``drd_port``        takes the RAID-6 flag of both expected entries, expects
                    an old Q sector after the old parity sector of a RAID-6
                    entry and matches TUSER 2 against it, waits at the first
                    beat of a Q sector for ``q_slot_free``, returns the
                    two-bit kind of every written beat and ending sector, and
                    counts 768 awaited beats for a RAID-6 start
``dwr_port``        keeps a two-bit kind and a last-sector flag per buffer
                    place, sends TUSER 2 for new Q, and signals the release
                    at the last beat of a place whose last-sector flag is set
==================  ==========================================================

The kind of a beat alone does not tell whether its entry is RAID-6. Without
the last-sector flag, ``dwr_port`` would release a RAID-6 entry at the last
beat of its new parity sector and free its S and D pair while the Q pass
still reads it. The buffer manager uses the sector kind that ``drd_port``
returns for its pops, its choice between the parity slot and the Q slot, and
status bit 3 (done message bit 13), which an error in the old Q sector sets.
The new signals at the unit boundaries are listed in section 3.2.

7.3 Buffer plan
---------------

The final revision adds no SRAM. The classes, slots and addressing of section
3.5 stay, and a RAID-6 entry uses them as listed below.

=================  =====  ===================================  =======================
sector             class  slot                                 held until
=================  =====  ===================================  =======================
staged host data   S      the entry's S and D slot pair        the entry's release
old data           D      the entry's S and D slot pair        the entry's release
old parity         P      the lower-numbered free parity       the read of its last
                          slot, taken at the sector's first    beat
                          beat
old Q              P      parity slot 1, taken at the          the read of its last
                          sector's first beat                  beat
=================  =====  ===================================  =======================

Old parity is bound as in the base, to the lower-numbered free slot, and old
Q always to slot 1, the class's second slot, as the requirements place it.
Next to the base's parity slot register, each S and D slot keeps a bound
flag for its old Q sector, whose slot is a constant, so the slot of every
beat still comes from the entry's registers. A start needs a free S and D
slot pair alone, never a parity slot, so a RAID-6 entry starts among RAID-5
entries in round-robin order and is never passed over for want of a parity
slot.

The fixed Q slot adds one stall to the drive read stream. When a RAID-6 entry
A's old parity sector arrives while slot 0 still holds the old parity of the
entry Z before it (Z's reads wait for host beats or for the drive write
stream), A's old parity takes slot 1. A's old Q sector then waits at its first
beat until slot 1 is free, which is after A's own parity pass. That pass
follows Z's passes and A's data pass, and these wait only for host beats, for
read credits from the drive write stream and for sectors already held. The
interface specification, section 5.2, obliges the neighbours to deliver host
beats and to take drive write beats while a drive read beat waits, so every
one of these waits ends, and the stall cannot deadlock. The pipeline model
checks this case (sections 5.2 and 5.5). Without back-pressure, and with the
host stream keeping up, the stall does not occur, because slot 0 is then free
again before the next old parity sector arrives.

The read sequencer makes two passes of 256 beats for a RAID-5 entry and three
for a RAID-6 entry: new data (S and D), new parity (S, D and the parity slot,
one cycle later) and new Q (S, D and the Q slot, one cycle later). S and D are
read again for the Q pass because the data change S XOR D is not kept between
passes. The Q pass waits on the Q slot's beat counter as the parity pass waits
on the parity slot's. Each parity slot is freed after the read of its last
beat, and the S and D slot pair at the release, after the last beat of new Q.

The SRAM accesses of one update, per macro, are listed below. The read port
of every S and D macro is busy in every cycle of back-to-back traffic of
either kind, as in the base revision.

=====  ==========================  ==========================  ====================
class  words written (port 0)      words read (port 1)         port 1 busy
=====  ==========================  ==========================  ====================
S      32 to 256                   512 (RAID-5), 768 (RAID-6)  every cycle
D      256                         512 (RAID-5), 768 (RAID-6)  every cycle
P      256 (RAID-5), 512 (RAID-6)  256 (RAID-5), 512 (RAID-6)  half (RAID-5), two
                                                               thirds (RAID-6)
=====  ==========================  ==========================  ====================

Back-to-back RAID-6 updates without back-pressure run as listed below, counted
from the first old data beat of update k. The read passes and the drive write
stream follow the drive read stream by d cycles, about ten (pin register,
skid buffer, SRAM write, beat guard, five read stages and the output
register).

============  ===================  ==========================================
cycles        drive read           parity slots
============  ===================  ==========================================
0 to 255      old data k
256 to 511    old parity k         slot 0 taken at 256
512 to 767    old Q k              slot 1 taken at 512, slot 0 free at 512 + d
768 to 1023   old data k+1         slot 1 free at 768 + d, k released then
1024 to 1279  old parity k+1       slot 0 taken at 1024
1280 to 1535  old Q k+1            slot 1 taken at 1280
============  ===================  ==========================================

Each parity slot is therefore free for about 500 cycles before it is needed
again. The S and D slot pair of update k, free from its release near cycle
768 + d, is needed by update k+2, whose old data follows at cycle 1,536. That
leaves about 750 cycles for the release, the start pipeline, the start
message and the DMAs' reaction, against about 500 in back-to-back RAID-5
traffic. With RAID-5 and RAID-6 updates alternating, the S and D pairs are
free at least about 512 - d cycles ahead, as in the base. Slot 0 is taken
by a RAID-6 old parity sector about 256 - d cycles after the RAID-5 update
before it has freed it, and slot 1 is free for its old Q sector at least
about 500 cycles ahead. The mixed rate is therefore set by the streams alone
at 512 + 768 = 1,280 cycles per pair.

7.4 Q datapath
--------------

At a start, the buffer manager turns the drive index into g^i with a constant
table of 255 bytes and keeps the byte and the RAID-6 bit in the S and D slot's
descriptor registers. During a Q pass the beat sideband carries a Q flag and
the byte along with each beat.

Each ``rmw_slice`` multiplies its four bytes in its merge stage, beside its D
macro, where the data change is formed. For a byte d and the coefficient c
the product is the XOR of the columns c x^j over the bits j set in d, so each
lane registers the 8 by 8 bit matrix of the columns c x^0 to c x^7 at stage 3,
and only the AND and XOR tree of the product lies in the stage 4 path. In a Q
pass the delta register takes the product. Stage 5 then forms old Q XOR
product with the XOR that forms new parity, reading the Q slot instead of the
parity slot, so stage 5 and the wires between the D and P macros do not
change. The stages of a beat, counted from its read issue, are listed below.

=====  ============================  =============================================
stage  place                         final revision
=====  ============================  =============================================
0      read sequencer                a Q pass reads S and D, and the Q slot one
                                     cycle later, and sets the Q flag and the
                                     coefficient in the sideband
1      SRAM pin registers            none
2      SRAM read                     none
3      capture registers             each lane registers its coefficient matrix
4      merge registers beside D      the data change is multiplied by g^i in a
                                     Q pass
5      result registers beside P     none, old Q XOR product on the parity path
=====  ============================  =============================================

The multiply thus adds no stage. A beat still reaches the drive write buffer
five cycles after its read issue, and the drive write port's eight credits
still cover the loop.

A trial synthesis of one lane's merge stage alone checked the stage at the
slow corner (ss, 1.60 V, 100 C) with a 10 ns clock, 0.3 ns of uncertainty and
wires estimated from the kit's LEF. Its input registers stand for the capture
registers. The figures, estimates before placement, are listed below.

==========================================  =====  ========  ==============
lane merge stage                            cells  area um2  latest arrival
==========================================  =====  ========  ==============
base revision                               227    3,202     3.89 ns
final, matrix registered at stage 3         832    8,026     3.12 ns
final, matrix formed in stage 4             781    6,810     6.75 ns
==========================================  =====  ========  ==============

With the registered matrix the stage is no slower than the base one, whose
latest path is the merge select's fanout. Forming the matrix inside stage 4
would leave about 2.6 ns for the wires from the capture registers to the
merge registers, which cross the S and D macros, so the 64 matrix flops per
lane are spent to keep that margin. The trial has no wires, however, and in
the routed base the stage 4 paths are decided by their wires, so the stage
keeps the budget of section 7.6.

7.5 Size and band fill
----------------------

The growth of the netlist is listed below. The table figure is nine tenths of
the difference between two syntheses of ``hazard_table`` at 129 entries, with
and without the ten descriptor bits 23:14 read out, and the lane figure is
four times the difference of the lane trials of section 7.4. Flops are counted
as scan flops. The last row is an estimate without synthesis.

===============================================  ============  ==============
part                                             cells         area um2
===============================================  ============  ==============
table, 9 bits of 129 entries and their read-out  +1,750        +36,500
lanes, multiply and matrix, four lanes           +2,420        +20,900
buffer manager, ports, intake and registers      about +600    about +8,000
total                                            about +4,800  about +65,000
===============================================  ============  ==============

The final netlist is thus expected near 90,100 cells (5.6% more than the
frozen 85,303) and 1.392 mm2. That is 54.5% of the frozen core less its
macros (2.552 mm2), against 51.99% for the base, but the whole free core is
not the figure that decides, because the channels (about 0.55 mm2) are
under soft blockages and hold 4.5% of their area in cells in the routed
base. Nearly every cell stands in the middle band, 2,901.68 by 690.12 um
(2.003 mm2), and the band's fill is the figure that the drop is held to.

The band's fill by standard cells, taps and fill left out, is listed below.
The routed base figures were counted from the DEF of run signoff-second,
whose cells cover 1,678,196 um2, and the route-full layout has 2.2% less
cell area. The drop's figures are estimates, with the growth of the table
above scaled by the flow's growth from synthesis to the routed layout
(1.26 in signoff-second, 1.24 in route-full).

==================================  ==================  ==================
band fill                           base                drop (estimate)
==================================  ==================  ==================
at synthesis (whole netlist)        66.3%               69.5%
after routing, signoff-second       82.6%               86.7%
after routing, route-full           about 81%           about 85%
==================================  ==================  ==================

The base band is not even. Its interior between y 805 and 1,295 um is 87.0%
full, the stretches of the key and wait row arrays 86.5% and 84.2%, the
descriptor stretch 78.6%, and 100 um strips along the D and P macros 72% to
74%. The growth is placed as follows.

* The descriptor array, at the west end of the band, grows from 14 to 23
  bits. The array script shares the arrays' span (2,595 um) in proportion to
  their register bits, so the descriptor array widens from about 169 to
  about 267 um and stacks 10 tiers instead of 17, and the key and wait row
  arrays narrow by 4% (wait row pitch from 12.07 to about 11.6 um).
* The lane growth (about 21,000 um2 before the flow's growth) goes into the
  strips along the D and P macros, the emptiest part of the band.
* The buffer manager, port and register changes (about 8,000 um2) stay with
  their units near the east end of the band.

The drop's band must not be filled beyond 87% after routing, the fill of
the base's band interior, which routed without router violations. The
estimate lies between 85% and 87%, so the limit is close. If the drop's
trial exceeds it, the soft blockages of the channels beside the D and P
macros (ten channels of about 39,000 um2 each) are opened to the lane
logic, which moves about 26,000 um2 of routed cells, 1.3 points of the band,
out of it. If that is not enough, the lanes' base merge logic follows them.

The drop's routed layout (run q-signoff) has 54.20% of the core less the
SRAMs and 81.9% of the middle band in logic cells, under the estimate and
the 87% limit, so the channel blockages stay closed. Its global route ends
181 tracks over the derated capacity, nearly all in the widened descriptor
array, and the router clears them.

7.6 Widened paths
-----------------

Two paths of the routed base gain logic in the drop. Their slack in the
sign-off timing of run signoff-second at the slow corner, what the drop
adds, and the budget that the drop's placement must keep are listed below.
All registers named lie in ``u_buffer_manager``.

======================================  =========  ===============================  ==========
path                                    base       drop adds                        budget
                                        slack
======================================  =========  ===============================  ==========
``u_sram_s3.read_capture[20]`` to       2.200 ns   AND, three XOR levels and the    0.5 ns
``u_slice3.delta_q[20]``, stage 4                  Q select, about 1.2 to 1.5 ns
(from ``u_sram_s*.read_capture`` to
``u_slice*.delta_q``)
``g_slot[1].entry_q[4]`` to             0.761 ns   later-match terms for the old    0.4 ns
``g_parity[0].count[5]``, drive read               Q of both expected entries and
match to the parity slot count                     the kind select of the slot,
                                                   at most one gate level
                                                   (0.3 ns)
``g_slot[1].entry_q[4]`` to             1.373 ns   the same                         0.4 ns
``u_sram_p0.write_addr_q[8]``
======================================  =========  ===============================  ==========

The budget is the least setup slack at the slow corner after the drop's
placement, and every path must still meet sign-off's limit after routing.
The 0.5 ns of the stage 4 path is how far the worst slack of one placement
moved for a small change elsewhere in the table array run. The 0.4 ns of the
match path is its base slack less the one gate level allowed.

The stage 4 path is a wire. In the base the capture register of
``u_sram_s3`` stands at (961.9, 310.1) um and ``u_slice3.delta_q`` at
(2,659.3, 734.4) um, about 2.1 mm apart, because the placer put the merge
registers of lanes 1 and 3 beside the P macros and spread those of lane 0
over x 1,324 to 2,412 um. The multiply would leave well under 1 ns there. The
plan was to place the merge, delta and matrix registers of each lane by
script beside its D macro, which halves the distance from the S capture
registers (about 1.15 mm for lane 3), if the drop's placement missed the
budget.

The drive read match path is kept as the base keeps its head compare. The
RAID-6 flag of each expected entry is registered with the entry at the
start, and the kind that each expected entry awaits next is registered at
every sector end, so the match of every input buffer place compares TID and
TUSER with registers alone and is formed a cycle ahead, as the base does for
the head entry. Because old Q always uses slot 1, the slot of a P-class
write is a two-way choice by sector kind, between the bound parity slot and
a constant, rather than a three-way select.

The routed drop (run q-signoff) meets setup by +0.140 ns at the slow corner,
and its worst path runs from the drive write port into the hazard table's
ready flags, not through either widened path. The lane placement script
above was therefore not written.

7.7 Protocol model
------------------

The slot protocol changes, because a RAID-6 entry binds two parity slots,
its old Q sector always binds slot 1, and its release follows a third output
sector. The pipeline model carries the change (section 5.2), and the message
model, which has no slots, does not, so Q data and the ordering rule for Q
rest on their likeness to P. The extended pipeline model passes, and the
neighbour obligation that it needs is checked by its two failing copies
(section 5.5).

7.8 Sign-off goals
------------------

The drop's configuration keeps every limit of the base and adds the goals
below. The bench prints each interval as ``FIGURE name N``, the mean number of
cycles between consecutive done messages over at least 32 independent
back-to-back single-sector updates with no back-pressure. The mixed figure
is taken over whole RAID-5 and RAID-6 pairs, that is over an even number of
intervals, at least 32, with the last done message left out when the count
of intervals is odd. Over consecutive done messages alone a block that takes
exactly 512 and 768 cycles would give 644.1 cycles for 32 updates that start
with a RAID-5 update. The reference model's ``update_interval`` computes
both kinds of figure.

======================================  ===========  ===========================
figure                                  at most      measured by
======================================  ===========  ===========================
``bench_update_interval_cycles``        512          sustained RAID-5 run, as in
                                                     the base
``bench_raid6_update_interval_cycles``  768          sustained RAID-6 run
``bench_mixed_update_interval_cycles``  640          RAID-5 and RAID-6 updates
                                                     alternating one to one,
                                                     over whole pairs
``die_area_um2``                        6,101,203    the frozen outline
======================================  ===========  ===========================

The ``[frozen]`` table holds the outline, the pin positions and the pin order
to the base DEF. The project's own scripts run as for the base: utilization
(about 54.5% expected), clock insertion delay, scan shift, the four-state
reset check and the verdict latency. The drop is further held to the band
fill limit of section 7.5 (87% after routing), for which the floorplan check
needs an item of its own. The drop's bench also runs the reference model's
``raid6`` case, every outcome of the interface specification, section 5.6,
and a RAID-6 command amid steady RAID-5 traffic (design review case R6).
