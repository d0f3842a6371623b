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

7. Closure attempts
===================

Each attempt below was run from the placed database of run route-full
through the tree, global and detailed routing, the repair rounds and the
fill, and judged by the routed clock report (``make report-route``, slow
corner with the maximum RC rules, arrivals midway between early and late).
The flow's worktree for each is named after the run.

7.1 Where routing adds to the tree
----------------------------------

The expanded path to the latest sink of run route-full, by placement
estimates after the tree step and on the routed, extracted layout, shows
that the routed nets above the leaves are 25 to 36% heavier than their
estimates (late arrivals, with the 5% derate):

::

  stage                                    estimate           routed
                                           cap pF   time ns   cap pF   time ns
  clkbuf_0_clk/X          buf_16           0.196    0.431     0.246    0.468
  clkbuf_3_4_0_clk/X      buf_16           0.180    1.352     0.233    1.515
  clkbuf_4_9__f_clk/X     buf_16           0.127    1.758     0.147    1.974
  u_gate.u_cell/GCLK      sdlclkp_2        0.014    2.398     0.016    2.653
  clkbuf_0__000775_/X     buf_12           0.168    2.805     0.217    3.121
  clkbuf_3_1__f__000775_/X buf_16          0.184    3.595     0.250    4.059
  g_entry[5].data_q[77]/CLK                         3.965              4.499

Of the clock wiring of route-full, 259 mm of 608 mm lies on met1 and met2
(leaf connections and pin access; 44,434 li1 to met1 and 7,641 met2 to
met3 vias), and the rest on met3 and met4, as the routing layers set.

7.2 Attempts
------------

The attempts and their routed figures for ``clk`` are listed below. The
``ring_clk`` tree met both figures in every run.

=====================  ===============================================  =========  ==========  =============
run                    change                                           port mean  latest      hold buffers
                                                                        (ns)       sink (ns)   (tree, route)
=====================  ===============================================  =========  ==========  =============
route-full             none                                             4.100      4.274       1,188, 4,019
clock-trunk-ndr        twice the spacing on met3 and met4 for the       4.045      4.272
                       1,704 clock nets above the leaves
clock-diameter         leaf clusters of up to 30 sinks within 150 um;   4.185      4.410       769, 3,271
                       a root ``clkbuf_8`` put in on estimates
clock-allowance        clusters, spacing rule on 1,004 nets, root       3.901      4.073       181, 3,575
                       delays judged by the estimate plus 0.33 ns,
                       hold margin 0.04 ns at tree and route stages
grt-padding            the same, with the global-route cell padding     3.896      4.057       181, 3,574
=====================  ===============================================  =========  ==========  =============

The wider clusters cut the trees behind the clock gates from four levels to
two or three (the tree builder now reaches the gates 1.52 ns before the last
register, against 2.04 ns) and brought the estimated latency down from 3.67
to 3.80 ns to 3.59 to 3.72 ns. Run clock-diameter then put a ``clkbuf_8``
at the root to lift the port registers from 3.653 to 3.850 ns by estimates,
and routing added 0.33 ns at the port registers and 0.50 ns at the latest
sink. The clock root script now judges its window against the estimate
plus the 0.33 ns that this run measured (0.05 ns on ``ring_clk``), so it put
no cell at the ``clk`` root in the runs that followed.

