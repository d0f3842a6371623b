.. ===========================================================================
.. discard_mend.rst  Layouts and sign-off of the discard mend
.. ===========================================================================

==========================================
Layouts and sign-off of the discard mend
==========================================

1. Change
=========

A discard in the host and drive read ports now ends at a beat that the
first expected sector matches only while it has dropped nothing, and only a
beat at the head of the input buffer ends it (commit ``a323bb7``, register
``spent`` and two gates in each port). Before, a host transfer that ran long,
or a second copy of a drive read sector, was taken as the sector of the
next command on the same entry index once that command started, and that
command completed with status 0 and the wrong data, or with status 1 or 2.
The bench cases of commits ``391d69d`` and ``3ffd8d5`` fail on the ports
before the change and pass after it, in both revisions.

Both revisions were laid out again from the new RTL with the flow at 8
threads, first in the CI dry run of commit ``a323bb7``.

2. First layouts
================

CI on commit ``a323bb7`` (fresh clone, empty home folder) passed:
``ci: 25 passed, 0 failed`` in 24.7 minutes, routed DEF MD5 base
``f9ecdb6058a09c108f045b7dee629df2``, final revision
``5aa9032535cb1324738592bfbc6fd936``. Run make-signoff-discard-first is
``make signoff`` in that clone, 95 minutes. It ended with ``signoff: 22
passed, 1 failed``:

::

  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  clk: insertion delay 3.961 ns at the slow corner (u_drd_port.g_entry[0].id_q[1]$_DFF_P_/CLK)
  SIGNOFF PASS stromac_q: 30 passed; not applicable: rebuilt, levels, faults, record
  clk       port         599     3.892    3.629    4.078     1.410    1.304    1.473
  clk       register   34805     3.882    3.548    4.097     1.399    1.290    1.474
  FAIL: u_dwr_port.g_entry[3].id_q[6]$_DFF_P_/CLK arrives at 4.097 ns, after the limit of 4.00 ns
  === step q-insertion-delay FAILED in 129 s

The base met every check, its own clock report included (port registers at
3.759 ns, latest sink 3.961 ns). The final revision's sign-off passed, but
its routed tree was late: 1,217 ``clk`` sinks arrived after the 4.0 ns
limit, most behind the drive write port's gates and in the hazard table.
The tree builder had given it 16 levels and 3.60 to 3.86 ns, against 11 to
15 levels and 3.16 to 3.38 ns on the RTL before the change with the same
settings (leaf clusters of 40 sinks within 200 um, run stream-cut-cluster).
The tree already ran past the root limit before any root delay, so the
flow had nothing left to take out, and the clock passes on the routed
layout found 4.013 ns with no cell to change. CI does not run the clock
report, so CI passed on this layout.

3. Tree settings of the final revision
======================================

Run discard-tree laid out the final revision from commit ``8209d44`` in
copies of the tree with their own build folders, changing only the leaf
clusters, and judged each at the tree builder's latencies, then by the
routed clock report and the repair rounds' last figures. The table below
gives the outcomes.

======================  ======  ============  ==========================  ======================  ==========================
leaf clusters           levels  latency (ns)  root delay, port lift       clk ports, latest (ns)  setup / hold (ns)
======================  ======  ============  ==========================  ======================  ==========================
40 sinks within 200 um  16      3.60-3.86     none                        3.892 / 4.097 (miss)    +0.246 / +0.058 (sign-off)
30 sinks within 150 um  15      3.43-3.59     none                        3.781 / 3.931           +0.053 / +0.082
50 sinks within 250 um  14      3.07-3.29     one cell, 92 lift cells     3.773 / 3.927           -0.679 / +0.081
45 sinks within 225 um  12      2.62-2.99     root cells, 87 lift cells   3.710 / 3.962           +0.054 / +0.066
======================  ======  ============  ==========================  ======================  ==========================

The depth shows no trend with the settings and moves by up to 1 ns with
them and with a change of a few gates in the netlist. With 50 sinks within
250 um the clock report passed, but the drive write port's output gate
missed setup by 0.679 ns: its clock arrives at 2.2 ns, near the root, and
the path from ``dwr_tready`` to its enable crossed 3.85 ns of repair
buffers, where the layout before had 1.7 ns. The first repair round had
sized that path for slew and taken it from -0.009 to -0.633 ns. With
clusters of 30 sinks within 150 um, the base's settings, global routing
ended 38 tracks over the derated capacity on 33 edges (187 tracks on 157
edges with 50 within 250 um), and the sign-off command's slack and
electrical checks passed on that layout, so the final revision takes them
(commits ``43ee886`` and ``b243e08``). The table's figures other than the
first row's are the repair rounds' own, on extracted parasitics.

