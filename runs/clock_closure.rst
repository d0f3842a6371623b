.. ===========================================================================
.. clock_closure.rst  Closure of the clock report on the mended RTL's layouts
.. ===========================================================================

==========================================================
Closure of the clock report on the mended RTL's layouts
==========================================================

1. Starting point
=================

In run make-signoff-mends (commit ``f466b9e``) both revisions ended in
SIGNOFF PASS, but the project's clock report missed the specification's
4.0 ns limit on the latest ``clk`` sink: 4.069 ns in the base and 4.229 ns
in the final revision, with the port registers' mean at 3.740 and
3.946 ns, inside their 3.7 to 4.0 ns window. Both revisions were first
rebuilt on this machine from a clean build folder: the routed DEFs were
byte-equal to those of that run (base ``f0310e67...``, final revision
``d8b43b0f...``), and so were the clock reports.

The runs below were made with the flow at 8 threads, each revision in a
copy of the working tree with a build folder of its own, and judged by the
clock report (``make report-route``) and, for the layouts kept, by
``signoff run --only slack,electrical,clocks``.

2. Causes
=========

The routed and the estimated arrivals at every cell of the base's tree
were compared (the tree step's database with placement estimates against
the final database with its extracted parasitics). The routed tree is
0.22 ns later on average (0.31 ns in the final revision), and the
difference grows with every stage on the way down: the routed loads of
the clock nets are 15 to 50% heavier than their estimates, the most on
the short nets of small cells. The latest sinks therefore lie under the
deepest paths, the chains of fanout-two ``buf_1`` and ``clkbuf_1`` cells
that the tree builder inserts to balance, and the gated branches whose
clock gate sits far from its registers (in the final revision a
``u_dwr_port`` entry's gate at x 2,321 um drives registers near x 950 um
through six inverters). From the port registers' mean to the latest sink
the estimates gave 0.24 ns (base) and 0.11 ns (final revision), and
routing made it 0.33 and 0.28 ns, more than the 0.3 ns that the window and
the limit leave. A delay cell at the root moves every sink alike, so it
cannot close that by itself.

The port registers sit mostly on leaf nets of their own: in the base,
589 port registers on 106 leaf nets, most of which drive port registers
alone. The sign-off command counts the port budgets from the register
whose arrival lies nearest the mean of every sink of the clock, not from
the port registers, so the port registers can be clocked later than the
rest of the tree without moving the budgets.

3. Tries
========

=====================  ========  =========================================  ==================================================
run                    revision  change                                     result (port registers' mean / latest ``clk`` sink)
=====================  ========  =========================================  ==================================================
clock-eco-trim         base      two passes on the routed layout before     first pass: 26 cells resized, 4.013 to 3.933 ns by
                                 the repair rounds: the trim of             its extraction, root cell ``clkbuf_4`` to
                                 ``flow/clock_trim.tcl`` on extracted       ``clkbuf_2`` (3.779 ns); second pass read 4.567 ns:
                                 parasitics, then the root cell's master    the trimmed cells' nets, routed again among the
                                                                            others, came out longer (one 928 um net of a gated
                                                                            branch at 1,372 um, 0.85 ns of slew); clock report
                                                                            3.833 / 4.610 ns; not kept
clock-lift-root        both      the tree step's trim goes on until the     base: 0.237 to 0.169 ns by estimates, but 3.758 /
                                 latest sink meets its target with the      4.072 ns routed (0.314 apart); clock report 3.801 /
                                 mean lifted to its floor; the passes set   4.117 ns. Final revision: 0.110 to 0.092 ns by
                                 the root cell only                         estimates; root cell to ``clkbuf_16``; clock report
                                                                            3.814 / 4.034 ns. The repair rounds and the fill
                                                                            added 0.043 to 0.054 ns to the mean and 0.045 ns to
                                                                            the latest sink after the passes. Not closed
clock-port-lift        base      as clock-lift-root, and the root delays    root cell ``clkbuf_8`` (3.642 / 3.892 ns by
                                 stop at a latest sink of 3.93 ns by        estimates); 60 delay cells at port leaves, mean
                                 estimates; then delay cells ahead of the   3.740 ns; passes: 3.688 / 3.904 ns, no change;
                                 port registers' leaf buffers lift them     clock report 3.733 / 3.945 ns (1.351 ns at the fast
                                 towards 3.80 ns, no sink of a lifted       corner); slack, electrical and clocks pass (setup
                                 leaf past the limit                        +0.217 ns, hold +0.073 ns). Kept
clock-port-lift-q      final     the base's settings of clock-port-lift     root ``clkbuf_8``, 7 delay cells (3.729 / 3.894 ns
                                                                            by estimates); passes: root to ``buf_12`` (3.717 /
                                                                            3.934 ns); clock report 3.765 / 4.010 ns; the final
                                                                            revision's routed tree comes out later against its
                                                                            estimates than the base's (0.10 and 0.18 ns at the
                                                                            mean and the latest sink, against -0.01 and
                                                                            0.05 ns)
clock-port-lift-q      final     root limit 3.77 ns, lift towards 3.85 ns   no root cell fits; 22 delay cells, 3.562 ns by
                                                                            estimates; passes read 3.602 / 3.822 ns with no root
                                                                            cell to change; stopped (mean too low)
clock-port-lift-q      final     root limit 3.80 ns, lift towards 3.70 ns;  43 delay cells (3.587 ns); passes read 3.641 /
                                 the passes may put in a root cell          3.828 ns, a ``buf_12`` at the root would give
                                                                            3.769 / 3.956 ns, so none; the extraction of the
                                                                            second pass stopped on an open ``clk`` net, since
                                                                            the pass wrote the database with the cell taken out
                                                                            again. Passes that change nothing now copy their
                                                                            input
