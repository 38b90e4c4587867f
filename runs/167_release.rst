.. ============================================================================
.. 167_release.rst : release 2.2 in fresh clones (runs 167 to 171)
.. ============================================================================

==============================
Runs 167 to 171: Release 2.2
==============================

1. Release (runs 167 to 170)
============================

Runs 167 to 170 ran in fresh clones of the release commit 8b2a8aa, each
with an empty build folder, beside the locked files, so that the lock check
ran. Run 167 was ``make signoff SIGNOFF_FLAGS=--release``. The 1.25 GHz
grade and both derivatives were built beside it (``make GRADE=... gds views
placed-def``), and ``make GRADE=xei_1250 signoff``, ``make GRADE=xei_square
signoff`` and ``make GRADE=xei_w128 signoff``, each with
``SIGNOFF_FLAGS=--release``, ran after it, one whole sign-off at a time.
Every level rebuilt its layout equal to the development runs 156 to 159 by
MD5, and every view written equals the one committed in ``handoff/``.

======================  ==========
Layout                  MD5
======================  ==========
``xei``                 d1072630
``xei_1250``            079f6914
``xei_square``          6329eddb
``xei_w128``            e735782f
======================  ==========

.. code-block:: text

   run 167  SIGNOFF FAIL xei (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
            error utilization_sparse: the command fails without the fault [open, signoff/pending]
            EXIT 2: every own check passed but check-utilization
            FAIL  final utilization, spares counted, 57.47% (at most 57%)
   run 168  SIGNOFF PASS xei_1250: 31 passed; not applicable: frozen, antenna, levels
            EXIT 0 (every own check passed)
   run 169  SIGNOFF FAIL xei_square (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
            error square_final_utilization_bound, square_start_utilization_bound: the command
            fails without the fault [open, signoff/pending]
            EXIT 2: every own check passed but check-utilization
            FAIL  final utilization, spares counted, 57.29% (at most 57%)
   run 170  SIGNOFF PASS xei_w128: 31 passed; not applicable: frozen, antenna, levels
            EXIT 0 (every own check passed)

Run 167 took 16 minutes with its build, and runs 168, 169 and 170 took 14,
13 and 12 minutes after their builds. With the release bars nothing may be
open, so ``xei`` and the square derivative fail on the entries that
``signoff/pending`` lists for them, each with its final utilization open.
Every planted fault of change 5 was caught in every level.

The figures of the four layouts equal those of runs 163 to 166 and the
README.

2. CI (run 171)
===============

``.ci/run`` ran in a fresh clone of 8b2a8aa with ``CI=true`` and an empty
home, beside runs 167 and 168. It calls ``make ci``, which
now also runs the testbench of split releases.

.. code-block:: text

   xei        lock, design, bench, mutants, coverage          PARTIAL, 5 passed
   xei_1250   lock, design, bench                             PARTIAL, 3 passed
   xei_w128   lock, design, bench                             PARTIAL, 3 passed
   xei_square lock, design                                    PARTIAL, 2 passed
   xcheck, reset_split, check-liberty-arcs                    PASS
   ci-flow of each level, equivalence of the placed netlist   EQUIVALENT (exit 0), four times
   early sign-off of each level                               PARTIAL, 5 passed each

It passed in 18.6 minutes (1,117 s) beside the release runs, under the aim
of about 20 minutes. It was not run alone.
