.. ===========================================================================
.. closure.rst  Closure run of the base revision
.. ===========================================================================

=====================================
Closure run of the base revision
=====================================

1. Run
======

Run closure is one ``make signoff`` on commit ``e93dcea``, in a clone of the
repository laid out as CI lays it, with an empty home folder. The clone had
just passed ``make ci`` on commit ``63e0d3f`` (``ci: 11 passed, 0 failed``
in 37 minutes); the commits between change only documents, records, the
final revision's patch and the sign-off step's ``--record``, so the flow's
stages were taken from that build and ``make signoff`` wrote the hand-off
views, ran the whole sign-off command and then the own checks. Since the
clone lies beside the locked limits, the lock check ran.

2. Sign-off command
===================

The command ended as below (the whole run took 86 minutes, DRC last).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        45 of 45 items passed, 1191 s
  PASS  clocks       16 of 16 items passed, 2010 s
  PASS  lvs          10 of 10 items passed, 3012 s
  PASS  drc          3 of 3 items passed, 5123 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures against run route-full are listed below.

===========================================  ============  ============
figure                                       route-full    closure
===========================================  ============  ============
setup slack, ss, func / shift (ns)           +0.206        +0.262 /
                                             / +0.737      +0.323
hold slack, ff, func / shift (ns)            +0.090        +0.080 /
                                                           +0.080
hold buffers of the tree and route stages    5,207         3,755
placed cells                                 132,305       128,339
standard-cell area (um2)                     1,641,663     1,627,960
power, workload (mW)                         353.3         346.8
clock power (mW)                             57.1          50.9
static IR drop, worst rail                   0.070%        0.084%
                                                           (1.51 mV)
router violations, DRC markers               0, 0          0, 0
utilisation of the core less the SRAMs       85.4%         85.2%
===========================================  ============  ============

The hold margin of the tree and global-route stages fell from 0.10 to
0.04 ns, set from the measured gap between the global-route estimate and the
extracted hold slack at the fast corner (99% of 55,000 endpoints within
0.034 ns). That saved 1,452 buffers, 13,700 um2 of cell area and 6.5 mW,
and the worst hold slack of both modes stays at +0.080 ns.

3. Own checks
=============

The own checks of ``make signoff`` gave the lines below. All passed but the
clock report, which fails on the latest ``clk`` sink.

::

  pass  utilization   netlist cells 1326886 um2 fill 51.99% of the core less the SRAMs (target 52%)
  FAIL: u_hazard_table.hazard[38]$_DFF_P_/CLK arrives at 4.057 ns, after the limit of 4.00 ns
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known
  reset-check-broken: PASS, the missing reset was caught
  +test=random +seed=11: verdict latency at most 3 cycles
  equivalence: exit 0 (0 is a pass)
  signoff: 10 passed, 1 failed

The scan shift of the routed netlist passed on all 16 chains (34,015 flops).
The clock report of the routed layout is listed below.

::

  clock     sinks      count      slow      min      max      fast      min      max
  clk       port         590     3.896    3.801    3.999     1.429    1.362    1.467
  clk       register   33300     3.927    3.786    4.057     1.432    1.362    1.478
  clk       macro         48     3.886    3.798    4.028     1.411    1.366    1.465
  ring_clk  port         120     3.851    3.843    3.857     1.451    1.448    1.453

The ``clk`` port registers now arrive within the 3.7 to 4.0 ns window
(3.896 ns, 1.429 ns at ff), so that row is closed. The latest sink misses
the 4.0 ns limit by 0.057 ns, for the cause given in the clock tree record,
section 7.3, and stays in the pending list.

4. Global routing
=================

The global route of this build ends 3 tracks over the derated met1 capacity
on 3 gcell edges, all with free physical tracks, and the router clears them
(0 violations). The edges lie in the descriptor and key arrays of the hazard
table, where a first route found 8 edges with nets of the key registers,
comparators and repair buffers. Padding the cells within a gcell of those
edges took the end figure from 6 to 3 tracks, and two sites within two
gcells made it 9. Zero overflow before detailed routing is not reached.

The figure of 3 tracks was read from the flow's last global route before
the antenna repair of the same stage. A later run on this placement and
tree (run pin-access) found 16 edges over capacity after the antenna
repair, which is the state that detailed routing starts from (closure
record with the clock trim, section 4).

5. Not run
==========

Metal density rules were not run. Paths through the SRAMs rest on their
typical-only view and are estimates. The ``rebuilt`` and ``levels`` checks
have nothing to judge, and no ``[[fault]]`` entry is listed.
