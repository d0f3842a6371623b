.. ===========================================================================
.. README.rst  Run table and run records
.. ===========================================================================

==========
Flow runs
==========

``runs.csv`` holds one line for each run that decided something. Its columns
are given below.

============  ==============================================================
column        meaning
============  ==============================================================
run           name of the run, as used in the records
date          day of the run
entries       ``ENTRIES`` of the netlist
stage         last stage reached
wns_ns        worst setup slack at the slow corner; for synthesis, the
              synthesis estimate of the layout
tns_ns        total negative setup slack at the slow corner
hold_ns       worst hold slack at the fast corner
overflow      global routing overflow on met1 to met4, in tracks
drc           router violations after detailed routing
area_um2      standard-cell area: of the scan netlist for synthesis, of the
              placed cells (taps and repair buffers included) otherwise
record        the run record in this folder
============  ==============================================================

Placement timing uses ideal clocks, the function-mode constraints with 5%
OCV and 0.3 ns setup uncertainty, and placement parasitics. The SRAM has a
typical view only, so every path through an SRAM is an estimate.

From the clock tree on, figures are propagated-clock figures. For runs
that reached sign-off, wns_ns and hold_ns are the sign-off command's worst
setup slack over the modes at the slow corner and worst hold slack at the
fast corner, on parasitics extracted from the final layout; area_um2 is
its standard-cell area of the final layout. For runs that stopped at the
routed clock report, wns_ns and hold_ns are the last repair round's own
figures on extracted parasitics (function constraints with the scan enable
free), not sign-off figures. ``signoff.csv`` holds the figures that the
last recorded sign-off run wrote.
