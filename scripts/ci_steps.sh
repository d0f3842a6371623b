#!/usr/bin/env bash
# ===========================================================================
# ci_steps.sh  Integration steps of every landing
# ===========================================================================
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

mkdir -p build/signoff
FINAL=build/flow/results/sky130hd/stromac/base

# Both revisions' builds take about 18 GB. With less room than CI_DISK_GB
# free, CI stops here rather than at whichever step meets the full disk.
step disk scripts/disk_space.sh build "${CI_DISK_GB:-25}"
if [ "${failed}" -ne 0 ]; then
    finish ci
    exit 1
fi

# model and floorplan-check tests, and the final revision's sources
step model-tests python3 -m pytest -q tests
step q-sources make q-sources

# The RTL checks of both revisions need no layout, so they run beside the
# flow.
background function signoff run signoff/stromac.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/function -j 4
background q-function signoff run signoff/stromac_q.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/q-function -j 2

# The simulator's bench runs, with the SRAM select check in reset that the
# sign-off runs cannot take, and that check on a broken copy
background simulator make sim sim-broken sim-verdict-broken
background q-simulator make q-sim q-sim-broken q-sim-verdict-broken

# Both revisions go through the full-size flow to detailed routing, the
# repair rounds and the fill, the final revision beside the base in the
# base's die and pinout. The final revision's steps read the base's kit
# views, so those are written first.
step views make views
background q-flow make q-final q-report-place THREADS=8
step flow make final THREADS=8

# Each routed layout is held to its constraints, legality, supplies,
# routing and slack. Misses listed in signoff/pending leave it OPEN. These
# checks read the routed database and not the stream file, so they start
# before it is written. The constraint checks, the longest part, wait for
# the timing runs (two modes, three corners). The router's own check runs
# in a sign-off run of its own beside the timing. Both revisions' checks
# run at once, so each timing run takes four jobs: with eight each, the
# two revisions' runs and the RTL checks beside them filled the memory,
# and the router's check of a tile ran past its 30 minutes.
routed_checks() {
    local prefix=$1
    local config=$2
    background ${prefix}route signoff run ${config} --only constrained,sdc,exceptions,placement,macros,grid,slack \
        --out build/signoff/${prefix}route -j 4
    background ${prefix}route-check signoff run ${config} --only routing,antenna \
        --out build/signoff/${prefix}route-check -j 2
}
routed_checks "" signoff/stromac.toml

# the stream file and the placement report of the base
step flow-files make gds report-place THREADS=8

# the final revision's routed checks, and its pins, outline and supply grid
# against the base's
await q-flow
routed_checks q- signoff/stromac_q.toml
background q-frozen signoff run signoff/stromac_q.toml --only frozen --out build/signoff/q-frozen

# placed-layout checks
step floorplan make check-floorplan
step early make early

# equivalence of the synthesized and the routed netlists
step equivalence make equiv
step equivalence-routed make equiv-routed

# scan chains of the routed netlist, and the trial route of the SRAM pins
step scan-shift make scan-shift NETLIST=$FINAL/6_final.v CHAINS=$FINAL/scan_chains.txt
step trial-route make trial-route

# the final revision's early check and equivalence
step q-early make q-early
step q-equivalence make q-equiv
step q-equivalence-routed make q-equiv-routed

collect
finish ci