clock-port-lift-q      final     root limit 3.80 ns, lifted leaves under    76 delay cells, 3.684 ns by estimates; passes read
                                 3.83 ns, lift towards 3.72 ns              3.756 / 3.849 ns, no change; clock report 3.810 /
                                                                            3.908 ns (1.353 ns at the fast corner); electrical
                                                                            and clocks pass, slack fails by 0.019 ns on one
                                                                            input path (``dwr_tready`` to
                                                                            ``u_dwr_port.u_output_gate``), which the repair
                                                                            rounds had not seen
=====================  ========  =========================================  ==================================================

The input path of the last try is timed from the register nearest the
tree's mean, which the constraints choose when they are read. The repair
rounds read the constraints before the extracted parasitics, so they chose
that register by arrivals without wires, while sign-off chose it by the
extracted ones. The rounds now read the parasitics first
(``flow/routed_read.tcl``, commit ``ac5f79e``). With that, the base's
layout (run clock-port-lift again) reads 3.733 / 3.947 ns and passes
slack, electrical and clocks (setup +0.219 ns, hold +0.073 ns), and the
final revision's tries went on:

=====================  ========  =========================================  ==================================================
run                    revision  change                                     result
=====================  ========  =========================================  ==================================================
clock-port-lift-q      final     as the last try, rounds reading the        clock report passes (3.810 / 3.904 ns); the rounds
                                 parasitics first                           end at -0.022 ns on the hazard table's ready paths
clock-port-lift-q      final     and a delay cell at the clock input of     ``u_dwr_port.u_output_gate`` lifted by a
                                 each clock gate whose enable an input      ``clkbuf_1``; the rounds end at -0.065 ns on the
                                 port reaches, its registers under 3.88 ns  ready paths; not kept (the gate lift was taken out
                                                                            of the scripts)
clock-port-lift-q      final     without the gate lift, the tree step's     rounds clean at +0.053 ns; clock report 3.816 /
                                 trim stopping at the latest sink as it     3.948 ns; slack passes, electrical fails on one pin
                                 stands                                     at 0.5035 ns in the shift mode
clock-port-lift-q      final     and setup repaired to 0.4 ns before        rounds clean at +0.053 ns; clock report 3.803 /
                                 routing                                    3.937 ns; slack (+0.234 ns) and electrical pass;
                                                                            clocks fails: 34 clock pins at up to 166 ps at the
                                                                            typical corner against 150 ps, on one leaf net
                                                                            (24 sinks, 298 um, behind a ``buf_8``), which read
                                                                            0.306 ns at the slow corner
=====================  ========  =========================================  ==================================================

The flow times no corner but the slow and the fast one, and nothing held
the clock pins' slew at the typical corner. No clock pin of the base's
layout passed 0.207 ns at the slow corner. The repair rounds now also give
the next drive strength to the driver of any clock net with a register or
SRAM clock pin over 0.25 ns at the slow corner (``flow/eco.tcl``, commit
``4b73d36``). A first form of that rule also counted the tree's inner pins;
it sized up 204 clock cells of the base and took its latest sink to
4.064 ns, and was not kept.

=====================  ========  =========================================  ==================================================
run                    revision  change                                     result
=====================  ========  =========================================  ==================================================
clock-port-lift-q      final     with the clock pin rule                    four leaf drivers sized up; clock report 3.803 /
                                                                            3.931 ns; slack passes; electrical fails on one
                                                                            pin at 0.5022 ns: a 618 um net of a buffer chain
                                                                            from a tie cell, behind a ``buf_6``, which the
                                                                            flow's timer leaves without a slew since its value
                                                                            is constant
clock-port-lift-q      final     and a buffer under size 12 on a chain      two buffers of that chain to ``buf_12``; clock
                                 from a tie cell that drives over 400 um    report 3.804 / 3.933 ns; slack and electrical pass
                                 takes the next drive strength              (commit ``9c43464``); the base's layout is
                                                                            unchanged
=====================  ========  =========================================  ==================================================

4. What was kept
================

The defaults from commit ``9c43464`` on are those of run clock-port-lift:
the tree step's trim with the lifted stop, root delays under a latest sink
of 3.93 ns by estimates, port registers lifted towards 3.80 ns under the
same limit, two passes on the routed layout that may change the root
cell, with a target of 3.90 ns for the latest sink and a floor of 3.68 ns
for the mean at that stage (before the repair rounds and the fill), and
repair rounds that read the parasitics before the constraints and size up
the drivers of clock nets with a sink over 0.25 ns at the slow corner and
the short buffers of long tie chains. The final revision takes, on its
make line, the trim stopping at the latest sink as it stands, setup
repaired to 0.4 ns before routing, a root limit of 3.80 ns (which leaves it
with no root cell), lifted leaves under 3.83 ns and a lift towards
3.72 ns. The trim in the passes (``CLOCK_ECO_TRIM=1``) and the trim in the
repair rounds (``ECO_CLOCK_TRIM=1``) stay in the scripts, off; the gate
lift was taken out.

With these settings the base's routed DEF has MD5
``49b47311c95758f55761011cc7c2d771`` (clock report 3.733 ns at the port
registers, 3.947 ns at the latest sink) and the final revision's
``85f311a39b71f6f4bf73a4b7a376233a`` (3.804 and 3.933 ns). CI built the
base's byte-equal on commit ``4b73d36``. The whole sign-off runs of both
are in the record 'Closure run of both revisions with the port registers
lifted'.
