.. ===========================================================================
.. verdict_credit.rst  Bench checks of the verdict credits
.. ===========================================================================

===================================
Bench checks of the verdict credits
===================================

1. Fault
========

A completion arbiter whose ``verdict_sent`` compares three kind bits
(``cpl_data[31:29] == KIND_VERDICT`` in place of ``cpl_data[31:30]``)
passed every bench run of both revisions on commit ``e775e78``. Bit 29 is
the top bit of the entry index, so with 129 entries the verdict of a
command that takes entry 128 returns no verdict credit to the command
intake. From then on the block takes only three commands while the
completion port is held, and ``cmd_ready`` falls in a burst of commands
where the interface specification (section 3.3) keeps it high. Each later
use of entry 128 loses one more credit, and after four the block takes no
command again.

No bench run looked at ``cmd_ready`` cycle by cycle. The one check of the
four verdict places in test full ran before the table had ever been full,
and test murphi, which also fills the table, never leaves exactly one
verdict credit afterwards. The RTL is correct and was not changed.

2. Tests
========

The bench now holds ``cmd_ready`` to section 3.3 at every ``clk`` edge of
every run (commit ``c0788f4``, command driver). The verdict credits are
four less the commands accepted plus the verdicts sent since the end of
the core reset. The entry credits are the table size less the held
entries less a command accepted in the cycle, where a release counts one
edge after its last drive write beat (section 5.5). ``cmd_ready`` must be
high in the next cycle exactly when both are at least one, and low in the
core reset and in the first cycle after it. Until CONFIG is read the table
is taken at 64 entries, and only a missing rise is judged. Test full takes
the four verdict places again once the first fill has drained, after it
has seen a command of the fill take entry 128, and every such check wants
``cmd_ready`` low once four verdicts wait.

``make sim-verdict-broken`` builds the faulty arbiter as a copy, runs test
full on it, and passes only if the bench fails with one of the new
messages first (commit ``0f399be``). CI and ``make signoff`` run it for
both revisions. The bench runs in the simulator gave the results below.

====================================  ==================  ==================
bench and RTL                         base                final revision
====================================  ==================  ==================
bench of ``e775e78``, RTL             12 of 12 pass       12 of 12 pass
bench of ``e775e78``, fault           12 of 12 pass       12 of 12 pass
bench of ``c0788f4``, RTL             12 of 12 pass       12 of 12 pass
bench of ``c0788f4``, fault           full fails          full fails
====================================  ==================  ==================

The first message on the fault is the same in both revisions:

::

  ERROR  cycle 106869: cmd_ready is 0 against the intake credits, expected 1 after a cycle that left 1 verdict and 126 entry credits
  sim-verdict-broken: PASS, a verdict without its credit was caught

The directed check gives ``3 commands accepted while the completion port
was held after a full table, expected 4`` at cycle 106,944, which the
bench's limit of 25 errors hides unless it is raised. On the RTL, test full
now runs 178,890 cycles (174,638 before), and the cycle check counts
178,742 checked cycles, 429 of them without a verdict credit and 101,238
without an entry credit.

3. CI and sign-off
==================

CI on commit ``0f399be`` (fresh clone, empty home folder) passed: ``ci: 25
passed, 0 failed`` in 41.9 minutes, with the routed DEFs of both revisions
byte-equal to those of run make-signoff-discard (base
``f9ecdb6058a09c108f045b7dee629df2``, final revision
``2cdd72449f03650bbe00c252d739522a``). Its steps took longer than on
commit ``b243e08`` on the same scripts (base flow 887 s against 557 s,
the final revision's RTL checks 2,258 s against 1,485 s). The layouts are
the same, so the pictures of run make-signoff-discard stand for them.

.. image:: make_signoff_discard.png
   :width: 800

Run make-signoff-credit is ``make signoff`` in that clone, 153 minutes. It
ended with ``signoff: 23 passed, 0 failed``:

::

  SIGNOFF PASS stromac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  bench        16 of 16 items passed, 113 s
  PASS  gatesim      24 of 24 items passed, 789 s
  SIGNOFF PASS stromac_q: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  bench        16 of 16 items passed, 176 s
          note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      24 of 24 items passed, 1176 s
  sim-verdict-broken: PASS, a verdict without its credit was caught   (both revisions)

The sign-off command's bench and its runs on the synthesized and the
routed netlists pass with the new checks in both revisions. Every figure
of the layouts is that of run make-signoff-discard (setup +0.308 and
+0.378 ns, hold +0.070 and +0.092 ns, IR drop 0.097% and 0.070%, latest
``clk`` sink 3.961 and 3.931 ns), and so are the mutant survivors (8, 95,
96, 97 in the base, 8, 27, 94, 99, 100 in the final revision) and the
coverage of 100% of lines and branches. The figures that changed are
given below.

==================================  ==============  ==============  ==============  ==============
figure                              base before     base            final before    final
==================================  ==============  ==============  ==============  ==============
bench simulation time (s)           18.3            27.1            25.3            46.0
sign-off run (min)                  42              66              47              74
CI dry run (min)                    24.8            41.9            24.8            41.9
==================================  ==============  ==============  ==============  ==============

The final revision's bench runs took 46.0 s, over the sign-off command's
guide of 40 s. The bench's share in it was not measured apart from the
machine's. In run bench-time-compare, the sign-off command's bench check
alone on this machine, one after the other, the runs of the bench before
the change took 47.8 s (final revision) and 25.9 s (base), and those of
the new bench 40.3 s and 23.1 s.
Every step of CI and sign-off took longer on this machine than in run
make-signoff-discard, on byte-equal layouts.

4. Weaknesses and what was not checked
======================================

Six tests (hazards, ordering, errors, resets, commands and vectors) never
read CONFIG, so the bench takes the table at its default of 128 entries
there, while 129 are built. The cycle check then judges only a missing
rise of ``cmd_ready`` for lack of entries, and the bench's check of the
entry index range would fail a run that reached entry 128, which none
does. The entry half of the cycle check rests on the release edge of
section 5.5, since section 3.3 does not tie a release to an edge. Only the
fault above was run against the new checks. The final revision's bench
time is over the 40 s guide in this run (section 3). No release run was
made, and the unit proofs of the older mutant survivors were not repeated.
