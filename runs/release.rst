.. ===========================================================================
.. release.rst  Release runs of both revisions
.. ===========================================================================

==================================
Release runs of both revisions
==================================

1. Runs
=======

Release 1.0 is commit ``0df0aec``. The sign-off command's release bars were
run once on each revision, with ``signoff run CONFIGURATION --release``, in
the clone of run closure, where the lock check runs. The verdicts are given
as they came.

============  ==========================  ===========  ============  =======
run           configuration               commit       verdict       time
============  ==========================  ===========  ============  =======
release-base  ``signoff/stromac.toml``    ``f030f4e``  SIGNOFF PASS  93 min
release-q     ``signoff/stromac_q.toml``  ``e6200f1``  SIGNOFF PASS  92 min
============  ==========================  ===========  ============  =======

Run release-base ran on a checkout of commit ``f030f4e``, on the base layout
built for run closure. Between ``f030f4e`` and ``0df0aec`` no file of the
base's RTL, testbench, constraints, flow scripts, sign-off configuration,
limits or pending list changed, so its verdict holds for release 1.0. Run
release-q ran on a checkout of commit ``e6200f1``, on both layouts rebuilt
from it in 27 minutes (``make gds q-gds``). Between ``0df0aec`` and
``e6200f1`` only documents, run records and ``make release`` changed, so its
verdict also holds for release 1.0. Its record check compared the figures
with those of run q-signoff in ``runs/signoff.csv`` and found all 18 within
their bounds, so the rebuilt layout gave the figures of run q-signoff.

2. Base revision
================

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 114 s
  PASS  mutants      2 of 2 items passed, 729 s
  PASS  gatesim      24 of 24 items passed, 1021 s
  PASS  slack        45 of 45 items passed, 1105 s
  PASS  rtl          6 of 6 items passed, 1356 s
  PASS  clocks       16 of 16 items passed, 2054 s
  PASS  lvs          10 of 10 items passed, 3239 s
  PASS  drc          3 of 3 items passed, 5553 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS stromac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those of run closure in
``runs/signoff.csv`` and found all 16 within their bounds. The project's own
clock report still fails on the base's latest ``clk`` sink (4.057 ns, run
closure), which the sign-off command does not judge.

3. Final revision
=================

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        16 of 16 items passed, 218 s
  PASS  mutants      2 of 2 items passed, 989 s
  PASS  slack        45 of 45 items passed, 1111 s
  PASS  gatesim      24 of 24 items passed, 1234 s
  PASS  frozen       6 of 6 items passed, 1276 s
  PASS  rtl          6 of 6 items passed, 1501 s
  PASS  clocks       16 of 16 items passed, 1833 s
  PASS  lvs          10 of 10 items passed, 3616 s
  PASS  drc          3 of 3 items passed, 5518 s
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS stromac_q: 31 passed; not applicable: rebuilt, levels, faults

The goals check held the die area (6,101,203 um2), the RAID-5 update
interval (512 cycles), the sustained RAID-6 interval (768 cycles) and the
mixed interval (640 cycles) to their goals, each met exactly. The mutant draw
left the four survivors of run q-signoff (8, 26, 98 and 99), read in the
design review, section 3. The routed layout is the one pictured for run
q-signoff (``runs/q_signoff.png``).

4. Not run
==========

Metal density rules were not run on either GDS. The ``rebuilt`` and
``levels`` checks have nothing to judge, and no ``[[fault]]`` entry is
listed, so the release bars planted no project fault.
