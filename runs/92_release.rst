.. ============================================================================
.. 92_release.rst : release 1.7 in fresh clones (runs 92 to 94)
.. ============================================================================

=================================
Runs 92 to 94: Release 1.7
=================================

1. Release (runs 92 and 93)
===========================

Runs 92 and 93 ran in fresh clones of the release commit c35c888, each with
an empty build folder and an empty home, beside the locked files, so that
the lock check ran. Old clones had been removed and the build folder held
99 GB free. Run 92 was ``make signoff SIGNOFF_FLAGS=--release``. Run 93
built the 1.25 GHz grade with ``make GRADE=xei_1250 gds views placed-def eco
spare`` beside run 92, in 6.5 minutes, and ran ``make GRADE=xei_1250 signoff
SIGNOFF_FLAGS=--release`` once run 92 was done, so that one whole sign-off
ran at a time. Each rebuilt the frozen base of its grade, ECO 1 and ECO 2
equal to release 1.6's DEFs byte for byte, and the spare layout equal to
runs 87 and 88 (MD5 e002d41b and 9059f6d9), and each wrote its 24 views
equal to those committed in ``handoff/``.

.. code-block:: text

   run 92  SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
           SIGNOFF PASS xei_eco1: 32 passed; not applicable: antenna, levels
           SIGNOFF PASS xei_eco2: 32 passed; not applicable: antenna, levels
           SIGNOFF PASS xei_spare: 32 passed; not applicable: antenna, levels
           EXIT 0 (every own check of the four levels passed)
   run 93  SIGNOFF PASS xei_1250: 31 passed; not applicable: frozen, antenna, levels
           SIGNOFF PASS xei_1250_eco1: 31 passed; not applicable: antenna, levels, faults
           SIGNOFF PASS xei_1250_eco2: 31 passed; not applicable: antenna, levels, faults
           SIGNOFF PASS xei_1250_spare: 31 passed; not applicable: antenna, levels, faults
           EXIT 0 (every own check of the four levels passed)

Run 92 took 63.3 minutes, and run 93 6.5 minutes of flow and 46.3 of sign-off and checks. The figures of the spare layouts are listed
below. They equal those of runs 90 and 91 and the README.

=============================  ==============  ==============
Figure                         ``xei_spare``   ``xei_1250_spare``
=============================  ==============  ==============
Setup slack, SS                +24.483 ps      +19.336 ps
Hold slack, FF                 +5.388 ps       +6.239 ps
Power, TT, workload            43.35 mW        51.41 mW
Static IR drop, worst rail     0.86% (VDD)     1.02% (VSS)
Cell area                      6,757.4 um2     7,106.9 um2
Cells added, moved, removed    864, 0, 0       1,504, 0, 0
Nets with new wires            121             229
=============================  ==============  ==============

2. CI (run 94)
==============

Run 94 was ``.ci/run`` in a third fresh clone of c35c888, with ``CI=true``,
an empty home and no standard input, beside the sign-off of run 92. It
passed in 13.3 minutes. It runs the design and testbench checks of both
grades and of ECO 2, and the flow of each grade through placement with its
checks, the equivalence check and the early sign-off. Nothing of the spare
layouts runs in CI, since they start from routed layouts, and ``make
signoff`` alone builds and checks them.
