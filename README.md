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

![Routed layout of the base revision, run make-signoff](runs/make_signoff_small.png)

## State

Release 1.0 is commit `0df0aec`, and both revisions of it are signed off by
the sign-off command's release bars (runs `release-base` and `release-q`,
`runs/release.rst`).

Since the release, the base revision's layout closes its last miss. The
tree step and the repair rounds trim the latest `clk` sinks by cell sizes
(`flow/clock_trim.tcl`), and the global-route stage pads the cells at the
edges that the repairs leave over capacity. `make signoff` ran as one
command on commit `ae838e7` in a fresh clone laid out as CI lays it (run
`make-signoff`, `runs/make_signoff.rst`): it built both revisions, and the
sign-off command ended in **SIGNOFF PASS** on both, the base with 29 checks
passed and the final revision with 30, and every own check of both
passed, the clock reports included (base: latest `clk` sink 3.873 ns
against the 4.0 ns limit, port registers 3.734 ns). `signoff/pending` lists
no miss. The base layout is that of run `closure-trim` (byte-equal routed
DEF, MD5 `a7c1b82d46868dc7b5f8fc5c725c0967`); it is not part of release
1.0, and no release run has been made on it. The later commits build the
same layouts: rebuilt with the scripts of commit `3b4afc0`, the base's
placed, tree and routed databases were byte-equal, and CI on commit
`26ff4ff` rebuilt both routed DEFs byte-equal to those of run
`make-signoff`.

Two changes to the base layout stand in the scripts, off by default. The
narrowed repair on the global routes (`GRT_REPAIR_FAILING`, run
`grt-failing`, `runs/grt_failing.rst`) keeps the hold buffers to 276
(3,460) and the edges over capacity to 15 (22). With it, the descriptor
entries in the leaf order of their read multiplexer (`TABLE_ORDER`, run
`table-tree`, `runs/table_tree.rst`) leave 4 edges, with 498 hold buffers.
`make signoff` with both as defaults (run `signoff-tree`, commit `22e8a98`,
`runs/signoff_tree.rst`) built that layout again, and the base's sign-off
run failed the electrical check: three pins over the 0.5 ns slew limit at
ss (0.530 ns at most) and `scan_in[8]` with no buffer before its first
scan flop. Its other 28 checks and every own check of the base passed
(setup +0.279 ns, hold +0.038 ns, latest `clk` sink 3.982 ns). Both
switches went back to off (commit `f04e0cf`), and the causes are listed
below.

The final revision (RAID-6 Q) is laid out in the base's outline, pins, pin
order, SRAM places and supply grid. Its build keeps the flow of its release
run (the trim and the padding tries are off for it), so its layout is that
of release 1.0: CI rebuilt its routed DEF byte-equal on commit `885b560`. Its whole sign-off run `q-signoff` (commit `ecac848`)
passed 29 checks and stopped on one: the rtl check's list of retimed
registers still named a base register that the patch removes. With the
entry removed, run `q-rtl` (commit `6272190`) proved all 35,543 registers
equal to the RTL. Its release run `release-q`
(`signoff run signoff/stromac_q.toml --release`, on a checkout of commit
`e6200f1` whose final-revision inputs are those of release 1.0) then ended
in **SIGNOFF PASS**, 31 checks passed, the frozen, lock and record checks
included (`runs/release.rst`). In run `make-signoff` its routed DEF was
again byte-equal to that of run `release-q` (MD5 `bc1b40e34eef644c82ddb5606f6ff53b`), its
whole sign-off run passed, and every own check passed, the clock report
included (`runs/make_signoff.rst`, `runs/final_layout.rst`).

## Targets and results

Figures of both revisions come from run `make-signoff` on commit `ae838e7`
(record `runs/make_signoff.rst`), unless another run is named. Its layouts
are byte-equal to those of runs `closure-trim` and `release-q`.
Sign-off figures of both are in `runs/signoff.csv`. Limits are those of the
specification, as locked in `signoff/stromac.limits.toml` and derived in
`doc/plan.rst`.

