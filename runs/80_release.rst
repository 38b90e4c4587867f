.. ============================================================================
.. 80_release.rst : release 1.6 in fresh clones (runs 80 to 83)
.. ============================================================================

=================================
Runs 80 to 83: Release 1.6
=================================

1. First release candidate (run 80)
===================================

Run 80 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 1f627f3, with an empty build folder and an empty home, beside the
locked files, so that the lock check ran. It rebuilt the 1.0625 GHz grade
from the RTL, and the base's sign-off failed one check:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/flow/xei.power.toml
   SIGNOFF FAIL xei (not signed off): 30 passed; failed: rebuilt

The make variable that names the built feed points was set below the rule
of ``make signoff``, which therefore had an empty prerequisite. The
development checkout had the file from a manual ``make power-sources``, so
no run there showed it. Commit cb4eee6 sets the variable above the rule. The
run was stopped in the base's own checks. Beside it, ``make GRADE=xei_1250
gds views placed-def eco`` in a second fresh clone of 1f627f3 rebuilt the
1.25 GHz grade in 10.8 minutes, with its base and ECO 1 equal to release
1.5's DEFs byte for byte and its ECO 2 equal to run 71's.

2. Release (runs 81 to 83)
==========================

Runs 81 and 82 ran in fresh clones of the release commit cb4eee6, each with
an empty build folder and an empty home, beside the locked files. Run 81 was
``make signoff SIGNOFF_FLAGS=--release``. Run 82 built the 1.25 GHz grade
with ``make GRADE=xei_1250 gds views placed-def eco`` beside run 81, and ran
``make GRADE=xei_1250 signoff SIGNOFF_FLAGS=--release`` once run 81 was done,
so that one whole sign-off ran at a time. Each rebuilt the frozen base of its
grade and ECO 1 equal to release 1.5's DEFs byte for byte, and ECO 2 equal
to run 71's, and each wrote its eighteen views equal to those committed in
``handoff/``.

.. code-block:: text

   run 81  SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
           SIGNOFF PASS xei_eco1: 32 passed; not applicable: antenna, levels
           SIGNOFF PASS xei_eco2: 32 passed; not applicable: antenna, levels
           EXIT 0 (every own check of the three levels passed)
   run 82  SIGNOFF PASS xei_1250: 31 passed; not applicable: frozen, antenna, levels
           SIGNOFF PASS xei_1250_eco1: 31 passed; not applicable: antenna, levels, faults
           SIGNOFF PASS xei_1250_eco2: 31 passed; not applicable: antenna, levels, faults
           EXIT 0 (every own check of the three levels passed)

The figures of the six configurations are listed below. Run 82's 45.7
minutes are its flow (10.8) and its three sign-offs with their own checks
(34.9). The ECO 2 figures equal those of runs 71 to 79 and the README, and
the ECO 1 figures those of release 1.5 but for the IR drop, which the feed
points correct (run 68).

==============================  ============  ============  ============  ============  ============  ============
Figure                          xei           xei ECO 1     xei ECO 2     1250          1250 ECO 1    1250 ECO 2
==============================  ============  ============  ============  ============  ============  ============
Minutes of the run              55.7, all                                 45.7, all
Setup slack, SS                 +24.4 ps      +24.5 ps      +24.5 ps      +19.5 ps      +19.3 ps      +19.3 ps
Hold slack, FF                  +5.4 ps       +5.4 ps       +5.4 ps       +6.2 ps       +6.2 ps       +6.2 ps
Power, TT                       43.34 mW      43.35 mW      43.35 mW      51.40 mW      51.40 mW      51.40 mW
Static IR drop, worst rail      0.86%         0.86%         0.86%         1.02%         1.02%         1.02%
Cell area, um2                  6,648.5       6,652.1       6,657.4       6,924.5       6,927.4       6,932.8
Mutants, all and control        96.7, 90.0%   96.7, 90.0%   93.3, 90.0%   96.7, 90.0%   96.7, 90.0%   93.3, 90.0%
Cells added / removed                         46 / 7        50 / 6                      39 / 7        49 / 8
Cells moved                                   0             0                           0             0
Nets routed again                             157           182                         138           217
==============================  ============  ============  ============  ============  ============  ============

Run 83 was ``.ci/run`` in a third fresh clone of cb4eee6 with ``CI=true``,
an empty home and no input, beside runs 81 and 82 and the IR position runs
78 and 79, at a load average of up to 32 on 15 cores. It passed in 17.3
minutes (exit 0), with the design and testbench checks of ECO 2 in both
grades in place of ECO 1's.