4. Sign-off
===========

Run make-signoff-discard is ``make signoff`` on commit ``b243e08``, in the
clone of its CI dry run (``build/`` a plain folder in the clone, no ``CI``
in the environment). CI had passed there (``ci: 25 passed, 0 failed``,
24.8 minutes), with the base's routed DEF byte-equal to that of the first
layouts (``f9ecdb6058a09c108f045b7dee629df2``) and the final revision's
byte-equal to that of run discard-tree with clusters of 30 within 150 um
(``2cdd72449f03650bbe00c252d739522a``). The build step wrote the stream
files and hand-off views in 80 s, and the run then made one whole sign-off
run at a time with ``--record``, each followed by the project's own checks.

.. image:: make_signoff_discard.png
   :width: 800

The base's sign-off run took 2,527 s, DRC 2,516 s of it:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 23 s
  PASS  coverage     3 of 3 items passed, 48 s
  PASS  bench        16 of 16 items passed, 61 s
  PASS  grid         7 of 7 items passed, 81 s
  PASS  structure    6 of 6 items passed, 86 s
  PASS  macros       7 of 7 items passed, 152 s
  PASS  antenna      1 of 1 items passed, 199 s
  PASS  placement    4 of 4 items passed, 222 s
  PASS  crossings    9 of 9 items passed, 233 s
  PASS  equiv        6 of 6 items passed, 253 s
  PASS  mutants      2 of 2 items passed, 417 s
  PASS  parasitics   3 of 3 items passed, 423 s
  PASS  electrical   19 of 19 items passed, 424 s
  PASS  corners      12 of 12 items passed, 431 s
  PASS  slack        45 of 45 items passed, 432 s
  PASS  gatesim      24 of 24 items passed, 497 s
  PASS  rtl          6 of 6 items passed, 628 s
  PASS  routing      6 of 6 items passed, 705 s
  PASS  power        4 of 4 items passed, 730 s
  PASS  ir           2 of 2 items passed, 781 s
  PASS  exceptions   3 of 3 items passed, 817 s
  PASS  constrained  19 of 19 items passed, 818 s
  PASS  clocks       16 of 16 items passed, 818 s
  PASS  sdc          21 of 21 items passed, 819 s
  PASS  lvs          10 of 10 items passed, 1377 s
  PASS  drc          3 of 3 items passed, 2516 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of the base passed:

::

  52 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1328124 um2 fill 52.04% of the core less the SRAMs (target 52.0%)
  pass  band fill    1602303 um2 of logic cells in the 690.12 um middle band after routing, 80.0% (limit 87%)
  clk       port         590     3.759    3.643    3.916     1.377    1.337    1.438
  clk: insertion delay 3.961 ns at the slow corner (u_drd_port.g_entry[0].id_q[1]$_DFF_P_/CLK)
  ring_clk  port         119     3.851    3.842    3.861     1.449    1.437    1.454
  SCAN SHIFT PASS: 16 chains, 2517 shifts, 6253 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known   (RTL and routed netlist)
  reset-check-broken: PASS, the missing reset was caught
  verdict latency at most 3 cycles in each of the three runs
  sim-broken: PASS, an SRAM select during core reset was caught   (all 12 bench runs passed)
  equivalence-routed: passed                              (routed netlist against synthesis)