| target | specification | base revision | final revision |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks; release 1.0: PASS, 30 checks (`release-base`, `--release`) | PASS, 30 checks; release 1.0: PASS, 31 checks (`release-q`, `--release`) |
| setup slack, ss 1.60 V 100 C, 5% OCV | not negative at 10 ns | +0.256 ns (func), +0.437 ns (shift) | +0.140 ns (func), +1.466 ns (shift) |
| hold slack, ff 1.95 V -40 C | not negative | +0.080 ns | +0.056 ns |
| slew and load | within limits (0.5 ns) | no miss | no miss (two pins at 0.5155 ns in `q-layout-first`, mended by a fourth repair round) |
| DRC (kit deck), LVS, antennas | clean | 0 markers, 10 of 10 LVS items, 0 antenna faults | the same |
| router violations | none | 0 | 0 |
| global-route overflow | none | 22 tracks on 22 met1 edges after the antenna repair and the padding tries (open, run `closure-trim`); with the changes that are off by default, 15 (run `grt-failing`) and 4 (run `table-tree`), whose layout failed sign-off on slew and a scan input buffer (run `signoff-tree`) | 181 tracks on 146 edges, in the descriptor array (open) |
| outline, pins, pin order, grid | final revision frozen to the base | 2,921.92 x 2,088.08 um (6,101,203 um2) | 0 changes (frozen check), 0 of 12 SRAMs moved |
| static IR drop, workload | at most 3% per rail | 0.085% (1.53 mV) | 0.063% (1.13 mV) |
| power, workload | not bounded | 346.9 mW (clock 51.0 mW) | 345.6 mW |
| clock insertion delay, ss | at most 4.0 ns | `clk` 3.873 ns, `ring_clk` 3.861 ns | `clk` 3.935 ns, `ring_clk` 3.808 ns |
| port register arrival, ss | 3.7 to 4.0 ns | `clk` 3.734 ns, `ring_clk` 3.854 ns | `clk` 3.745 ns, `ring_clk` 3.803 ns |
| port register arrival, ff | stated 1.5 ns | 1.371 ns and 1.451 ns | 1.354 ns and 1.440 ns |
| RAID-5 update interval | at most 512 cycles | 512 | 512 |
| RAID-6 update interval, sustained | at most 768 cycles | - | 768 |
| mixed RAID-5 and RAID-6, whole pairs | at most 640 cycles | - | 640 |
| verdict latency | at most 4 cycles | 3 at most | 3 at most |
| RTL coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 28 of 30, 18 of 20 (new survivor 26 unreachable by reading, its proof undecided) |
| cells | about 85,000 (base), about 90,100 (final) | 85,291 by synthesis | 89,855 by synthesis |
| utilization of the core less the SRAMs | 52% (base), about 54.5% (final) | 51.99%; middle band 77.9% after routing | 54.20%; middle band 81.9% after routing (limit 87%) |
| scan chains | 16, by domain | 15 on `clk` (2,259 or 2,260 flops), 1 on `ring_clk` (125), flushed | 15 on `clk` (2,358 or 2,359), 1 on `ring_clk` (125), flushed |
| equivalence of the routed netlist | proved | proved | proved |

## What is closed and what is open

Closed: the interface specification, plan, integration notes and review
tables of both revisions (`doc/`); the protocol and reference models; the
base RTL, frozen at 85,303 cells, and the final revision as patches of RTL
and testbench in `eco/`; the self-checking testbench with its runs, coverage
and mutants for both; synthesis with scan flops and its equivalence proof;
constraints for both modes; floorplan, power grid, pins, the hazard table
placed as arrays and the SRAM capture registers beside their pins; sixteen
scan chains; clock tree, global and detailed routing, repair rounds on the
routed database, fill, GDS and hand-off views of both revisions; routed
equivalence, scan shift and reset checks of both; the clock reports of both
revisions, the base's since the clock trim (run `closure-trim`: latest
`clk` sink 3.873 ns, port registers 3.734 ns, 0.034 ns above the lower end
of their window); both revisions in `make signoff`, `make handoff` and CI;
`make signoff` run as one command with SIGNOFF PASS on both revisions (run
`make-signoff`).

Open:

