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

![Routed layout of the base revision, run make-signoff-discard](runs/make_signoff_discard_small.png)

## State

Release 1.0 is commit `0df0aec`, and both revisions of it are signed off by
the sign-off command's release bars (runs `release-base` and `release-q`,
`runs/release.rst`). Its RTL is the one before the mends below.

Since the release, the RTL of both revisions has been mended in the host
and drive read ports, the start rule and the ring reset (commits `a57a371`,
`a692e77` and `a323bb7`). A beat of another TID or TUSER ends the sector
under way and is matched as a first beat. A discard keeps the TID and
TUSER of the beat that began it and ends at the next TLAST or at a beat of
another TID or TUSER. One that began at a last beat without TLAST also ends
at a beat that the first expected sector matches while it has dropped
nothing, so a later command on the same entry index gets its own sectors,
and the rest of a sector that runs long, or that no started entry awaits,
is never taken as a later command's. A sector that is cut short, ends
early or runs long thus fails only its own entry. A beat that no
started entry awaits is dropped with its sector, and the ports keep their
ready high while no started entry awaits. No entry starts while a start
message waits in the completion output register. `ring_update` is ignored
through the ring reset and at the edge that ends it. The bench has cases
for each that failed on the RTL before the mend, and the interface
specification (section 5.4), integration notes, plan and design review
state the behaviour with the DMA rule that goes with it.

The bench holds `cmd_ready` at every `clk` edge of every run to the entry
and verdict credits of the interface specification (section 3.3), and
test full takes the four verdict places again once the table has been
full (commit `c0788f4`). A copy of the completion arbiter that returns
no verdict credit for entry 128 fails both checks in both revisions
(`make sim-verdict-broken`, record `runs/verdict_credit.rst`).

Both revisions are laid out from that RTL. The flow builds the clock tree
with a skew bound of 0.44 ns, puts delay cells at each tree root under a
limit on its latest sink, lifts the `clk` port registers by delay cells
ahead of their leaf buffers, gives the root cell two passes on the routed
layout, and ends with repair rounds on extracted parasitics; every scan port
has a buffer of its own. The final revision's tree takes every buffer and
inverter family, with the base's leaf clusters of 30 sinks within 150 um.
The causes and tries are in `runs/mends_closure.rst`,
`runs/clock_closure.rst`, `runs/stream_cut.rst` and
`runs/discard_mend.rst`. `make signoff` ran as one command on commit
`0f399be` in the clone of the CI dry run of the same commit (run
`make-signoff-credit`, `runs/verdict_credit.rst`), whose layouts are
byte-equal to those of run `make-signoff-discard` on commit `b243e08`.
The sign-off command ended in **SIGNOFF PASS** on the base with 29 checks
passed, and **SIGNOFF PASS** on the final revision with 30, its frozen
check against the base's new layout included, and every own check passed
in both, the clock report too: the latest `clk` sink at 3.961 ns (base)
and 3.931 ns (final revision), the port registers at 3.759 and 3.781 ns.
`signoff/pending` lists no miss. Scripts that these layouts do not use
stay in the tree, off: the trim in the repair rounds (`ECO_CLOCK_TRIM=1`,
on by default at commit `ae838e7`, where it built the layouts of run
`make-signoff`) and the trim in the clock passes (`CLOCK_ECO_TRIM=1`, run
`clock-eco-trim`).

The final revision (RAID-6 Q) is laid out in the base's outline, pins, pin
order, SRAM places and supply grid, and the frozen check holds it to the
base's new layout. Its build has its own limits for the root delays and
the port lift, repairs setup to 0.4 ns before routing, and leaves out the
padding tries.

## Targets and results

Figures of both revisions come from run `make-signoff-credit` on commit
`0f399be` (record `runs/verdict_credit.rst`), unless another run is
named. Its layouts are the ones that CI built on the same commit, and are
byte-equal to those of run `make-signoff-discard` (record
`runs/discard_mend.rst`).
Sign-off figures of both are in `runs/signoff.csv`. Limits are those of
the specification, as locked in `signoff/stromac.limits.toml` and derived
in `doc/plan.rst`.

