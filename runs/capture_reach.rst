.. ===========================================================================
.. capture_reach.rst  SRAM read capture registers held at their pins
.. ===========================================================================

==============================
Capture registers at the pins
==============================

1. Cause
========

The capture register of each ``dout1`` pin is set down in the row at the
pin's height, 5 um outside the SRAM, before global placement. It was freed
after global placement, and legalization then moved the end registers of
each SRAM up to 50 um along the channel, which left the worst 50.8 um from
its pin (``u_sram_d1`` bit 0, at 1,487.84 um against a pin at 1,538.65 um).
Keeping the registers fixed through legalization had failed the row check
for exactly half of them:

::

  [WARNING DPL-0004] Placed in rows check failed (192).
   u_buffer_manager.u_sram_d0.read_capture\[0\]$_DFF_P_

The script set a register's location before its orientation. A mirrored
cell keeps its origin when turned, so every register meant for a row of
orientation ``FS`` (``MX``) ended one row lower, in an ``N`` row, with the
wrong orientation for it. Once freed, the registers were legalized with the
other cells, and the crowding in the channel pushed the end registers of
each SRAM outward.

2. Fix
======

The orientation is now set before the location, and the registers stay
fixed through global placement, resizing and legalization. All 384 then
stand in their own rows, and legalization leaves them where they are.

3. Result
=========

The floorplan check measures the reach from each register's centre to its
pin's centre. The figures before and after are listed below. The run after
is the free placement of the table, so that only the capture registers
differ.

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
farthest register (um)      50.8         10.4
registers within 50 um      383 of 384   384 of 384
WNS at ss (ns)              -0.297       -0.827
TNS at ss (ns)              -2.223       -9.009
hold at ff (ns)             +0.041       +0.041
GR overflow                 1,063        806
==========================  ===========  ===========

::

  pass  capture reach      384 capture registers, farthest 10.4 um from its dout1 pin (u_buffer_manager.u_sram_p1.read_capture[16]$_DFF_P_)

The worse slack after the fix is on the release into the ready reduction,
far from the SRAMs, and moves with the table's free placement (see the table
array record). With the table arrays adopted, the reach is the same
10.4 um. The load on ``dout1`` has not been extracted, since nothing was
routed.
