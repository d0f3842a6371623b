.. ===========================================================================
.. placement_129.rst  Placement at the chosen 129 entries
.. ===========================================================================

==============================
Placement, 129 entries
==============================

1. Cause
========

Synthesis of the entry counts next to 128 showed that 129 entries come
nearest the planned 85,000 cells (see the synthesis sizing record), so the
table is built with 129 entries and the whole flow was run again from a
clean build directory with the same scripts as the 128-entry placement.

2. Result
=========

The outline grows to 2,915.94 x 2,088.08 um (1.396 to 1) for 1.321 mm2 of
scan-mapped cells at 51.99% fill. The worst setup path is the one seen at 128
entries, the release broadcast into the row reduction of the ready vector:

::

  load_slew41865/X (buf_12)                        4.581
  _090775_/X (a22o_1, column clear)                6.071
  _096752_/X (or4_4)                               7.047
  _098753_/X (or4_4)                               8.317
  u_hazard_table.ready[11]$_DFF_PP0_/D             9.711   slack -0.297

The figures before and after the change of entry count are listed below.

==================  ==========  ==========
figure              128         129
==================  ==========  ==========
cells (scan)        84,373      84,766
WNS at ss (ns)      -0.222      -0.297
TNS at ss (ns)      -0.918      -2.223
hold at ff (ns)     +0.042      +0.041
GR overflow         862         1,063
capture reach (um)  47.1        50.8
==================  ==========  ==========

3. Misses
=========

The floorplan check fails one item: the capture register of bit 0 of
``u_sram_d1`` ends 50.8 um from its ``dout1`` pin, against the check's 50 um.
The registers are set down beside their pins before global placement and then
legalized, and the spread of the 32 registers of one macro along the channel
is wider than the pin spread, so the end bits drift. An attempt to keep them
fixed through detailed placement failed the legalizer's row check (192
registers mis-oriented after mirroring) and was dropped. The miss stays
listed until the capture placement is reworked. Timing is inside the 0.5 ns
allowed at placement. No clock tree, routing or parasitic extraction was run.

.. image:: placement_129.png

.. image:: placement_129_density.png
