# Stromac-RMW

Stromac-RMW is the 512e sector and stripe-parity read-modify-write engine of a
RAID controller. Each accepted single-sector host write becomes a 4K
physical-sector read-modify-write nested in a RAID-5 stripe-parity update: the
block reads old data and old parity from the drive read stream, merges the
host's valid sub-sectors, and writes new data and new parity
(old parity XOR old data XOR new data) on the drive write stream. A hazard
table of 129 entries orders commands that share a 4K sector or a stripe row.
The block is implemented flat on sky130hd at 100 MHz with twelve
`sky130_sram_2kbyte_1rw1r_32x512_8` macros in two rows of six.

![Placed layout at 129 entries](runs/placement_129.png)

## Targets and results

The bench, coverage and mutant figures come from commit `198f861`. The
synthesis figures come from commit `1e3db0c`, whose RTL and constraints
`198f861` keeps unchanged. The placement figures come from the run
`place-129-scan` on that netlist, with the scan chains stitched. Nothing is
signed off yet: the design has been taken through placement only, and the
sign-off command has judged only the lock, design, bench, coverage, mutant
and early checks.

| target | specification | measured | run |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV | 10.0 ns | WNS -0.353 ns, TNS -4.104 ns at placement, ideal clocks | `runs/scan_stitch.rst` |
| hold, ff corner | 0 ns | +0.028 ns at placement, ideal clocks | `runs/scan_stitch.rst` |
| update interval, back to back | at most 512 cycles | 512 cycles | bench `test=workload` |
| verdict latency | at most 4 cycles | 3 cycles at most, on all 289 commands without contention | bench, every run |
| RTL coverage | 90% of lines and branches | 100% and 100% | sign-off coverage check |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 (7 survivors open) | sign-off mutant check |
| cells | about 85,000 | 84,766 scan-mapped cells | `runs/synthesis_sizing.rst` |
| die | 1.4 to 1, 52% at freeze, at most 7 mm2 | 2,915.94 x 2,088.08 um (1.396 to 1, 6.09 mm2), 51.99% | `runs/placement_129.rst` |
| SRAM capture register reach | about 50 um | 74.5 um worst (listed miss) | `runs/scan_stitch.rst` |
| global-route overflow at placement | none expected before routing | 577 tracks | `runs/scan_stitch.rst` |
| scan chains | 16, by domain, none ending on a synchronizer | 15 of 2,257 or 2,258 flops on `clk`, 125 flops on `ring_clk`, all flushed | `runs/scan_stitch.rst` |
| clock insertion delay | at most 4.0 ns | not measured (no clock tree yet) | |
| static IR drop | at most 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed: the interface specification and plan (`doc/`), the design review
table, the protocol models (`make model`), the reference model and its
cases, the full-size RTL with the table at 129 entries, the self-checking
testbench, synthesis with scan-mapped flops, equivalence of the synthesized
netlist against the RTL, constraints for both modes, the floorplan, power
grid, pin and capture-register scripts, placement with its checks, and the
sixteen scan chains, stitched after global placement and flushed in
simulation (`runs/scan_stitch.rst`).

Open: clock tree, routing, GDS, hand-off views and the whole
sign-off run; the table placed as an array of entries (the script exists but
overflowed global routing, see `runs/table_array.rst`); the capture register
reach miss; better tests for the seven surviving mutants. The open items
stand in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the sign-off command's lock, design, bench, coverage and mutant checks on the
RTL, synthesis, floorplan and placement at full size, equivalence of the
synthesized netlist, the floorplan check and the sign-off command's early
check of the placed layout, and ends with a line that counts passed and
failed steps.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/stromac.v` |
| `make equiv` | equivalence of that netlist against the RTL |
| `make place` | floorplan, placement and scan stitching to `build/place/stromac.def` and `stromac.v` |
| `make report-place` | timing, global route, density map and picture of the placement |
| `make report-scan` | depth, insertion delay and worst slew of the scan enable tree |
| `make scan-shift` | a pattern flushed through every scan chain of the placed netlist (or `NETLIST=`, `CHAINS=`) |
| `make reset-check` | control outputs known after the shortest reset, on the RTL (or `NETLIST=`) |
| `make scan-shift-broken`, `make reset-check-broken` | the two simulations seen to fail on a damaged copy |
| `make check-floorplan` | the placed layout held to the plan |
| `make early` | the sign-off command's early check on the placed layout |
| `make model` | the protocol models (outside CI, needs Rumur) |

`build/` may be a link to a folder elsewhere; every stage is redone when the
content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts and
OpenROAD, Verilator, Yosys, KLayout, the sky130A PDK with its SRAM macros,
Python 3 with pytest, and Rumur for the models. The synthesis, layout,
simulation and equivalence tools that the team uses, their versions and which
step each runs are given in `tools/README.rst`.