- Global routing ends over the derated capacity in both revisions, and the
  router clears it: in the base 22 tracks on 22 met1 edges of the
  descriptor array after the antenna repair and the padding tries (29
  before the tries, run `closure-trim`), in the final revision 181 tracks
  on 146 edges. The base's 3 tracks recorded before were read before the
  antenna repair, which left 16 edges on that layout; there the tries
  reach 0 (run `pin-access`), on the trimmed layout they do not
  (`runs/closure_trim.rst` section 4). The repair on the global routes
  sized every cell and buffered 3,102 scan ends that met the hold margin,
  which took the overflow from 8 to 60 edges. Narrowed to failing paths
  (run `grt-failing`, off until signed off) it leaves 15 edges, all in the
  middle of the descriptor section; a lower placement density made it worse
  (57, `runs/grt_failing.rst`). Their cause: synthesis builds the
  descriptor read multiplexer over the entries in its own order (pairs
  from entry 1, groups of eight from entry 3), so laid out by entry number
  every group spanned two tiers and one pair a tier crossed the section.
  In the tree's order (run `table-tree`) no pair is over 100 um apart and
  4 edges remain, one track each, in the column that carries the
  descriptor write data and the pairs' outputs on their way to the groups'
  NAND4 cells (`runs/table_tree.rst`). That layout failed its whole
  sign-off run (run `signoff-tree`) on three slew pins and a scan input
  without a buffer, so the tree order and the narrowed repair stay off.
- The flow puts no buffer at the scan inputs: the input ports are
  buffered at the floorplan, before the chains are stitched. In the
  signed-off base layout every `scan_in` port has a buffer only because a
  repair put one there (ten slew and six hold buffers), which the
  sign-off command's port-buffer item needs; on the tree order layout
  `scan_in[8]` had none (run `signoff-tree`).
- The clock trim judges its tries by arrival alone. In run `signoff-tree`
  it took the roots of two gated clocks from clkinv_16 to inv_16, whose
  leaves then read 0.530 and 0.502 ns of slew against 0.5 ns; an inverter
  of size 16 has no larger size for the repair rounds to take. One trial
  of the tree order with a buffer at each scan input and a 0.45 ns slew
  bound on the trim's tries, not landed, placed and built a tree whose
  latest sink lay 0.53 ns later before the trim (4.325 ns) and left 13
  edges over capacity, so it was stopped at the repair rounds.
- The final revision's sign-off run was not repeated on the commits since
  run `make-signoff`; its layout is unchanged (byte-equal routed DEF in
  CI).
- The base layout since the clock trim has had a whole sign-off run but no
  release run; release 1.0 carries the earlier base layout, whose latest
  `clk` sink lay at 4.057 ns.
