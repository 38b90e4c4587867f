.. ============================================================================
.. 100_release.rst : release 1.8 in fresh clones (runs 100 to 102)
.. ============================================================================

==============================
Runs 100 to 102: Release 1.8
==============================

1. Release (runs 100 and 101)
=============================

Runs 100 and 101 ran in fresh clones of the release commit eb32102, each
with an empty build folder and an empty home, beside the locked files, so
that the lock check ran. The clones of release 1.7 had been removed first,
and the disk held 88 GB free. Run 100 was ``make signoff
SIGNOFF_FLAGS=--release``. Run 101 built the 1.25 GHz grade with ``make
GRADE=xei_1250 gds views placed-def eco3`` beside run 100, in 10.2 minutes,
and ran ``make GRADE=xei_1250 signoff SIGNOFF_FLAGS=--release`` once run 100
was done, so that one whole sign-off ran at a time. Each rebuilt the frozen
base of its grade, ECO 1, ECO 2 and the spare layout equal to release 1.7's
DEFs byte for byte, and ECO 3 equal to run 97, and each wrote its 30 views
equal to those committed in ``handoff/``.

===================  ==========  ==========  ==========  ==========  ==========
Grade                Base        ECO 1       ECO 2       Spares      ECO 3
===================  ==========  ==========  ==========  ==========  ==========
``xei``, MD5         cc42bd5d    98488000    b22d9833    e002d41b    9194ca89
``xei_1250``, MD5    a5e5ca65    93a424dd    02010b17    9059f6d9    326d7097
===================  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   run 100  SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
            SIGNOFF PASS xei_eco1: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_eco2: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_spare: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_eco3: 32 passed; not applicable: antenna, levels
            EXIT 0 (every own check of the five levels passed)
   run 101  SIGNOFF PASS xei_1250: 31 passed; not applicable: frozen, antenna, levels
            SIGNOFF PASS xei_1250_eco1: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_eco2: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_spare: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_eco3: 31 passed; not applicable: antenna, levels, faults
            EXIT 0 (every own check of the five levels passed)

Run 100 took 82.4 minutes, and run 101 10.2 minutes of flow and 59.5 minutes
of sign-off and checks. The figures of the ECO 3 layouts are listed below.
They equal those of runs 98 and 99 and the README.

=============================  ==============  ==================
Figure                         ``xei_eco3``    ``xei_1250_eco3``
=============================  ==============  ==================
Setup slack, SS                +24.509 ps      +19.368 ps
Hold slack, FF                 +5.388 ps       +6.239 ps
Power, TT, workload            43.35 mW        51.41 mW
Static IR drop, worst rail     0.86% (VDD)     1.02% (VSS)
Cell area                      6,757.4 um2     7,106.9 um2
Cells added, moved, removed,   0, 0, 0, 0      0, 0, 0, 0
resized
Nets rerouted                  27              36
=============================  ==============  ==================

2. CI (run 102)
===============

Run 102 was ``.ci/run`` in a third fresh clone of eb32102, with ``CI=true``,
an empty home and no standard input, beside the sign-off of run 100. It
passed in 11.1 minutes. It runs the design and testbench checks of both
grades and of ECO 3, and the flow of each grade through placement with its
checks, the equivalence check and the early sign-off. The design and
testbench checks of ECO 1 and ECO 2, and the spare and ECO 3 layouts, which
start from routed layouts, run only in ``make signoff``.
