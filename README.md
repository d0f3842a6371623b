# Stromac-RMW

Stromac-RMW is the 512e sector and stripe-parity read-modify-write engine of a
RAID controller. Each accepted single-sector host write becomes a 4K
physical-sector read-modify-write nested in a RAID-5 stripe-parity update: the
block reads old data and old parity from the drive read stream, merges the
host's valid sub-sectors, and writes new data and new parity
(old parity XOR old data XOR new data) on the drive write stream. A hazard
table of 129 entries orders commands that share a 4K sector or a stripe row.
The block is implemented flat on sky130hd at 100 MHz with twelve
`sky130_sram_2kbyte_1rw1r_32x512_8` macros in two rows of six, and is taken
from RTL to a merged GDS with hand-off views.

![Routed layout, run route-full](runs/route_full_small.png)

## State

The base revision has been taken through every stage to a merged GDS and
hand-off views, and the whole sign-off run of `signoff` on that layout
ended in **SIGNOFF PASS** (run `route-full`, 28 checks passed; its lock
check had nothing to compare in the checkout it ran from and passes in CI).
Two of the project's own checks still fail, so the block is not closed: the
`clk` clock tree arrives at 4.274 ns at its latest sink, against the
specification's 4.0 ns limit, and at 4.100 ns on average at the port
registers, against the 3.7 to 4.0 ns that the neighbours' assumed arrival
allows. Both stand in `signoff/pending` as the project's own rows. The final
drop (RAID-6 Q) is not started.

## Targets and results

Layout and sign-off figures come from the run `route-full` on commit
`e2f733d` (record `runs/route_full.rst`, sign-off figures in
`runs/signoff.csv`). The later commits up to the one that carries this
README change only records, documents, the pending list and the hand-off
scripts (a typical-corner view, an extraction option that only the
hand-off uses, and the supplies in the pin order). CI on a fresh clone of
the commit `a8591ec`, which carries them, built a final DEF identical to
that of `route-full`.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `route-full`, `runs/route_full.rst` |
| setup slack, ss 1.60 V 100 C, 5% OCV, both modes | not negative at 10 ns | +0.206 ns (func), +0.737 ns (shift) | `route-full` sign-off slack |
| hold slack, ff 1.95 V -40 C, both modes | not negative | +0.090 ns | `route-full` sign-off slack |
| slew and load | within limits (0.5 ns) | no miss | `route-full` sign-off electrical |
| DRC (kit deck), LVS, antennas | clean | 0 markers, 10 of 10 LVS items, 0 antenna faults | `route-full` sign-off drc, lvs, antenna |
| router violations | none | 0 | `route-full` sign-off routing |
| global-route overflow | none | 5 tracks over the derated met1 capacity, on edges with free tracks | `route-full` flow log |
| static IR drop, workload with 10 mW per SRAM | at most 5% of the supply | 0.070% (1.26 mV) | `route-full` sign-off ir |
| power, workload | not bounded | 353.3 mW, of which SRAMs 186.6 mW and clock 57.1 mW | `route-full` sign-off power |
| clock insertion delay, clk, ss | at most 4.0 ns | 4.274 ns (listed miss) | `route-full` clock report |
| port register arrival, clk and ring_clk, ss | 3.7 to 4.0 ns | 4.100 ns (listed miss) and 3.943 ns | `route-full` clock report |
| port register arrival, ff | stated 1.5 ns | 1.447 ns and 1.432 ns | `route-full` clock report |
| update interval, back to back | at most 512 cycles | 512 cycles | `route-full` sign-off bench (`test=workload`) |
| verdict latency | at most 4 cycles | 3 cycles at most | bench, every run |
| RTL coverage | 90% of lines and branches | 100% and 100% | `route-full` sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (4 survivors, read in `doc/design_review.rst` section 3) | `route-full` sign-off mutants |
| cells | about 85,000 | 85,303 by synthesis (frozen); 132,305 placed with taps, tree and repair | `doc/plan.rst` section 6.4; `route-full` |
| die | 1.4 to 1, 52% at freeze | 2,921.92 x 2,088.08 um (1.399 to 1, 6.101 mm2), 51.99% | `doc/plan.rst` section 6.4 |
| scan chains | 16, by domain, none ending on a synchronizer | 15 on `clk`, 1 of 125 flops on `ring_clk`, flushed on the routed netlist | `runs/scan_stitch.rst`; CI scan-shift step |
| equivalence of the routed netlist | proved | proved | CI equivalence-routed step |

