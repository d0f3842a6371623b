.. ===========================================================================
.. route_full.rst  Whole flow to GDS and the whole sign-off run, 129 entries
.. ===========================================================================

=====================================
Whole flow and sign-off, 129 entries
=====================================

1. Runs
=======

Every run below took the frozen netlist (85,303 cells by synthesis) from
synthesis to GDS with ``make gds THREADS=8`` and was then judged by the
whole sign-off run (``signoff run signoff/stromac.toml --record``), one at a
time. The flow repeats exactly at a fixed thread count; the same commit
gave the same databases twice. At eight threads the flow takes about 6
minutes from synthesis to GDS (placement 1 minute, clock tree 1, global
route 0.5, detailed route 1, the repair rounds 4, the GDS 0.6).

=================  =========  =====================================================
run                commit     what changed
=================  =========  =====================================================
signoff-first      1986aa8    first whole run (the session that made it ended
                              before the report was written)
signoff-second     f4a9447    parity slot counts as own registers, fill map in the
                              configuration, slew repair in the repair round
route-full         e2f733d    fill map on the flow's command line, three repair
                              rounds, no coupling padding, test mode timed in the
                              layout, met1 adjustment 0.20
=================  =========  =====================================================

2. Misses of the earlier runs
=============================

signoff-first. The checks that ended before the session did are recorded
from its log. Four failed:

- ``electrical``: 55 pins over the slew limit at the slow corner, worst
  ``rebuffer7088/A`` at 0.923 ns against 0.5 ns.
- ``rtl``: 34 registers of the netlist matched no register of the RTL. The
  parity slots' counts were one array in the RTL, which synthesis named
  ``parity_count[0][0]`` and so on.
- ``lvs`` and ``drc``, item ``gds/wires``: the fill of met2 to met5 was
  missing from the GDS.
- ``slack``: the two rows of the pending list of that time no longer
  failed.

The RTL now gives each parity slot's count a register of its own, and the
repair round on the routed database repairs slew before timing.

signoff-second. Every check ran; 25 passed and four failed:

::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 13 pins over; worst u_buffer_manager.u_sram_d2.u_macro/din0[8] 0.844 ns (at most 0.5), _062905_/A 0.7067 ns (at most 0.5)
  FAIL  rtl          5 of 6 items passed
        fail registers: 36 of 33996 registers' next states differ from the RTL: u_buffer_manager.parity_done_q, ...
  FAIL  lvs          9 of 10 items passed
        fail gds/wires: 4 shapes of the database are missing from the GDS: met2 fill, which belongs on layer 41/28, ...
  FAIL  drc          2 of 3 items passed
        fail gds/wires: (the same)

The kit's DRC deck found no marker in that GDS (``drc_violations`` 0). The
run took 95 minutes, and DRC, on two threads, ended last.

3. Diagnosis and fixes
======================

Fill layers. The platform's stream map has no entry for the metal fill, so
KLayout gave the fill of met2 to met5 layers 7/28 to 13/28 of its own. A
run-time copy of the map (``scripts/kit_views.py``) maps each metal's fill
to its mask layer with datatype 28 (met1 36, met2 41, met3 34, met4 51,
met5 59). Set in the flow's configuration it had no effect, because the
platform's settings replace that variable; it is now given on the flow's
command line, and the GDS of route-full holds fill on 34/28, 41/28, 51/28
and 59/28 only.

Slew. The 13 pins were of three kinds, each found by timing the final
layout with the extracted parasitics:

- an SRAM data input behind a ``buf_1`` hold buffer that the repair round
  had put on a long net after its slew repair;
- buffers of the repair round's own slew repair, whose routed wires came
  out longer than its estimate;
- the tree of ``test_mode``, a chain of ``buf_8`` of 640 um each. The
  layout tools compute no slew on a net that case analysis holds constant
  (``report_slews`` gave 0.16 ns where the sign-off timer gives 0.51 ns), so
  no repair ever saw it.

The repair round now runs three times, each on the extracted wires of the
round before, repairs slew again after timing, and first gives the next
drive strength to each driver that the timer finds within 10% of the slew
limit. The layout constraints leave ``test_mode`` free, as they leave
``scan_en``. A slew margin of 25% in place of 15% was tried: it repaired
562 nets in place of 98 in the first round and cost 1 ns of setup slack by
the round's estimate, and was dropped.

Hold padding. With any hold margin of zero or more, the repair also pads
every endpoint that it judges close for coupling and variation (707
endpoints in one round), which no limit of the specification asks for. In
signoff-second that put 5,072 and 598 hold buffers into the two rounds on
the routed database, although hold was +0.082 ns before them. The rounds
now use a hold margin of -0.001 ns, which leaves the padding out and still
repairs every real hold miss; the hold buffers of the tree and global
route stages (1,184 and 4,047) stay. A setup margin of 0.05 ns in the
rounds covers the 8 ps that the fill later took from a ring crossing path
that the last round had left at -0.002 ns.

