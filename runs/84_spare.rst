.. ============================================================================
.. 84_spare.rst : spare cells in the routed layouts of both grades
.. ============================================================================

=========================================
Runs 84 to 91: Spare Cells of Release 1.7
=========================================

1. Start (run 84)
=================

Run 84 was ``make gds views placed-def eco`` for each grade, side by side,
in the development checkout of a6d4e6d, whose build folder held the layouts
of an older checkout. The 1.0625 GHz grade took 3.9 minutes and the 1.25 GHz
grade 4.0. Every DEF equals release 1.6's byte for byte, and so do the 36
committed views of the base, ECO 1 and ECO 2 of both grades.

===================  ==========  ==========  ==========
Grade                Base        ECO 1       ECO 2
===================  ==========  ==========  ==========
``xei``, MD5         cc42bd5d    98488000    b22d9833
``xei_1250``, MD5    a5e5ca65    93a424dd    02010b17
===================  ==========  ==========  ==========

2. Trial of the stage (runs 85 and 86)
======================================

Before the plan was reviewed, the stage script was tried on two groups of
the first plan (46 cells of tile c4_r3) in a scratch flow variant of ECO 2
of the 1.0625 GHz grade, with a scratch sign-off configuration under
``build/``. The stage placed, tied and routed them in 1.5 seconds with no
router marker left and no start cell moved. Run 85 was ``--only
structure,frozen,equiv,rtl``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 64 s
   FAIL  frozen       5 of 7 items passed, 68 s
           fail clock_tree: 2 changes: spare_c4_r3_g0_sdff_0 (added), spare_c4_r3_g1_sdff_0 (added)
           fail logic: 2 changes: spare_c4_r3_g0_sdff_0 (added), spare_c4_r3_g1_sdff_0 (added)
   PASS  rtl          7 of 7 items passed, 281 s

The clock tree and logic checks accept cells that drive nothing, but count
every new flip-flop as a new clock sink and register, whatever its clock
net. Run 86 listed ``spare_*_sdff_*`` under ``frozen.except`` with its
reason and held the wires of M8, M9, V7 and V8. ``frozen`` then passed 12 of
12 items, and ``constrained``, ``sdc`` and ``exceptions`` passed too: the
timing audit takes a register clock pin on a tie net as tied, so the spare
flip-flops leave no unclocked pin there. This answered R54 of the review.

3. Plan and replay
==================

The first plan gave each tile of the 10 x 7 grid a group of 22 cells and
2.5% of the placed cell area. Its replay, pooled over 20 um, left ECO 2 of
the 1.0625 GHz grade two AO22x1 short, so the group took a second AO22x1
(23 cells). The review (R53 to R60) found that the pooled count let one
spare serve many cells, and that 2.5% would take that grade to 57.55% of
utilization, against the floorplan check's 57%. The replay now matches each
rebuilt cell to its own spare, and the plan script holds the bound. The
group of 23 cells could then give the 1.0625 GHz grade only 40 groups, fewer
than its 50 tiles. A group of 17 cells (1.910 um2) left ECO 1 of that grade
two OR2x2 short when matched, so the final group swaps one NAND2x1 and the
AOI22x1 for a second AND2x2 and OR2x2 (1.852 um2). The plans are listed
below.

===================  =======  ======  ===================  ==========================================
Plan                 Cells a  Share   Utilization, xei     Replay, matched
                     group    xei
===================  =======  ======  ===================  ==========================================
First                22       2.5%    not computed         not run (pooled: ECO 2 two AO22x1 short)
Second AO22x1        23       2.5%    57.55%, over 57%     ECO 2 short in both grades (review)
Small group          17       1.52%   56.996%              ECO 1 of ``xei`` two OR2x2 short
Final                17       1.50%   56.986%              ECO 1 in both grades, ECO 2 AO22x1 short
===================  =======  ======  ===================  ==========================================

Each plan and replay takes seconds from the routed DEF of ECO 2, so none
needed a layout run.

4. Insertion (runs 87 and 88)
=============================

Runs 87 and 88 were ``make spare`` and ``make GRADE=xei_1250 spare``, side
by side, each in under a minute with its views. No start cell moved,
changed or vanished.

