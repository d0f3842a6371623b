.. ===========================================================================
.. table_tree.rst  Descriptor entries in the read tree's order
.. ===========================================================================

=========================================
Descriptor entries in the read tree order
=========================================

1. Runs
=======

Both runs start from the floorplan of commit ``ae838e7`` with the narrowed
repair on the global routes (``GRT_REPAIR_FAILING`` = 1), as run
grt-failing did, and change only the order of the descriptor section of
the hazard table (``TABLE_ORDER`` = tree, ``flow/table.tcl``). Run
table-tree-first placed the entries in the tree's leaf order alone, and
run table-tree also keeps each group of the tree on one tier. Both were
built at 8 threads. Run table-tree was taken to the final layout. No
sign-off check was run on either, because the base's whole sign-off run
took the machine at the time.

2. Cause
========

In run grt-failing every one of the 15 edges left over capacity lay in the
gcell columns at x 234 to 255 um, the middle of the descriptor section
(x 160 to 329.5 um, 17 tiers of 8 entry columns). The nets on them were
mostly single-fanout buffers and inverters that carried a descriptor bit
across the section to a read multiplexer cell:

::

  u_hazard_table.gen_entry[39].descriptor[3]  sdfxtp_1  (317.2, 888.1)
    -> rebuffer8046  buf_2  (291.2, 901.7)
    -> _057228_  a22oi_1  (182.2, 907.1)  B2
  u_hazard_table.gen_entry[40].descriptor[3]  sdfxtp_1  (170.9, 923.4)
    -> _057228_  a22oi_1  A2

Synthesis builds the descriptor read multiplexer as a tree over the
entries in an order of its own. Its AND-OR pairs join entries 2k+1 and
2k+2 (and 0 with 127), its groups of eight start at entry 3 (3 to 10, 11
to 18 and on to 115 to 122), and entries 123 to 128, 0, 1 and 2 form the
last group. The table placed the entries by number, eight to a tier
(0 to 7, 8 to 15 and so on), so every group of eight spanned two tiers,
and in each tier and bit one pair joined the tier's last column with the
first column of the next, 150 um apart. At placement 218 of the 873
descriptor pairs had their registers 125 to 175 um apart, and their cells
and repeaters crowded the section's middle.

3. Fix
======

With ``TABLE_ORDER`` = tree the table script walks the read tree of one
descriptor bit that every entry keeps, from the nearest cell that sees all
129 leaves, and gives the entries their sites in the order of its leaves.
A group that fits in a tier but would straddle two starts on the next
tier, as long as the section's spare sites last (129 entries on 132 of
its 136 sites). The order is taken from the netlist, so it follows
synthesis if the tree changes.

Run table-tree-first used the leaf order without that alignment. The last
group has nine leaves, so every later group of eight was shifted by one
site, and 155 pairs were still 125 to 150 um apart. Its first repair round
on the routed database then stopped in the clock trim, whose timer query
was given no pin: an antenna repair had left a clock inverter (``antload151``, clkinv_1) on a
clk net with no load, and the trim took it as a probe for its calibration.
The trim now skips tree cells that drive no sink, which leaves the
calibration of every layout that it served before unchanged.

4. Results
==========

The counts of gcell edges over the derated capacity at each step of the
global-route stage are listed below, with the estimate of setup slack when
the repair on the global routes starts.

===============================  ============  =================  =================
figure                           grt-failing   table-tree-first   table-tree
===============================  ============  =================  =================
pairs over 100 um apart          218           162                0
mean distance of a pair (um)     49.8          42.6               21.1
edges, first route               8             22                 25
edges, after the repairs         20            14                 9
edges, after antenna repair      20            13                 8
edges, at the end                15            8                  4
setup estimate at the repair     -1.207 ns,    -2.848 ns,         -0.778 ns,
                                 117 ends      213 ends           35 ends
cells resized by that repair     128           16,860             7,124
hold buffers in the layout       276           stopped            498
placed cells                     115,690       stopped            124,283
standard-cell area (um2)         1,566,825     stopped            1,615,010
router violations                0             0                  0
===============================  ============  =================  =================

In run table-tree the first route has more edges over, 20 of them in the
gcell column at x 248 to 255 um. That column now carries the descriptor
write data, which runs along each bit row to the entries by design, the
outputs of the pairs in the tier's east half on their way to the group's
NAND4 west of the middle, and clock nets. The repairs and the padding tries
bring it to 4 edges, each one track over, all in that column. The repair
rounds on the routed database ended at +0.077 ns of setup and +0.040 ns of
hold by their own estimate (last extracted round -0.039 ns setup before its
repair), and the flow's final report read +0.23 ns of setup.

The floorplan check passed on the layout of run table-tree (52 passed, 0
failed): the table-order item found 95.6% of neighbouring entries in order
along their bit rows (99.5% in entry order), and the routed band fill was
79.4% against the 87% limit (77.9% in run closure-trim).

The run has 8,593 more cells and 48,185 um2 more area than run
grt-failing, mostly from the repair on the global routes, which resized
7,124 cells where run grt-failing resized 128. The placement differs
everywhere, so that share is not due to the order alone.

5. What remains open
====================

The row stays open with 4 edges. No whole sign-off run was made on the
layout of run table-tree, so ``TABLE_ORDER`` stays entry, and the base
still builds the signed-off layout. Rebuilt from the floorplan with the
scripts of commit ``3b4afc0`` and the default settings, the placed DEF and
the tree database were byte-equal to those of commit ``ae838e7``, and so
was the routed DEF (MD5 ``a7c1b82d46868dc7b5f8fc5c725c0967``, the layout of
runs closure-trim and make-signoff).
