.. ===========================================================================
.. ci_runs.rst  Dry runs of continuous integration
.. ===========================================================================

=============================
Dry runs of CI
=============================

1. Method
=========

Each dry run clones the repository afresh and runs ``.ci/run`` with an empty
home folder and only the tool paths in the environment, so that nothing of
an earlier build is reused. The table below lists the CI runs that decided
a change of CI or of its settings, with their last line. The first is the
CI run of a landing whose head preceded commit ``446d48e``; the others are
dry runs.

============  ==============================  ==========  ==========================================
commit        result                          time        what followed
============  ==============================  ==========  ==========================================
landing       every step after the final      -           the disk had been filled by build clones
              revision's report failed with               of earlier dry runs (``ODB-0172 ... No
              "No space left on device"                   space left on device``); CI now stops at
                                                          its first step when the build folder has
                                                          less than 25 GB free (``CI_DISK_GB``,
                                                          commit ``446d48e``), seen to fail with
                                                          ``CI_DISK_GB=100000``
``26ff4ff``   ``ci: 22 passed, 0 failed``     40.4 min    both routed DEFs byte-equal to those of
                                                          run make-signoff
``f466b9e``   ``ci: 25 passed, 0 failed``     26.8 min    the final revision's routed checks added
``1f976d2``   failed                          -           with eight jobs for each revision's routed
                                                          timing checks the memory ran short, and
                                                          the router's check of one tile in each
                                                          revision passed its 30-minute limit
``af95212``   ``ci: 25 passed, 0 failed``     22.9 min    four jobs for each revision's routed timing
                                                          checks; memory peak 44.7 GB of 47 GB
``4b73d36``   ``ci: 25 passed, 0 failed``     25.2 min    both routed DEFs byte-equal to those of the
                                                          runs that chose the settings
``0f399be``   ``ci: 25 passed, 0 failed``     41.9 min    ``make sim-verdict-broken`` added to both
                                                          revisions' simulator steps; every step
                                                          slower than on ``b243e08`` on byte-equal
                                                          layouts (base flow 887 s against 557 s)
============  ==============================  ==========  ==========================================
