.. ============================================================================
.. 103_square.rst : square derivative, layout and sign-off
.. ============================================================================

==================================================
Runs 103 to 106: Square Derivative of Release 1.9
==================================================

1. Trial layout (run 103)
=========================

The derivative ``xei_square`` was synthesized from the RTL of release 1.8
(the sources of engineering change 3) and laid out in the outline of
Specification, section 16, by the scripts that the rectangle uses, which now
take the outline from the design file (``make GRADE=xei_square``). The whole
flow from synthesis to GDS took about 17 minutes on 8 threads, and a second
build from the same files gave the same final DEF, byte for byte (MD5
d4ad4e42). The layout met timing at the first try, so no stage was run again
for timing:

.. code-block:: text

   floorplan   core 138.240 x 137.970 um, free 11961.2 um2, utilization 0.539
   place       GPL-1018 Final HPWL (um): 213535.96
   cts         Latency 212.4 - 228.9 ps, skew 16.5 ps, wire 11850 um
   route       Overflow: 1 tracks on 1 gcell edges, Number of violations = 0
   spares      groups 57, cells 969, 1.59% of the placed cell area,
               utilization 55.973% before, 56.855% with the spares, at most 57%
   sign-off    setup_slack_ns=0.029198 hold_slack_ns=0.004858 power_mw=43.116

The trial sign-off passed every check of the layout but ``faults``: the two
planted faults of the outline checks gave a command and no patch or build,
which the command refuses (Design Review Record, R67). Every own check
passed. The review of section 16 ran beside this build and found R66 to R75.

2. Planted faults (run 104)
===========================

Sign-off was run again with ``--record``. The two faults now copied their
case into the build folder, but sign-off runs each command once without the
fault as well, and that clean run found no such file:

.. code-block:: text

   error square_die_area_bound: the command fails without the fault
   FAIL  utilization.py: [Errno 2] No such file or directory: 'build/flow_square/outline_fault.json'

Each outline fault is now a patch that points ``OUTLINE_CHECK_DESIGN`` at
its case in ``tests/cases``, so the clean run reads the design file. The
review added a fault of the start bound (R75) and one of the hold cell goal
(R68).

3. Released layouts (run 105)
=============================

The scripts that both outlines share were run in a scratch checkout with an
empty build folder (``make eco3`` and ``make GRADE=xei_1250 eco3``, 10.9 and
12.6 minutes). Every DEF equals release 1.8's by MD5:

=========  ==========  ==========  ==========  ==========  ==========
Grade      Base        ECO 1       ECO 2       Spare       ECO 3
=========  ==========  ==========  ==========  ==========  ==========
xei        cc42bd5d    98488000    b22d9833    e002d41b    9194ca89
xei_1250   a5e5ca65    93a424dd    02010b17    9059f6d9    326d7097
=========  ==========  ==========  ==========  ==========  ==========

``flow/floorplan.py`` gives the same ``floorplan.mk`` and ``macros.tcl`` for
both rectangles after the changes of the review, and ``flow/spare_plan.py``
the same plans. After ``touch design.json``, ``make gds`` in the built
checkout ran ``flow/floorplan.py`` and no stage of the flow (R74).

4. Layout of the release (run 106)
==================================

The SRAM groups now stand at the nearest step of the 2.16 um grid to the
core's middle (R72), 28.080 um from the die's lower edge in place of
25.920 um. The layout was built again and signed off with every own check
(``make GRADE=xei_square signoff SIGNOFF_FLAGS=--record``, 22 minutes).
Every check passed but one planted fault: the hold cell bound of 400 lay
above this layout's 319 hold cells, so the bound of the fault is now 300.
The figures are recorded in ``runs/signoff.csv``.