| target | specification | base revision | final revision |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks; release 1.0 (RTL before the mends): PASS, 30 checks (`release-base`, `--release`) | PASS, 30 checks; release 1.0: PASS, 31 checks (`release-q`, `--release`) |
| setup slack, ss 1.60 V 100 C, 5% OCV | not negative at 10 ns | +0.308 ns (func), +0.671 ns (shift) | +0.378 ns (func), +0.498 ns (shift) |
| hold slack, ff 1.95 V -40 C | not negative | +0.070 ns | +0.092 ns |
| slew and load | within limits (0.5 ns) | no miss | no miss |
| DRC (kit deck), LVS, antennas | clean | 0 markers, 10 of 10 LVS items, 0 antenna faults | the same |
| router violations | none | 0 | 0 |
| global-route overflow | none | 5 tracks on 5 edges (open); the router clears them | 38 tracks on 33 edges (open); the router clears them |
| outline, pins, pin order, grid | final revision frozen to the base | 2,921.92 x 2,088.08 um (6,101,203 um2) | 0 changes (frozen check), 0 of 12 SRAMs moved |
| static IR drop, workload | at most 3% per rail | 0.097% (1.74 mV) | 0.070% (1.26 mV) |
| power, workload | not bounded | 343.6 mW (clock 46.9 mW) | 342.6 mW (clock 44.6 mW) |
| clock insertion delay, ss | at most 4.0 ns | `clk` 3.961 ns, `ring_clk` 3.861 ns | `clk` 3.931 ns, `ring_clk` 3.854 ns |
| port register arrival, ss | 3.7 to 4.0 ns | `clk` 3.759 ns, `ring_clk` 3.851 ns | `clk` 3.781 ns, `ring_clk` 3.849 ns |
| port register arrival, ff | stated 1.5 ns | 1.377 ns and 1.449 ns | 1.360 ns and 1.432 ns |
| RAID-5 update interval | at most 512 cycles | 512 | 512 |
| RAID-6 update interval, sustained | at most 768 cycles | - | 768 |
| mixed RAID-5 and RAID-6, whole pairs | at most 640 cycles | - | 640 |
| verdict latency | at most 4 cycles | 3 at most | 3 at most |
| RTL coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (survivor 95 proved equivalent in its unit) | 28 of 30, 17 of 20 (survivor 94 proved in its unit; 27 unreachable by reading, its proof undecided) |
| bench simulation time | 40 s for a revision's runs together (sign-off command's guide) | 27.1 s | 46.0 s (open) |
| cells | about 85,000 (base), about 90,100 (final) | 85,756 by synthesis | 90,289 by synthesis |
| utilization of the core less the SRAMs | 52% (base), about 54.5% (final) | 52.04%; middle band 80.0% after routing | 54.29%; middle band 83.8% after routing (limit 87%) |
| scan chains | 16, by domain | 15 on `clk` (2,260 or 2,261 flops), 1 on `ring_clk` (125), flushed | 15 on `clk` (2,360 or 2,361), 1 on `ring_clk` (125), flushed |
| equivalence of the routed netlist | proved | proved | proved |

## What is closed and what is open

Closed: the interface specification, plan, integration notes and review
tables of both revisions (`doc/`), with the mended stream ports, start
rule and ring reset; the protocol and reference models; the base RTL and
the final revision as patches of RTL and testbench in `eco/`, with the
mends of commits `a57a371`, `a692e77` and `a323bb7`; the self-checking testbench with
its runs, the directed cases of the mends, coverage and mutants for both;
synthesis with scan flops and its equivalence proof; constraints for both
modes; floorplan, power grid, pins, the hazard table placed as arrays and
the SRAM capture registers beside their pins; sixteen scan chains with a
buffer at every scan port; clock tree, global and detailed routing, repair
rounds on the routed database, fill, GDS and hand-off views of both
revisions; routed equivalence, scan shift and reset checks of both; the
clock report of both revisions (port registers' window and the 4.0 ns
limit on every sink); both revisions in `make signoff`, `make handoff` and
CI, CI with the sign-off command's routed checks on both layouts; the
base's bench runs within the sign-off command's 40 s guide (27.1 s in run
`make-signoff-credit`).

Open:

- Global routing of both revisions ends over the derated capacity, and
  the router clears it (0 violations): 5 tracks on 5 edges in the base and
  38 tracks on 33 edges in the final revision (run
  `make-signoff-discard`). The final revision's build has no padding tries.
- The earliest `clk` port registers arrive at 3.643 ns (base) and 3.609 ns
  (final revision) at the slow corner, below the port window's low edge:
  the window holds their mean (3.759 and 3.781 ns). The sign-off timing
  counts the port budgets from the register nearest the mean of all
  registers, and passes.
- Rules of the flow whose thresholds come from one layout each: the repair
  rounds size up drivers of clock nets whose sinks read over 0.25 ns at the
  slow corner, and short buffers on tie chains that drive over 400 um,
  whose constant nets the flow's timer does not time (run
  clock-port-lift-q); the clock pass on the routed layout takes no root
  master whose output reads over 0.45 ns (run stream-cut-second); and the
  final revision's leaf clusters (30 sinks within 150 um), chosen on this
  netlist after 40 within 200 um, chosen on the netlist before, gave a
  routed latest sink of 4.097 ns (run discard-tree). The tree builder's
  depth for the final revision moves by up to 1 ns with these settings and
  with small changes of the netlist, and CI does not run the clock report,
  so a tree that misses it passes CI; `make signoff` runs it.
- A single beat with another TID or TUSER inside a sector cannot be told
  from the first beat of a sector that follows a cut, so when an expected
  sector matches it, that sector fails too (interface specification,
  section 5.4). The bench's random and listed faults that put a wrong TID
  on one beat aim only at entries that await nothing more on the stream;
  one directed case checks the outcome when an awaited sector matches.
- A DMA that holds back the rest of a sector that it has begun can have it
  matched against a later command on the same entry index once that
  command has started, where it matches the command's first expected
  sector. The interface specification (section 5.4) bars it in the DMA
  rule; the ports cannot tell such beats apart. In the same way, beats that
  run past a sector's last beat are taken as a later command's on the same
  entry index when the first of them comes only after that command has
  started, and a sector that no started entry awaits, cut short without
  TLAST, has a later command's sector of the same TID and TUSER that
  follows it dropped with it (interface specification, section 5.4).
- Mutants: the base's survivors are 8, 95, 96 and 97 (reasons in
  `doc/design_review.rst` section 3). Mutant 95, the drive read port's
  match term of the discard's end held at 0, is proved in the port alone
  by the open solvers (`make mutant-escape-proofs`), after the equivalence
  check ended without an answer; 8 and 109 (109 not in the present draw)
  are proved only in their units. Mutant 96 (95 before the discard mend) in
  a scope with its own drivers ended undecided (runs `m95-host`,
  `m95-host-chosen`), and with legal descriptors after 3600 s and 14,400 s
  (runs `m95-open-legal`, `m95-open-legal-long`). Mutant 97 (96 before)
  changes a macro pin that every scope compares, so no proof is possible;
  the simulator's runs catch it with a check that no SRAM is selected in a
  core reset, which names pins inside the design and so cannot stand in
  the sign-off command's bench. In the final revision the same four recur
  as 8, 94, 99 and 100, and survivor 27 (drawn as 26, 27 and 28 on earlier
  RTL) is reached by no legal stimulus by the reading in
  `doc/design_review.rst` section 3, with its proof undecided. The unit and
  scope runs of 8, 96, 97, 109 and 27 were made on the RTL before the mends
  and were not repeated; the mutated lines are unchanged, but the host and
  drive read ports in some of the scopes are not.
- The final revision's bench runs took 46.0 s in run
  `make-signoff-credit`, over the sign-off command's guide of 40 s (25.3 s
  in run `make-signoff-discard`). Every step ran slower on this machine in
  that run; the bench before the cycle check of `cmd_ready` took 47.8 s
  and the new one 40.3 s there, one after the other (run
  `bench-time-compare`, `runs/verdict_credit.rst`).
- Six bench tests (hazards, ordering, errors, resets, commands, vectors)
  never read CONFIG and take the table at 128 entries where 129 are
  built. There the cycle check of `cmd_ready` judges only a missing rise
  for lack of entries, and the entry range check would fail a run that
  reached entry 128, which none does.
