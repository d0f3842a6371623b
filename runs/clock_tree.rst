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
