.. ===========================================================================
.. scan_stitch.rst  Placement with the scan chains stitched
.. ===========================================================================

==============================
Placement with scan chains
==============================

1. Cause
========

The synthesized netlist carries every flop as its scan twin with SCD and SCE
tied low, one ``conb_1`` for 32 flops. The chains are now stitched by
``flow/scan_stitch.tcl`` after global placement, so placement was run again
at 129 entries with four threads (``make place THREADS=4``). To tell the
effect of the chains from run-to-run spread, the same flow was also run from
the same floorplan without the stitching (``place-129-noscan``). It gave the
figures of ``place-129`` exactly, so the flow repeats.

2. Stitching
============

Every one of the 33,985 flops traces its clock back to ``clk`` or
``ring_clk`` through buffers and clock gates, and none samples on a falling
edge. The 33,860 ``clk`` flops are cut into fifteen stripes of equal count
from west to east, and each stripe is given to a chain in the order of the
chains' scan pins. A chain climbs the west half of its stripe row by row,
four placement rows a sweep, and comes back down the east half, so both ends
lie at the south edge. The 125 ``ring_clk`` flops form chain 15. No chain
ended on a synchronizer's first stage, so none had to be reordered. All 1,063
scan tie cells were left without loads and removed.

::

  scan chain  0:  2257 flops on clk         20.6 mm, ends on u_buffer_manager.u_sram_s2.write_addr_q\[0\]$_DFF_P_
  scan chain 10:  2257 flops on clk         35.5 mm, ends on u_buffer_manager.u_sram_p2.read_addr_q\[2\]$_DFF_P_
  scan chain 15:   125 flops on ring_clk     7.3 mm, ends on u_ring_slave.update_stage\[39\]$_DFFE_PP_

The lengths are Manhattan distances between the flops in chain order, pins
included. Chains 6 to 11 cross the densest part of the hazard table and are
the longest. Chain 15 spends about 4.5 mm of its 7.3 mm reaching its pins,
which lie in the south channel east of the centre, while the ring slave sits
at the west end (x 77 to 203 um).

The function constraints hold ``scan_en`` at 0, so the resizer saw no slew on
its nets and buffered them for load alone. A first run left 0.74 ns of slew
in the tree (against the 0.5 ns limit), in the part that feeds the clock
gates. The stitching script now lifts the case analysis and runs the flow's
``repair_design`` once before the resizer stage.

::

  scan_en tree: 3047 buffers, 26 levels to the deepest of 34133 sinks, widest fanout 25, insertion 12.12 ns
  scan_en tree: worst slew 0.455 ns at u_buffer_manager.u_sram_d3.read_addr_q[2]$_DFF_P_/SCE

3. Result
=========

The figures with and without the chains are listed below. Timing comes from
``make report-place``, the tree from ``make report-scan``, and the cell area
is the design area after detailed placement less the twelve SRAMs.

====================  ====================  ==================
figure                ``place-129-noscan``  ``place-129-scan``
====================  ====================  ==================
cells after repair    143,592               145,744
cell area (um2)       1,546,869             1,564,286
WNS at ss (ns)        -0.297                -0.353
TNS at ss (ns)        -2.223                -4.104
hold at ff (ns)       +0.041                +0.028
GR overflow (tracks)  1,063                 577
slew, load misses     42                    33
scan_en worst slew    0.727 ns              0.455 ns
capture reach (um)    50.8                  74.5
====================  ====================  ==================

The worst setup path is still the release broadcast into the row reduction
of the ready vector (``u_dwr_port.last_parity_entry[2]`` to
``u_hazard_table.ready[11]``). The worst hold path is now a scan input,
``scan_in[7]`` to the SCD pin of ``u_sram_d3.read_addr_q[3]``. Global routing
overflow fell by about half, most likely because each removed tie net had
spanned 32 scattered flops. ``check_placement`` passed on ``3_place.odb``.

The shift simulation (``make scan-shift``) on the netlist written from
``3_place.odb`` passed every chain, and failed, as it must, on a copy with
one SCD link moved (``make scan-shift-broken``: 128 of 258 bits wrong on
chain 3). The same netlist passed the reset check (``make reset-check
NETLIST=build/place/stromac.v``).

4. Misses
=========

The capture registers moved further from their SRAM pins, from 50.8 um to
74.5 um (``u_sram_d3.read_capture[0]``, against the floorplan check's 50 um).
The channel east of ``u_sram_d3`` holds 23 buffers more than without the
chains. Of its buffers, 20 now feed an SCD pin and 9 belong to the scan
enable tree, and legalization pushes the column of 32 registers up to make
room. The miss was already listed as pending, and its figure is updated.

The scan enable tree is deep (26 levels, 12.1 ns), because the resizer
buffers along wire length and builds no balanced tree. It serves shift at
25 MHz and was not rebuilt. One scan link adds to a slew miss that the
resizer could not mend (``u_sram_s0.read_addr_q[2]`` at 0.72 ns, which also
drives an SRAM address pin). No clock tree, routing or hold repair was run,
so shift hold after the tree is unchecked. The SCD pins are timed under the
function constraints too (``scan_in[7]`` gives the worst hold), so the flow's
hold repair after the tree will see the shift paths.
