.. ===========================================================================
.. make_signoff_lift.rst  Closure run of both revisions with the port registers lifted
.. ===========================================================================

==================================================================
Closure run of both revisions with the port registers lifted
==================================================================

1. Run
======

Run make-signoff-lift is ``make signoff`` on commit ``9c43464``, in the
clone of the CI dry run of commit ``4b73d36`` (``build/`` a plain folder
in the clone, no ``CI`` in the environment). CI had built both revisions
to their routed layouts on ``4b73d36`` (``ci: 25 passed, 0 failed``,
25.2 minutes). Commit ``9c43464`` changes only the repair rounds, so the
build step ran both revisions' rounds again, wrote both stream files and
both revisions' hand-off views in 410 s. The base's rounds gave the same
layout as CI's; the final revision's took two buffers of a tie chain to
``buf_12``. The run then made one whole sign-off run at a time with
``--record``, each followed by the project's own checks.

Both routed DEFs are byte-equal to those of the runs that chose their
settings (base MD5 ``49b47311c95758f55761011cc7c2d771``, run
clock-port-lift; final revision ``85f311a39b71f6f4bf73a4b7a376233a``, the
last try of run clock-port-lift-q; record 'Closure of the clock report on
the mended RTL's layouts').

.. image:: make_signoff_lift.png
   :width: 800

2. Base revision
================

The sign-off command ended as below (lines of the log). The run took
2,234 s, DRC 2,224 s of it, and wrote its figures to ``runs/signoff.csv``.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  coverage     3 of 3 items passed, 42 s
  PASS  bench        16 of 16 items passed, 47 s
  PASS  structure    6 of 6 items passed, 68 s
  PASS  grid         7 of 7 items passed, 99 s
  PASS  antenna      1 of 1 items passed, 168 s
  PASS  placement    4 of 4 items passed, 194 s
  PASS  crossings    9 of 9 items passed, 207 s
  PASS  equiv        6 of 6 items passed, 226 s
  PASS  macros       7 of 7 items passed, 282 s
  PASS  parasitics   3 of 3 items passed, 410 s
  PASS  electrical   19 of 19 items passed, 411 s
  PASS  corners      12 of 12 items passed, 413 s
  PASS  slack        45 of 45 items passed, 414 s
  PASS  gatesim      24 of 24 items passed, 448 s
  PASS  mutants      2 of 2 items passed, 506 s
  PASS  rtl          6 of 6 items passed, 566 s
  PASS  power        4 of 4 items passed, 629 s
  PASS  routing      6 of 6 items passed, 657 s
  PASS  ir           2 of 2 items passed, 681 s
  PASS  clocks       16 of 16 items passed, 802 s
  PASS  constrained  19 of 19 items passed, 802 s
  PASS  exceptions   3 of 3 items passed, 802 s
  PASS  sdc          21 of 21 items passed, 803 s
  PASS  lvs          10 of 10 items passed, 1202 s
  PASS  drc          3 of 3 items passed, 2224 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed:

::

  52 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1324650 um2 fill 51.90% of the core less the SRAMs (target 52.0%)
  pass  band fill    1594327 um2 of logic cells in the 690.12 um middle band after routing, 79.6% (limit 87%)
  clk       port         589     3.733    3.628    3.895     1.351    1.294    1.409
  clk: insertion delay 3.947 ns at the slow corner (u_dwr_port.g_entry[6].id_q[3]$_DFF_P_/CLK)
  ring_clk: insertion delay 3.842 ns at the slow corner (u_ring_bridge.data[7]$_DFFE_PP0P_/CLK)
  SCAN SHIFT PASS: 16 chains, 2517 shifts, 6255 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known   (RTL and routed netlist)
  reset-check-broken: PASS, the missing reset was caught
  verdict latency at most 3 cycles in each of the three runs
  sim-broken: PASS, an SRAM select during core reset was caught   (all 12 bench runs passed)
  equivalence: eqcheck exit 0 (0 is a pass)              (routed netlist against synthesis)

3. Final revision
=================

