.. ===========================================================================
.. first_placement.rst  First placement at 128 entries
.. ===========================================================================

============================
First placement, 128 entries
============================

1. Floorplan
============

The outline follows from the scan netlist's 1.309 mm2 of standard cells by
the 52% rule. The row count and bottom margin are chosen so that both SRAM
rows stand flush with the core edges and their top edges lie 0.6 to 1.6 um
above a 6.9 um routing cell line (0.78 um in the north row, 0.88 um in the
south row). The derived sizes are listed below.

========================  ========================
item                      value
========================  ========================
die                       2,924.68 x 2,088.08 um
die aspect                1.401 to 1
core                      2,904.44 x 2,042.72 um
bottom, top margin        35.36 um, 10.00 um
fill of core less SRAMs   51.99%
channel width             57.50 um
middle band height        676.52 um
========================  ========================

2. Channels
===========

Three treatments of the channels between the SRAMs were compared. The macro
placer's own 4 um halos happened to cover whole channels with soft blockages
and routed well, but also barred the capture and write registers. Open
channels with soft blockages over their mouths only let the placer fill the
channels, and overflow at the mouths rose tenfold. Soft blockages over the
whole channels, with the capture registers set down by script, were kept.

======================  ==========  =========  =========  ==========
channels                WNS (ns)    TNS (ns)   hold (ns)  overflow
======================  ==========  =========  =========  ==========
macro placer halos      -0.092      -0.143     0.041      3,093
mouths blocked only     -0.468      -0.986     0.044      28,552
whole channels blocked  -0.222      -0.918     0.042      862
======================  ==========  =========  =========  ==========

3. Timing
=========

Setup at the slow corner is 0.222 ns short of 10 ns, inside the 5% allowed
at placement. The worst paths all end at the hazard table's ready registers:

::

  u_dwr_port.last_parity_entry[0]$_DFF_P_/Q       0.641
  ... release broadcast, 9 buffers and inverters   5.590
  _076741_/X (a22o_1, column clear)                5.973
  _095168_/X (or4_1)                               6.961
  _095238_/X (or4_1)                               8.387
  u_hazard_table.ready[116]$_DFF_PP0_/D            9.637   slack -0.222

The release decode, its broadcast over the table and the row reduction sit
in one cycle. Repair left 39 slew and capacitance misses, the worst on the
SRAM port-1 address nets (0.68 ns against 0.50 ns at ``u_sram_p0`` pin
``addr1[2]``). Hold at the fast corner is +0.042 ns before the clock tree.

4. Density and routing
======================

In 50 um bins the placed cells fill the rows to 0.62 on average and 0.99 at
most, with 386 bins above 0.80. The table's cells occupy the middle band
from 172 to 2,800 um at a mean of 0.74. Global routing on met1 to met4 used
49.7% of the tracks and overflowed by 862 tracks, 634 of them over the table,
with 7.3% of the die above the fill that detailed routing can reach.

.. image:: placement_128_density.png

.. image:: placement_128.png

5. Checks
=========

The floorplan check passed all 49 items: fill, outline, margins, macro
orientation, rows and grid lines, keep-outs, channel blockages, all 596 pins
on their edges, routing layers, the 384 capture registers (farthest 47.1 um
from its pin) and scan flops. The early sign-off run on the placed DEF gave
SIGNOFF PARTIAL with lock, sdc, constrained, exceptions and placement
passed. Scan chains are not stitched yet, and nothing after placement was
run.
