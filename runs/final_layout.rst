.. ===========================================================================
.. final_layout.rst  Layout and sign-off of the final revision
.. ===========================================================================

==============================================
Layout and sign-off of the final revision
==============================================

1. Runs
=======

The final revision (RAID-6 Q) is laid out by the base's scripts on the
patched RTL, in ``build/q-flow``, and signed off with
``signoff/stromac_q.toml``. The runs that decided something are listed below.

===============  =======================================================  =========
run              what was run                                             commit
===============  =======================================================  =========
q-layout-first   ``make q-gds`` with three repair rounds, then the        ``cbf9f14``
                 sign-off command's slack, clocks and electrical checks
q-signoff        ``make q-gds q-handoff-views`` with four repair rounds   ``ecac848``
                 in the clone of run closure, the whole sign-off run
                 with ``--record``, and the own checks
q-rtl            the sign-off command's rtl check alone, after the        ``6272190``
                 retimed list was corrected
release-q        ``signoff run signoff/stromac_q.toml --release``         ``0df0aec``
===============  =======================================================  =========

Each layout run rebuilt the die, pins, pin order, SRAM places and supply grid
with the base's floorplan scripts. Synthesis gave 89,867 cells (89,855 by the
sign-off command's count), 5.35% more than the base's 85,303.

2. First layout and the fourth repair round
===========================================

Run q-layout-first routed with no router violation, and its slack and clock
checks passed (setup +0.150 ns at ss, hold +0.056 ns at ff). Its electrical
check failed on two pins of one net.

::

  FAIL  electrical   17 of 19 items passed, 1570 s
          fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew88774/A 0.5155 ns (at most 0.5),
               load_slew105073/X 0.5151 ns (at most 0.5)
  PASS  slack        45 of 45 items passed, 1574 s

Both pins lie on the net driven by ``load_slew105073``, a buffer that the
third repair round inserted with placement estimates. No later round judged
it on extracted wires. The final revision therefore takes a fourth repair
round (``ECO_ROUNDS = 4``), which found the buffer within 10% of the slew
limit and gave it the next drive (``buf_2`` to ``buf_4``). The base keeps its
three rounds, and its stage inputs are unchanged. The repair rounds' own
figures on extracted parasitics are listed below.

=====  ====================  ==================  ===========  ===========
round  setup before (ns)     drivers resized     nets routed  hold (ns)
                             for slew            again
=====  ====================  ==================  ===========  ===========
1      +0.158                149                 1,450        +0.075
2      -0.504                10                  267          +0.040
3      -0.068                2                   86           +0.039
4      -0.028                2                   80           +0.041
=====  ====================  ==================  ===========  ===========

The first round's slew repair and rerouting cost 0.66 ns of the rounds' own
setup figure, which the later rounds won back. These figures use the flow's
function constraints with the scan enable free and are not sign-off figures.

3. Sign-off
===========

Run q-signoff ran every check of the sign-off command on the four-round
layout. Every check passed but rtl, which stopped on its configuration.

