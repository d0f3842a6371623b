.. ===========================================================================
.. closure_trim.rst  Closure run of the base revision with the clock trim
.. ===========================================================================

====================================================
Closure run of the base revision with the clock trim
====================================================

1. Run
======

Run closure-trim is the base revision's whole sign-off run on commit
``885b560``, which adds the clock trim of the tree step and the repair
rounds (``flow/clock_trim.tcl``, clock tree record section 8) and the
padding tries after the antenna repair (section 4 below). In a fresh clone
laid out as CI lays it, ``make gds`` built every stage in 14 minutes, then
``signoff run signoff/stromac.toml --record`` ran every check, with the
lock check, and the base's own checks of ``make signoff`` ran beside it.
A second clone built at the same commit gave a byte-equal routed DEF
(MD5 ``a7c1b82d46868dc7b5f8fc5c725c0967``), so the layout rebuilds
exactly from committed files.

The final revision's build keeps the flow of its release run
(``PIN_ACCESS_ROUNDS=0``, ``CLOCK_TRIM_TARGET=none``), so its layout and
its run release-q stand as they were (section 6).

2. Sign-off command
===================

The command ended as below (the whole run took 87 minutes, DRC last;
lines of the log, with its notes on the SRAM views and on density left
out).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 133 s
  PASS  equiv        6 of 6 items passed, 678 s
  PASS  mutants      2 of 2 items passed, 871 s
  PASS  slack        45 of 45 items passed, 1092 s
  PASS  routing      6 of 6 items passed, 1796 s
  PASS  ir           2 of 2 items passed, 1814 s
  PASS  clocks       16 of 16 items passed, 2125 s
  PASS  lvs          10 of 10 items passed, 3191 s
  PASS  drc          3 of 3 items passed, 5213 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ``clocks`` check reads the ``clk`` port registers at 3.784 ns at the
slow corner by its own measure (late arrivals; 3.734 ns midway in the
project's report), with a port skew of 0.166 ns against 0.5 ns, and the
worst clock slew at 115.6 ps against 150 ps.

3. Own checks
=============

The base's own checks of ``make signoff`` all passed:

::

  pass  utilization        netlist cells 1326886 um2 fill 51.99% of the core less the SRAMs (target 52.0%)
  pass  band fill          1560703 um2 of logic cells in the 690.12 um middle band after routing, 77.9% (limit 87%)
  52 passed, 0 failed                                   (floorplan check)
  clock report: exit 0                                  (table below)
  SCAN SHIFT PASS: 16 chains, 2516 shifts, 6257 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known   (RTL and routed netlist)
  reset-check-broken: PASS, the missing reset was caught
  +test=random +seed=11: verdict latency at most 3 cycles   (and the two other tests)
  equivalence: exit 0 (0 is a pass)                      (routed netlist against synthesis)

The clock report of the routed layout:

::

  clock     sinks      count      slow      min      max      fast      min      max
  clk       port         590     3.734    3.604    3.851     1.371    1.285    1.408
  clk       register   33300     3.756    3.542    3.873     1.369    1.267    1.422
  clk       macro         48     3.700    3.577    3.837     1.342    1.280    1.391
  clk: insertion delay 3.873 ns at the slow corner (u_hazard_table.hazard[38]$_DFF_P_/CLK)
  ring_clk  port         120     3.854    3.846    3.861     1.451    1.448    1.455
  ring_clk  register       5     3.847    3.846    3.852     1.449    1.448    1.450
  ring_clk: insertion delay 3.861 ns at the slow corner (u_ring_slave.update_stage[3]$_DFFE_PP_/CLK)

The latest ``clk`` sink now arrives at 3.873 ns, 0.127 ns inside the
4.0 ns limit (4.057 ns in run closure), and the SRAM clock pins at
3.837 ns at the latest (4.028 ns). The port registers' mean moved from
3.896 to 3.734 ns, inside the 3.7 to 4.0 ns window with 0.034 ns to spare
at its lower end, and to 1.371 ns at the fast corner (1.429 ns), 0.13 ns
under the stated 1.5 ns. The clock report's pending row is therefore
removed.

4. Global routing
=================

Run closure recorded 3 tracks over on 3 met1 edges, read from the flow's
last global route before the antenna repair. The antenna repair of the
global-route stage then puts in diodes and repeaters next to the pins of
the table arrays, and its reroute leaves more: 16 edges on the placement
and tree of run closure (run pin-access), 10, 29 and 5 edges in the runs of
the clock trim. That state, not the one recorded, is what detailed routing
starts from. The global-route stage now pads the cells at the edges left
over capacity after the antenna repair and routes their nets again, as a
trial: a try that leaves fewer edges is kept, one that does not is taken
back and tried again with the padding a gcell wider (``flow/grt_post.tcl``,
``PIN_ACCESS_ROUNDS`` tries).

=======================  =================  ==============================
run                      edges after the    after the padding
                         antenna repair
=======================  =================  ==============================
pin-access               16                 0 (two rounds, no trials yet)
clock-trim               10                 1 (four rounds, no trials)
clock-trim-low           29                 22 (two of six tries kept)
clock-trim-centre        5                  2 (two tries kept)
closure-trim             29                 22 (two of six tries kept)
=======================  =================  ==============================

Each edge is over by one track, on met1, in the descriptor and key arrays
of the hazard table (x 234 to 283 um). The trimmed tree changes the
placement after the tree step, and with it how many edges the repairs and
the antenna repair leave (the flow's route before the repairs ended at 9
edges, after the global-route repairs at 38). Zero overflow before
detailed routing is reached on the layout of run closure but not on that
of run closure-trim; the router clears the 22 edges (0 violations). The
row stays open.

5. Timing and hold buffers
==========================

The main figures against run closure are listed below (sign-off figures,
from ``runs/signoff.csv`` and the run's report).

===========================================  ============  ============
figure                                       closure       closure-trim
===========================================  ============  ============
setup slack, ss, func / shift (ns)           +0.262 /      +0.256 /
                                             +0.323        +0.437
hold slack, ff, func / shift (ns)            +0.080 /      +0.080 /
                                             +0.080        +0.080
clock cells resized by the trim              none          91
hold buffers of the tree and route stages    3,755         3,460
placed cells                                 128,339       119,950
standard-cell area (um2)                     1,627,960     1,585,623
power, workload (mW)                         346.8         346.9
clock power (mW)                             50.9          51.0
static IR drop, worst rail                   0.084%        0.085%
                                             (1.51 mV)     (1.53 mV)
router violations, DRC markers               0, 0          0, 0
===========================================  ============  ============

The trim resized 90 clock cells at the tree step and one in the first
repair round, and the later rounds found nothing to trim.

6. The final revision
=====================

The final revision's flow takes ``PIN_ACCESS_ROUNDS=0`` and
``CLOCK_TRIM_TARGET=none``, with which the changed scripts run the steps of
its release run and no others. The CI run of commit ``885b560`` rebuilt
its routed DEF byte-equal to the one built from commit ``e6200f1``, on
whose layouts run release-q passed (MD5
``bc1b40e34eef644c82ddb5606f6ff53b``), so release-q still stands for the
final revision's layout.
