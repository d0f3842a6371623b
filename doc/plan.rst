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

============  ===========  ======================================================
name          frequency    scope
============  ===========  ======================================================
``clk``       100 MHz      every core register, both ports of every SRAM
``ring_clk``  25 MHz       ring shift and update stages, ring side of the bridge
``rst_n``     async        core, released by ``reset_sync`` on ``clk``
``ring_rst_n``  async      ring, released by ``reset_sync`` on ``ring_clk``
============  ===========  ======================================================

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

=================  ==========================================================
unit               function
=================  ==========================================================
``stromac``        top; parameter ``ENTRIES``
``cmd_intake``     command register, field checks, entry and verdict credits,
                   ``cmd_ready``
``hazard_table``   keys, descriptors, states, two-key lookup, dependency
                   matrix, allocation, release, ready vector
``dispatch``       round-robin pick of a ready entry, start
``cpl_arbiter``    verdict queue, start and done messages, completion port
``host_port``      host stream registers, skid buffer, TID and TLAST checks
``drd_port``       drive read stream registers, skid buffer, TID, TUSER and
                   TLAST checks
``dwr_port``       drive write stream output stage
``buffer_manager`` slot state, write and read sequencing, beat guards, twelve
                   ``sram_512x32``, four ``rmw_slice``
``rmw_slice``      merge and parity for 32 bits of a beat
``ring_slave``     ring shift and update stages
``ring_bridge``    four-phase crossing between ring and core
``csr``            core registers
``sram_512x32``    wrapper of one SRAM macro
``clock_gate``     wrapper of ``sky130_fd_sc_hd__sdlclkp_1``
``sync_2ff``       two-stage synchronizer
``reset_sync``     reset synchronizer with test bypass
=================  ==========================================================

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

========================  ==========  ==========  ==========================
item                      ``func``    ``shift``   reason
========================  ==========  ==========  ==========================
``clk`` period            10 ns       40 ns       core at 100 MHz, tester
``ring_clk`` period       40 ns       40 ns       ring at 25 MHz
setup uncertainty         0.30 ns     0.30 ns     specification
hold uncertainty          0.05 ns     0.05 ns     specification
cell and net derate       5 %         5 %         on-chip variation
SRAM cell derate          10 %        10 %        typical view only
max transition            0.5 ns      0.5 ns      the SRAM's own input limit
``test_mode``, ``scan_en``  0         1           case analysis
========================  ==========  ==========  ==========================

4.2 Port budgets, drivers and loads
-----------------------------------

Every budget counts from the mean clock arrival at the port registers, so the
budgets hold once the neighbours' insertion delay matches the block's own.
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
