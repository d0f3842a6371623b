.. ===========================================================================
.. synthesis_sizing.rst  Cell count and area against ENTRIES
.. ===========================================================================

==============================
Synthesis sizing of the table
==============================

1. Runs
=======

Synthesis used the slow library (ss, 1.60 V, 100 C), wires from the
technology LEF, registers kept by name and polarity, and the function-mode
constraints. Every flop was mapped to its scan twin with SCE and SCD tied low
by one tie cell for 32 flops. The first three runs read the RTL as it stood
early in the day. The RTL then changed (33,633 registers at 128 entries in
both, but about 28,000 fewer gates), and the sizes were measured again.

The scan netlist's figures are listed below. Area is the standard-cell area,
with the 12 SRAMs (3.414 mm2) left out. The channel is the gap between
neighbouring SRAMs of a row in the outline of the 52% rule; at 128 entries it
is the floorplan's own figure, and elsewhere the same rule worked by hand.

=======  ======  ========  ==========  =================  ================
ENTRIES  RTL     cells     area (mm2)  timing estimate    channel at 52%
=======  ======  ========  ==========  =================  ================
128      first   112,411   1.423       misses by 0.06 ns  64.4 um
96       first   75,050    0.968       meets by 0.02 ns   32 um
64       first   42,026    0.592       meets by 0.03 ns   4 um
64       later   35,091    0.565       meets by 0.06 ns   2 um
96       later   58,958    0.904       misses by 0.01 ns  27 um
128      later   84,373    1.309       misses by 0.06 ns  57.5 um
160      later   118,586   1.813       misses by 0.10 ns  88 um
129      later   84,766    1.321       not read           56.0 um
130      later   86,363    not read    not read           not read
131      later   87,074    not read    not read           not read
=======  ======  ========  ==========  =================  ================

2. Result
=========

On the later RTL the cell count follows about 2.5 N^2 + 296 N + 6,100 over
the whole range. Near the planned size the steps are uneven, so the entry
counts around it were synthesized one by one: 128 entries give 84,373 cells
(0.7% under 85,000), 129 give 84,766 (0.3% under) and 130 give 86,363 (1.6%
over). The table is therefore built with 129 entries. The area at 129 entries
is 1.321 mm2, above the 0.94 mm2 that 30 um channels need. At 96 entries the
area is 0.904 mm2 and the channels shrink below 30 um, so the two-row
floorplan holds from about 100 entries up.

Synthesis took 40 s on 4 threads at 128 entries. The equivalence check of
the 128-entry scan netlist against the RTL passed in 40 s (exit 0, whole
design, registers free, clock control rule off because of the two clocks).
