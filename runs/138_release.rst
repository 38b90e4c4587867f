.. ============================================================================
.. 138_release.rst : release 2.1 in fresh clones (runs 138 to 142)
.. ============================================================================

==============================
Runs 138 to 142: Release 2.1
==============================

1. Release (runs 138 to 141)
============================

Runs 138 to 141 ran in fresh clones of the release commit 2532875, each
with an empty build folder, beside the locked files, so that the lock check
ran. Run 138 was ``make signoff SIGNOFF_FLAGS=--release``. The 1.25 GHz
grade and both derivatives were built beside it (``make GRADE=... gds views
placed-def``), and ``make GRADE=xei_1250 signoff``, ``make GRADE=xei_square
signoff`` and ``make GRADE=xei_w128 signoff``, each with
``SIGNOFF_FLAGS=--release``, ran after it, one whole sign-off at a time.
Every level rebuilt its layout equal to the development runs 130 to 133 by
MD5, and every view written equals the one committed in ``handoff/``.

======================  ==========
Layout                  MD5
======================  ==========
``xei``                 7fe1ea34
``xei_1250``            1652db71
``xei_square``          ebc9345d
``xei_w128``            480e97de
======================  ==========

.. code-block:: text

   run 138  SIGNOFF FAIL xei (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
            error utilization_sparse: the command fails without the fault [open, signoff/pending]
            EXIT 2: every own check passed but check-utilization
            FAIL  final utilization, spares counted, 57.19% (at most 57%)
   run 139  SIGNOFF PASS xei_1250: 31 passed; not applicable: frozen, antenna, levels
            EXIT 0 (every own check passed)
   run 140  SIGNOFF PASS xei_square: 31 passed; not applicable: frozen, antenna, levels
            EXIT 0 (every own check passed)
   run 141  SIGNOFF PASS xei_w128: 31 passed; not applicable: frozen, antenna, levels
            EXIT 0 (every own check passed)

Run 138 took 24 minutes with its build, and runs 139, 140 and 141 took 17,
18 and 18 minutes after their builds. With the release bars nothing may be
open, so ``xei`` fails on the one entry that ``signoff/pending`` lists for
it. The planted fault of the divider,
stale in run 134, was caught in every level.

The figures of the four layouts equal those of runs 134 to 137 and the
README.

2. CI (run 142)
===============

``.ci/run`` ran twice in fresh clones of 2532875 with ``CI=true`` and an
empty home. It calls ``make ci``, which now runs the testbench of the
wide-word derivative (``signoff run signoff/xei_w128.toml --only
lock,design,bench``) beside that of the 1.25 GHz grade, and no longer the
testbenches of engineering change 3, whose sources no level builds.

.. code-block:: text

   xei        lock, design, bench, mutants (221 s), coverage   PASS
   xei_1250   lock, design, bench                              PASS
   xei_w128   lock, design, bench                              PASS
   xei_square lock, design                                     PASS
   xcheck, check-liberty-arcs                                  PASS
   ci-flow of each level, equivalence of the placed netlist     EQUIVALENT (exit 0), four times
   early sign-off and chains of the tree stage, each level     PASS

The first run, beside the builds and the first sign-off of the release
runs, passed in 25.3 minutes (1,518 s), over the aim of 20 minutes. The
second ran alone and passed in 15.6 minutes (936 s), which is run 142.
