#!/usr/bin/env bash
# ===========================================================================
# signoff_steps.sh  Whole sign-off runs and own checks of both revisions
# ===========================================================================
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

THREADS=${THREADS:-8}
FINAL=build/flow/results/sky130hd/stromac/base
Q_FINAL=build/q-flow/flow/results/sky130hd/stromac/base

# ---------------------------------------------------------------------------
# Base revision
# ---------------------------------------------------------------------------

# every stage of both revisions to GDS, and both revisions' hand-off views
step build make gds q-gds handoff THREADS=$THREADS

# the sign-off command, every check, renewing the recorded figures in
# runs/signoff.csv
step signoff signoff run signoff/stromac.toml --record

# own checks of what sign-off does not measure
step utilization make check-floorplan ROUTED=$FINAL/6_final.def
step insertion-delay make report-route THREADS=$THREADS
step scan-shift make scan-shift NETLIST=$FINAL/6_final.v CHAINS=$FINAL/scan_chains.txt
step scan-shift-broken make scan-shift-broken NETLIST=$FINAL/6_final.v CHAINS=$FINAL/scan_chains.txt
step reset-check make reset-check
step reset-check-routed make reset-check NETLIST=$FINAL/6_final.v
step reset-check-broken make reset-check-broken
step verdict-latency make verdict-latency
step simulator make sim sim-broken sim-verdict-broken
step equivalence-routed make equiv-routed

# ---------------------------------------------------------------------------
# Final revision, in the base's die, pins and SRAM places
# ---------------------------------------------------------------------------

# One whole sign-off run at a time: the final revision's starts once the
# base's has ended.
step q-signoff signoff run signoff/stromac_q.toml --record

step q-utilization make q-check-floorplan ROUTED=$Q_FINAL/6_final.def START=$FINAL/6_final.def
step q-insertion-delay make q-report-route THREADS=$THREADS
step q-scan-shift make q-scan-shift NETLIST=$Q_FINAL/6_final.v CHAINS=$Q_FINAL/scan_chains.txt
step q-scan-shift-broken make q-scan-shift-broken NETLIST=$Q_FINAL/6_final.v CHAINS=$Q_FINAL/scan_chains.txt
step q-reset-check make q-reset-check
step q-reset-check-routed make q-reset-check NETLIST=$Q_FINAL/6_final.v
step q-reset-check-broken make q-reset-check-broken
step q-verdict-latency make q-verdict-latency
step q-simulator make q-sim q-sim-broken q-sim-verdict-broken
step q-equivalence-routed make q-equiv-routed

finish signoff
