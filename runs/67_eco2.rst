.. ============================================================================
.. 67_eco2.rst : engineering change 2 and the ECO feed points
.. ============================================================================

=====================================================
Runs 67 to 79: Engineering Change 2 and Feed Points
=====================================================

1. Feed points of the ECO sign-off (runs 67 and 68)
===================================================

The sign-off configurations of engineering change 1 carried the title of the
supply feed points but no ``[power]`` table, so sign-off fed each supply over
its block pins (Design Review Record, R43). The points of each grade were
moved into ``signoff/xei.power.toml`` and ``signoff/xei_1250.power.toml``,
which ``make power-sources`` writes from the frozen routed DEF, and which the
base and every ECO configuration include. The generated points equal those
that ``signoff/xei.toml`` and ``signoff/xei_1250.toml`` held before, line for
line, in both grades.

Run 67 was ``make eco`` in a fresh clone of commit dcb2d3a, which carries the
ECO scripts of change 2 (``eco/eco.mk``, ``flow/eco_apply.tcl``). It rebuilt
the frozen base and ECO 1 of the 1.0625 GHz grade in 3.1 minutes. Both DEFs
equal those of release 1.5 byte for byte (MD5 cc42bd5d of the base, 98488000
of ECO 1), and so do ECO 1's six views and ``handoff/xei_eco1*``. The run
stopped at ECO 2, whose testbench patch that commit did not hold yet (R45).

Run 68 was ``signoff run signoff/xei_eco1.toml --only ir`` and the same for
``signoff/xei_1250_eco1.toml``, on the layouts of release 1.5, with the feed
points included.

.. code-block:: text

   xei_eco1       drop/VDD 0.86129 % (at most 3), 6.03 mV at _49238_ (119.34, 16.47)
                  drop/VSS 0.84529 % (at most 3), 5.92 mV at clkbuf_leaf_38_clk (119.394, 16.2)
   xei_1250_eco1  drop/VDD 0.72071 % (at most 3), 5.04 mV at clkbuf_leaf_32_clk (119.394, 80.73)
                  drop/VSS 1.0221 % (at most 3), 7.16 mV at clkbuf_leaf_32_clk (119.394, 80.46)

The figures of release 1.5 and the corrected ones are listed below. Each
corrected figure equals its release 1.4 start, at the same cell, as a
46-cell ECO far from that cell should. The conclusion of run 62's record,
that the fall "is the layout's, not the command's", is wrong: the fall was
the feed's. Runs 59, 60 and 62 to 66 read the figures that way.

===================  ==================  ===================  ==================
Layout               Release 1.4         Release 1.5 gave     Run 68
===================  ==================  ===================  ==================
``xei`` ECO 1        0.86%               0.73% (VSS)          0.86% (VDD)
``xei_1250`` ECO 1   1.02%               0.87% (VSS)          1.02% (VSS)
===================  ==================  ===================  ==================

2. Form of the change (runs 69 and 70)
======================================

Run 69 built the first form of engineering change 2 in both grades. It
cleared the rounding increment of a coefficient below -65,536, so that
stage 2 could tell -32,769 rounded up from a lower sum with the same low 16
bits. The cone script copied 71 cells in the 1.0625 GHz grade and 99 in the
1.25 GHz grade, against the goal of 60, because synthesis folded the new
term into the rounding logic and left no net equal to the old increment's
input. The ECO stage then stopped in the dead-gate sweep:

.. code-block:: text

   Error: eco_apply.tcl, 248 dbNet_getBTerms: the object was destroyed.

A net that two removed gates read was queued twice, destroyed at its first
visit and read at its second. ECO 1 never queued a net twice. The sweep now
queues each net once, which leaves ECO 1's layout as it was (run 67).

Run 70 tried other forms of the same function on synthesis and the cone
script alone, without layout, each in about 15 seconds. The forms and the
cells that each would copy are listed below.

=====================================================================  ========  ============
Form                                                                   ``xei``   ``xei_1250``
=====================================================================  ========  ============
Increment cleared far below (run 69)                                   71        99
The same, far-below test written as a reduction AND                    71        not run
Quotient bit 15 carries far-below, flag compares the quotient          44        61
The same, flag written as release 1.5's term minus the edge case       48        68
Quotient bit 0 or bit 14 carries it                                    48, 46    62, 63
Quotient bit 15 carries it, flag reads the incrementer's carry         50        49
=====================================================================  ========  ============

