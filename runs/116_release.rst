.. ============================================================================
.. 116_release.rst : release 2.0 in fresh clones (runs 116 to 120)
.. ============================================================================

==============================
Runs 116 to 120: Release 2.0
==============================

1. Release (runs 116 to 119)
============================

Runs 116 to 119 ran in fresh clones of the release commit 3392f03, each
with an empty build folder and an empty home, beside the locked files, so
that the lock check ran. The clones of release 1.9 had been removed first,
and the disk held 75 GB free. Run 116 was ``make GRADE=xei_w128 signoff
SIGNOFF_FLAGS=--release`` and run 117 ``make signoff
SIGNOFF_FLAGS=--release``. The 1.25 GHz grade (``make GRADE=xei_1250 gds
views placed-def eco3``, 9.7 minutes) and the square derivative (``make
GRADE=xei_square gds views placed-def``, 2.8 minutes) were built beside
them, and ``make GRADE=xei_square signoff SIGNOFF_FLAGS=--release`` (run
118) and ``make GRADE=xei_1250 signoff SIGNOFF_FLAGS=--release`` (run 119)
ran after run 117, one whole sign-off at a time.

Each grade rebuilt its base, ECO 1, ECO 2, spare and ECO 3 layouts equal to
release 1.9's DEFs byte for byte, the square derivative its layout equal to
run 106's, and the wide-word derivative its layout equal to runs 112 and
115's. Every view written equals the one committed in ``handoff/``.

======================  ==========  ==========  ==========  ==========  ==========
Layout                  Base        ECO 1       ECO 2       Spares      ECO 3
======================  ==========  ==========  ==========  ==========  ==========
``xei``, MD5            cc42bd5d    98488000    b22d9833    e002d41b    9194ca89
``xei_1250``, MD5       a5e5ca65    93a424dd    02010b17    9059f6d9    326d7097
``xei_square``, MD5     510d5db4
``xei_w128``, MD5       3ae535b2
======================  ==========  ==========  ==========  ==========  ==========

.. code-block:: text

   run 116  SIGNOFF PASS xei_w128: 31 passed; not applicable: frozen, antenna, levels
            EXIT 0 (every own check passed)
   run 117  SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
            SIGNOFF PASS xei_eco1: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_eco2: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_spare: 32 passed; not applicable: antenna, levels
            SIGNOFF PASS xei_eco3: 32 passed; not applicable: antenna, levels
            EXIT 0 (every own check of the five levels passed)
   run 118  SIGNOFF PASS xei_square: 31 passed; not applicable: frozen, antenna, levels
            EXIT 0 (every own check passed)
   run 119  SIGNOFF PASS xei_1250: 31 passed; not applicable: frozen, antenna, levels
            SIGNOFF PASS xei_1250_eco1: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_eco2: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_spare: 31 passed; not applicable: antenna, levels, faults
            SIGNOFF PASS xei_1250_eco3: 31 passed; not applicable: antenna, levels, faults
            EXIT 0 (every own check of the five levels passed)

Run 116 took 16.7 minutes with its build, run 117 76.5 minutes, run 118
13.7 minutes after its build and run 119 66.3 minutes after its build. The figures of the
shipped layouts are listed below. They equal those of release 1.9 (runs
107 to 109), of run 115 and the README.

=============================  ==============  ==================  ==============  ==============
Figure                         ``xei_eco3``    ``xei_1250_eco3``   ``xei_square``  ``xei_w128``
=============================  ==============  ==================  ==============  ==============
Setup slack, SS                +24.509 ps      +19.368 ps          +25.252 ps      +29.757 ps
Hold slack, FF                 +5.388 ps       +6.239 ps           +5.519 ps       +5.896 ps
Power, TT, workload            43.35 mW        51.41 mW            43.13 mW        42.12 mW
Static IR drop, worst rail     0.86%           1.02%               0.85%           0.67%
Hold repair cells              298             353                 319             544
=============================  ==============  ==================  ==============  ==============

The wide-word derivative's own checks passed, its start of 53.29% against
the design file's recorded bound of 53.0% to 54.5%. The specification's
band of 53.5% to 54.5% stays open in ``signoff/pending``, a row of the
project's own that sign-off does not read.

2. CI (run 120)
===============

``.ci/run`` ran in a fresh clone of 3392f03 with ``CI=true``, an empty home
and an empty build folder, beside runs 116 and 117. It passed in 18.1
minutes: sign-off's lock, design, bench, coverage and mutants of ``xei``,
the testbench at 800 ps, design and testbench of ECO 3 at both clocks, the
four-state reset check, the arc check of the committed timing models, and
for each grade and both derivatives the flow through placement with its
checks, the early sign-off, the equivalence check of the placed netlist
(EQUIVALENT, exit 0, four times) and the chains of the tree stage. It ran
beside two layout builds and a sign-off, so on an idle machine it takes
less. The derivative's testbenches are left to ``make signoff`` to keep CI
within 20 minutes.