RTL comparison. The 36 registers (the buffer manager's SRAM read and write
controls and the drive write credit count) are restructured by synthesis
through relations that hold from reset on. The sequential equivalence
check proves both the synthesized and the routed netlists of
signoff-second equal to the RTL (``make equiv`` and the routed check,
exit 0 each), so the registers are listed under ``[[retimed]]`` in the
sign-off configuration, with that reason. A further 20 registers are
undecided by the comparison and rest on its random runs, as its note says.

Global route. The overflow over the derated capacity was 10 tracks on
met1 in signoff-second (24 after the repairs of the global route stage),
all on gcell edges that still had free tracks. met1 now keeps 20% of its
tracks for pin access in global routing, in place of 25%.

4. Result of run route-full
===========================

The flow figures of the run are listed below (slow corner for setup, fast
for hold; placement and tree figures by estimates, the rest extracted).

::

  placement       WNS -0.107 ns, TNS -0.108 ns, hold +0.030 ns, global route 168 tracks over
  clock tree      clk port registers 3.738 ns, latest sink 3.907 ns by estimates; 1,184 hold buffers
  global route    5 tracks over the derated met1 capacity on 4 gcell edges with free tracks
                  (4 after its repairs); 551 slew buffers, 4,047 hold buffers; 385 antenna
                  faults, 123 diodes, 29 repeaters, 1 net left for the router
  detailed route  0 violations, 0 antenna faults (50 s)
  repair round 1  51 drivers resized for slew, 140 slew misses repaired, 603 nets routed again
  repair round 2  17 drivers, 24 slew misses, 126 nets
  repair round 3  5 drivers, 4 slew misses, 23 nets; each round routed to 0 violations
  final           setup +0.083 ns and no slew miss by the flow's own timing with fill

The whole sign-off run (98 minutes, DRC last) ended in SIGNOFF PASS:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
        note: density was not checked
  SIGNOFF PASS stromac: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run was made from a second checkout of commit ``e2f733d`` with its own
build folder, beside which the locked files do not lie, so its lock check
had nothing to compare (N/A). The lock check passed on the main checkout
alone (``--only lock``) and passes in every CI run. A CI run on a fresh
clone of the same commit built a final DEF and netlist identical, byte for
byte, to those of this run.

The clock report of the routed layout (``make report-route``) fails on
``clk``: the latest sink at 4.274 ns against the 4.0 ns limit, and the port
registers at 4.100 ns against 3.7 to 4.0 ns. ``ring_clk`` meets both (3.943
ns, latest 3.949 ns). Both misses stand in the pending list; their cause is
in the clock tree record. The hand-off views (``make handoff``) were built:
GDS, LEF, Liberty at ss and ff (the typical view was added afterwards and
was built by its scripts alone), netlist, SPEF, SDC and the pin order.

The other own checks of ``make signoff`` were run one by one on this
layout, not as one ``make signoff``: the four-state reset check on the RTL
and on the routed netlist (every control output known 64 core and 16 ring
cycles after the shortest reset), its broken copy (caught), scan shift of
the routed netlist (in CI) and its broken chain (caught), verdict latency
(at most 3 cycles in all three runs), the floorplan check (51 items
passed) and routed equivalence (in CI, proved).

The routed layout (``runs/route_full.png``, and the small copy the README
shows) was drawn by OpenROAD from the final DEF.

5. Figures before and after
===========================

=================================  ==============  ==============  ============
figure                             signoff-second  route-full      change
=================================  ==============  ==============  ============
verdict                            FAIL (4)        PASS            
slew misses, ss                    13 (0.844 ns)   0               -13
setup slack, func ss (ns)          +0.240          +0.206          -0.034
setup slack, shift ss (ns)         +0.213          +0.737          +0.524
hold slack, ff (ns)                +0.129          +0.090          -0.039
placed cells                       137,347         132,305         -5,042
cell area (um2)                    1,678,196       1,641,663       -2.2%
hold buffers in the netlist        about 10,900    5,231           -5,670
power, workload (mW)               353.66          353.29          -0.37
static IR drop                     0.070%          0.070%          
wire length (um)                   6,391,729       6,317,650       -1.2%
router violations                  0               0               
global route overflow (tracks)     10              5               -5
DRC markers                        0               0               
clk latest sink, ss (ns)           4.284           4.274           -0.010
clk port registers, ss (ns)        4.090           4.100           +0.010
=================================  ==============  ==============  ============

The hold buffers of signoff-second are the 5,231 of the tree and global
route stages plus the 5,670 of its two repair rounds.

6. What was not run or is open
==============================

- ``clk`` insertion delay (4.274 ns) and port register arrival (4.100 ns)
  miss; see the clock tree record. Both are pending rows.
- Global routing still ends 5 tracks over the derated met1 capacity (4
  after its repairs) on gcell edges that have free tracks, and the router
  clears them; the rule of routing in detail only without overflow holds
  against the physical tracks, not against the derated capacity.
- The tree and global route stages still pad hold for coupling (1,184 and
  4,047 buffers, with a hold margin of 0.10 ns); only the repair rounds
  leave that padding out.
- DRC ran without the kit's density rules (not required), and the SRAM
  is a black box in LVS and DRC. Paths through the SRAM are timed with its
  typical view alone, so their slack is an estimate.
- The typical-corner timing view was written by the view scripts on this
  layout but not by ``make handoff`` of this run.
