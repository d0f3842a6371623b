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

Every budget counts from the mean clock arrival at the port registers, so the
budgets hold once the neighbours' insertion delay matches the block's own.
Because sign-off moves the neighbours' clock with the block's own, the port
registers of both clocks are balanced to the arrival that the neighbours are
told to assume, 4.0 ns at the slow corner. A chain of clock delay cells at
each tree root moves every sink together until the mean arrival at the port
registers lies between 3.7 and 4.0 ns at the slow corner, with no sink later
than 4.0 ns. The neighbours are told to assume 1.5 ns at the fast corner,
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

5.5 Results
-----------

The runs below used Rumur 2025.02.02 with two threads. Times are the range
of three runs on the project machine, and the state counts of the failing
variant vary with thread timing.

==========================  ==================  ==========  ===========  ============
run                         result              states      rules        time
==========================  ==================  ==========  ===========  ============
message model               no error            5,877,494   26,335,484   123 to 145 s
pipeline model              no error            332,899     2,466,667    39 to 48 s
message model, no ordering  data check fails    about 22k   about 60k    under 1 s
==========================  ==================  ==========  ===========  ============

Without the ordering rule, two updates of different sub-sectors of one sector
are enough. The first is released while its two drive writes are still held,
the second starts, and its old data read is served ahead of the first write,
so the first update's sub-sector is lost (design review case R4). With the
rule, that read waits and every check passes.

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
* The four verdict places include the completion output register. With the
  port back-pressured from reset, four commands are accepted.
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

5.7 Limits
----------

The models leave out resets, stream errors, the register ring, beat timing,
the verdict latency and the RAID-6 Q sector. Chains of more than three
conflicting commands are not explored. In the message model a command writes
one sub-sector, acceptance and lookup are one step, the release comes with the
last parity beat, rejected commands are absent and the host has at most three
commands outstanding. In the pipeline model stream sectors may follow each
other in consecutive cycles, which is faster than the streams allow, and the
DMAs react at once. Each property that these limits touch is left to the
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