The sign-off command ended as below. The run took 2,641 s, DRC 2,628 s of
it.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    6 of 6 items passed, 83 s
  PASS  bench        16 of 16 items passed, 96 s
  PASS  grid         7 of 7 items passed, 117 s
  PASS  antenna      1 of 1 items passed, 230 s
  PASS  macros       7 of 7 items passed, 239 s
  PASS  crossings    9 of 9 items passed, 271 s
  PASS  placement    4 of 4 items passed, 279 s
  PASS  coverage     3 of 3 items passed, 289 s
  PASS  equiv        6 of 6 items passed, 337 s
  PASS  parasitics   3 of 3 items passed, 441 s
  PASS  electrical   19 of 19 items passed, 442 s
  PASS  corners      12 of 12 items passed, 450 s
  PASS  slack        45 of 45 items passed, 466 s
  PASS  gatesim      24 of 24 items passed, 550 s
  PASS  frozen       6 of 6 items passed, 599 s
  PASS  mutants      2 of 2 items passed, 642 s
  PASS  rtl          6 of 6 items passed, 765 s
  PASS  power        4 of 4 items passed, 814 s
  PASS  clocks       16 of 16 items passed, 832 s
  PASS  exceptions   3 of 3 items passed, 832 s
  PASS  constrained  19 of 19 items passed, 832 s
  PASS  sdc          21 of 21 items passed, 833 s
  PASS  ir           2 of 2 items passed, 879 s
  PASS  routing      6 of 6 items passed, 1088 s
  PASS  lvs          10 of 10 items passed, 1530 s
  PASS  drc          3 of 3 items passed, 2628 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac_q: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes of ports, pins, pin order, outline and the
met5 and via4 grid against the base's new layout. Every own check passed:

::

  53 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1386534 um2 fill 54.32% of the core less the SRAMs (target 54.5%)
  pass  macro places 0 of 12 SRAMs moved against build/flow/results/sky130hd/stromac/base/6_final.def
  pass  band fill    1664708 um2 of logic cells in the 690.12 um middle band after routing, 83.1% (limit 87%)
  clk       port         599     3.804    3.396    3.900     1.351    1.202    1.395
  clk: insertion delay 3.933 ns at the slow corner (u_dwr_port.g_entry[4].id_q[3]$_DFF_P_/CLK)
  ring_clk: insertion delay 3.754 ns at the slow corner (u_ring_slave.update_stage[19]$_DFFE_PP_/CLK)
  SCAN SHIFT PASS: 16 chains, 2617 shifts, 6361 bits checked
  q-scan-shift-broken, q-reset-check (RTL and routed), q-reset-check-broken, q-verdict-latency,
  q-simulator (all 12 bench runs and sim-broken), q-equivalence-routed: passed

``make signoff`` ended with ``signoff: 23 passed, 0 failed`` after 94
minutes.

.. image:: make_signoff_lift_q.png
   :width: 800

4. Figures
==========

The figures of the sign-off command are compared below with those of run
make-signoff-mends, the layouts of the mended RTL before the port lift.

==================================  ==============  ==============  ==============  ==============
figure                              base before     base            final before    final
==================================  ==============  ==============  ==============  ==============
edges over capacity, end of GRT     5               0               60              176
setup slack, ss, func (ns)          +0.189          +0.219          +0.326          +0.245
setup slack, ss, shift (ns)         +1.623          +0.720          +1.728          +0.404
hold slack, ff (ns)                 +0.047          +0.073          +0.057          +0.078
standard-cell area (um2)            1,609,004       1,620,380       1,694,413       1,690,270
power, workload (mW)                343.2           343.9           345.0           345.4
static IR drop (%)                  0.078           0.078           0.094           0.093
latest clk sink, ss (ns)            4.069           3.947           4.229           3.933
clk port registers, ss (ns)         3.740           3.733           3.946           3.804
bench simulation time (s)           13.8            14.2            28.5            24.2
==================================  ==============  ==============  ==============  ==============

Mutants: 29 of 30 and 17 of 20 in control for the base (survivors 8, 95,
96, 109), 28 of 30 and 18 of 20 for the final revision (survivors 8, 27,
98, 99), as before; coverage 100% of lines and branches in both.
