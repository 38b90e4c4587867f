.. ============================================================================
.. 62_release.rst : release 1.5 in fresh clones (runs 62 to 66)
.. ============================================================================

=================================
Runs 62 to 66: Release 1.5
=================================

1. First release candidate (runs 62 to 64)
==========================================

Run 62 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 3191760 with an empty build folder and an empty home, beside
the locked files, so that the lock check ran. It rebuilt the 1.0625 GHz grade
from the RTL, and ``signoff/xei.toml`` passed with the release bars. Its ECO
then failed sign-off, because ``make eco`` had patched only the RTL, and the
ECO's design file names the patched testbench too.

.. code-block:: text

   SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF FAIL xei_eco1 (not signed off): 22 passed; failed: design, bench,
     coverage, mutants, gatesim, power, ir, goals, faults, record
     design: the design's bench: there is no file build/eco1/tb/xei_tb_pkg.sv

Every check that needs no testbench passed on the ECO's layout, and so did
the project's own checks but the SRAM power, whose workload run is the
testbench's. Commit a39df3f makes ``make eco`` patch the testbench as well.

Run 63 built the 1.25 GHz grade and its ECO in a second fresh clone of
3191760 (``make GRADE=xei_1250 gds views placed-def eco``, 7.3 minutes). Its
frozen layout equals release 1.4's DEF byte for byte, and its ECO's DEF and
six views equal those of run 60 and ``handoff/``. Its sign-off was not run.

Run 64 was ``.ci/run`` in a third fresh clone of 3191760 with ``CI=true``,
no home and no input, beside run 62. It passed in 18.3 minutes (exit 0),
with the design and testbench checks of both ECO configurations.

2. Release (runs 65 and 66)
===========================

Runs 65 and 66 ran in fresh clones of the release commit a39df3f, each with
an empty build folder and an empty home, beside the locked files. Run 65 was
``make signoff SIGNOFF_FLAGS=--release``. Run 66 built the 1.25 GHz grade
with ``make GRADE=xei_1250 gds views placed-def eco`` (7.2 minutes) beside run
65, and then ran ``make GRADE=xei_1250 signoff SIGNOFF_FLAGS=--release``
once run 65's sign-offs were done, so that one whole sign-off ran at a time.
Each rebuilt the frozen layout of its grade, equal to release 1.4's DEF byte
for byte, and the ECO on it, equal to the DEF of runs 59 and 60, and each
wrote twelve views equal to those committed in ``handoff/``.

.. code-block:: text

   run 65: SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
           SIGNOFF FAIL xei_eco1 (not signed off): 31 passed; failed: faults
             faults: the project could not be copied: [Errno 28] No space left on device
   run 65, again: SIGNOFF PASS xei_eco1: 32 passed; not applicable: antenna, levels
   run 66: SIGNOFF PASS xei_1250: 31 passed; not applicable: frozen, antenna, levels
           SIGNOFF PASS xei_1250_eco1: 31 passed; not applicable: antenna, levels, faults

In run 65 every check of the ECO passed but ``faults``, whose fifteen copies
of the project, made side by side, filled the disk while the clones of runs
62, 63 and 64 were still on it. Those were removed, and the sign-off of the
ECO was run again in the same clone (``make ECO=eco1 signoff
SIGNOFF_FLAGS=--release``), on the same build. It passed, the fifteen
planted faults caught, and every own check of the ECO's layout passed (exit
0).

The figures of the four configurations are listed below. Run 66's 44.3
minutes are its flow (7.2) and its two sign-offs with their own checks
(37.1). They equal those of
runs 59 and 60 and of release 1.4's sign-off, and the project's own checks
passed in each run.

============================  ============  ============  ============  =============
Figure                        xei           xei ECO 1     xei_1250      xei_1250 ECO 1
============================  ============  ============  ============  =============
Minutes of the run            48.5, both                  44.3, both
Setup slack, SS               +24.4 ps      +24.5 ps      +19.5 ps      +19.3 ps
Hold slack, FF                +5.4 ps       +5.4 ps       +6.2 ps       +6.2 ps
Power, TT                     43.34 mW      43.35 mW      51.40 mW      51.40 mW
Static IR drop, worst rail    0.86%         0.73%         1.02%         0.87%
Cell area                     6,648.5 um2   6,652.1 um2   6,924.5 um2   6,927.4 um2
Cells added / removed                       46 / 7                      39 / 7
Cells resized / moved                       1 / 0                       0 / 0
Nets routed again                           157                         138
============================  ============  ============  ============  =============

Release 1.4's layouts give the same IR drop in this sign-off version as when
they were released (0.86% and 1.02%), so the fall with the ECO is the
layout's, not the command's. Its cause was not traced.

Correction (release 1.6, run 68): that conclusion is wrong. The sign-off
configurations of the ECO had no feed points, so the ECO's IR figures of
these runs (0.73% and 0.87%) were read with the supplies fed over the block
pins, and the base's with the bump array. With the bump array the ECO drops
0.86% and 1.02%, as release 1.4 does (Design Review Record, R43).