The final revision's sign-off run took 2,794 s, DRC 2,781 s of it:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    6 of 6 items passed, 96 s
  PASS  bench        16 of 16 items passed, 104 s
  PASS  grid         7 of 7 items passed, 120 s
  PASS  macros       7 of 7 items passed, 169 s
  PASS  antenna      1 of 1 items passed, 199 s
  PASS  placement    4 of 4 items passed, 263 s
  PASS  crossings    9 of 9 items passed, 283 s
  PASS  equiv        6 of 6 items passed, 325 s
  PASS  coverage     3 of 3 items passed, 328 s
  PASS  electrical   19 of 19 items passed, 429 s
  PASS  parasitics   3 of 3 items passed, 429 s
  PASS  slack        45 of 45 items passed, 453 s
  PASS  corners      12 of 12 items passed, 456 s
  PASS  frozen       6 of 6 items passed, 626 s
  PASS  gatesim      24 of 24 items passed, 689 s
  PASS  rtl          6 of 6 items passed, 801 s
  PASS  exceptions   3 of 3 items passed, 844 s
  PASS  constrained  19 of 19 items passed, 845 s
  PASS  clocks       16 of 16 items passed, 845 s
  PASS  sdc          21 of 21 items passed, 845 s
  PASS  power        4 of 4 items passed, 848 s
  PASS  mutants      2 of 2 items passed, 853 s
  PASS  ir           2 of 2 items passed, 902 s
  PASS  routing      6 of 6 items passed, 988 s
  PASS  lvs          10 of 10 items passed, 1578 s
  PASS  drc          3 of 3 items passed, 2781 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac_q: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes of ports, pins, pin order, outline and the
met5 and via4 grid against the base's new layout. Every own check passed:

::

  53 passed, 0 failed                                   (floorplan check)
  pass  utilization  netlist cells 1385670 um2 fill 54.29% of the core less the SRAMs (target 54.5%)
  pass  macro places 0 of 12 SRAMs moved against build/flow/results/sky130hd/stromac/base/6_final.def
  pass  band fill    1677289 um2 of logic cells in the 690.12 um middle band after routing, 83.8% (limit 87%)
  clk       port         599     3.781    3.609    3.902     1.360    1.296    1.411
  clk: insertion delay 3.931 ns at the slow corner (u_hazard_table.gen_entry[101].wait_row[128]$_DFF_P_/CLK)
  ring_clk  port         119     3.849    3.844    3.854     1.432    1.430    1.435
  SCAN SHIFT PASS: 16 chains, 2617 shifts, 6359 bits checked
  q-scan-shift-broken, q-reset-check (RTL and routed), q-reset-check-broken, q-verdict-latency,
  q-simulator (all 12 bench runs and sim-broken), q-equivalence-routed: passed

``make signoff`` ended with ``signoff: 23 passed, 0 failed`` after 97
minutes.

.. image:: make_signoff_discard_q.png
   :width: 800

5. Figures
==========

The figures of the sign-off command are compared below with those of run
make-signoff-cut, the layouts before the change.

==================================  ==============  ==============  ==============  ==============
figure                              base before     base            final before    final
==================================  ==============  ==============  ==============  ==============
edges over capacity, end of GRT     0               5               160             33
setup slack, ss, func (ns)          +0.238          +0.308          +0.232          +0.378
setup slack, ss, shift (ns)         +2.293          +0.671          +0.179          +0.498
hold slack, ff (ns)                 +0.094          +0.070          +0.069          +0.092
standard-cell area (um2)            1,644,542       1,626,534       1,692,613       1,703,097
power, workload (mW)                341.8           343.6           349.3           342.6
static IR drop (%)                  0.082           0.097           0.095           0.070
latest clk sink, ss (ns)            3.972           3.961           3.885           3.931
clk port registers, ss (ns)         3.767           3.759           3.729           3.781
earliest clk port register (ns)     3.636           3.643           3.615           3.609
bench simulation time (s)           17.0            18.3            26.4            25.3
==================================  ==============  ==============  ==============  ==============

Mutants: 29 of 30 and 17 of 20 in control for the base (survivors 8, 95,
96, 97), 28 of 30 and 17 of 20 for the final revision (survivors 8, 27,
94, 99, 100), in the sign-off runs and in CI on the same commit; coverage 100% of
lines and branches in both. Survivors 95 and 94 are the drive read port's
match term of the discard's end, which no input sequence lets decide the
end alone, proved in the port by ``make mutant-escape-proofs`` (design
review, section 3). The base's global route ends 5 tracks over the derated
capacity on 5 edges, and the final revision's 38 tracks on 33 edges, which
the router clears.

6. Not checked
==============

CI does not run the clock report, so a tree that misses it passes CI, as
the first layouts did; ``make signoff`` runs it. The final revision's tree
settings come from this netlist alone. No release run (``make release``)
was made on these layouts, and the unit proofs of the surviving mutants
other than 95 and 94 were not repeated on this RTL.
