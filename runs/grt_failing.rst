.. ===========================================================================
.. grt_failing.rst  Repair on the global routes limited to failing paths
.. ===========================================================================

===============================================
Repair on the global routes, and the CI order
===============================================

1. Runs
=======

The runs below start from the tree stage of run closure-trim (commit
``885b560``) and change only the global-route stage, except run
place-density-060, which starts from placement. Run grt-failing was then
built from synthesis to the fill in a fresh clone of commit ``05017ec``
with an empty home folder, as CI builds it, and CI's routed checks ran on
it (run ci-beside, section 4).

2. Global routing
=================

2.1 Cause
---------

In run closure-trim the flow's own global route ended 8 met1 edges over
the derated capacity. The repair on the global routes then raised that to
60, the power recovery took it to 38, the antenna repair left 29, and the
padding tries 22. The repair's log gives the cause of the jump:

::

  [INFO RSZ-0051] Resized 9518 instances: 6166 up, 0 up match, 3352 down, 0 VT
  [INFO RSZ-0046] Found 30 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3218 hold buffers.

Only 117 endpoints failed setup (all of them recovery and data ends of
the hazard table's ready and free-pick registers), but the repair sized
every cell for slack and area, on paths that met as well. Of the 3,460
hold buffers of the routed layout, 3,102 sat on scan paths (Q to SCD),
1,501 of them in the hazard table, and they served 2,119 scan data pins.
A timing run on the stage's database gave the 31,772 scan hops without a
hold buffer a fast-corner hold slack of 0.083 ns at the least, and the
buffered hops had their launch and capture clocks within 0.124 ns of each
other, as the unbuffered ones did. The repair keeps slack in hand at ends
that already meet the margin, unless it is told not to, and nearly all of
these ends met it.

2.2 Fix and attempts
--------------------

The repair on the global routes now changes only the cells of failing
paths and buffers only the ends that miss the hold margin
(``GRT_REPAIR_FAILING``, ``flow/route.mk``). The hold margin stays
0.04 ns, and the repair rounds on the routed database repair what
extraction shows. Each attempt below was run from the tree stage of run
closure-trim, except the density attempt, which was run from placement.

=======================  ========  =======  ======  ======  =======  ======
attempt                  resized   hold     edges,  edges,  edges,   edges,
                         cells     buffers  first   after   after    at the
                                            route   repair  antenna  end
=======================  ========  =======  ======  ======  =======  ======
closure-trim (before)    9,518     3,218    8       60      29       22
grt-hold-missed          9,518     35       8       57      29       20
grt-failing              128       34       8       25      20       15
grt-failing-fixed        128       34       8       25      20       15
place-density-060        663       32       106     110     96       57
=======================  ========  =======  ======  ======  =======  ======

Run grt-hold-missed buffers only the missed ends, run grt-failing adds
the narrowed sizing, and run grt-failing-fixed also keeps the repair from
moving cells, which changed nothing, so cell moves are not the cause.
Run place-density-060 lowered the placement density from 0.65 to 0.60:
the middle band cannot widen between the SRAM rows, and the overflow rose
to 96 edges after the antenna repair. A whole global route of run
grt-failing's last state, with 30 and with 100 congestion rounds, ended at
14 edges both times, so the incremental routes are not the cause either.

2.3 What remains
----------------

Every one of the 15 edges lies on met1 in one column of gcells at x 234
to 255 um, y 855 to 1255 um, in the west part of the descriptor array.
The strip from x 196 to 252 um holds up to 524 cells in 14 um of width
and 410 um of height: the descriptor registers, the descriptor read
multiplexers (a22o, a22oi, nand4) and the cones that the tree stage's
repair rebuilt there. Each edge is over by one track of the derated
capacity, and every one still has free tracks, which the router uses (0
violations). The row stays open with 15 edges.

3. Timing, cells and area
=========================

The sign-off command's slack, placement and routing checks passed on the
layout of run grt-failing in CI (run ci-beside). Its figures against run
closure-trim are listed below.

===========================================  ============  ============
figure                                       closure-trim  grt-failing
===========================================  ============  ============
setup slack, ss, func / shift (ns)           +0.256 /      +0.122 /
                                             +0.437        +0.388
hold slack, ff, func / shift (ns)            +0.080 /      +0.038 /
                                             +0.080        +0.038
hold buffers in the routed layout            3,460         276
placed cells                                 119,950       115,690
standard-cell area (um2)                     1,585,623     1,566,825
edges over capacity before detailed routing  22            15
===========================================  ============  ============

The repair rounds on the routed database ended at +0.023 ns of hold by
the flow's extraction (+0.071 ns before), with no hold miss to repair.

No whole sign-off run was made on this layout, so DRC, LVS, IR drop,
power, the clock checks, the electrical checks and the netlist checks were
not run on it, nor the project's clock report. The narrowed repair is
therefore left off (``GRT_REPAIR_FAILING`` = 0), and the base still builds
the layout of run closure-trim: rebuilt from its tree stage with the
scripts of commit ``386746b``, the routed DEF was byte-equal (MD5
``a7c1b82d46868dc7b5f8fc5c725c0967``).

4. CI order
===========

CI took 34.5 minutes on commit ``885b560``: the base's flow (627 s) and
then its routed checks (1,434 s, of which the single-threaded constraint
audit took 14 minutes) set the time, and the final revision's flow and the
checks after it took about as long beside them. Run ci-beside (commit
``05017ec``) started the final revision's flow beside the base's at the
start, and ran every step but the base's flow and its routed timing checks
at nice 10.

::

  === step flow passed in 951 s
  === step route passed in 1356 s
  === step q-flow passed in 1386 s
  ci: 19 passed, 0 failed
  real    38m37.362s

The base's flow took 951 s in place of 627 s even at the higher priority,
so CI took 38.6 minutes. The order of commit ``885b560`` was restored. The
final revision's routed DEF was again byte-equal to the released one (MD5
``bc1b40e34eef644c82ddb5606f6ff53b``).
