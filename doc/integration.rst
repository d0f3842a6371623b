.. ===========================================================================
.. integration.rst  Stromac-RMW integration notes
.. ===========================================================================

==============================
Stromac-RMW integration notes
==============================

1. Instance
===========

The controller carries one instance of ``stromac``, delivered as a hardened
block with its GDS, LEF, Liberty views for the slow, typical and fast
corners, gate-level netlist, SPEF and SDC, and a pin list by edge and
layer, which ``make handoff`` writes into ``build/handoff``. The block is built with
``ENTRIES`` at the value given in the plan, and the parameter must not be
overridden at the top. Signals use met1 to met4 inside the block. The supply
pins are the met5 straps of ``VDD`` and ``VSS``, which the chip grid joins
from above.

2. Clocks and resets
====================

The block has two clocks, which must be treated as asynchronous to each other.
The budgets of the block's ports assume that the neighbours' port registers
are clocked 4.0 ns after the clock's source at the slow corner and 1.5 ns
after it at the fast corner. The block's own port registers are balanced to
the same arrivals. In the current layout (run route-full) the ``ring_clk``
port registers arrive at 3.943 ns (1.432 ns fast), but those of ``clk``
arrive at 4.100 ns on average (3.797 to 4.265 ns; 1.447 ns fast). A path
out of the block then starts up to 0.27 ns late and takes that from the
neighbour's setup budget, and a path into the block takes as much from its
hold margin; this miss is open.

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

3.2 Drive DMA ordering rule
---------------------------

A done message means that the block has handed the new data and parity to
the drive write stream. It does not mean that the drives hold them. The drive
DMAs must serve every drive read after each drive write to the same 4K sector
that the block emitted before the start message of the reading entry. The
testbench's drive model delays writes and checks this rule.

3.3 Errors
----------

A done message with a non-zero status reports a stream error. The drive write
stream still carries the entry's two sectors, so that it stays framed, but
their beats that depend on the faulty input are undefined. The last beat of
a failed output sector carries TUSER 3, which the new parity sector of a
failed entry always does. The drive write DMA must hold an entry's two
sectors and commit them to the drives only after the entry's done message
has arrived with status zero, and drop them otherwise, so that a failed
update leaves the old data and parity in place and the next update of the
row reads them.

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

The chains of the placement run ``place-129-scan`` are listed below. A bit on
``scan_in[k]`` is taken by the first flop of chain k, and ``scan_out[k]`` is
the output of its last flop, so a bit appears on ``scan_out[k]`` after as
many rising edges as the chain has flops.

=========  ============  ==========  ==========================
chain      clock         flops       ports
=========  ============  ==========  ==========================
0 to 14    ``clk``       2,257 or    ``scan_in[14:0]``,
                         2,258       ``scan_out[14:0]``
15         ``ring_clk``  125         ``scan_in[15]``,
                                     ``scan_out[15]``
=========  ============  ==========  ==========================

The stitching writes the order of every chain to ``scan_chains.txt`` in the
flow's results folder, one flop a line (chain, position from ``scan_in``,
instance, clock). The 148 clock gates are in no chain, because ``scan_en``
holds them open.

``scan_en`` reaches the scan enables of every flop and clock gate (34,133
pins) through a buffer tree whose insertion delay is 12.1 ns at the slow
corner in the same run. A change of ``scan_en`` must therefore come at least
that long before the next rising clock edge.
