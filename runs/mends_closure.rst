.. ===========================================================================
.. mends_closure.rst  Layouts of the mended stream ports, start rule and ring
.. ===========================================================================

===========================================================
Layouts of the mended stream ports, start rule and ring
===========================================================

1. Runs
=======

The RTL of both revisions was mended in its stream ports, completion
arbiter and ring bridge (commit ``a57a371``), which adds 18 registers (the
TID and TUSER that each discard keeps) and about 20 cells. Both revisions
were then laid out again. The runs below were made on this machine with
the flow at 8 threads, each in a copy of the working tree with a build
folder of its own, and judged with ``signoff run --only
slack,electrical,clocks`` and the clock report (``make report-route``).
The first run of each revision also had the constraint, placement, macro,
grid, routing and antenna checks, which passed.

To tell the flow's part from the RTL's, commit ``b774b4d``, the last
before the mends, was rebuilt from a clean build folder (run
rebuild-b774b4d): its routed DEF was byte-equal to the signed-off one (MD5
``a7c1b82d46868dc7b5f8fc5c725c0967``), so the flow repeats exactly on this
machine and the changes below come from the RTL.

2. First layouts
================

Run mends-first built both revisions with the flow as it was. Neither met
sign-off:

::

  base   FAIL  slack       setup/func/ss_100C_1v60: -0.035051 ns, dwr_tready to u_dwr_port.u_output_gate.u_cell/GATE
  base   FAIL  electrical  slew/func/ss_100C_1v60: worst clkbuf_3_0__f__000776_/A 0.5268 ns (at most 0.5)
  final  FAIL  slack       setup/func/ss_100C_1v60: -0.2944 ns, u_dwr_port.last_sector_entry[1]$_DFF_P_/Q to u_hazard_table.ready[104]$_DFF_PP0_/D
  final  FAIL  electrical  slew/func/ss_100C_1v60: worst load_slew84113/A 0.5929 ns (at most 0.5)

The base's clock check passed, but its port registers sat at 4.277 ns at
the slow corner, outside the 3.7 to 4.0 ns window of the specification.
Three causes were found.

- The tree builder balanced a deeper tree. With the skew bound of 0.20 ns
  it keeps back more than the bound for what routing may add (CTS-0911),
  and for the mended netlist it built 3,942 cells over 14 to 19 levels at
  4.17 to 4.29 ns, where the rebuilt commit ``b774b4d`` had 3,280 over 11
  to 14 at 3.59 to 3.72 ns. The trim at the tree step could take the
  latest sink only from 4.315 to 3.995 ns by estimates.
- The final revision's hazard ready paths lost 0.33 ns from the
  global-route estimate to the routed extraction. The global-route repair
  had left them at +0.019 ns, and the repair rounds started at -0.315 ns
  with 74 ends short and could not win it back: each round's new wires
  read worse at the next extraction (-0.315, -0.737 by estimate after the
  first round, -1.018 at the second).
- The repair rounds' trim took clock cells larger on the extracted wires,
  and the wires that the round then routed again went elsewhere. The
  inverter at the far end of an 800 um gated clock net went from inv_6 to
  inv_12 in the first round, and the net read 0.527 ns at sign-off.

3. Tries
========

Each try below changed one thing against the run before it, unless said
otherwise. The figures are the sign-off command's unless they are marked
as estimates.

=================  ========  ============================================  ================================================
run                revision  change                                        result
=================  ========  ============================================  ================================================
mends-trim-slew    base      0.45 ns slew bound on the rounds' trim        setup -0.051 ns, the same clock net at 0.609 ns:
                             tries; low area price for their timing        the try passed the bound on the old wires, and
                             repair (RSZ-9933)                             the round's new route of the net did not
mends-unlocked     final     legalizing the rounds' changes with every     first round -0.629 ns by estimate, as with the
                             cell free to move                             unchanged cells locked; not kept
mends-margin       final     setup repaired to 0.3 ns at the tree and      rounds start at +0.108 ns; slack, electrical and
                             global-route stages                           clocks pass; tree as before (4.39 ns by estimate)
mends-skew         base      tree skew bound 0.44 ns, the figure that      tree of 4,000 cells over 11 to 15 levels at 3.24
                             CTS-0911 names (stopped after the tree)       to 3.57 ns, own skew 0.334 ns
mends-narrow       both      trim may narrow the gap between the latest    in the repair rounds a level-2 inverter went
                             sink and the port registers' mean when the    from clkinv_16 to inv_16 and setup fell to -1.35
                             mean is under its floor, at every stage       ns; the rounds' trim also stopped on a root delay
                                                                           cell (ODB-0368); narrowing kept for the tree step
mends-lift         base      narrowing at the tree step only; root         slack passes; five pins over the slew limit, the
                             delays with allowances of 0.22 and 0.30 ns    worst 0.612 ns at the far end of an 880 um gated
                             and a 4.10 ns limit by estimate               clock net (clkbuf_3_0_0__000775_ at x 2,205 um to
                                                                           clkbuf_4_0__f__000775_ at x 1,322 um); clock
                                                                           report 3.740 ns at the port registers, latest sink
                                                                           4.254 ns
mends-lift-q       final     as mends-lift, and the final revision takes   slack passes; one pin at 0.5066 ns; port registers
                             the trim                                      3.908 ns, latest sink 4.392 ns
mends-repeaters    both      repeaters on clock nets over 600 um at the    62 and 51 nets buffered, and the latest sink after
                             tree step                                     the trim at 4.460 and 4.012 ns by estimate (3.470
                                                                           and 3.420 ns before); not kept
mends-no-trim      base      no trim in the repair rounds                  slack passes; ten pins over, the worst 1.508 ns
                                                                           at a buffer that the last round added 70 um from
                                                                           its driver, on a route that went round the
                                                                           congestion; port registers 3.740 ns, latest sink
                                                                           4.069 ns
mends-no-trim-q    final     as mends-no-trim                              slack, electrical and clocks pass; port
                                                                           registers 3.946 ns, latest sink 4.229 ns
mends-final        both      a repair round whose input is clean changes   base rounds resize 99, 29, 13, 5 and 2 drivers for
                             nothing, eight rounds at most                 slew and are clean from the sixth; slack and
                                                                           electrical pass; the final revision's rounds are
                                                                           clean from the fifth, so its layout is that of
                                                                           mends-no-trim-q
=================  ========  ============================================  ================================================

The settings of run mends-final are the defaults from commit ``d4bce9a``
on: the skew bound of 0.44 ns, setup repaired to 0.3 ns before routing,
narrowing at the tree step and root delays, no trim in the repair rounds,
rounds until a clean extraction, and the final revision with the trim.

4. What stays open
==================

The clock report's latest ``clk`` sink misses the specification's 4.0 ns
limit in both revisions: 4.069 ns in the base (run mends-no-trim, the same
tree as mends-final) and 4.229 ns in the final revision, while the port
registers lie inside their window. With the skew bound at 0.20 ns the
tree is balanced but about 0.3 ns too late, and at 0.44 ns it is fast
enough but its latest sinks lie 0.33 ns after the port registers' mean,
more than the 0.3 ns that the window and the limit leave. The repair
rounds' trim, which closed this on the earlier layout, now moves clock
wires that the round then routes again, and those came out later and
slower. The figures of the whole sign-off run are in the record of run
make-signoff-mends.
