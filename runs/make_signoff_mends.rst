.. ===========================================================================
.. make_signoff_mends.rst  Closure run of both revisions after the RTL mends
.. ===========================================================================

=====================================================
Closure run of both revisions after the RTL mends
=====================================================

1. Run
======

Run make-signoff-mends is ``make signoff`` on commit ``f466b9e``, in the
clone of that commit's CI dry run (``build/`` a plain folder in the clone,
with an empty home folder and no ``CI`` in the environment). CI had built
both revisions to their routed layouts in the same clone (``ci: 25 passed,
0 failed``, 26.8 minutes), so the build step found every stage up to date
by its inputs' checksums and wrote the final revision's stream file and
both revisions' hand-off views in 88 s. The run then made one whole
sign-off run at a time with ``--record``, each followed by the project's
own checks.

Both routed DEFs are byte-equal to those of the runs that chose their
settings (base MD5 ``f0310e6774a6fd791e176bb14af0224a``, run mends-final;
final revision ``d8b43b0fa39cd5c8dd8a1f63fe7df8e2``, run mends-no-trim-q,
whose repair rounds were already clean; record 'Layouts of the mended
stream ports, start rule and ring').

.. image:: make_signoff_mends.png
   :width: 800

2. Base revision
================

The sign-off command ended as below (lines of the log). The run took
2,693 s, DRC 2,682 s of it, and wrote its figures to ``runs/signoff.csv``.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  coverage     3 of 3 items passed, 46 s
  PASS  bench        16 of 16 items passed, 53 s
  PASS  structure    6 of 6 items passed, 84 s
  PASS  grid         7 of 7 items passed, 119 s
  PASS  antenna      1 of 1 items passed, 182 s
  PASS  placement    4 of 4 items passed, 222 s
  PASS  crossings    9 of 9 items passed, 239 s
  PASS  macros       7 of 7 items passed, 254 s
  PASS  equiv        6 of 6 items passed, 262 s
  PASS  parasitics   3 of 3 items passed, 442 s
  PASS  electrical   19 of 19 items passed, 442 s
  PASS  corners      12 of 12 items passed, 445 s
  PASS  slack        45 of 45 items passed, 447 s
  PASS  mutants      2 of 2 items passed, 505 s
  PASS  gatesim      24 of 24 items passed, 512 s
  PASS  rtl          6 of 6 items passed, 689 s
  PASS  power        4 of 4 items passed, 736 s
  PASS  routing      6 of 6 items passed, 749 s
  PASS  ir           2 of 2 items passed, 795 s
  PASS  exceptions   3 of 3 items passed, 953 s
  PASS  clocks       16 of 16 items passed, 954 s
  PASS  constrained  19 of 19 items passed, 954 s
  PASS  sdc          21 of 21 items passed, 954 s
  PASS  lvs          10 of 10 items passed, 1510 s
  PASS  drc          3 of 3 items passed, 2682 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the own checks one failed, the clock report's limit on the latest
``clk`` sink, which ``signoff/pending`` lists:

::

  52 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1324650 um2 fill 51.90% of the core less the SRAMs (target 52.0%)
  pass  band fill    1582560 um2 of logic cells in the 690.12 um middle band after routing, 79.0% (limit 87%)
  clk       port         589     3.740    3.561    3.926     1.350    1.283    1.416
  clk: insertion delay 4.069 ns at the slow corner (u_drd_port.g_entry[0].data_q[4]$_DFF_P_/CLK)
  FAIL: u_drd_port.g_entry[0].data_q[4]$_DFF_P_/CLK arrives at 4.069 ns, after the limit of 4.00 ns
  ring_clk: insertion delay 3.914 ns at the slow corner (u_ring_bridge.data[13]$_DFFE_PP0P_/CLK)
  SCAN SHIFT PASS: 16 chains, 2517 shifts, 6255 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known   (RTL and routed netlist)
  reset-check-broken: PASS, the missing reset was caught
  +test=random +seed=11: verdict latency at most 3 cycles   (and the two other tests)
  sim-broken: PASS, an SRAM select during core reset was caught   (all 12 bench runs passed)
  equivalence: eqcheck exit 0 (0 is a pass)              (routed netlist against synthesis)

3. Final revision
=================

The sign-off command ended as below. The run took 2,951 s, DRC 2,936 s of
it.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    6 of 6 items passed, 112 s
  PASS  bench        16 of 16 items passed, 115 s
  PASS  antenna      1 of 1 items passed, 245 s
  PASS  grid         7 of 7 items passed, 300 s
  PASS  placement    4 of 4 items passed, 310 s
  PASS  crossings    9 of 9 items passed, 327 s
  PASS  macros       7 of 7 items passed, 332 s
  PASS  equiv        6 of 6 items passed, 348 s
  PASS  coverage     3 of 3 items passed, 349 s
  PASS  parasitics   3 of 3 items passed, 497 s
  PASS  electrical   19 of 19 items passed, 500 s
  PASS  slack        45 of 45 items passed, 525 s
  PASS  corners      12 of 12 items passed, 532 s
  PASS  mutants      2 of 2 items passed, 665 s
  PASS  gatesim      24 of 24 items passed, 707 s
  PASS  frozen       6 of 6 items passed, 737 s
  PASS  rtl          6 of 6 items passed, 933 s
  PASS  power        4 of 4 items passed, 951 s
  PASS  exceptions   3 of 3 items passed, 975 s
  PASS  constrained  19 of 19 items passed, 975 s
  PASS  clocks       16 of 16 items passed, 976 s
  PASS  sdc          21 of 21 items passed, 976 s
  PASS  ir           2 of 2 items passed, 1025 s
  PASS  routing      6 of 6 items passed, 1060 s
  PASS  lvs          10 of 10 items passed, 1691 s
  PASS  drc          3 of 3 items passed, 2936 s
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac_q: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes of ports, pins, pin order, outline and the
met5 and via4 grid against the base's new layout. Of the own checks one
failed, the clock report's limit on the latest ``clk`` sink, which
``signoff/pending`` lists:

::

  53 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1386534 um2 fill 54.32% of the core less the SRAMs (target 54.5%)
  pass  macro places 0 of 12 SRAMs moved against build/flow/results/sky130hd/stromac/base/6_final.def
  pass  band fill    1668799 um2 of logic cells in the 690.12 um middle band after routing, 83.3% (limit 87%)
  clk       port         599     3.946    3.706    4.142     1.411    1.305    1.451
  FAIL: u_dwr_port.g_entry[4].id_q[3]$_DFF_P_/CLK arrives at 4.229 ns, after the limit of 4.00 ns
  ring_clk: insertion delay 3.887 ns at the slow corner (u_ring_bridge.data[29]$_DFFE_PP0P_/CLK)
  SCAN SHIFT PASS: 16 chains, 2617 shifts, 6361 bits checked
  q-scan-shift-broken, q-reset-check (RTL and routed), q-reset-check-broken, q-verdict-latency,
  q-simulator (all 12 bench runs and sim-broken), q-equivalence-routed: passed

``make signoff`` ended with ``signoff: 21 passed, 2 failed`` (the two
clock report steps) after 102 minutes.

.. image:: make_signoff_mends_q.png
   :width: 800

4. Figures
==========

The figures of the sign-off command are compared below with those of the
signed-off layouts of the RTL before the mends (run make-signoff).

==================================  ==============  ==================  ==============  ==================
figure                              base before     base                final before    final
==================================  ==============  ==================  ==============  ==================
edges over capacity, end of GRT     22              5                   146             60
setup slack, ss, func (ns)          +0.256          +0.189              +0.140          +0.326
setup slack, ss, shift (ns)         +0.437          +1.623              +1.466          +1.728
hold slack, ff (ns)                 +0.080          +0.047              +0.056          +0.057
standard-cell area (um2)            1,585,620       1,609,004           1,665,910       1,694,413
power, workload (mW)                346.9           343.2               345.6           345.0
static IR drop (%)                  0.085           0.078               0.063           0.094
latest clk sink, ss (ns)            3.873           4.069               3.935           4.229
clk port registers, ss (ns)         3.734           3.740               3.745           3.946
bench simulation time (s)           44              13.8                59              28.5
==================================  ==============  ==================  ==============  ==================

The bench's simulation time is the sign-off command's figure of each run,
on the machine of that run. The figures before the mends for the final
revision are those of run q-signoff where run make-signoff gave none.