::

  PASS  frozen       6 of 6 items passed, 1169 s
  ERROR rtl          0 of 1 items passed, 658 s
          error run: [[retimed]] registers: 'u_buffer_manager.read_parity' matches no register of the RTL
  PASS  electrical   19 of 19 items passed, 1103 s
  PASS  slack        45 of 45 items passed, 1138 s
  PASS  lvs          10 of 10 items passed, 3556 s
  PASS  drc          3 of 3 items passed, 6636 s
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL stromac_q (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

The patch replaces the base's ``read_parity`` register of the buffer manager
by ``read_pass`` and ``read_final``, and the retimed list had been copied from
the base. Without the stale entry, run q-rtl proved every register of the
routed netlist equal to the RTL.

::

  PASS  rtl          6 of 6 items passed, 177 s
          pass registers: 35543 of 35543 registers' next states proved equal to the RTL
          pass macros: 708 of 708 macro inputs proved equal to the RTL

The frozen check held the ports, pins, pin order, outline and the met5 and
via4 shapes of the supply grid to the base's final DEF of run closure, with
0 changes in each. The main figures of both revisions are listed below.

===========================================  ============  ============
figure                                       base,         final,
                                             closure       q-signoff
===========================================  ============  ============
cells by synthesis                           85,291        89,855
standard-cell area (um2)                     1,627,960     1,665,910
fill of the core less the SRAMs, netlist     51.99%        54.20%
middle band fill after routing               not counted   81.9%
setup slack, ss, func (ns)                   +0.262        +0.140
hold slack, ff, func and shift (ns)          +0.080        +0.056
wire length (m)                              6.25          6.71
power, workload (mW)                         346.8         345.6
static IR drop, worst rail                   0.084%        0.063%
``clk`` latest sink, ss (ns)                 4.057         3.935
``clk`` port registers, ss mean (ns)         3.896         3.745
``ring_clk`` latest sink, ss (ns)            3.857         3.808
global-route overflow (tracks)               3             181
router violations, DRC markers               0, 0          0, 0
update intervals, RAID-5 / RAID-6 / mixed    512 / - / -   512 / 768 /
                                                           640
===========================================  ============  ============

The worst setup path of the final revision runs from the drive write port's
last-sector register into the hazard table's ready flags, not through the GF
multiply. The plan's budgets for the widened stage 4 and drive read match
paths were met without the lane placement script of the plan, section 7.5,
which was not written.

Run endpoints measured the budgeted register groups after placement with
the placement report (``make report-place`` and ``make q-report-place``), on
the placed layouts of both revisions rebuilt from commit ``e6200f1``, whose
layout inputs are those of runs closure and q-signoff. The worst setup slack
into each group at the slow corner, with wires estimated from placement, is
listed below.

===========================  =========  ==========  ==========  ======
register group               registers  base        final       budget
===========================  =========  ==========  ==========  ======
``u_slice*.delta_q``         128        1.953 ns    1.928 ns    0.5 ns
``g_parity*.count``          18         1.219 ns    1.074 ns    0.4 ns
``u_sram_p*.write_addr_q``   36         1.713 ns    1.086 ns    0.4 ns
===========================  =========  ==========  ==========  ======

::

  endpoints lane_delta       128 registers  worst setup 1.928 ns  at u_buffer_manager.u_slice2.delta_q[2]$_DFF_P_/D
  endpoints parity_count      18 registers  worst setup 1.074 ns  at u_buffer_manager.g_parity[0].count[3]$_DFFE_PP0P_/D
  endpoints parity_address    36 registers  worst setup 1.086 ns  at u_buffer_manager.u_sram_p1.write_addr_q[8]$_DFF_P_/D

4. Own checks
=============

The own checks of the final revision, run as ``make signoff`` runs them, gave
the lines below (``q-own: 9 passed, 0 failed``).

::

  pass  utilization        netlist cells 1383260 um2 fill 54.20% of the core less the SRAMs (target 54.5%)
  pass  macro places       0 of 12 SRAMs moved against build/flow/results/sky130hd/stromac/base/6_final.def
  pass  band fill          1639580 um2 of logic cells in the 690.12 um middle band after routing, 81.9% (limit 87%)
  clk: insertion delay 3.935 ns at the slow corner (u_drd_port.g_entry[1].data_q[4]$_DFF_P_/CLK)
  ring_clk: insertion delay 3.808 ns at the slow corner (u_ring_slave.update_stage[34]$_DFFE_PP_/CLK)
  SCAN SHIFT PASS: 16 chains, 2615 shifts, 6347 bits checked
  scan-shift-broken: PASS, the broken chain was caught
  RESET CHECK PASS: 64 core and 16 ring cycles after reset, every control output known
  reset-check-broken: PASS, the missing reset was caught
  +test=random +seed=11: verdict latency at most 3 cycles
  equivalence: eqcheck exit 0 (0 is a pass)

The clock report of the final revision is listed below. Every sink, the SRAM
clock pins included, arrives within 4.0 ns, and the port registers' means lie
within 3.7 to 4.0 ns at ss. The ``clk`` port registers arrive at 1.354 ns at
ff, 0.15 ns under the stated 1.5 ns.

::

  clock     sinks      count      slow      min      max      fast      min      max
  clk       port         599     3.745    3.592    3.934     1.354    1.292    1.410
  clk       register   34785     3.760    3.565    3.935     1.359    1.284    1.410
  clk       macro         48     3.739    3.643    3.907     1.344    1.307    1.398
  ring_clk  port         119     3.803    3.799    3.808     1.440    1.438    1.442

The floorplan check gained two items for the final revision, the SRAM places
against a start layout and the middle band's fill after routing. Each was
seen to fail once on a damaged input: a copy of the placed DEF with
``u_sram_p3`` moved 6.9 um east failed ``macro places`` (1 of 12 moved), and a
copy with every cell listed twice failed ``band fill`` at 157.0%.

5. Open
=======

* Global routing of the final revision ends 181 tracks over the derated
  capacity on 146 gcell edges, nearly all on met1. The tightest area lies at
  x 276 to 304 um, y 1,270 to 1,297 um, in the descriptor array at the west
  end of the band, which grows from 14 to 23 bits. The router cleared them
  (0 violations). The padding that the base uses near over-capacity edges
  ran on this layout too, and no fix of the descriptor array's shape was
  tried.
* The mutant draw of run q-signoff left four survivors. Three are the base's
  (lookup reject bit 0, the host queue's next head, the parity SRAM's write
  enable without reset), answered in the design review, section 3, on the
  base RTL. Run q-mutants (``make q-mutant-proofs``) repeated their unit
  runs on the patched RTL: 8 was proved, and 98 and 99 differ at the base's
  points (``host_expect_entry[2]``, ``u_sram_p3.u_macro.csb0``).
  The fourth, ``'drd_sector_kind == 2'd0'`` held at 1 in the logic of
  ``u_buffer_manager.old_count``, is reached by no legal stimulus, by the
  reading in the design review, section 3. Its equivalence run in a scope
  of the drive read port, buffer manager and drive write port ended
  undecided after 810 s (exit status 2), so it is not proved.
* The bench runs of the final revision took 59 s together, over the sign-off
  command's 40 s guide, which slows the netlist simulation and mutants.
* Metal density rules were not run. Paths through the SRAMs rest on their
  typical-only view.
