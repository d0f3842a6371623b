.. ===========================================================================
.. trial_route.rst  Trial route of the turned SRAMs
.. ===========================================================================

=========================
Trial route of the SRAMs
=========================

1. Run
======

Before the two-row floorplan was adopted, the twelve SRAMs were placed as
planned, turned by 90 degrees (MXR90 in the north row, R270 in the south
row), with the outline, pins, taps and power grid of the flow's own scripts.
All cells but the SRAMs, the taps and the cells on the SRAMs' signal nets
(pin registers, capture registers, tie and inverter cells) were removed,
and the remaining 1,222 nets were placed and routed on met1 to met4
(``make trial-route``, script ``flow/trial_route.tcl``).

2. Power grid
=============

The stock grid does not reach a turned SRAM. Its met4 supply rails then run
east to west, parallel to the met5 straps, so no strap crosses them, and the
first attempts with the stock macro grid left every SRAM cut off from the
grid (``PSM-9098 Cut off from the main part of net VDD: 12 part(s) with 0
cell and 12 block pins``). Straps of the macro grid itself stayed islands.
The grid now puts one met5 strap on each of the four rails of a row, running
the width of the core, so that it also meets the met4 straps in the
channels, and keeps the usual met5 pitch to the middle band. Both supplies
then passed the connectivity check (``PSM-0040 All shapes on net VDD are
connected``).

3. Result
=========

The trial was run on the first netlist and again on the netlist of the
placed design. Both gave the figures below.

==============================  ==================
figure                          result
==============================  ==================
global routing overflow         0 tracks
global routing usage            3.0%
detailed routing violations     0 (47 after the first pass)
VDD and VSS                     all shapes connected
capture registers placed        384 of 384
==============================  ==================

The two-row floorplan was adopted. The unrotated fallback of three columns by
four rows was not tried.

.. image:: trial_route.png
