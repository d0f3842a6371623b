.. ===========================================================================
.. final_revision.rst  RTL checks of the final revision (RAID-6 Q)
.. ===========================================================================

==========================================
RTL checks of the final revision
==========================================

1. Run
======

Run q-check is ``make q-check`` on commit ``ceda1b2``: the final revision's
RTL and testbench patches applied to copies in ``build/q``, and the sign-off
command's lock, design, bench, coverage and mutant checks of
``signoff/stromac_q.toml``. Before it, ``make q-sim`` ran the same twelve
bench runs in the simulator, and each ended ``BENCH PASS``.

2. Result
=========

The command's lines are given below.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        16 of 16 items passed, 193 s
          note: the runs took 66 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 494 s
  PASS  mutants      2 of 2 items passed, 1163 s
  figures: bench_update_interval_cycles=512 bench_raid6_update_interval_cycles=768 bench_mixed_update_interval_cycles=640
  SIGNOFF PARTIAL stromac_q (not signed off): 5 passed

The figures against the final revision's goals are listed below.

======================================  ======  ========
figure                                  goal    measured
======================================  ======  ========
RAID-5 update interval (cycles)         512     512
RAID-6 update interval, sustained       768     768
mixed RAID-5 and RAID-6, whole pairs    640     640
lines and branches covered              90%     100%, 100%
mutants caught, all / control           26/30,  28/30,
                                        14/20   18/20
======================================  ======  ========

3. Open
=======

The mutant draw left four survivors. Three are the base's (lookup reject
bit 0, the host queue's next head, the parity SRAM's write enable without
reset), read in the design review, section 3. One is new:
``'drd_sector_kind == 2'd0'`` held at 1 in the logic of
``u_buffer_manager.old_count`` (``buffer_manager.sv`` line 271 of the
patched RTL), which no bench run catches yet and which needs a better test.
The bench runs take 66 s together, over the command's 40 s guide, which
slows the netlist simulations and mutants. The final revision's layout,
netlist simulations, equivalence and whole sign-off run have not been run.