The tree builder's repair of the routed tree of run clock-allowance
(run clock-tree-repair: skew limit 0.15 ns, two rounds, judged by skew) took
the skew from 309 to 294 ps and undid its second round; it was not kept. A
skew limit of 0.15 ns in place of 0.20 ns left the tree unchanged (the
tree builder's skew was already 122 ps).

7.3 What remains
----------------

The port registers of ``clk`` now arrive within the 3.7 to 4.0 ns window.
The latest sink still misses the 4.0 ns limit by 0.057 ns in run
grt-padding. It is a register behind no gate (``u_hazard_table.hazard[38]``),
which the tree pads to the gated branches: in run clock-allowance its path
runs through four buffers of fanout one (``clkbuf_2``, ``buf_6``,
``buf_16``, ``clkbuf_1``), 1.12 ns that balance it against the gated
branches, and routing adds 0.36 ns to the latest sinks against 0.25 ns on
average, so the padded branches end later than the gated ones they follow.

::

  1.603  clkbuf_3_1_0_clk/Y   clkinv_16 (0.311 pF)   top tree, levels 0 to 3
  1.933  clkbuf_4_5_0_clk/X   clkbuf_2, fanout 1     balancing
  2.140  clkbuf_5_5_0_clk/X   buf_6, fanout 1
  2.528  clkbuf_6_6__f_clk/X  buf_16
  2.811  clkbuf_7_10__f_clk/X buf_16, fanout 1
  3.071  clkbuf_leaf_58_clk/X buf_16
  3.367  clkbuf_9_15_0_clk/X  clkbuf_1, fanout 1
  3.891  clkbuf_10_10__f_clk/X clkbuf_8 (0.129 pF)
  4.273  clkbuf_leaf_201_clk/X buf_16
  4.277  u_hazard_table.hazard[38]/CLK   (late, with the 5% derate)

Three structurally different attempts (the spacing rule on the trunk, wider
leaf clusters under the gates, and the root decision held to the routed
figure), on top of the seven of section 6, leave the latest sink at
4.057 ns. The row stays in the pending list with this figure. A tree whose
ungated branches are built against the gated branches' routed latency, or
gates split in the RTL by array and bit group, are the next steps.

8. Trim of the latest sinks
===========================

The attempts of section 7 changed how the tree builder builds the tree.
The runs below keep its tree and change the sizes of its cells after it,
judged by the measure of the routed clock report: a script
(``flow/clock_trim.tcl``) takes the latest sink of ``clk``, tries the next
drive strength of each cell on its clock path, and the same or next
strength of the twin kind (``inv`` for ``clkinv``, ``buf`` for ``clkbuf``,
and the reverse), alone or together with the siblings whose own sinks are
late, and keeps the try that brings that sink earliest, provided that no
other sink ends later than it did and the port registers' mean stays at or
above a floor. A kept try is timed again on the whole tree and taken back
if it fails either condition. The script stops when the latest sink meets
its target or no try helps. Runs were made from the placed database of
run closure, through the tree, global and detailed routing, the repair
rounds and the fill, and judged by ``make report-route``.

8.1 Trim on the routed rounds only (run clock-trim-eco)
-------------------------------------------------------

Each repair round first trimmed the tree on its extracted parasitics, to
3.95 ns, with no sink under a resized cell before 3.70 ns. The first round
took the latest sink from 4.023 to 3.950 ns with 42 resizes, but the
rounds' rerouted clock nets put it back at 4.012 ns and 4.023 ns at the
start of the second and third rounds, and the fill took the routed report
to 4.066 ns (port registers 3.883 ns). Trimming after routing is undone by
routing again.

8.2 Trim at the tree step (runs clock-trim and clock-trim-low)
--------------------------------------------------------------

The tree step now trims the tree on placement estimates, before the root
delays and the timing repair, so that routing is done on the trimmed tree,
and the repair rounds trim what is left. The target and floor are figures
of the routed report, taken at each stage less what the layout added after
it. The first try that the trim keeps turns the ``clkinv_16`` at the top of
each half of the tree, and those at the roots of some gated trees, into
``inv_16``, which brings the sinks below each about 0.15 ns earlier on the
extracted parasitics of run closure.

===========================  ===================  ===================  =====================
figure (slow corner)         run closure          run clock-trim       run clock-trim-low
===========================  ===================  ===================  =====================
trim target, floor (ns)      none                 3.90, 3.72           3.90, 3.72
tree step's allowance (ns)   none                 0.341, 0.243         0.372, 0.240
cells resized, tree step     none                 5                    90
latest sink, estimate (ns)   3.716                3.557                3.535
port registers, estimate     3.653                3.503                3.494
latest sink, routed (ns)     4.057                3.929                3.873
port registers, routed (ns)  3.896                3.743                3.734
port registers at ff (ns)    1.429                1.371                1.371
setup slack, flow (ns)       +0.094 (round 3)     +0.006               +0.033
===========================  ===================  ===================  =====================

The allowances of run clock-trim were those that run closure measured
between its estimates and its routed report. Run clock-trim measured 0.372
and 0.240 ns for the trimmed tree, and 0.069 and 0.058 ns between its first
repair round's extraction and the routed report (3.860 to 3.929 ns, 3.685
to 3.743 ns); run clock-trim-low and the flow take these. The setup slack
is the flow's own timing of the final database with its constraints, not
the sign-off command's. In both runs the repair rounds found nothing more
to trim but one cell.

Run clock-trim-centre raised the floor to 3.76 ns to bring the port
registers nearer the middle of their window. The tree step then trimmed
only one half of the top of the tree, since trimming the other took the
port registers' mean under the floor, and it stopped after 21 resizes with
the latest sink at 3.679 ns by estimates, 0.14 ns later than with the
floor at 3.72 ns; it was stopped before routing. The floor stays at
3.72 ns.

8.3 Result (run closure-trim)
-----------------------------

The flow of commit ``885b560`` takes the settings of run clock-trim-low,
and its whole sign-off run, closure-trim, gave the same layout and clock
figures: the latest ``clk`` sink at 3.873 ns, 0.127 ns inside the limit,
SRAM clock pins at 3.837 ns at the latest, and the port registers at
3.734 ns (1.371 ns at the fast corner), inside their window. The pending
row of the clock report is removed (closure record with the clock trim).
The port registers now sit 0.034 ns above the window's lower end; the
floor that would centre them stopped the tree step short (run
clock-trim-centre), so a root delay measured on the routed tree would be
the next step if more room is wanted there.