- No release run has been made on the mended RTL's layouts; release 1.0
  carries the RTL before the mends.
- The SRAM's timing view is typical only, so paths through it are
  estimates; metal density rules were not run on either GDS.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It first stops
unless the build folder's file system has 25 GB free (`CI_DISK_GB`), since
both revisions' builds take about 18 GB. It runs the model tests; the
sign-off command's lock, design, bench, coverage and mutant checks on the
RTL of both revisions; the bench runs of both revisions in the simulator,
with the SRAM select check in reset, and that check and the `cmd_ready`
credit checks on broken copies (`make sim-broken`, `make
sim-verdict-broken`); the whole flow of both revisions at full size from
synthesis through detailed routing, the repair rounds and the fill, the
final revision's beside the base's in the base's die and pinout, and the
base's GDS; on each revision's routed layout the sign-off command's
constraint, placement, macro, grid, slack, routing and antenna checks,
which fail on any miss that `signoff/pending` does not list; the final
revision's frozen pins, outline and grid against the base's layout; the
floorplan checks and the sign-off command's early checks of both placed
layouts; equivalence of the synthesized and of the routed netlists of both
revisions against their RTL; a scan shift simulation of the base's routed
netlist; and the trial route of the SRAM pins. It ends with a line that
counts passed and failed steps. On commit `0f399be` it took 41.9 minutes on
this machine, on a fresh clone with an empty home folder (`ci: 25 passed,
0 failed`): the base's flow 887 s and its routed checks 1,482 s and
1,063 s after it, the final revision's flow 819 s beside the base's and
its routed checks 1,566 s and 1,069 s after it, and the final revision's
RTL checks, mutants included, 2,258 s from the start, with both routed
DEFs byte-equal to those of run `make-signoff-discard`. The same steps
took 24.8 minutes on commit `b243e08` in that run's CI dry run.
The later commits change only records, documents and the README. Each
revision's routed timing checks take four jobs, which keeps both
revisions' checks and the RTL checks beside them within the machine's
47 GB. The CI runs that changed
CI or its settings are listed in `runs/ci_runs.rst`.

`make signoff` rebuilds both revisions, writes both revisions' hand-off
views, and runs one whole sign-off run at a time (renewing
`runs/signoff.csv`), the base's and then the final revision's, each followed
by the project's own checks: utilization and the routed band fill (and for
the final revision the SRAM places against the base), the clock report
(insertion delay and port register arrival), scan shift on the routed
netlist and on a broken copy, the four-state reset check on the RTL, on the
routed netlist and on a broken copy, verdict latency, the bench runs in
the simulator with `make sim-broken` and `make sim-verdict-broken`, and
routed equivalence. A whole
sign-off run took 66 minutes for the base and 74 minutes for the final
revision on this machine (run `make-signoff-credit`, 153 minutes for
`make signoff` in all), most of it in DRC and LVS, and needs about 30 GB. `make release` runs the sign-off command's
release bars on both revisions.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/stromac.v` |
| `make equiv`, `make equiv-routed` | equivalence of the synthesized or the routed netlist against the RTL |
| `make sim` | every bench run of `design.json` in the simulator, where the bench also checks that no SRAM is selected in a core reset |
| `make sim-broken` | that check seen to fail on a copy of the SRAM wrapper without its write enable's reset |
| `make sim-verdict-broken` | the bench's `cmd_ready` credit checks seen to fail on a copy of the completion arbiter that returns no verdict credit for entry 128 |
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
| `make mutant-proofs` | equivalence runs of the base's surviving mutants in their units (8, 95 and 96 as drawn before the discard mend, and 109) |
| `make mutant-open-proofs` | the host queue's mutant (96, drawn as 95 before the discard mend) in the scope of its drivers with Yosys and ABC (`OPEN_PROOF_BUDGET`, fails while the legal-descriptor case stays undecided) |
| `make mutant-escape-proofs` | the drive read port's match term of the discard's end (base 95, final revision 94) proved in the port with Yosys and ABC, and its check seen to find a cycle without the TID and TUSER condition |
| `make q-mutant-proofs` | the same for the final revision's survivors as drawn before the discard mend (fails on 28, now 27, drawn as 26 on the RTL before the mends, whose run ends undecided) |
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
