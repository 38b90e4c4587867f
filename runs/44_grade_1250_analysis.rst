.. ============================================================================
.. 44_grade_1250_analysis.rst : release 1.3 at 800 ps, runs 44 and 45
.. ============================================================================

==============================================
Runs 44 and 45: Release 1.3 at 800 ps
==============================================

1. Runs
=======

Both runs take the RTL of release 1.3 unchanged and the constraints of the
1.25 GHz grade (``XEI_GRADE=1250``: clock 800 ps, capture 320 ps, seed link
and other ports 400 ps, AXI4-Lite 720 ps, 28 ps setup uncertainty, 5% OCV),
at the frozen outline of 163.296 x 116.640 um, with scan flops, clock gates
and stitched chains. Each ran in a build folder of its own at eight threads
(commit 699fae0).

* Run 44 places the netlist of release 1.3 as synthesis wrote it for 941 ps
  (byte for byte that of release 1.3) and times it at 800 ps.
* Run 45 synthesizes the same RTL for 800 ps (``make GRADE=xei_1250``) and
  takes it through the whole flow, its routed ECO included.

Slacks are at SS in the functional mode, with the placement estimate and
ideal clocks after the placement stage (``make endpoint-classes
STAGE=3_place``), each endpoint in the class of its worst path.

2. Endpoints by class
=====================

The worst slack and the total negative slack of each class are listed below.
No class other than these three has a failing endpoint in either run.

==============================  =========  ==================  ==================
Class                           Endpoints  Run 44 WNS / TNS    Run 45 WNS / TNS
==============================  =========  ==================  ==================
Lane product                    3,200      -70.6 / -5,594.3    -18.6 / -106.9
Accumulate loop                 5,120      -61.1 / -2,543.7    +4.9 / 0
Seed port (``seed_ready``)      100        -55.8 / -76.5       -1.0 / -1.0
Pass sequencer                  396        +59.7               +76.1
Normalizer and seed streamer    1,322      +101.0              +91.9
SRAM inputs                     592        +188.9              +155.1
Capture writer                  441        +189.8              +205.9
Delay line                      844        +214.9              +227.4
SRAM wrappers                   568        +236.4              +143.6
AXI ports                       119 / 122  +254.4              +253.0
Sample or stall broadcast       730        +262.0              +257.6
Capture ports                   81         +294.4              +283.6
Register file                   85 / 88    +297.8              +295.3
SRAM outputs                    512        +491.8              +493.5
All failing                                367 / -8,214.5      16 / -107.9
==============================  =========  ==================  ==================

The worst path of each failing class was:

.. code-block:: text

    run 44  lane product  -70.6  u_delay_line.g_group[3].g_code[0].code_half[8]
                                 -> g_cluster[3].u_cluster.g_lane[2].u_lane.product_high[3]
            accumulate    -61.1  g_cluster[9].u_cluster.g_lane[4].u_lane.product_low[1]
                                 -> g_cluster[9].u_cluster.g_lane[4].u_lane.sum_high[14]
            seed port     -55.8  seed_ready -> u_seed_streamer.count[2]
    run 45  lane product  -18.6  u_delay_line.g_group[8].g_code[0].code_half[14]
                                 -> g_cluster[8].u_cluster.g_lane[3].u_lane.product_high[2]
            seed port      -1.0  seed_ready -> u_seed_streamer.count[2]

3. Diagnosis
============

Every failing path of run 44 ends in a lane or at the seed streamer's beat
counter, and each is an arithmetic cone that synthesis sized for 941 ps: the
four code-selected terms and the correction of the product, the 32-bit add
of the accumulate loop, and the counter behind ``seed_ready``. The broadcast
of the sample and the stall, the delay line, the SRAM paths and the other
ports keep 60 ps or more. Synthesis reads the clock of the grade, and for
800 ps it builds faster adders and takes more SLVT cells. Its netlist has
43,063 cells and 11,567 um2 against 41,119 cells and 11,421 um2 (SRAMs
included). By synthesis's own estimate of the layout, each netlist meets the
clock it was built for with a few picoseconds to spare (+3.5 ps at 800 ps,
+0.45 ps at 941 ps). The netlist of release 1.3 was not estimated at 800 ps.

The RTL structures named as possible causes were looked at against these
figures. Synthesis already builds the four terms and the correction of each
product as one sum of five rows, full-adder rows ahead of a single
carry-propagate adder (its report of operators built whole). For 941 ps that
sum takes 15.9 um2 and settles 834 ps after the clock edge by synthesis's
own estimate, for 800 ps 19.2 um2 and 643 ps. The first and drain selects
reach the accumulators in time once the adder is fast. So no RTL change is
needed, and the pipeline of release 1.3 stands.

4. Routed and signed-off figures of run 45
==========================================

The router's ECO read +14.8 ps of setup and +6.8 ps of hold on its own
extraction. Sign-off's slack, clocks, electrical and sdc checks passed on
the final layout (``--only``, 8.5 minutes).

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          22 of 22 items passed
    figures: period_ns=0.8 setup_slack_ns=0.019453 hold_slack_ns=0.006243

The worst setup path is the accumulate loop, +19.5 ps at SS
(``g_cluster[0].u_cluster.product_first`` to
``g_cluster[0].u_cluster.g_lane[5].u_lane.sum_high[14]``), and the lane
product follows at +22.8 ps. The worst hold path is +6.2 ps at FF in both
modes. SLVT cells are 10.10% of the cell count (``make check-slvt``).

5. Plan
=======

The fix for every failing class is one: each grade is synthesized for its
own clock. The plan for the rest of the grade is listed below.

* The RTL, the pipeline and the seven-cycle path stay as in release 1.3, so
  the grades share their RTL, and the 1.0625 GHz grade's synthesized netlist
  is unchanged. No timing exception is added.
* The floorplan, SRAM places, pins, power grid, clock tree and hold repair
  of release 1.3 are kept, at the frozen outline.
* The expected gain was about 70 ps on the lane product, 60 ps on the
  accumulate loop and 55 ps at ``seed_ready``, for about 2.5% more standard
  cell area (5,913.4 to 6,059.3 um2 in synthesis).
* The outline is frozen, so the larger netlist starts placement at 55.18%
  instead of 54%. Its utilization is recorded and bounded (Specification,
  section 7.1), not held to the 54% for which the outline was sized.
  Should sign-off's setup fail, SLVT on the product and accumulate cones is
  the next step (10% of 32% used).
* The grade is signed off with every own check, the hold report, the IR drop
  at the 25 positions of the bump array with the SRAMs at 2.12 mW, and its
  own hand-off views.
