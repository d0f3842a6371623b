.. ===========================================================================
.. make_signoff_cut.rst  Sign-off run of both revisions with the cut-sector mend
.. ===========================================================================

==================================================================
Sign-off run of both revisions with the cut-sector mend
==================================================================

1. Run
======

Run make-signoff-cut is ``make signoff`` on commit ``85074e2``, in the
clone of the CI dry run of the same commit (``build/`` a plain folder in
the clone, no ``CI`` in the environment). CI had built both revisions to
their routed layouts there (``ci: 25 passed, 0 failed``, 21.8 minutes), so
the build step only wrote the final revision's stream file and both
revisions' hand-off views, in 82 s. The run then made one whole sign-off
run at a time with ``--record``, each followed by the project's own
checks.

Both routed DEFs are byte-equal to those of the runs that chose their
settings (base MD5 ``557124708fea47e6b67d0bc51e0358d8``, run
stream-cut-second; final revision ``2a65f4714a0ec7c3b47daf12db376f0d``,
run stream-cut-cluster; record 'Layouts of the ports' cut-sector mend').

.. image:: make_signoff_cut.png
   :width: 800

2. Base revision
================

The sign-off command ended as below (lines of the log). The run took
2,453 s, DRC 2,443 s of it, and wrote its figures to ``runs/signoff.csv``.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  coverage     3 of 3 items passed, 54 s
  PASS  bench        16 of 16 items passed, 64 s
  PASS  structure    6 of 6 items passed, 84 s
  PASS  grid         7 of 7 items passed, 127 s
  PASS  antenna      1 of 1 items passed, 196 s
  PASS  placement    4 of 4 items passed, 223 s
  PASS  macros       7 of 7 items passed, 255 s
  PASS  equiv        6 of 6 items passed, 284 s
  PASS  crossings    9 of 9 items passed, 385 s
  PASS  parasitics   3 of 3 items passed, 427 s
  PASS  electrical   19 of 19 items passed, 428 s
  PASS  corners      12 of 12 items passed, 460 s
  PASS  slack        45 of 45 items passed, 460 s
  PASS  gatesim      24 of 24 items passed, 479 s
  PASS  mutants      2 of 2 items passed, 500 s
  PASS  rtl          6 of 6 items passed, 620 s
  PASS  power        4 of 4 items passed, 678 s
  PASS  routing      6 of 6 items passed, 713 s
  PASS  ir           2 of 2 items passed, 727 s
  PASS  clocks       16 of 16 items passed, 814 s
  PASS  constrained  19 of 19 items passed, 814 s
  PASS  exceptions   3 of 3 items passed, 814 s
  PASS  sdc          21 of 21 items passed, 814 s
  PASS  lvs          10 of 10 items passed, 1273 s
  PASS  drc          3 of 3 items passed, 2443 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed:

::

  52 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1328867 um2 fill 52.07% of the core less the SRAMs (target 52.0%)
  pass  band fill    1620748 um2 of logic cells in the 690.12 um middle band after routing, 80.9% (limit 87%)
  clk       port         588     3.767    3.636    3.966     1.353    1.298    1.429
  clk: insertion delay 3.972 ns at the slow corner (u_cpl_arbiter.done_queue[2][27]$_DFFE_PP_/CLK)
  ring_clk: insertion delay 3.887 ns at the slow corner (u_ring_slave.shift_stage[7]$_DFFE_PP0P_/CLK)
  SCAN SHIFT PASS: 16 chains, 2517 shifts, 6255 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known   (RTL and routed netlist)
  reset-check-broken: PASS, the missing reset was caught
  verdict latency at most 3 cycles in each of the three runs
  sim-broken: PASS, an SRAM select during core reset was caught   (all 12 bench runs passed)
  equivalence-routed: passed                              (routed netlist against synthesis)

3. Final revision
=================

The sign-off command ended as below. The run took 2,594 s, DRC 2,582 s of
it.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    6 of 6 items passed, 82 s
  PASS  bench        16 of 16 items passed, 94 s
  PASS  grid         7 of 7 items passed, 103 s
  PASS  antenna      1 of 1 items passed, 217 s
  PASS  macros       7 of 7 items passed, 268 s
  PASS  crossings    9 of 9 items passed, 282 s
  PASS  placement    4 of 4 items passed, 292 s
  PASS  coverage     3 of 3 items passed, 303 s
  PASS  equiv        6 of 6 items passed, 312 s
  PASS  parasitics   3 of 3 items passed, 413 s
  PASS  electrical   19 of 19 items passed, 417 s
  PASS  slack        45 of 45 items passed, 432 s
  PASS  corners      12 of 12 items passed, 445 s
  PASS  frozen       6 of 6 items passed, 590 s
  PASS  mutants      2 of 2 items passed, 649 s
  PASS  gatesim      24 of 24 items passed, 650 s
  PASS  rtl          6 of 6 items passed, 755 s
  PASS  clocks       16 of 16 items passed, 765 s
  PASS  constrained  19 of 19 items passed, 766 s
  PASS  exceptions   3 of 3 items passed, 766 s
  PASS  sdc          21 of 21 items passed, 766 s
  PASS  power        4 of 4 items passed, 796 s
  PASS  ir           2 of 2 items passed, 849 s
  PASS  routing      6 of 6 items passed, 869 s
  PASS  lvs          10 of 10 items passed, 1480 s
  PASS  drc          3 of 3 items passed, 2582 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac_q: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes of ports, pins, pin order, outline and the
met5 and via4 grid against the base's new layout. Every own check passed:

::

  53 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1384543 um2 fill 54.25% of the core less the SRAMs (target 54.5%)
  pass  macro places 0 of 12 SRAMs moved against build/flow/results/sky130hd/stromac/base/6_final.def
  pass  band fill    1666550 um2 of logic cells in the 690.12 um middle band after routing, 83.2% (limit 87%)
  clk       port         599     3.729    3.615    3.881     1.340    1.273    1.398
  clk: insertion delay 3.885 ns at the slow corner (u_hazard_table.free_pick[69]$_DFF_PP0_/CLK)
  ring_clk: insertion delay 3.906 ns at the slow corner (u_ring_slave.update_stage[0]$_DFFE_PP_/CLK)
  SCAN SHIFT PASS: 16 chains, 2617 shifts, 6361 bits checked
  q-scan-shift-broken, q-reset-check (RTL and routed), q-reset-check-broken, q-verdict-latency,
  q-simulator (all 12 bench runs and sim-broken), q-equivalence-routed: passed

``make signoff`` ended with ``signoff: 23 passed, 0 failed`` after 91
minutes.

.. image:: make_signoff_cut_q.png
   :width: 800

4. Figures
==========

The figures of the sign-off command are compared below with those of run
make-signoff-lift, the layouts before the mend.

==================================  ==============  ==============  ==============  ==============
figure                              base before     base            final before    final
==================================  ==============  ==============  ==============  ==============
edges over capacity, end of GRT     0               0               176             160
setup slack, ss, func (ns)          +0.219          +0.238          +0.245          +0.232
setup slack, ss, shift (ns)         +0.720          +2.293          +0.404          +0.179
hold slack, ff (ns)                 +0.073          +0.094          +0.078          +0.069
standard-cell area (um2)            1,620,380       1,644,542       1,690,270       1,692,613
power, workload (mW)                343.9           341.8           345.4           349.3
static IR drop (%)                  0.078           0.082           0.093           0.095
latest clk sink, ss (ns)            3.947           3.972           3.933           3.885
clk port registers, ss (ns)         3.733           3.767           3.804           3.729
earliest clk port register (ns)     3.628           3.636           3.396           3.615
bench simulation time (s)           14.2            17.0            24.2            26.4
==================================  ==============  ==============  ==============  ==============

Mutants: 29 of 30 and 17 of 20 in control for the base (survivors 8, 95,
96, 109), 28 of 30 and 18 of 20 for the final revision (survivors 8, 28,
98, 99), as in CI's mutant checks of the same commit; coverage 100% of
lines and branches in both. The final revision's global route ends 178
tracks over the derated capacity on 160 edges, which the router clears.

5. Not checked
==============

No release run (``make release``) was made on these layouts, and the unit
proofs of the surviving mutants were not repeated on this RTL.
