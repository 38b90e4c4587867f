.. ============================================================================
.. 95_eco3.rst : engineering change 3 from the spares, both grades
.. ============================================================================

=====================================================
Runs 95 to 99: Engineering Change 3 of Release 1.8
=====================================================

1. Cones from the spare layout
==============================

Engineering change 3 keeps ``STATUS.saturated`` through a REPLAY and reads
ID revision 0x02 (Specification, section 15). The patch script derives its
cones from each grade's spare layout in about 30 seconds. Its first form
copied the cones of all four changed registers from the synthesized netlist
of the patched RTL. Matched over at most 20 inputs it copied 60 cells in the
1.0625 GHz grade, and with samples proved by a solver 37, which synthesis
rebuilt into 70 spares up to 30 um from their sites. The read data bits
were the cause: the ID constant sits deep in the read selection, so their
cones came whole. The read data bits are therefore patched at their next
state (``flow/eco3_cones.v``), where the layout already holds the taken
read, the decodes of 0x0000 and 0x0010 and a pending REPLAY.

Random samples alone took the new next state of read data bit 5 for the old
one, because the two differ only when a STATUS read meets a waiting REPLAY.
Every match found by samples is therefore proved before it is taken, and
the samples give the bits of one bus or register the same density of ones.
The proofs refuted 4 of 16 candidates in that first form. The final patch
of each grade is listed below.

=========================================  ============  ============
Figure                                     ``xei``       ``xei_1250``
=========================================  ============  ============
Cells copied for the flag                  3             5
Cells of ``eco3_cones.v`` not in layout    9             8
Spares after synthesis                     11            14
Largest distance from the estimated site   11.3 um       8.4 um
Farthest load of a spare                   17.6 um       18.1 um
Layout nets read by the cones              12            15
Nets with wiring on M6 to V8               2,472         2,408
=========================================  ============  ============

In the 1.25 GHz grade the first pick for the flag's clip term and clear
term were ``eco2_net_35`` and ``net2630``, both of which run on M6 and M7.
Held nets are never joined to a cone, so the script took the four clip
terms below ``eco2_net_35`` and the equal ``net2631``, at three spares more.

2. Trials of the stage (runs 95 and 96)
=======================================

Before the review, each grade's patch was applied and routed in a scratch
flow variant (``base_eco3trial``, ``g1250_eco3trial``), and sign-off's
``frozen``, ``electrical`` and ``slack`` checks ran on scratch copies of the
configurations. Every net but the changed ones was held as fixed shapes,
and the changed nets were routed on M2 to M5 in about 3 seconds:

.. code-block:: text

   xei       spare eco: spares used 11, new nets 11
             spare eco: changed nets 27, faults 0
             spare eco route: held nets 50131 with 814701 shapes
             spare eco route: violations 0, antenna violations 0
   xei_1250  spare eco route: eco2_net_32 keeps its wire above M5, 5 pieces below it pruned, 22 kept
             spare eco route: held nets 53904 with 865765 shapes
             spare eco route: violations 0, antenna violations 0

In the 1.25 GHz grade the old next state of the flag, ``eco2_net_32``, runs
on M6 and M7 and loses its only load. An earlier form of the stage stopped
on such a net. The stage now keeps its wire on the held layers and takes
out, one after another, the pieces below them that end in nothing: the M4,
M3 and M2 pieces and the V4, V3 and V2 vias down to the register. The M5
piece under the last V5 via stays as its landing. Sign-off's partial runs
passed:

.. code-block:: text

   xei       PASS  frozen 14 of 14, electrical 13 of 13, slack 42 of 42
             figures: setup_slack_ns=0.024509 hold_slack_ns=0.005388
   xei_1250  PASS  frozen 14 of 14, electrical 13 of 13, slack 42 of 42
             figures: setup_slack_ns=0.019368 hold_slack_ns=0.006239

The review of the new section and the meeting cases (Design Review Record,
R61 to R65) then found the spare check failing on these correct layouts,
which it was fixed for, and four faults of the documents.

3. Layout (run 97)
==================

