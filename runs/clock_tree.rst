.. ===========================================================================
.. clock_tree.rst  Clock tree and root delays, 129 entries
.. ===========================================================================

==============================
Clock tree, 129 entries
==============================

1. Cause
========

The neighbours assume a clock arrival of 4.0 ns at the slow corner, and the
specification's limit on insertion delay is also 4.0 ns. The port registers
of both clocks must therefore arrive between 3.7 and 4.0 ns on average, with
no sink later than 4.0 ns. The tree is built with its skew bounded to
0.20 ns, and the flow's constraints leave ``scan_en`` free so that hold is
repaired on the shift paths too.

2. First tries
==============

The first run measured the latest sink by the timer's late arrival, which
carries the 5% late derate, and stopped without a delay cell:

::

  clock root: clk before, 560 port registers at 3.631 ns, latest sink 3.968 ns
  Error: clock root: clk cannot be placed between 3.75 and 3.95 ns

The mean is taken midway between early and late arrival, as sign-off does,
so the limit is now held against the same midway figure. The latest sink is
then the ``clk0`` pin of ``u_sram_s3`` at 3.779 ns, which leaves room for one
cell. The second run stopped on ODB-0370, because the first cell of the
``ring_clk`` chain was already marked dont_touch when the next was put in
front of it. The chain is now marked once it is complete.

3. Result
=========

The tree of ``clk`` has 33,884 sinks, 5,336 buffers and 14 to 17 levels,
with a latency of 3.55 to 3.76 ns by the tree builder's own estimate. One
``clkbuf_8`` at its root was enough. The ``ring_clk`` tree has 125 sinks and
14 buffers, and took three ``clkdlybuf4s50_2`` and one ``clkdlybuf4s25_2``.
The arrivals at placement estimates after the hook are listed below.

==============================  =============  =========
figure                          clk            ring_clk
==============================  =============  =========
port registers                  560            118
mean arrival before, ss (ns)    3.631          0.678
mean arrival after, ss (ns)     3.821          3.868
mean arrival after, ff (ns)     1.530          1.468
latest sink after, ss (ns)      3.968          3.872
SRAM clock pins, ss (ns)        3.53 to 3.78   none
==============================  =============  =========

Timing repair in the hook went from a WNS of -1.038 ns (133 endpoints) to
+0.265 ns at the slow corner and put in 118 hold buffers for 353 endpoints,
among them host and command inputs, which reach their registers near the
mean arrival. The hook ends at setup +0.419 ns and hold +0.100 ns on
placement estimates. These figures are not extracted; the routed figures
are in the routing record.

4. Routed result (run route-full)
=================================

The clock report of the routed layout (``make report-route``: extraction
with the kit's maximum and minimum RC rules, arrivals midway between early
and late) gives the figures below. Its first version matched the port
registers by name and missed every name with brackets, because the
database escapes them and the timer does not; it counted 13 port registers
of ``clk`` where the tree step finds 590. Names are now compared without the
escapes, and the report prints the count it found.

=================================  ==============  ==============
figure (slow corner unless named)  clk             ring_clk
=================================  ==============  ==============
port registers                     590             120
port registers, mean (ns)          4.100           3.943
port registers, range (ns)         3.797 to 4.265  3.939 to 3.949
port registers, mean at ff (ns)    1.447           1.432
other registers, range (ns)        3.789 to 4.274  3.939 to 3.940
SRAM clock pins, range (ns)        3.888 to 4.200  none
latest sink (ns)                   4.274           3.949
=================================  ==============  ==============

Both ``clk`` figures miss: the latest sink (``u_dwr_port.g_entry[5].data_q[77]``) arrives 0.274 ns after the
specification's 4.0 ns limit, and the port registers' mean lies 0.100 ns
above the 3.7 to 4.0 ns window that the neighbours' assumed arrival sets.
Both are listed in the pending list. ``ring_clk`` meets both.

5. Diagnosis of the ``clk`` latency
===================================

The tree step put no delay cell at the ``clk`` root: before the hook the
port registers were already at 3.738 ns and the latest sink at 3.907 ns by
placement estimates. Routing then added about 0.35 ns everywhere (3.738 to
4.100 ns at the port registers). The tree itself is therefore too slow,
and no root setting can meet both the limit and the window.

The expanded clock path to the latest sink of run signoff-second, whose
tree run route-full keeps (its latest sink is the neighbouring bit 77 of the
same entry, at 4.274 ns), shows where the time goes:

::

  0.468  clkbuf_0_clk/X  buf_16 (0.246 pF)            top tree, levels 0 to 5
  2.051  clkbuf_leaf_1_clk/X  buf_8                    drives the clock gate
  2.400  u_dwr_port.g_entry[5].u_gate.u_cell/GCLK  sdlclkp_2
  2.823  clkbuf_0__000775_/X  buf_12 (0.217 pF)        tree behind the gate,
  3.228  clkbuf_2_0_0__000775_/X  buf_8                four levels
  3.672  clkbuf_3_1__f__000775_/X  buf_16 (0.250 pF)
  4.069  clkbuf_leaf_5__000775_/X  buf_4
  4.070  u_dwr_port.g_entry[5].data_q[94]/CLK

(times in ns after the clock edge, less 10 ns). The tree builder reaches
the 148 clock gates through a top tree of seven levels, about 2.05 ns. Each
gate then drives its own tree, and the ungated registers hang below a leaf
of the top tree behind seven more levels that pad them to the gated
branches. The gated trees are slow because their registers are spread:

================================  =========  ===========================
gate                              registers  box of its registers (um)
================================  =========  ===========================
``u_dwr_port.g_entry[5]``         139        1,408 x 459
``u_drd_port.g_entry[1]``         139        1,711 x 674
``u_host_port.g_entry[1]``        137        341 x 666
``u_hazard_table.gen_entry[7]``   215        995 x 645
``u_hazard_table.gen_entry[70]``  215        1,774 x 642
================================  =========  ===========================

A stream port's entry holds 128 data bits, which the placer puts beside
the 128 data pins along an edge, and a table entry's registers lie in the
three arrays of the middle band. The tree builder reports the gates reached
2.04 ns before the last register.

6. Experiments on the tree (all failed)
=======================================

Each try below built the tree again on the placed database of the run
before it and was judged by the tree builder's latency at placement
estimates, against the same run without the change. None was kept.

================================================  =====================
change                                            clk latency (ns)
================================================  =====================
none (tree as in the flow)                        3.62 to 3.76
larger buffers only in the buffer list            3.73 to 4.00
``sdlclkp_4`` for every clock gate                3.73 to 3.92
the tree builder's own cloning of clock gates     4.11 to 4.24
gates of the drive ports bypassed (probe only)    3.62 to 3.73
sink clusters of 32                               3.67 to 3.81
400 um between trunk buffers                      4.73 to 4.87
================================================  =====================

On the final placement of run route-full a pre-tree script then cut each
gate's registers in halves along the longer side of their box until each
group spanned at most 400 um, and gave each group beyond the first a copy
of the gate at its centre: 456 copies of the 148 gates. The gated trees
shrank (the gates were reached 1.25 ns before the last register, against
2.04 ns), but the top tree grew from 16 to 23 levels, and the latency by
placement estimates rose from 3.67 to 3.80 ns to 4.93 to 5.19 ns (5,128
buffers against 5,075). The run was stopped after the tree step and the
script was not kept.

What is left open: gated branches shorter than 1.67 ns need the registers
of one gate placed together, which the floorplan's pin and array plan
works against, or another split of the clock gates in the RTL, which is
frozen. Both misses stand in the pending list with the figures above.
