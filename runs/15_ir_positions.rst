.. ============================================================================
.. 15_ir_positions.rst : IR drop at every position of the bump array
.. ============================================================================

===================================================
Run 15: IR Drop at Every Position of the Bump Array
===================================================

1. Run
======

On the layout of release 1.0 (commit 77d92d6, run 13), ``make -j4
ir-positions`` ran sign-off's IR check once for each of the 24 other
positions that the bump array can take on the 8 um supply grid within one
bump pitch, four runs at a time, in about 55 minutes of wall time. Each run
is ``make ir-shifted`` with its shift: the sources of the array moved by
(x, y) um, spliced into a copy of ``signoff/xei.toml``, and ``signoff run
--only ir``, which computes the power of the workload and then the drop.
``make ir-table`` (``scripts/ir_table.py``) collected the figures, with run
13's report for the array as stated.

2. Change
=========

``scripts/power_sources.py`` failed on the array moved by 16 um in y, whose
VDD bumps at y = 0 stand on the die's edge, beyond the outermost VDD strap
at y = 8 um. A bump whose centre lies beyond the outermost straps of its
rail is now taken as an edge bump, which feeds only the straps under its
pad, and a bump inside the grid must still land on a crossing. The sources
of the array as stated and moved by (8, 8) um are unchanged, and the array
moved by (4, 0) um, half a strap pitch, still fails.

.. code-block:: text

    power_sources.py: VDD bump at (28.000, 24.000) is not on a crossing of its rail's M9 and M8 straps

``scripts/ir_table.py`` fails on a report without the drop of both rails
(``tests/cases/ir_report_one_rail``).

3. Results
==========

Every position passed. The drop of each rail is listed below, by the shift
of the whole array from the rule of the Specification, section 9.2.

.. code-block:: text

    ============  ==========  ==========  ======
    Shift um           VDD %       VSS %  Status
    ============  ==========  ==========  ======
    0, 0                0.70        0.70  pass  
    0, 8                0.81        0.76  pass  
    0, 16               0.72        0.69  pass  
    0, 24               0.85        0.73  pass  
    0, 32               0.72        0.67  pass  
    8, 0                0.85        0.74  pass  
    8, 8                0.94        0.83  pass  
    8, 16               0.85        0.74  pass  
    8, 24               0.97        0.79  pass  
    8, 32               0.87        0.73  pass  
    16, 0               1.03        0.71  pass  
    16, 8               1.11        0.76  pass  
    16, 16              1.05        0.69  pass  
    16, 24              1.14        0.71  pass  
    16, 32              1.05        0.69  pass  
    24, 0               0.88        0.70  pass  
    24, 8               0.95        0.80  pass  
    24, 16              0.88        0.70  pass  
    24, 24              0.97        0.72  pass  
    24, 32              0.88        0.67  pass  
    32, 0               0.71        0.86  pass  
    32, 8               0.78        0.94  pass  
    32, 16              0.75        0.85  pass  
    32, 24              0.84        0.82  pass  
    32, 32              0.74        0.83  pass  
    ============  ==========  ==========  ======
    worst  16, 24 um: VDD 1.14%, VSS 0.71%

The VDD drop is largest with the array moved by 16 um in x, which puts the
VDD bump columns at x = 0, 40, 80, 120 and 160 um, so that the edge columns
feed the block through half a pad. The VSS drop is largest with the array
moved by 32 um in x, which puts a VSS column at x = -4 um, mostly off the
block. The worst point moves with the array. On VDD it is the clock root
buffer in the southwest corner at 6 of the 25 positions. Of the
3% that the whole supply path may drop, the top keeps 1.86% or more at every
position on the 8 um grid.

``signoff run signoff/xei.toml --release`` on commit 5c2061b, which holds
these scripts and this record, passed again with 31 checks, the committed
views and the recorded figures unchanged, and CI passed in a fresh clone of
it in 585 s.

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels

4. Unchecked
============

An array off the 8 um grid lands between the straps and was not analysed.