The worst setup path of each class at SS on the final layout of run 106 is
listed below and drawn in ``xei_square_worst_paths.png`` (``make
GRADE=xei_square endpoint-classes STAGE=6_final ENDPOINT_SLACK_PS=100``, the
router's extraction). The endpoint table holds only the 619 endpoints with
at most 100 ps of setup slack, and these fall in three of the fifteen
classes. The other twelve classes have no endpoint within 100 ps, so the
table lists them with none and the picture names them above its legend.
The picture of the 1.25 GHz grade (run 47) shows nine classes, down to
+149.6 ps, because that grade's period is 141 ps shorter and its table was
taken with a higher cut-off. Nine was also the most that the script could
draw at the time, and it now draws every class that has an endpoint.

.. code-block:: text

   cut-off: setup slack at or below 100 ps (ENDPOINT_SLACK_PS)

   class                         endpoints   WNS ps  worst path
   capture port                          0        -
   seed port                             2     64.7  seed_ready -> u_seed_streamer.count[2]
   AXI port                              0        -
   SRAM input                            0        -
   SRAM output                           0        -
   accumulate loop                     320     27.5  g_cluster[1]...g_lane[7].u_lane.product_low[0] -> sum_high[14]
   lane product                        297     19.5  u_delay_line.g_group[1].g_code[0].code_half[6] -> g_cluster[1]...product_high[3]
   sample or stall broadcast             0        -
   delay line                            0        -
   pass sequencer                        0        -
   normalizer and seed streamer          0        -
   register file                         0        -
   capture writer                        0        -
   SRAM wrapper                          0        -
   other                                 0        -
   all                                 619

The endpoint and point tables were written from the final layout of run 106
(the SRAM groups stand at 28.080 um in them) and were not written again.
The picture was drawn anew from them, with the cut-off stated under the die
and the long path names wrapped so that the legend fits the picture's
width.

The derivative is compared below with the released base layout of the
1.0625 GHz grade (release 1.4, rebuilt in run 100) at the same stages.
Placed and tree figures are the flow's, with the placement estimate and
``make stage-timing`` in the functional mode. Final figures are sign-off's
and the own checks'. Figures that touch an SRAM rest on its typical-only
view and are estimates.

==========================================  ====================  ====================
Figure                                      ``xei`` base          ``xei_square``
==========================================  ====================  ====================
Die                                         167.616 x 120.960 um  141.696 x 141.750 um
Starting utilization                        53.96%                53.89%
Placement wire length (HPWL)                213,251 um            213,853 um
Placed setup, SS / hold, FF                 +6.9 / -9.3 ps        +9.1 / -8.8 ps
Tree latency, builder's estimate            217.1 to 239.1 ps     205.4 to 225.8 ps
Tree skew, builder's estimate / wire        22.0 ps / 12,791 um   20.4 ps / 12,081 um
Tree stage setup, SS / hold, FF             +19.4 / +2.8 ps       +16.4 / +2.8 ps
Global route overflow, first / last round   3,236 / 6 tracks      4,377 / 1 tracks
Global route wire length                    332,987 um            333,495 um
Detailed route wire length / violations     247,136 um / 0        247,978 um / 0
Hold cells: tree, global route, routed ECO  176, 82, 40           98, 83, 138
Hold repair cells, final                    298                   319
Routed wire length (sign-off)               247,179 um            248,648 um
Setup slack, SS                             +24.4 ps              +25.3 ps
Hold slack, FF                              +5.4 ps               +5.5 ps
Broadcast setup, SS / hold, FF              +562.0 / +18.3 ps     +595.0 / +27.6 ps
Worst stall copy setup, SS                  +559.2 ps             +549.8 ps
Worst active copy setup, SS                 +522.0 ps             +560.5 ps
``clk`` insertion / skew, SS                245.0 / 72.6 ps       233.2 / 66.6 ps
``axi_clk`` insertion / skew, SS            235.0 / 3.2 ps        224.4 / 2.5 ps
Static IR drop, worst rail                  0.86% (6.03 mV)       0.85% (5.95 mV)
Power, TT, workload                         43.34 mW              43.13 mW
DRC violations (sign-off)                   0                     0
Placed cells / cell area                    43,605 / 6,648.5 um2  44,427 / 6,757.7 um2
Spares in the layout                        none                  969, 105.5 um2
SLVT share of cells                         9.58%                 8.42%
Final utilization                           56.07%                56.90%, spares counted
==========================================  ====================  ====================

The square cost about 1% of wire and 21 hold cells and gained a little
everywhere else. Its lane region is 51.4 um wide and as tall as the core,
so the placer laid the ten clusters in three bands: clusters 0 to 3 in the
north strip, 4 to 6 down the middle and 7 to 9 in the south strip
(``doc/xei_square_units.png``). The serpentine therefore folds twice, and
the first global routes overflowed more (4,377 tracks), but the rounds
cleared it to 1 track and the detailed router to none. The far corner lies
slightly nearer the clock pin (273 um against 277 um), and the tree came
out 12 ps shorter with 6 ps less skew at SS. The SRAMs face the core centre
12.5 um nearer than in the rectangle, which shortens their branch. The
hold cells moved from the tree stage (98 against 176) to the routed ECO
(138 against 40), most of them in its shift-mode round, which started at
-9.5 ps of hold. Their cause was not analysed further. The broadcast root
gained 33 ps of setup at SS and 9 ps of hold at FF although its nets are
longer, and the worst stall copy lost 9 ps, still more than 540 ps clear.
Power and IR drop are within 0.5% of the rectangle's: the cells, SRAMs and
die area are nearly the same, and the bump array lands on the same grid.
The spares take 0.88 points of utilization, and the layout stands 0.10
points under the bound of 57%.

5. Not run
==========

The IR check at other positions of the bump array, the power split by
unit and the hold report by class were not run on the derivative. The
broadcast and stall wire lengths of Specification, section 16.6 were
measured on the trial placement only. The derivative's own mutants run in
its sign-off, with the survivors of the grade's sources (Release Notes,
section 11).
