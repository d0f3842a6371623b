.. ===========================================================================
.. stream_cut.rst  Layouts of the ports' cut-sector mend
.. ===========================================================================

==============================================
Layouts of the ports' cut-sector mend
==============================================

1. Change
=========

The host and drive read ports now end a sector at a beat of another TID or
TUSER and keep that beat as a first beat, and a discard also ends at a beat
that the first expected sector matches (commit ``a692e77``). The change is a
few gates in each port, but it moves synthesis and placement, so both
revisions were laid out again with the flow at 8 threads, each in a copy of
the working tree with its own build folder, and judged by the clock report
(``make report-route``) and ``signoff run --only slack,electrical,clocks``.

2. Runs
=======

Run stream-cut-first was made on an earlier state of the change, whose
discard ended at a beat that any expected sector matched, with the flow of
commit ``2d3559e``. Its layouts showed two faults of the flow that the
earlier layouts had passed by chance:

- The base's electrical check failed on its port-buffer item
  (``scan_out[2]`` met logic with no buffer between). Port buffering runs at
  global placement, before the scan chains exist, so a scan port had a
  buffer only where a later repair had put one. Commit ``36290bb`` gives
  every scan port a buffer at the stitch.
- The final revision's ``ring_clk`` port registers arrived at 3.683 ns,
  below their 3.7 ns window. Its clk limit of 3.80 ns had also stopped the
  ``ring_clk`` root chain one cell short. ``ring_clk`` now has a limit of its
  own, 3.93 ns in both revisions (commit ``b43a972``).

Run stream-cut-second took the committed change and both mends. Its base
stopped in the first repair round (``ODB-0368``): the clock pass on the
routed layout had given the root delay a ``clkbuf_1``, whose output read
over 0.45 ns, and the round tried to size that dont_touch cell. The pass
now skips a master whose output reads over 0.45 ns, and the rounds leave a
dont_touch driver at its size (commit ``b43a972``); the base then built
clean. Its final revision's tree came out far later than before, as the
table shows: the tree builder kept it to the ``buf`` family (CTS-0934), and
with every family named it still reached the ``u_dwr_port`` gates through
nine levels of the top tree instead of six, and the gated leaves through
four more. A wider skew bound (0.6 ns) gave the same tree, since the bound
did not bind, and a longer distance between buffers (400 um) a deeper one.
Leaf clusters of 40 sinks within 200 um in place of 30 within 150 um gave a
tree like the base's (run stream-cut-cluster, commits ``90a6b73`` and
``85074e2``).

The table below gives the tree builder's latencies by estimates and the
routed clock report.

===================  ========  ==================================  ====================  ==============================
run                  revision  tree settings                       tree (levels, ns)     clk port registers / latest
===================  ========  ==================================  ====================  ==============================
stream-cut-first     base      as before                           11-15, 3.04-3.36      3.793 / 3.978 ns
stream-cut-first     final     as before                           10-14, 3.20-3.48      3.768 / 3.917 ns; ring_clk
                                                                                         3.683 ns (miss)
stream-cut-second    base      as before                           11-15, 2.94-3.24      3.767 / 3.972 ns
stream-cut-second    final     as before                           14-17, 4.35-4.72      4.950 / 5.145 ns (clock pass)
stream-cut-second    final     every family                        12-18, 3.70-3.91      3.947 / 4.189 ns (clock pass)
stream-cut-skew      final     every family, skew bound 0.6 ns     12-18, 3.70-3.91      not routed
stream-cut-skew      final     every family, 400 um between cells  19-23, 4.09-4.43      not routed
stream-cut-cluster   final     every family, clusters 40 / 200 um  11-15, 3.16-3.38      3.729 / 3.885 ns
===================  ========  ==================================  ====================  ==============================

In stream-cut-second the base's repair rounds ended at +0.087 ns of setup
and +0.101 ns of hold by their own figures, and the sign-off command's
slack and electrical checks passed on it. In stream-cut-cluster the final
revision's rounds ended at +0.053 and +0.079 ns.
