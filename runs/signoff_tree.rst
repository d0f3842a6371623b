.. ===========================================================================
.. signoff_tree.rst  Whole sign-off run on the read tree order layout
.. ===========================================================================

================================================
Whole sign-off run on the read tree order layout
================================================

1. Run
======

Run signoff-tree is ``make signoff`` on commit ``22e8a98`` in a fresh
clone laid out as CI lays it, with the descriptor entries in the read
multiplexer's leaf order and the global-route repair narrowed to failing
paths as the base's defaults (``TABLE_ORDER`` = tree,
``GRT_REPAIR_FAILING`` = 1). The final revision's build keeps entry order
and the stock repair. The base's layout matched run table-tree in every
figure that its record gives: the same edge counts at each global-route
step (25, 14, 8 and 4 at the end), 7,124 cells resized and 498 hold
buffers (270 at the tree stage, 228 at the global routes), and +0.23 ns of
setup in the flow's own final report. Its routed DEF has MD5
``1addd307bc4f07d5374b5f017dcb78fb``.

The build step passed in 1,752 s. The base's sign-off run then failed on
one check, so the defaults went back to entry order and the stock repair
(commit ``f04e0cf``), and the run was stopped before the final revision's
sign-off run, whose layout it does not change.

2. Result
=========

The sign-off command ended as below (lines of the log).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 192 s
  PASS  equiv        6 of 6 items passed, 738 s
  PASS  mutants      2 of 2 items passed, 1118 s
  FAIL  electrical   16 of 19 items passed, 1487 s
  PASS  slack        45 of 45 items passed, 1513 s
  PASS  rtl          6 of 6 items passed, 1780 s
  PASS  routing      6 of 6 items passed, 2034 s
  PASS  ir           2 of 2 items passed, 2150 s
  PASS  clocks       16 of 16 items passed, 2468 s
  PASS  lvs          10 of 10 items passed, 3762 s
  PASS  drc          3 of 3 items passed, 6738 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL stromac (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical check failed on two counts:

::

  fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_leaf_0__000853_/A 0.5301 ns (at most 0.5), load_slew36036/A 0.5174 ns (at most 0.5)
  fail slew/shift/ss_100C_1v60: 3 pins over; worst clkbuf_leaf_0__000853_/A 0.5301 ns (at most 0.5), load_slew36036/A 0.5174 ns (at most 0.5)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]

The third slew pin is ``clkbuf_leaf_0__000834_/A`` at 0.5019 ns.

3. Causes
=========

Slew at two gated clock leaves. The roots of the gated clocks
``_000853_`` and ``_000834_`` were taken from clkinv_16 to inv_16 by the
clock trim, at the tree stage for ``_000834_`` and in the third repair
round for ``_000853_``. The trim judges a try by the arrivals of the sinks
and the port registers' mean alone, and not by slew. The repair rounds
give the driver of every net within 10% of the slew limit the next drive
strength, but an inverter of size 16 has none, so both nets stayed as the
trim left them. Placement estimates read 0.438 and 0.465 ns at these
pins, and the sign-off command's extraction 0.530 and 0.502 ns.

Slew on a long net. ``load_slew36035`` (buf_16) drives
``load_slew36036`` 1.42 mm away along the die's top row, above the north
SRAMs. The net carries ``u_sram_s1.read_capture[27]`` from its capture
register beside SRAM s1 (x 962 um) to an a22o_1 that placement put in the
top row above SRAM p1 (x 2,385 um), and on down the channel beside it.
Every repair round warned that the slew limit less its margin was not
met at that driver, and a buf_16 has no larger size either.

Scan input without a buffer. The flow buffers the input ports at the
floorplan, before the scan chains are stitched, so the scan inputs are
not buffered then. The stitch joins each ``scan_in`` port to the first
flop of its chain, and a buffer stands there only where a later repair put
one: in the signed-off layout (the rebuild with the default settings),
ten scan inputs have a slew buffer and six a hold buffer. On the tree
order layout ``scan_in[8]`` reaches ``u_buffer_manager.u_sram_d3``'s
``read_addr_q[2]`` with neither, since the narrowed repair adds hold
buffers only where the margin is missed. The signed-off layouts pass this
item by those repairs alone.

4. What follows
===============

The row of the global-route overflow stays open with the signed-off
layout's 22 edges. The tree order and the narrowed repair stay in the
scripts, off by default, until these three are mended: a slew bound in the
clock trim's tries, a buffer at each scan input when the chains are
stitched, and a repeater on the top row's long net. Each of them changes
the base layout, so they need another whole sign-off run.

5. Own checks and figures
=========================

The base's own checks, which ``make signoff`` runs after the sign-off
command whatever its verdict, all passed:

::

  52 passed, 0 failed                                   (floorplan check)
  pass  band fill    1589538 um2 of logic cells in the 690.12 um middle band after routing, 79.4% (limit 87%)
  clk: insertion delay 3.982 ns at the slow corner (u_buffer_manager.g_slot[0].entry_q[7]$_DFF_P_/CLK)
  ring_clk: insertion delay 3.837 ns at the slow corner (u_ring_slave.update_stage[4]$_DFFE_PP_/CLK)
  SCAN SHIFT PASS: 16 chains, 2516 shifts, 6257 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  reset-check, reset-check-routed, reset-check-broken, verdict-latency: passed
  equivalence: exit 0 (0 is a pass)                      (routed netlist against synthesis)

The figures of the sign-off command are compared below with those of the
signed-off layout (run make-signoff). The record file of the repository
keeps the signed-off layout's figures.

==================================  ==============  ==============
figure                              make-signoff    signoff-tree
==================================  ==============  ==============
edges over capacity, end of GRT     22              4
hold buffers                        3,460           498
setup slack, ss, func (ns)          +0.256          +0.279
setup slack, ss, shift (ns)         +0.437          +1.319
hold slack, ff (ns)                 +0.080          +0.038
pins over the slew limit            0               3
standard-cell area (um2)            1,585,620       1,615,010
wire length (um)                    6,262,090       6,183,680
power, workload (mW)                346.9           346.5
static IR drop (%)                  0.085           0.072
latest clk sink, ss (ns)            3.873           3.982
clk port registers, ss / ff (ns)    3.734 / 1.371   3.768 / 1.386
==================================  ==============  ==============

The tree order shortens the wires by 1.3% and the narrowed repair leaves
a seventh of the hold buffers, but the repair on the global routes resizes
7,124 cells there, which costs 1.9% of cell area, and the latest clk sink
lies 0.018 ns under its 4.0 ns limit.

6. Not run
==========

The final revision's sign-off run and own checks were not run, since its
layout does not depend on the two switches. No release run was made.
Metal density was not checked (the sign-off command's DRC notes it).

.. image:: signoff_tree.png
   :width: 800
