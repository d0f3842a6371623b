#!/usr/bin/env bash
# ===========================================================================
# signoff_steps.sh  Whole sign-off run and the project's own checks
# ===========================================================================
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

THREADS=${THREADS:-8}
FINAL=build/flow/results/sky130hd/stromac/base

# every stage to GDS and the hand-off views
step build make gds handoff THREADS=$THREADS

# the sign-off command, every check, renewing the recorded figures in
# runs/signoff.csv
step signoff signoff run signoff/stromac.toml --record

# own checks of what sign-off does not measure
step utilization make check-floorplan
step insertion-delay make report-route THREADS=$THREADS
step scan-shift make scan-shift NETLIST=$FINAL/6_final.v CHAINS=$FINAL/scan_chains.txt
step scan-shift-broken make scan-shift-broken NETLIST=$FINAL/6_final.v CHAINS=$FINAL/scan_chains.txt
step reset-check make reset-check
step reset-check-routed make reset-check NETLIST=$FINAL/6_final.v
step reset-check-broken make reset-check-broken
step verdict-latency make verdict-latency
step equivalence-routed make equiv-routed

finish signoff