Run 97 was ``make ECO=eco3 eco-sources gds views`` for each grade, side by
side, at fa048f6, in 1.2 minutes each with the views. Each DEF equals its
trial's byte for byte (MD5 9194ca89 and 326d7097). No cell moved, changed or
vanished, every net outside the patch and every shape of M6 to M9 and V5 to
V8 is as in the spare layout (``make ECO=eco3 check-eco3-layers``), and
each used spare is connected as the patch gives it (``make ECO=eco3
check-spares``). The equivalence checker proved each layout equal to the
patched RTL in 1.5 minutes. The nets that changed are listed below.

=========================================  ============  ============
Nets                                       ``xei``       ``xei_1250``
=========================================  ============  ============
New                                        11            14
Gained a spare input                       9             12
Lost a register and gained a spare input   3             3
Lost pins only (old flag, tie nets)        4             7
Nets rerouted (sign-off)                   27            36
=========================================  ============  ============

The shapes that the changed nets lost and gained are listed below by layer
(``make ECO=eco3 eco-layers``). No wire, via or patch of M1 changed, but a
new V1 via brings its own M1 landing. The masks that change are therefore
M1 to M5 and V1 to V4.

=======  ================  ================
Layer    ``xei`` removed,  ``xei_1250``
         added             removed, added
=======  ================  ================
M2       123, 114          214, 205
M3       88, 146           163, 227
M4       14, 149           25, 209
M5       3, 72             3, 87
V1       64, 71            108, 122
V2       89, 107           171, 187
V3       18, 106           36, 160
V4       5, 126            7, 151
=======  ================  ================

4. Sign-off (runs 98 and 99)
============================

Run 98 was ``make ECO=eco3 signoff SIGNOFF_FLAGS=--record`` on the
1.0625 GHz grade, 16.4 minutes: SIGNOFF PASS with 31 checks, the six planted
faults caught, every own check passed. Run 99 was the same for the
1.25 GHz grade, 14.2 minutes: SIGNOFF PASS with 30 checks, every own check passed. The figures of the spare
layout (release 1.7) and of the change are listed below. Setup, hold, power
and IR drop are sign-off's with the same feed points, and the clock, SLVT
and utilization figures the project's own checks.

=============================  ============  ============  ============  ============
Figure                         ``xei`` 1.7   ``xei`` 1.8   ``1250`` 1.7  ``1250`` 1.8
=============================  ============  ============  ============  ============
Setup slack, SS                +24.483 ps    +24.509 ps    +19.336 ps    +19.368 ps
Hold slack, FF                 +5.388 ps     +5.388 ps     +6.239 ps     +6.239 ps
Power, TT, workload            43.3503 mW    43.3507 mW    51.4075 mW    51.4081 mW
Static IR drop, worst rail     0.86% (VDD)   0.86% (VDD)   1.02% (VSS)   1.02% (VSS)
``clk`` insertion, skew, SS    245.0, 72.6   245.0, 72.6   246.0, 74.8   246.1, 74.8
``axi_clk`` insertion, skew    235.1, 3.2    235.1, 3.1    240.3, 13.3   240.3, 13.3
Cell area                      6,757.4 um2   6,757.4 um2   7,106.9 um2   7,106.9 um2
SLVT share of cells            9.37%         9.37%         9.76%         9.76%
Utilization, final             56.99%        56.99%        59.91%        59.91%
Spares used                                  11 of 918                   14 of 1,598
Cells added, moved, removed,                 0, 0, 0, 0                  0, 0, 0, 0
resized
=============================  ============  ============  ============  ============

The slack moved by less than 0.04 ps, since the new cones are short and
most of their nets run a few micrometres. The flag's new path in the
1.25 GHz grade runs through six spares where ECO 2's ran through three
gates, but ECO 2's ran about 98 um on M6 and M7, so the new one arrives no
later (review, placement estimate). The spares that are left are
those of the plan less the used ones: in the 1.0625 GHz grade 105 AND2x2,
105 OR2x2, 106 INVx1, 52 AOI21x1 and 53 NOR2x1, and 54 of every other type;
in the 1.25 GHz grade 182 AND2x2, 185 INVx1, 187 OR2x2, 92 AOI21x1,
93 NAND2x1 and 93 OAI21x1, and 94 of every other type.

Not run on the ECO 3 layouts: the IR drop at other bump positions, the power
split by unit, and the hold report by class, which needs the frozen flow's
stages. The mutants check of the 1.0625 GHz grade left four survivors, all
outside the change (Release Notes, section 3.2).