.. code-block:: text

   xei       spare: spare cells 918, groups 54, inputs tied 1782
             Completing 100% with 96 violations ... 9 ... 1 ... 0 ... 0
             spare: start cells moved or resized 0, removed 0
   xei_1250  spare: spare cells 1598, groups 94, inputs tied 3102
             Completing 100% with 215 violations ... 12 ... 2 ... 0 ... 0
             spare: start cells moved or resized 0, removed 0

The detailed router cleared its markers by moving the wires of 67 existing
nets in the 1.0625 GHz grade and 135 in the 1.25 GHz grade, besides the 54
and 94 new tie nets (``scripts/eco_layers.py``). All of them run on M1 to
M7. The abstract of each grade equals ECO 2's byte for byte.

5. Sign-off (runs 89 to 91)
===========================

Run 89 was ``make ECO=spare signoff SIGNOFF_FLAGS=--release`` on the
1.0625 GHz grade, 11.1 minutes. Sign-off passed 30 checks and failed two:

.. code-block:: text

   ERROR faults       1 of 2 items passed, 61 s
           error spare_output_connected: the fault's build failed, which is no catch
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xei_spare

The fault's grep looked for the joined output on a line of its own, where
the ``sed`` put it after the cell's opening parenthesis. Three own checks
failed on the 54 spare flip-flops:

.. code-block:: text

   FAIL  54 registers without a clock from a port: spare_c0_r0_g0_sdff_0/CLK ...
   FAIL  54 of 6569 scan flops in no chain
   FAIL  check_setup: Warning: There are 54 unclocked register/latch pins. spare_c0_r0_g0_sdff_0/CLK
   FAIL  every scan flop in one chain  54 left out

The clock, scan shift, hand-off SDC and floorplan checks now list a register
whose clock pin is on a net driven by a tie cell apart. A cut clock leaf
(``tests/cases/clock_net_cut.tcl``) still fails the clock check with 32
registers unclocked, and a clock buffer disabled in the constraints
(``set_disable_timing [get_cells clkbuf_0_clk]``, given as
``HANDOFF_EXTRA_SDC``) still fails the hand-off SDC check with 6,496 pins
unclocked.

Run 90 was ``signoff run signoff/xei_spare.toml --record``, 10.7 minutes:
SIGNOFF PASS with 31 checks, both planted faults caught. Run 91 was ``make
GRADE=xei_1250 ECO=spare signoff SIGNOFF_FLAGS=--record``, 13.8 minutes:
SIGNOFF PASS with 30 checks and every own check passed. The figures before
the spares (release 1.6) and with them are listed below.

=============================  ===========  ===========  ============  ============
Figure                         ``xei`` 1.6  ``xei`` 1.7  ``1250`` 1.6  ``1250`` 1.7
=============================  ===========  ===========  ============  ============
Setup slack, SS                +24.479 ps   +24.483 ps   +19.314 ps    +19.336 ps
Hold slack, FF                 +5.388 ps    +5.388 ps    +6.243 ps     +6.239 ps
Power, TT, workload            43.3476 mW   43.3503 mW   51.4016 mW    51.4075 mW
Static IR drop, worst rail     0.86%        0.86%        1.02%         1.02%
``clk`` insertion, skew, SS    245.0, 72.6  245.0, 72.6  246.0, 74.8   246.0, 74.8
``axi_clk`` insertion, skew    235.1, 3.2   235.1, 3.2   240.3, 13.3   240.3, 13.3
Cell area                      6,657.4 um2  6,757.4 um2  6,932.8 um2   7,106.9 um2
SLVT share of cells            9.57%        9.37%        10.08%        9.76%
Utilization, final             56.15%       56.99%       58.46%        59.91%
Hold repair cells              298          298          353           353
Cells added (sign-off)                      864                        1,504
Nets with new wires                         121                        229
=============================  ===========  ===========  ============  ============

The spares add their leakage alone, 2.7 uW and 5.9 uW. The slack moved by
less than 0.03 ps, where the router moved existing wires. Sign-off's
``cells_added`` leaves out the spare flip-flops, which ``frozen.except``
lists. The hold repair cells were counted by ``scripts/hold_cells.tcl`` on
each final database, since ``make hold-report`` needs the stages of the
frozen flow. The scan shift simulation ran through the eight chains of both
spare layouts, and the floorplan check passed with 57.0% and 59.9%.

Not run on the spare layouts: the IR drop at other bump positions, the power
split by unit, and a sign-off with ``--release`` in a fresh clone, which the
release runs give.
