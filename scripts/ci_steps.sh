#!/usr/bin/env bash
# ===========================================================================
# ci_steps.sh  Integration steps of every landing
# ===========================================================================
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

mkdir -p build/signoff
FINAL=build/flow/results/sky130hd/stromac/base

# model and floorplan-check tests, and the final revision's sources
step model-tests python3 -m pytest -q tests
step q-sources make q-sources

# The base's flow and its routed checks are the longest chain: the routed
# timing checks alone take about 24 minutes. Every other step runs beside
# them at a lower priority, so that they keep the cores they ask for.
LOW="nice -n 10"

# RTL checks of both revisions, which need no layout
background function $LOW signoff run signoff/stromac.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/function -j 4
background q-function $LOW signoff run signoff/stromac_q.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/q-function -j 3

# final revision: the same flow through detailed routing in the base's die
# and pinout, built in a folder of its own; then its pins, outline and
# supply grid against the base's
background q-flow $LOW make q-final q-report-place THREADS=8

# base revision: full-size flow through detailed routing, the repair
# rounds and the fill
step flow make final THREADS=8

# The routed layout is held to its constraints, legality, supplies,
# routing and slack. Misses listed in signoff/pending leave it OPEN. These
# checks read the routed database and not the stream file, so they start
# before it is written. The constraint checks wait for the six timing runs
# (two modes, three corners), so the run takes a job for each of them
# beside the placement checks. The router's own check runs in a sign-off
# run of its own beside the timing.
background route signoff run signoff/stromac.toml --only constrained,sdc,exceptions,placement,macros,grid,slack \
    --out build/signoff/route -j 8
background route-check $LOW signoff run signoff/stromac.toml --only routing,antenna \
    --out build/signoff/route-check -j 2
background q-frozen after q-flow $LOW signoff run signoff/stromac_q.toml --only frozen --out build/signoff/q-frozen

# the base's stream file, placement report and placed-layout checks
step flow-files $LOW make gds report-place THREADS=8
step floorplan $LOW make check-floorplan
step early $LOW make early

# equivalence of the synthesized and the routed netlists
step equivalence $LOW make equiv
step equivalence-routed $LOW make equiv-routed

# scan chains of the routed netlist, and the trial route of the SRAM pins
step scan-shift $LOW make scan-shift NETLIST=$FINAL/6_final.v CHAINS=$FINAL/scan_chains.txt
step trial-route $LOW make trial-route

# the final revision's early check and equivalence, once its flow is done
step q-early after q-flow $LOW make q-early
step q-equivalence after q-flow $LOW make q-equiv
step q-equivalence-routed after q-flow $LOW make q-equiv-routed

collect
finish ci
