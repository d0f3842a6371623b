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
from RTL to a merged GDS with hand-off views. A final revision adds the
RAID-6 Q update (new Q = old Q XOR g^i times the data change, in GF(2^8))
in the same outline and pinout.

![Routed layout, run closure](runs/closure_small.png)

## State

The base revision is not signed off. The whole `make signoff` of run
`closure` (commit `e93dcea`, a clean clone laid out as CI lays it) ended in
**SIGNOFF PASS** from the sign-off command, with 29 checks passed and the lock check run. Of the project's own
checks, all passed except the clock report, whose latest `clk` sink arrives at 4.057 ns against the 4.0 ns limit. The open items are listed below and in `signoff/pending`.

The final revision (RAID-6 Q) has its specification, design review, reference
model and protocol models, its RTL as a patch in `eco/` and its sign-off
configuration `signoff/stromac_q.toml`. Its testbench changes are a second patch in `eco/`, and all 12 of its bench runs pass on the patched RTL in the simulator (`make q-sim`). The sign-off command's RTL checks of the final revision (`make q-check`, run q-check on commit `ceda1b2`) passed lock, design, bench and coverage, with 768 cycles for sustained RAID-6 updates and 640 for alternating RAID-5 and RAID-6 updates (`runs/final_revision.rst`). Its mutant check passed with 28 of 30 and 18 of 20 caught, and one survivor new in the final revision still needs a test. Its layout, hand-off and
sign-off have not been run, and release 1.0 has not been made.

## Targets and results

Figures come from run `closure` on commit `e93dcea` (record
`runs/closure.rst`, sign-off figures in `runs/signoff.csv`), unless another
run is named. Limits are those of the specification, as locked in
`signoff/stromac.limits.toml` and derived in `doc/plan.rst`.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock included | `closure`, `runs/closure.rst` |
| setup slack, ss 1.60 V 100 C, 5% OCV | not negative at 10 ns | +0.262 ns (func), +0.323 ns (shift) | `closure` sign-off slack |
| hold slack, ff 1.95 V -40 C | not negative | +0.080 ns (func and shift) | `closure` sign-off slack |
| slew and load | within limits (0.5 ns) | no miss | `closure` sign-off electrical |
| DRC (kit deck), LVS, antennas | clean | 0 markers, 10 of 10 LVS items, 0 antenna faults; density rules not run | `closure` sign-off drc, lvs, antenna |
| router violations | none | 0 | `closure` sign-off routing |
| global-route overflow | none | 3 tracks over the derated met1 capacity on 3 edges with free tracks (open) | `closure` flow log, `runs/closure.rst` section 4 |
| static IR drop, workload with 10 mW per SRAM | at most 3% per rail | 0.084% (1.51 mV) | `closure` sign-off ir |
| power, workload | not bounded | 346.8 mW, of which SRAMs 186.6 mW and clock 50.9 mW | `closure` sign-off power |
| clock insertion delay, ss | at most 4.0 ns | `clk` 4.057 ns (listed miss), `ring_clk` 3.857 ns | `closure` clock report |
| port register arrival, ss | 3.7 to 4.0 ns | `clk` 3.896 ns, `ring_clk` 3.851 ns | `closure` clock report |
| port register arrival, ff | stated 1.5 ns | 1.429 ns and 1.451 ns | `closure` clock report |
| update interval, back to back | at most 512 cycles | 512 cycles | `closure` sign-off bench (`test=workload`) |
| verdict latency | at most 4 cycles | 3 cycles at most | `closure` own check |
| RTL coverage | 90% of lines and branches | 100% and 100% | `closure` sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; two survivors proved in their units, two listed (`doc/design_review.rst` section 3) | `closure` sign-off mutants |
| cells | about 85,000 | 85,303 by synthesis (frozen); 128,339 placed with taps, tree and repair | `doc/plan.rst` section 6.4; `closure` |
| die | at most 6,101,203 um2, 52% fill at freeze | 2,921.92 x 2,088.08 um (6,101,203 um2), 51.99% | `doc/plan.rst` section 6.4; `closure` |
| scan chains | 16, by domain, none ending on a synchronizer | 15 on `clk`, 1 of 125 flops on `ring_clk`, flushed on the routed netlist | `runs/scan_stitch.rst`; `closure` own check |
| equivalence of the routed netlist | proved | proved | `closure` own check |

## What is closed and what is open

Closed: the interface specification, plan, integration notes and review
tables (`doc/`); the protocol models and the reference model; the full-size
RTL, frozen at 85,303 cells (`doc/plan.rst` section 6.4); the self-checking
testbench with its twelve runs, coverage and mutants; synthesis with scan
flops and its equivalence proof; constraints for both modes; floorplan,
power grid, pins, the hazard table placed as arrays and the SRAM capture
registers fixed beside their pins; sixteen scan chains; clock tree with
wider leaf clusters, a spacing rule on the nets above the leaves and root
delays held to the routed arrival; global and detailed routing on met1 to
met4 with antennas repaired; three repair rounds on the routed database;
fill, GDS and hand-off views; routed equivalence, scan shift and reset
checks; the `clk` port registers within their 3.7 to 4.0 ns window; CI
through detailed routing in 37 minutes.

Open:

- `clk` insertion delay 4.057 ns against the 4.0 ns limit, at a register
  behind no gate that the tree pads to the gated branches; three further
  structurally different attempts are recorded in `runs/clock_tree.rst`
  section 7 (pending row `clock-report-insertion-delay-clk`).
- Global routing ends 3 tracks over the derated met1 capacity in the table
  arrays, which the router clears (`runs/closure.rst` section 4).
- Mutants 95 and 96 survive, with the reasons in `doc/design_review.rst`
  section 3; 8 and 109 are proved only in their units.
- The SRAM's timing view is typical only, so paths through it are
  estimates; metal density rules were not run.
- The final revision's bench changes, layout, hand-off views and sign-off,
  both revisions in `make signoff`, `make handoff` and CI, and release 1.0.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests; the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, beside the flow; the whole flow at full size from
synthesis through detailed routing, the repair rounds and the GDS; the
floorplan check and the sign-off command's early check of the placed layout;
the sign-off command's constraint, placement, macro, grid, slack, routing and
antenna checks on the routed layout (the last two in a run of their own,
beside the others), which fail on any miss that `signoff/pending` does not
list; equivalence of the synthesized and of the routed netlist against the
RTL; a scan shift simulation of the routed netlist; and the trial route of
the SRAM pins. It ends with a line that counts passed and failed steps, and
took 37 minutes on this machine for commit `63e0d3f`, on a fresh clone
with an empty home folder (`ci: 11 passed, 0 failed`). The routed timing
checks (27 minutes) set that time.

`make signoff` rebuilds everything, writes the hand-off views, runs the
whole sign-off command (renewing `runs/signoff.csv`) and then the project's
own checks: utilization, the clock report (insertion delay and port register
arrival), scan shift on the routed netlist and on a broken copy, the
four-state reset check on the RTL, on the routed netlist and on a broken
copy, verdict latency, and routed equivalence. The whole sign-off run takes
about 86 minutes and 30 GB, most of it in DRC.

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
| `make mutant-proofs` | equivalence runs of the four surviving mutants in their units |
| `make q-sources`, `make q-sim`, `make q-check` | the final revision's patched RTL and testbench in `build/q`, its bench runs, and the sign-off command's RTL checks of it |
| `make q-synth`, `make q-gds` | the final revision's synthesis and layout in `build/q-flow` (not yet run) |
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
