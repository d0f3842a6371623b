.. ===========================================================================
.. table_array.rst  Hazard table placed as an array
.. ===========================================================================

===================================
Hazard table as a placed array
===================================

1. Method
=========

The flat netlist names only the table's registers. Each entry's group was
seeded with its registers (wait row, keys, descriptor), and a gate joined an
entry when all its readers, or all its drivers, belonged to it, with nets of
more than 24 pins counted as broadcast. This put 59,258 cells (0.98 mm2,
three quarters of the design) into 128 groups, and the comparator trees and
matrix bit logic followed their entries. The entries were laid out column by
column over the west and centre of the middle band, sized for 70% density.

2. Fences
=========

With each entry's group in an exclusive region, placement kept the table
ordered, but the repair buffers that the broadcast nets need may not enter
the fences. Repair inserted 36,443 buffers, the placed cell area rose from
1.48 to 2.01 mm2, detailed placement moved cells 320 um on average, and
slews of up to 16 ns remained (``RSZ-9430 The slew limit, less the margin,
is still not met at 3863 driver(s)``). Worst setup slack was -48.8 ns.

3. Seeded array
===============

The entries' cells were then set down over their boxes after the flow's
global placement and placed again incrementally, with no fence. The order
held loosely (an entry's cells spread over about 250 um), but global routing
overflowed in every shape tried, as the table below shows.

============  ==========  =========  =========  =============  ==============
array         WNS (ns)    TNS (ns)   hold (ns)  overflow       die above 100%
============  ==========  =========  =========  =============  ==============
6 by 22       -0.832      -2.833     -0.002     200,176        32%
16 by 8       -1.298      -3.534     -0.002     156,906        not recorded
32 by 4       -0.317      -0.584     -0.003     223,955        not recorded
none          -0.092      -0.143     0.041      3,093          13.4%
============  ==========  =========  =========  =============  ==============

An entry array sends all 72 key bits and all 128 column clears over the
whole table, while free placement interleaves entries and shortens them.

4. First decision
=================

The seeded array was kept in the flow behind ``TABLE_ARRAY`` and left off,
and the table was placed freely. Sections 5 and 6 replace that decision.

5. Arrays in bit order
======================

A seeded entry box keeps an entry together but scatters its bits, so every
key bit and every matrix column still reaches every box. The array was
therefore rebuilt around the broadcasts. Only the entry registers are placed,
by name. Entries are columns and register bits are rows, so a looked-up key
bit, a descriptor read or matrix column j (the release and new hazard of
entry j) runs along one row, while an entry's key compare and its ready
reduction stay in its column. The registers are fixed on their sites through
global placement and freed before resizing and legalization. The
comparators, the matrix logic and the repair buffers are placed freely around
them, and no fence is used.

5.1 One array
-------------

The first try (place-table-columns) put all 215 register bits of an entry in
one column, 20.1 um apart, from 160 to 2,756 um. Overflow fell from 150,000
and more to 6,353 tracks, but 6,296 of them were horizontal, on met3 and met1,
and most lay between 1,200 and 2,100 um:

::

  met1   562681   290016   51.54%   3 / 0 / 1532
  met3   403227   266972   66.21%   2 / 0 / 4764

Every one of the 344 broadcast rows ran the whole 2,600 um, the matrix rows
carrying two column lines per bit, and the drive streams to and from the D
and P macros cross the same stretch. Repair drove each column line as a chain
of 14 inverters along its row (2.8 ns), and the release into the ready
reduction missed by 0.875 ns.

5.2 Keys and matrix apart
-------------------------

In place-table-split the dependency matrix was given its own array at the
east, 129 columns 12.07 um apart, so that its column lines span 1,557 um, and
the keys and descriptors an array of two tiers of 65 entries at the west.
Overflow fell to 79 tracks. The worst path became the lookup into the row hit
(-0.782 ns), with 3.9 ns on a key row of 1,040 um.

5.3 Three arrays
----------------

The descriptor bits are not looked up, so in place-table-arrays they were
taken out of the key array into a block of 17 tiers of 8 entries at the west
end. The key array then stacks three tiers of 43 entries, and its rows are 870
um long. The three arrays are listed below.

==============  ====  =====  =======  ==========  ==========
array           bits  tiers  columns  pitch (um)  from (um)
==============  ====  =====  =======  ==========  ==========
descriptors     14    17     8        21.13       160.0
sector and row  72    3      43       20.22       329.1
keys
wait rows       129   1      129      12.07       1,198.4
==============  ====  =====  =======  ==========  ==========

The worst path is now the lookup into the sector hit. The key row takes
2.8 ns and two weak OR gates of the compare 2.7 ns:

::

  u_cmd_intake.lookup_data[50]$_DFFE_PP_/Q        0.828
  rebuffer22949/X (clkbuf_4, end of key row)      3.657
  _058871_/X (or4_1, key compare)                 5.327
  _058904_/X (or4b_1)                             6.695
  u_hazard_table.verdict_sector_hit$_DFF_P_/D     9.912   slack -0.462

The release into the ready reduction follows at -0.417 ns.

5.4 Dropped variants
--------------------

Two variants of the three arrays were worse and were dropped. With the 72
command key registers fixed in the middle of the key array
(place-table-command-centred), the repair chain on a key row grew from 9 to 14
stages, and the lookup missed by 1.012 ns. With the keys at the west end and
the descriptors between keys and matrix (place-table-keys-west), overflow rose
to 1,957 tracks, nearly all horizontal over the descriptor block, which every
net from the key array to the matrix then crossed, and the release path missed
by 1.859 ns. A run of the adopted arrays without routability-driven global
placement gave the same figures to the last digit.

6. Result
=========

The three arrays are adopted and ``TABLE_ARRAY`` is 1. All runs below are at
129 entries, with the capture registers fixed beside their pins (see the
capture reach record), except the first, which is the free placement before
that fix.

===========================  ==================  ========  ========  =========  ========
run                          placement           WNS (ns)  TNS (ns)  hold (ns)  overflow
===========================  ==================  ========  ========  =========  ========
place-129                    free, before        -0.297    -2.223    +0.041     1,063
place-capture-fixed          free                -0.827    -9.009    +0.041     806
place-table-columns          one array           -0.875    -37.339   +0.041     6,353
place-table-split            keys, matrix apart  -0.782    -2.422    +0.041     79
place-table-arrays           three arrays        -0.462    -4.193    +0.041     133
place-table-command-centred  command register    -1.012    -6.598    +0.041     169
                             centred
place-table-keys-west        keys west           -1.859    -87.174   +0.041     1,957
===========================  ==================  ========  ========  =========  ========

With the three arrays, global routing uses 44.4% of met1 and 59.7% of met3
against 54.2% and 65.5% for place-129, and the total wire length
falls from 9.02 to 7.86 m. The placed cells fill the table's bins to 0.79 on
average and 0.92 at most. Repair left 4 slew misses, against 52 for the free
placement with the same capture registers. That free placement missed by
0.827 ns on the release into the ready reduction, 0.53 ns worse than the
free placement before, with only the 384 capture registers changed. The
worst slack of a single placement can therefore move by half a nanosecond
for a small change elsewhere.

.. image:: table_array.png

.. image:: table_array_density.png

7. Open points
==============

Timing is at placement with ideal clocks and a typical-only SRAM view. The
worst paths of the adopted run are set by the repair chains on the broadcast
rows (7 and 9 stages, about 2.8 ns) and by weak OR gates of the reductions.
The placement flow runs no timing repair, and none was run after it. Total
negative slack (-4.193 ns) is worse than for place-129 (-2.223 ns) and better
than for place-capture-fixed (-9.009 ns).

The synthesized tie cells still hold the scan inputs of groups of flops that
the arrays pull apart. In the one-array run their nets had 521,000 um of half
perimeter against 263,000 um in place-129. Scan stitching, clock tree and
routing were not part of these runs.
