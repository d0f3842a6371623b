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

4. Decision
===========

The array is kept in the flow behind ``TABLE_ARRAY`` (default 0) and the
table is placed freely. The floorplan's assumption that an array relieves
congestion over the table does not hold for this netlist.
