.. ============================================================================
.. 107_release.rst : release 1.9 in fresh clones (runs 107 to 110)
.. ============================================================================

==============================
Runs 107 to 110: Release 1.9
==============================

1. Release (runs 107 to 109)
============================

Runs 107 to 109 ran in fresh clones of the release commit 5d75b6d, each
with an empty build folder and an empty home, beside the locked files, so
that the lock check ran. The clones of release 1.8 had been removed first,
and the disk held 84 GB free. Run 107 was ``make signoff
SIGNOFF_FLAGS=--release``. Runs 108 and 109 built the 1.25 GHz grade
(``make GRADE=xei_1250 gds views placed-def eco3``, 9.6 minutes) and the
derivative (``make GRADE=xei_square gds views placed-def``, 2.5 minutes)
beside run 107, and ran ``make GRADE=xei_square signoff
SIGNOFF_FLAGS=--release`` and ``make GRADE=xei_1250 signoff
SIGNOFF_FLAGS=--release`` after it, one whole sign-off at a time.

Each grade rebuilt its base, ECO 1, ECO 2, spare and ECO 3 layouts equal to
release 1.8's DEFs byte for byte, and the derivative its layout equal to
run 106's. Every view written equals the one committed in ``handoff/``.

===================  ==========  ==========  ==========  ==========  ==========
Grade                Base        ECO 1       ECO 2       Spares      ECO 3
===================  ==========  ==========  ==========  ==========  ==========
``xei``, MD5         cc42bd5d    98488000    b22d9833    e002d41b    9194ca89
``xei_1250``, MD5    a5e5ca65    93a424dd    02010b17    9059f6d9    326d7097
``xei_square``, MD5  510d5db4
===================  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   run 107  SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
            SIGNOFF PASS xei_eco1: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_eco2: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_spare: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_eco3: 32 passed; not applicable: antenna, levels
            EXIT 0 (every own check of the five levels passed)
   run 109  SIGNOFF PASS xei_square: 31 passed; not applicable: frozen, antenna, levels
            EXIT 0 (every own check passed)
   run 108  SIGNOFF PASS xei_1250: 31 passed; not applicable: frozen, antenna, levels
            SIGNOFF PASS xei_1250_eco1: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_eco2: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_spare: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_eco3: 31 passed; not applicable: antenna, levels, faults
            EXIT 0 (every own check of the five levels passed)

Run 107 took 85.6 minutes, run 109 14.3 minutes of sign-off and checks
after its build, and run 108 60.1 minutes after its build. The figures of the
shipped layouts are listed below. They equal those of runs 98, 99 and 106
and the README.

=============================  ==============  ==================  ==============
Figure                         ``xei_eco3``    ``xei_1250_eco3``   ``xei_square``
=============================  ==============  ==================  ==============
Setup slack, SS                +24.509 ps      +19.368 ps          +25.252 ps
Hold slack, FF                 +5.388 ps       +6.239 ps           +5.519 ps
Power, TT, workload            43.35 mW        51.41 mW            43.13 mW
Static IR drop, worst rail     0.86% (VDD)     1.02% (VSS)         0.85% (VDD)
Cell area                      6,757.4 um2     7,106.9 um2         6,757.7 um2
Hold repair cells              298             353                 319
=============================  ==============  ==================  ==============

2. CI (run 110)
===============

Run 110 was ``.ci/run`` in a fourth fresh clone of 5d75b6d, with
``CI=true`` and an empty home, beside the sign-off of run 107. It passed in
14.9 minutes, 3.8 minutes more than release 1.8's, for the derivative's
design check and its flow through the tree stage with its checks, the
equivalence check and the early sign-off.
