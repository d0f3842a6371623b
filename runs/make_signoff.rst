.. ===========================================================================
.. make_signoff.rst  Closure run of both revisions by make signoff
.. ===========================================================================

=================================================
Closure run of both revisions by ``make signoff``
=================================================

1. Run
======

Run make-signoff is ``make signoff`` on commit ``ae838e7`` in a fresh
clone laid out as CI lays it (``build/`` a plain folder in the clone, the
lock check run), with an empty home folder. It builds both revisions to
GDS and their hand-off views, runs the sign-off command on the base with
``--record``, the base's own checks, then the sign-off command on the final
revision with ``--record`` and the final revision's own checks, one whole
sign-off run at a time.

The first call had ``CI`` set in its environment. The sign-off command
refuses to write the record there, so both sign-off steps stopped at once:

::

  === step signoff: signoff run signoff/stromac.toml --record
  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
  === step signoff FAILED in 3 s
  signoff: 19 passed, 2 failed

Its build took 1,496 s and every own check of both revisions passed. The
second call, in the same clone without ``CI``, found every stage up to
date by its inputs' checksums (its build step took 163 s, most of it the
hand-off views, which are written again), and ran every step in 4.0 hours:

::

  === step signoff passed in 6251 s
  === step q-signoff passed in 6936 s
  signoff: 21 passed, 0 failed
  make signoff rc=0 wall=14303s

2. Layouts
==========

The base's routed DEF is byte-equal to that of run closure-trim (MD5
``a7c1b82d46868dc7b5f8fc5c725c0967``), and the final revision's to that of
run release-q (MD5 ``bc1b40e34eef644c82ddb5606f6ff53b``). The figures
below are therefore those of the layouts signed off before, now from one
call of ``make signoff``. The pictures show the base, then the final
revision.

.. image:: make_signoff.png
   :width: 800

.. image:: make_signoff_q.png
   :width: 800

3. Base revision
================

The sign-off command ended as below (lines of the log, its notes left
out). The whole run took 6,251 s, of which DRC took the last 4,000.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 671 s
  PASS  mutants      2 of 2 items passed, 1282 s
  PASS  slack        45 of 45 items passed, 1283 s
  PASS  rtl          6 of 6 items passed, 1654 s
  PASS  routing      6 of 6 items passed, 1877 s
  PASS  ir           2 of 2 items passed, 1948 s
  PASS  clocks       16 of 16 items passed, 2200 s
  PASS  lvs          10 of 10 items passed, 3622 s
  PASS  drc          3 of 3 items passed, 6214 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks all passed:

::

  52 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1326886 um2 fill 51.99% of the core less the SRAMs (target 52.0%)
  pass  band fill    1560703 um2 of logic cells in the 690.12 um middle band after routing, 77.9% (limit 87%)
  clk: insertion delay 3.873 ns at the slow corner (u_hazard_table.hazard[38]$_DFF_P_/CLK)
  ring_clk: insertion delay 3.861 ns at the slow corner (u_ring_slave.update_stage[3]$_DFFE_PP_/CLK)
  SCAN SHIFT PASS: 16 chains, 2516 shifts, 6257 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known   (RTL and routed netlist)
  reset-check-broken: PASS, the missing reset was caught
  +test=random +seed=11: verdict latency at most 3 cycles   (and the two other tests)
  equivalence: exit 0 (0 is a pass)                      (routed netlist against synthesis)

The clock report gives the port registers of ``clk`` a mean of 3.734 ns
at the slow corner and 1.371 ns at the fast one, as in run closure-trim.

4. Final revision
=================

The sign-off command ended as below. The whole run took 6,936 s, and its
DRC ran from the 33rd minute to the end.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        16 of 16 items passed, 259 s
  PASS  equiv        6 of 6 items passed, 745 s
  PASS  mutants      2 of 2 items passed, 1170 s
  PASS  slack        45 of 45 items passed, 1331 s
  PASS  frozen       6 of 6 items passed, 1388 s
  PASS  rtl          6 of 6 items passed, 1927 s
  PASS  clocks       16 of 16 items passed, 2324 s
  PASS  routing      6 of 6 items passed, 2404 s
  PASS  ir           2 of 2 items passed, 2419 s
  PASS  lvs          10 of 10 items passed, 4107 s
  PASS  drc          3 of 3 items passed, 6900 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac_q: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks all passed:

::

  53 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1383260 um2 fill 54.20% of the core less the SRAMs (target 54.5%)
  pass  macro places 0 of 12 SRAMs moved against build/flow/results/sky130hd/stromac/base/6_final.def
  pass  band fill    1639580 um2 of logic cells in the 690.12 um middle band after routing, 81.9% (limit 87%)
  clk: insertion delay 3.935 ns at the slow corner (u_drd_port.g_entry[1].data_q[4]$_DFF_P_/CLK)
  ring_clk: insertion delay 3.808 ns at the slow corner (u_ring_slave.update_stage[34]$_DFFE_PP_/CLK)
  SCAN SHIFT PASS: 16 chains, 2615 shifts, 6347 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known   (RTL and routed netlist)
  reset-check-broken: PASS, the missing reset was caught
  +test=random +seed=11: verdict latency at most 3 cycles   (and the two other tests)
  equivalence: exit 0 (0 is a pass)                      (routed netlist against synthesis)

The clock report gives the port registers of ``clk`` a mean of 3.745 ns at
the slow corner and 1.354 ns at the fast one.

5. Figures
==========

The recorded figures (``runs/signoff.csv``) are listed below.

=================================  ==============  ==============
figure                             base            final revision
=================================  ==============  ==============
setup slack, ss (ns)               +0.256          +0.140
hold slack, ff (ns)                +0.080          +0.056
power, workload (mW)               346.9           345.6
standard-cell area (um2)           1,585,620       1,665,910
wire length (um)                   6,262,090       6,711,440
cells by synthesis                 85,291          89,855
timed endpoints                    141,526         147,558
=================================  ==============  ==============

Both runs wrote the same figures as the file held before (runs
closure-trim and q-signoff), so ``runs/signoff.csv`` is unchanged.

6. Not run or not met
=====================

Metal density rules were not checked by either run, and the SRAM's
timing, power and IR figures rest on its typical view only, so they are
estimates. Global routing still ends over the derated capacity before
detailed routing, in the base by 22 edges (run closure-trim) and in the
final revision by 146, and the router clears both. Mutants 95 and 96 of
the base and 26 of the final revision survive, with the reasons in the
design review, section 3. No release run was made on this base layout.