## What is closed and what is open

Closed: the interface specification, plan, integration notes and review
table (`doc/`); the protocol models and the reference model; the full-size
RTL, frozen at 85,303 cells (`doc/plan.rst` section 6.4); the self-checking
testbench with its twelve runs, coverage and mutants; synthesis with scan
flops and its equivalence proof; constraints for both modes; floorplan,
power grid, pins, the hazard table placed as arrays and the SRAM capture
registers fixed beside their pins; sixteen scan chains; clock tree with
root delay cells; global and detailed routing on met1 to met4 with
antennas repaired; three repair rounds on the routed database; fill, GDS
and hand-off views; the whole sign-off run (SIGNOFF PASS); routed
equivalence, scan shift and reset checks; CI through detailed routing.

Open, each listed in `signoff/pending` or in a run record:

- `clk` insertion delay 4.274 ns against 4.0 ns, and `clk` port registers
  at 4.100 ns against 3.7 to 4.0 ns. The top tree reaches the 148 clock
  gates in 2.05 ns, and each gate's registers spread over up to 1.7 mm, so
  the trees behind the gates take 1.67 ns (`runs/clock_tree.rst`, sections
  5 and 6, with the experiments that failed).
- Global routing ends 5 tracks over the derated met1 capacity, which the
  router clears.
- The tree and global route stages still add about 5,200 hold buffers for
  coupling margin that no limit asks for.
- Four surviving mutants, read in the RTL as changing no output, but not
  proved by a tool.
- The SRAM's timing view is typical only, so paths through it are
  estimates; metal density rules were not run.
- The final drop (RAID-6 Q) is not started.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests; the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL; the whole flow at full size from synthesis through
detailed routing, the repair rounds and the GDS; the floorplan check and the
sign-off command's early check of the placed layout; the sign-off command's
constraint, placement, macro, grid, routing, antenna and slack checks on the
routed layout, which fail on any miss that `signoff/pending` does not list;
equivalence of the synthesized and of the routed netlist against the RTL; a
scan shift simulation of the routed netlist; and the trial route of the SRAM
pins. It ends with a line that counts passed and failed steps, and took
59 minutes on this machine for commit `a8591ec`, on a fresh clone with an
empty home folder (`ci: 10 passed, 0 failed`).

`make signoff` rebuilds everything, writes the hand-off views, runs the
whole sign-off command and then the project's own checks: utilization, the
clock report (insertion delay and port register arrival), scan shift on the
routed netlist and on a broken copy, the four-state reset check on the RTL,
on the routed netlist and on a broken copy, verdict latency, and routed
equivalence. The whole sign-off run takes about 95 minutes and 30 GB, most
of it in DRC.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/stromac.v` |
| `make equiv`, `make equiv-routed` | equivalence of the synthesized or the routed netlist against the RTL |
| `make sim` | every bench run of `design.json` in the simulator |
| `make place` | floorplan, placement and scan stitching |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the later stages, each from the database of the one before |
| `make handoff` | GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC and pin order in `build/handoff/` |
| `make report-place` | timing, global route, density map and picture of the placement |
| `make report-route` | clock arrivals of the routed layout at both corners (fails on a miss) |
| `make report-scan` | depth, insertion delay and worst slew of the scan enable tree |
| `make scan-shift` | a pattern flushed through every scan chain (`NETLIST=`, `CHAINS=` for the routed one) |
| `make reset-check` | control outputs known after the shortest reset, on the RTL (or `NETLIST=`) |
| `make scan-shift-broken`, `make reset-check-broken` | the two simulations seen to fail on a damaged copy |
| `make verdict-latency` | three bench runs, each with the verdict at most 4 cycles after acceptance |
| `make check-floorplan`, `make check-grid` | the placed layout held to the plan; the supply grid's connections |
| `make early` | the sign-off command's early check on the placed layout |
| `make trial-route` | the trial route of the turned SRAMs' pins and supplies |
| `make ci`, `make signoff` | the two runs above |
| `make model` | the protocol models (outside CI, needs Rumur) |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes. The flow repeats exactly at a fixed thread
count, so `THREADS` (8 by default) is part of the floorplan stage's inputs.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off (only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts and
OpenROAD, Verilator, Yosys, KLayout, the sky130A PDK with its SRAM macros,
Python 3 with pytest, and Rumur for the models. The synthesis, layout,
simulation and equivalence tools that the team uses, their versions and which
step each runs are given in `tools/README.rst`.
