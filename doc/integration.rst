.. ===========================================================================
.. integration.rst  Stromac-RMW integration notes
.. ===========================================================================

==============================
Stromac-RMW integration notes
==============================

1. Instance
===========

The controller carries one instance of ``stromac``, delivered as a hardened
block in two revisions: the base revision for RAID-5 arrays, and the final
revision, which adds the RAID-6 Q update. For each revision ``make handoff``
writes the views listed below, the base revision's into ``build/handoff`` and
the final revision's into ``build/q-flow/handoff``.

=============================  ===============================================
file                           content
=============================  ===============================================
``stromac.gds``                merged layout, SRAMs and fill included
``stromac.lef``                abstract with pins, obstructions and the met5
                               supply straps
``stromac_ss_100C_1v60.lib``   timing view at the slow corner (maximum RC)
``stromac_tt_025C_1v80.lib``   timing view at the typical corner (nominal RC)
``stromac_ff_n40C_1v95.lib``   timing view at the fast corner (minimum RC)
``stromac.v``                  routed gate-level netlist
``spef/*.spef``                parasitics of the slow, typical and fast
                               corners
``stromac.sdc``                the block's functional constraints
``stromac.pins``               each port's die edge, layer and pin centre,
                               in pin order
=============================  ===============================================

Each timing view is written in a session with its own corner alone, from the
block's constraints without driving cells. The block is built with
``ENTRIES`` at the value given in the plan, and the parameter must not be
overridden at the top. Signals use met1 to met4 inside the block. The supply
pins are the met5 straps of ``VDD`` and ``VSS`` (29 shapes each), which the
chip grid joins from above.

Both revisions are delivered in the same outline with the same pins and pin
order, so the final revision's views replace the base revision's without a
change to the chip's floorplan or routing. The DMAs, however, must keep the
stream rule of section 3.4, which the base revision does not need. A DMA that
holds host or drive write beats behind a waiting drive read beat works with
the base revision but can deadlock the final one. Software tells the revisions
apart by the ``ID`` register (0x524D0100 in the base revision, 0x524D0200 in
the final one), and must send RAID-6 commands only to the final revision,
because the base revision rejects them.

2. Clocks and resets
====================

The block has two clocks, which must be treated as asynchronous to each other.
The budgets of the block's ports assume that the neighbours' port registers
are clocked 4.0 ns after the clock's source at the slow corner and 1.5 ns
after it at the fast corner. The block's own port registers are balanced to
the same arrivals: their mean lies between 3.7 and 4.0 ns at the slow
corner, and no sink of either clock arrives after 4.0 ns. The sign-off
timing counts each port budget from the register whose arrival lies
nearest the mean of all of that clock's registers. In the base that
register lies before the port registers' mean, since the ``clk`` port
registers are lifted by delay cells ahead of their leaf buffers, and in
the final revision, whose tree needs no lift, it lies after it. The routed
arrivals of both revisions, from the project's clock report on the
extracted layouts of run make-signoff-discard, are listed below.

======================================  ==================  ==================
arrival at the slow corner (fast)       base revision       final revision
======================================  ==================  ==================
``clk`` port registers, mean            3.759 ns (1.377)    3.781 ns (1.360)
``clk`` port registers, range           3.643 to 3.916 ns   3.609 to 3.902 ns
``clk`` other registers, mean           3.597 ns (1.319)    3.810 ns (1.368)
``clk`` latest sink                     3.961 ns            3.931 ns
``clk`` latest SRAM clock pin           3.773 ns            3.875 ns
``ring_clk`` port registers, mean       3.851 ns (1.449)    3.849 ns (1.432)
``ring_clk`` latest sink                3.861 ns            3.854 ns
======================================  ==================  ==================

Every sink of both revisions arrives within the 4.0 ns limit. Release 1.0
carries the base's earlier layout and the RTL before the mends; its
figures are in the release record. The two revisions' ``clk`` port
registers arrive 0.022 ns apart on average at the slow corner and 0.017 ns
at the fast one, so a chip that swaps the revisions keeps its fast-corner
hold margins within that much and moves its slow-corner port budgets by
that much.

==============  ===========  ==================================================
port            frequency    requirement
==============  ===========  ==================================================
``clk``         100 MHz      shared with the command, completion and stream
                             neighbours
``ring_clk``    25 MHz       the register ring's clock; no phase relation
``rst_n``       async        low for at least 4 periods of ``ring_clk``, with
                             both clocks running
``ring_rst_n``  async        same minimum length
==============  ===========  ==================================================

Either reset can be applied alone. A core reset ends every stream transfer, so
the stream neighbours must share ``rst_n`` as their ARESETn and start again
at a sector boundary. Because entry indexes start again from 0, the command,
host and drive neighbours must drop every command and beat for the block that
they hold, offered beats included, before ``rst_n`` rises, and ``rst_n`` must
stay low until they have done so. Updates without a done message are then
failed.

3. Feeding the block
====================

3.1 Commands and completions
----------------------------

Software posts one 96-bit descriptor per host write of one to eight
sub-sectors of a 4K sector. The block answers each descriptor with a
verdict, and each accepted descriptor later with a start and a done message.
The host stream and the drive read stream must send an entry's data only
after its start message, in the order of the start messages.

The descriptor is the same in both revisions, apart from two fields. In the
final revision opcode 1 requests a RAID-6 update, and the drive index (bits
23:16) then carries the index of the data drive within the row's Q code,
from 0 to 254. Software must use the same index for every update of one data
drive in one row, the index that its own Q code gives that drive, because the
block cannot check it. A RAID-5 command carries index 0 in both revisions.

3.2 Drive DMA ordering rule
---------------------------

A done message means that the block has handed the new data and parity to
the drive write stream. It does not mean that the drives hold them. The drive
DMAs must serve every drive read after each drive write to the same 4K sector
that the block emitted before the start message of the reading entry. The
testbench's drive model delays writes and checks this rule. In the final
revision the rule applies to Q sectors in the same way as to parity sectors.

3.3 Errors
----------

A done message with a non-zero status reports a stream error. The drive write
stream still carries all of the entry's output sectors, so that it stays
framed, but their beats that depend on the faulty input are undefined. The
final output sector of a failed entry (new parity, or new Q for a RAID-6
entry) ends with TUSER 3, while an earlier one can end with TUSER 3 or with
its own kind. The drive write DMA must hold an entry's output sectors and
commit them to the drives only after the entry's done message has arrived
with status zero, and drop them otherwise, so that a failed update leaves the
old data, parity and Q in place and the next update of the row reads them.

The block cannot tell a failed entry's late beats from those of the next
command that gets the same entry index. On a done message with an error, the
host and drive read DMAs must therefore finish whatever sector or host
transfer of that entry they have begun, up to and including its TLAST beat,
and then offer nothing more for it. A beat offered before its entry's start
message is taken and dropped (interface specification, sections 5.2 and
5.4).

A DMA that stops a sector or host transfer partway, without its TLAST beat,
can go on at once with the next one. The first beat of the next one ends the
cut one, and only the cut one's entry fails. Beats that run past the last
beat of a sector or host transfer are dropped through their TLAST, also
when a later command on the same entry index starts meanwhile, as long as
the DMA sends the first of them without waiting for that command's start
(interface specification, section 5.4).

3.4 RAID-6 updates (final revision)
-----------------------------------

The DMAs handle the Q sector of a RAID-6 update by the rules below.

* The host stream and the drive write stream must never wait for a drive
  read transfer. The host DMA offers an entry's host beats, and the drive
  write DMA accepts drive write beats, while a drive read beat waits for
  ``drd_tready``, and the drive read DMA never holds back drive write beats.
  A data mover shared by the host and drive read DMAs, or one engine for both
  drive streams, must serve each stream on its own. The block can hold
  ``drd_tready`` low at an old parity or old Q sector until a parity buffer
  is freed, and that needs host beats and room on the drive write stream
  (interface specification, sections 5.2 and 5.6).
* The drive read DMA sends the row's old Q sector (TUSER 2, 256 beats, TLAST
  on the last) after the old parity sector of each RAID-6 entry and before
  any sector of the next entry, and for no other entry. The drive read port
  drops every beat that arrives while no started entry awaits drive read
  data, and every sector that no started entry expects. A Q sector sent by
  mistake for a RAID-5 entry therefore leaves no trace, and a RAID-6 entry
  that starts later still takes its own old Q sector.
* Every update of a row whose Q is kept must be a RAID-6 update. A RAID-5
  update of such a row leaves Q stale, and the block cannot detect it.
* The drive write DMA takes the new Q sector (TUSER 2) after the new parity
  sector of a RAID-6 entry and writes it to the row's Q drive. It commits the
  three output sectors together, after a done message with status zero.
* Done status bit 13 reports an error in the old Q sector. The update is then
  failed like any other, and its three output sectors are dropped.
* A RAID-6 update takes 768 cycles of each drive stream, against 512 for a
  RAID-5 update, so a DMA that feeds the block without gaps sees one update
  every 768 cycles in RAID-6 traffic and one pair every 1,280 cycles with the
  two kinds alternating.

4. Test
=======

In the shift mode the tester drives both clocks at 25 MHz with ``test_mode``
and ``scan_en`` high, and holds ``rst_n`` and ``ring_rst_n`` high. The scan
chains are stitched by location after global placement. Fifteen chains
(``scan_in[14:0]`` to ``scan_out[14:0]``) carry the ``clk`` domain and chain
15 carries the ``ring_clk`` domain. No chain mixes the domains or ends on a
synchronizer's first stage, and every flop samples on the rising edge, so no
chain has a lockup latch. In functional use ``test_mode`` and ``scan_en``
must be tied low.

The chains of both revisions' routed layouts (base: run closure; final
revision: run q-signoff) are listed below. A bit on ``scan_in[k]`` is taken by
the first flop of chain k, and ``scan_out[k]`` is the output of its last flop,
each port through a buffer of its own, so a bit appears on ``scan_out[k]``
after as many rising edges as the chain has flops. The tester's patterns must be generated for each revision's own
chain order.

=========  ============  ============  ============  ==========================
chain      clock         flops, base   flops, final  ports
=========  ============  ============  ============  ==========================
0 to 14    ``clk``       2,259 or      2,358 or      ``scan_in[14:0]``,
                         2,260         2,359         ``scan_out[14:0]``
15         ``ring_clk``  125           125           ``scan_in[15]``,
                                                     ``scan_out[15]``
=========  ============  ============  ============  ==========================

The stitching writes the order of every chain to ``scan_chains.txt`` in the
flow's results folder, one flop a line (chain, position from ``scan_in``,
instance, clock). The 148 clock gates are in no chain, because ``scan_en``
holds them open.

``scan_en`` reaches the scan enables of every flop and clock gate through a
buffer tree, 34,163 pins with an insertion delay of 11.47 ns at the slow
corner in the base revision and 35,657 pins with 11.82 ns in the final
revision, from the placed layouts of runs closure and q-signoff. A change of
``scan_en`` must therefore come at least 12 ns before the next rising clock
edge.

5. Views, corners and estimates
===============================

Both revisions are signed off at the slow (ss, 1.60 V, 100 C, maximum RC) and
fast (ff, 1.95 V, -40 C, minimum RC) corners, and the typical view is given
for power and early planning. Some figures rest on estimates, listed below,
which the chip's integration must allow for.

* The SRAM macro has a typical timing view only. Paths to and from its pins
  are timed with the typical view at every corner, so their slack and the
  SRAMs' share of power and IR drop are estimates.
* The SRAM view's 0.04 ns slew limit on its address and mask pins cannot be
  met by any kit cell. These pins are held to the design's 0.5 ns limit
  instead.
* Metal density rules were not run on either GDS. The GDS carries the flow's
  metal fill, but its density is not checked.
* Power is from a simulated workload without cell delays, so glitch power is
  left out, and IR drop is static with the supply fed at every met5 strap.