- Mutants: the base's 95 and 96 survive with the reasons in
  `doc/design_review.rst` section 3, and 8 and 109 are proved only in their
  units. Mutant 95 in a scope with its own drivers (dispatch, host port,
  drive write port, buffer manager) ended undecided after 1447 s and
  1618 s (runs `m95-host`, `m95-host-chosen`). Compared with Yosys and ABC
  in that scope (`make mutant-open-proofs`), it differs through a
  descriptor whose sub-sectors run past 7, which command intake rejects
  (run `m95-open-directed`), and with legal descriptors it stayed
  undecided after 3600 s (run `m95-open-legal`) and after 14,400 s (run
  `m95-open-legal-long`). Mutant 96 changes a macro
  pin that every scope compares, so no proof is possible. The bench now
  catches it in the simulator's runs, by a check that no SRAM is selected
  in a core reset, but that check names pins inside the design, which
  the sign-off command's bench bars, so the command still counts 96 as a
  survivor (29 of 30, 17 of 20). In the final
  revision the same three base survivors recur as 8, 98 and 99, with the same outcomes in their units on the patched RTL (run
  q-mutants, `make q-mutant-proofs`). Survivor 26 (`drd_sector_kind == 2'd0`
  held at 1 in the buffer manager's old data count) is reached by no legal
  stimulus, by the reading in `doc/design_review.rst` section 3, and its
  equivalence run ended undecided after 810 s, so it is not proved.
- The bench runs take longer than the sign-off command's 40 s guide: 44 s
  for the base in run `closure-trim` and 45 s in run `signoff-tree`, 59 s
  and 67 s for the final revision in runs `q-signoff` and `release-q`, and
  48 s in a bench and mutant run of the final revision with the directed
  reset of the resets test (commit `d5b1266`).
- The SRAM's timing view is typical only, so paths through it are
  estimates; metal density rules were not run on either GDS.
- CI takes 34.5 minutes against the 30 minutes aimed at (commit `885b560`):
  the base's flow (10.5 minutes) and then its routed constraint checks
  (24 minutes, 14 of them in one single-threaded audit) set it, and the
  final revision's flow and the checks after it take as long beside them.
  Starting the final revision's flow beside the base's, with every other
  step at a lower priority, slowed the base's flow from 627 to 951 s and
  took CI to 38.6 minutes (run `ci-beside`), so the order was kept. On
  commit `0c222d9` the same order took 37.5 minutes (`ci: 19 passed, 0
  failed`, the base's flow 743 s), and rebuilt both routed DEFs byte-equal
  to those of runs `closure-trim` and `release-q`; on commit `f5ec9b1`,
  40.0 minutes (`ci: 19 passed, 0 failed`, both routed DEFs again
  byte-equal); on commit `26ff4ff`, with the bench runs in the simulator
  added beside the flow, 40.4 minutes (`ci: 22 passed, 0 failed`, the
  base's flow 843 s, both routed DEFs byte-equal). One landing's CI run
  failed when build folders of earlier runs had filled this machine's
  disk; CI now stops at its first step with less than 25 GB free.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It first stops
unless the build folder's file system has 25 GB free (`CI_DISK_GB`), since
both revisions' builds take about 18 GB. It runs the model
tests; the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL of both revisions, beside the flow; the bench runs of
both revisions in the simulator, with the SRAM select check in reset, and
that check on a broken copy (`make sim-broken`); the base's whole flow
at full size from synthesis through detailed routing, the repair rounds and
the GDS; the sign-off command's constraint, placement, macro, grid, slack,
routing and antenna checks on the base's routed layout (the last two in a run
of their own), which fail on any miss that `signoff/pending` does not list;
the final revision's flow through detailed routing and the repair rounds,
with its frozen pins, outline and grid against the base's layout; the
floorplan checks and the sign-off command's early checks of both placed
layouts; equivalence of the synthesized and of the routed netlists of both
revisions against their RTL; a scan shift simulation of the base's routed
netlist; and the trial route of the SRAM pins. It ends with a line that
counts passed and failed steps. It took 40.4 minutes on this machine for
commit `26ff4ff`, on a fresh clone with an empty home folder
(`ci: 22 passed, 0 failed`; 34.5 minutes for commit `885b560`). The base's
flow (14 minutes, the clock trim included) and then its routed checks
(26 minutes, which start before the
stream file is written and give each of the six timing runs a job) set that
time; the final revision's flow (14 minutes) and the checks after it take
about as long beside them. The 30 minutes aimed at are not reached.

`make signoff` rebuilds both revisions, writes both revisions' hand-off
views, and runs one whole sign-off run at a time (renewing
`runs/signoff.csv`), the base's and then the final revision's, each followed
by the project's own checks: utilization and the routed band fill (and for
the final revision the SRAM places against the base), the clock report
(insertion delay and port register arrival), scan shift on the routed
netlist and on a broken copy, the four-state reset check on the RTL, on the
routed netlist and on a broken copy, verdict latency, the bench runs in
the simulator with `make sim-broken`, and routed equivalence. A whole sign-off run takes 90 to 115 minutes and about 30 GB,
most of it in DRC. `make release` runs the sign-off command's release bars on
both revisions.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/stromac.v` |
| `make equiv`, `make equiv-routed` | equivalence of the synthesized or the routed netlist against the RTL |
| `make sim` | every bench run of `design.json` in the simulator, where the bench also checks that no SRAM is selected in a core reset |
| `make sim-broken` | that check seen to fail on a copy of the SRAM wrapper without its write enable's reset |
| `make place` | floorplan, placement and scan stitching |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the later stages, each from the database of the one before |
| `make handoff` | GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC and pin order of both revisions, in `build/handoff/` and `build/q-flow/handoff/` |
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
| `make mutant-open-proofs` | mutant 95 in the scope of its drivers with Yosys and ABC (`OPEN_PROOF_BUDGET`, fails while the legal-descriptor case stays undecided) |
| `make q-mutant-proofs` | the same for the final revision's four survivors (fails on 26, whose run ends undecided) |
| `make q-sources`, `make q-check` | the final revision's patched RTL and testbench in `build/q`, and the sign-off command's RTL checks of it |
| `make q-STAGE` | any stage or check above for the final revision, in `build/q-flow` (`q-sim`, `q-gds`, `q-report-route`, `q-check-floorplan` and so on) |
| `make ci`, `make signoff`, `make release` | the runs above |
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