The last form was taken, since it keeps both grades within the goal. The
incrementer that the data path already builds gives its carry into bit 15,
which equals a quotient of 0x7FFF rounded up, and the 1.25 GHz grade's
layout had nets of that carry chain to reuse. Every form was checked against
the definition over 329,316 sums before it was synthesized.

3. Layouts of engineering change 2 (run 71)
===========================================

Run 71 built the chosen form in both grades from ECO 1's routed layouts.
Neither grade needed a timing repair in either mode (RSZ-0098 and RSZ-0033
in both), and no start cell moved or changed its master. eqcheck proved each
ECO netlist equal to the patched RTL (``make ECO=eco2 equiv``, exit 0), and
sign-off run with every check that needs no testbench passed 20 of 20 in each
grade. The project's own layout checks passed in both.

================================  ====================  ====================
Figure                            ``xei``               ``xei_1250``
================================  ====================  ====================
Cells copied, quotient and flag   32 and 18             31 and 18
Cells removed                     6                     8
Nets routed again                 182                   217
Setup slack, SS                   +24.5 ps              +19.3 ps
Hold slack, FF                    +5.4 ps               +6.2 ps
Cell area                         6,657.4 um2           6,932.8 um2
``clk`` insertion and skew, SS    245.0 and 72.6 ps     246.0 and 74.8 ps
================================  ====================  ====================

4. Whole sign-off on the development checkout (run 72)
======================================================

Run 72 was a whole sign-off of ``signoff/xei_eco2.toml`` and the own checks
of ``make ECO=eco2 signoff``. It was started by a dry run of make, which
still runs a recipe line that calls make. Every check passed but two.

.. code-block:: text

   faults  equiv_flag_of_release_1_5: the command exited with 0 and did not print 'Verdict: NOT-EQUIVALENT'
   record  runs/signoff.csv has no row for xei_eco2: run once with --record, and commit it

The planted fault of the ECO's own proof took back release 1.5's flag in
the patched copy. Run again by hand in a copy of the build, the proof ended
undecided after 11.7 minutes (``Verdict: INCONCLUSIVE (exit 2)``), because
the two differ only for a quotient of 0x7FFF below the range, which the
checker's runs did not reach. The fault now reads the flag inverted into
STATUS bit 5, as ECO 1's does, and the proof refuted that copy in 1.1
minutes (``Verdict: NOT-EQUIVALENT (exit 1)``, R46). The thirteen planted
faults of the testbench were each caught.

The mutants check passed with 27 of 30 and 18 of 20, but one survivor lies in
the new logic:

.. code-block:: text

   29,all,survived,,build/eco2/rtl/xei_normalizer.sv:65: u_normalizer.range_mask[9] inverted in
      '~sum[30:16] & range_mask[14:0]', in the logic of u_normalizer.g_shift[0].far_below

It changes the flag of coefficient 0 only, at the edge of the range at a
shift of 10 or more, or for an alias of -32,769 whose only zero above the
quotient is sum bit 25. The saturation run gained such cases and a planted
fault of this mutant (commit e00c4bc). Run 77, the mutants check alone on that
testbench, caught mutant 29 in the same draw, with 28 of 30 and 18 of 20
(93.3% and 90.0%). The other four survivors lie outside the change and
survived release 1.5 too (Release Notes, section 12).

5. Figures recorded (runs 75 and 76)
====================================

Runs 75 and 76 ran the checks that give the recorded figures with
``--record``, for ``signoff/xei_eco2.toml`` and
``signoff/xei_1250_eco2.toml``, and committed ``runs/signoff.csv``.

.. code-block:: text

   run 75  bench_pass_cycles=2072 synth_cells=41998 cell_area_um2=6657.4 power_mw=43.348
           setup_slack_ns=0.024479 hold_slack_ns=0.005388
   run 76  bench_pass_cycles=2072 synth_cells=43012 cell_area_um2=6932.8 power_mw=51.402
           setup_slack_ns=0.019314 hold_slack_ns=0.006243

6. IR drop at every position of the bump array (runs 73, 74, 78 and 79)
=======================================================================

``make ECO=eco1 -j4 ir-positions`` (run 73), its 1.25 GHz twin (run 74) and
the same for ECO 2 (runs 78 and 79) ran sign-off's IR check with the array
moved to each of the 24 other positions on the 8 um grid within one bump
pitch, each with the grade's feed points moved. ``make ir-table`` reads them
with the sign-off run of the layout. The worst positions are listed below.

==================  ==============================  ==============================
Layout              As stated                       Worst position
==================  ==============================  ==============================
``xei`` ECO 1       0.86% VDD, 0.85% VSS            1.13% VDD at (16, 24) um
``xei`` ECO 2       0.86% VDD, 0.85% VSS            1.13% VDD at (16, 24) um
``xei_1250`` ECO 1  0.72% VDD, 1.02% VSS            1.16% VDD at (16, 8) um
``xei_1250`` ECO 2  0.72% VDD, 1.02% VSS            1.16% VDD at (16, 8) um
==================  ==============================  ==============================

The drop at every position is listed below, VDD then VSS in percent of the
supply, as ``make ir-table`` gives it for each layout.

==========  =============  =============  =============  =============
Shift um    xei ECO 1      xei ECO 2      1250 ECO 1     1250 ECO 2
==========  =============  =============  =============  =============
0, 0        0.86, 0.85     0.86, 0.85     0.72, 1.02     0.72, 1.02
0, 8        0.93, 0.83     0.94, 0.83     0.83, 1.04     0.83, 1.04
0, 16       0.87, 0.84     0.87, 0.84     0.75, 1.04     0.75, 1.04
0, 24       0.85, 0.89     0.85, 0.89     0.87, 1.03     0.87, 1.03
0, 32       0.84, 0.86     0.84, 0.86     0.74, 1.02     0.74, 1.02
8, 0        0.81, 0.88     0.81, 0.88     0.88, 1.07     0.88, 1.07
8, 8        0.89, 0.87     0.89, 0.87     0.98, 1.10     0.98, 1.10
8, 16       0.85, 0.88     0.85, 0.88     0.87, 1.08     0.87, 1.08
8, 24       0.96, 0.94     0.96, 0.94     0.94, 1.08     0.94, 1.08
8, 32       0.86, 0.90     0.86, 0.90     0.85, 1.07     0.85, 1.07
16, 0       1.01, 0.86     1.01, 0.86     1.07, 1.04     1.07, 1.04
16, 8       1.02, 0.85     1.02, 0.85     1.16, 1.06     1.16, 1.06
16, 16      1.04, 0.86     1.04, 0.86     1.07, 1.05     1.07, 1.05
16, 24      1.13, 0.91     1.13, 0.91     1.14, 1.05     1.14, 1.05
16, 32      1.04, 0.88     1.04, 0.88     1.05, 1.04     1.05, 1.04
24, 0       0.89, 0.83     0.89, 0.83     0.99, 0.98     0.99, 0.98
24, 8       0.98, 0.81     0.98, 0.81     1.01, 1.00     1.01, 1.00
24, 16      0.91, 0.81     0.91, 0.82     1.03, 1.01     1.03, 1.01
24, 24      0.88, 0.87     0.88, 0.87     1.15, 1.00     1.15, 1.00
24, 32      0.86, 0.85     0.87, 0.85     1.04, 0.98     1.04, 0.98
32, 0       0.89, 0.81     0.89, 0.81     0.77, 0.94     0.77, 0.94
32, 8       0.96, 0.83     0.96, 0.83     0.79, 0.97     0.79, 0.97
32, 16      0.89, 0.78     0.89, 0.78     0.81, 1.00     0.81, 1.00
32, 24      0.87, 0.84     0.87, 0.84     0.97, 0.97     0.97, 0.97
32, 32      0.86, 0.83     0.86, 0.83     0.85, 0.94     0.85, 0.94
==========  =============  =============  =============  =============

The extremes of ECO 1 equal those of release 1.3 (run 43: 1.13% on VDD at
(16, 24) um and 0.94% on VSS at (8, 24) um) and of the 1.25 GHz grade (run
49: 1.16% on VDD at (16, 8) um), since neither ECO changes the grid or moves
a cell. ECO 2 gives the same figure as ECO 1 at every position of the
1.25 GHz grade, and within 0.01% at three positions of the 1.0625 GHz grade.
Run 73 took 39 minutes for the 24 runs at four at a time, and run 74 44
minutes. Runs 78 and 79 ran side by side at three at a time beside the
release runs, and took 65 minutes each.
