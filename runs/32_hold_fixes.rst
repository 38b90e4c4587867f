.. ============================================================================
.. 32_hold_fixes.rst : hold repair at its causes, runs 32 to 39
.. ============================================================================

===============================================
Runs 32 to 39: Hold Repair at Its Causes
===============================================

1. Trials
=========

Runs 32 to 37 were trials of the plan of ``runs/31_hold_analysis.rst``. Each
rebuilt the layout of run 31 from the clock tree on, in a build folder of
its own, with the flow files of commit 66e4451 changed as listed and the
margins given on make's command line. The hold cells below are those of the
final database, and the slacks are the router's own after its routed ECO,
setup in the functional mode and hold the lesser of the two modes.
Run 34 was judged on the hold report at the tree and at global route, the
others on the cells of each stage and the hold report of the routed layout,
and runs 36 and 37 on the clock check as well.

===  ==============================================  ==========  ===================  ========  =======
Run  Change                                          Hold cells  Tree, GR, ECOs       Setup ps  Hold ps
===  ==============================================  ==========  ===================  ========  =======
31   release 1.2 (margins 15, 15 and 10 ps)          5,087       3,631, 671, 706, 79  +20.3     +10.3
32   margins 2 ps, ECO 3 ps                          3,072       1,960, 785, 308, 19  +21.0     +5.0
33   margins -0.01 ps, ECO 3 ps                      2,784       1,906, 250, 562, 66  +21.3     +6.7
34   SRAM branch from the root, margins 3 ps         1,901       851, 897, 142, 11    +19.4     +8.2
35   SRAM branch from the root, margins -0.01 ps     1,601       422, 241, 837, 101   +16.8     +8.2
36   as 35, chains ordered by clock arrival          495         179, 34, 236, 46     +14.1     +9.4
37   as 36, SRAM branch from the first branch point  603         108, 73, 349, 73     +20.8     +6.9
===  ==============================================  ==========  ===================  ========  =======

Lowering the margins alone (runs 32 and 33) left the 1,338 SRAM cells and
most scan hops, because those paths fail sign-off without repair. With a
margin of 3 ps at the tree and at global route (run 34) the router still
padded endpoints that met it: global route found 16 endpoints that missed
it and inserted 897 cells. A margin of -0.01 ps ends that padding (run 35).

The SRAM branch removed the SRAM class in runs 34 to 36, but fed from the
root buffer at the southwest corner it loaded the root with about 300 um of
wire to the two groups. In run 36 the mean register arrival at SS moved from
224.3 to 256.9 ps, the SRAMs arrived 117 ps before the latest register, and
the clock check failed.

.. code-block:: text

    run 36  FAIL  clk SS skew 117.2 ps (limit 80)
            FAIL  clk TT skew 88.5 ps (limit 80)
    run 37  PASS  clk SS skew 71.8 ps (limit 80)
            PASS  clk SS insertion 245.3 ps (mean 233.2, limit 350)

Run 37 fed the branch from the first branch point, the level-1 buffer near
the core centre, and passed the clock check at every corner. Sign-off's
slack, clocks and electrical checks passed on it (``--only``): setup
+27.1 ps at SS, hold +8.3 ps at FF. Ordering the chains by clock arrival
alone (runs 36 and 37) took the scan hops from 2,945 cells to about 100, but
lengthened the routed wire from 251 mm to 273 mm.

2. Review
=========

The plan was reviewed on run 37 before the flow was committed (Design Review
Record, R24 to R28). The review changed three things.

* The routed ECO repairs to 6 ps instead of 3 ps. At single endpoints
  sign-off's extraction read hold up to 5.0 ps worse than the router's
  (``scan_out[3]``) and 3.5 ps worse at registers, against 2.7 ps of worst
  slack taken before (R24). ``make hold-report`` now measures it.
* The routed ECO keeps nothing in hand at endpoints that meet its margin.
  In run 37 it inserted 281 cells in the shift mode after the last miss
  and 73 in the functional mode without a miss (R25).
* Leaves of nearly the same arrival are taken by position, and CI follows
  the chains of the tree stage (R26, R27).

3. Layout of the reviewed flow (runs 38 and 39)
===============================================

Run 38 built the layout from the files of commit c925549 with ``make gds
views placed-def`` on 8 threads, in 2.8 minutes. The placement equals
release 1.2's, since the changes begin at the tree. The tree stage hung the
SRAM gates on the first branch point and ordered the chains again.

.. code-block:: text

    clock: 4 SRAM gates on sram_clock_west from clknet_1_0_0_clk
    scan: chain 0 has 813 flops, clocked from 252.1 to 248.6 ps, 1966 um of hops, longest 87.4 um
    scan: chain 7 has 815 flops, clocked from 254.9 to 238.3 ps, 2071 um of hops, longest 105.3 um
    [INFO RSZ-0032] Inserted 176 hold buffers.
    [INFO RSZ-0032] Inserted 82 hold buffers.
    eco xei_shift before: setup WNS 175.3 ps, hold WNS -5.4 ps
    [INFO RSZ-0032] Inserted 40 hold buffers.
    eco xei_func before: setup WNS 18.8 ps, hold WNS 6.1 ps

The chains hold 1,606 to 2,071 um of hops, against 1,632 to 1,993 um as
stitched after placement. The hold report at the tree and at global route
(``make hold-report HOLD_STAGE=4_cts``, on estimated wires) is listed below
with that of the routed layout on sign-off's parasitics.

=======================  ==========  ============  ==========
Cells needed in          Tree        Global route  Routed
=======================  ==========  ============  ==========
func and shift, FF       41          58            39
func and shift, FF, SS   64          77            140
shift alone              8           17            16
no mode or corner        63          106           103
Total                    176         258           298
Worst hold, func FF      +3.0 ps     +4.1 ps       +5.4 ps
Worst hold, shift FF     -3.0 ps     -2.1 ps       +5.4 ps
=======================  ==========  ============  ==========

The tree and global-route stages repair with the functional SDC, in which
``scan_en`` is left free, and the shift mode still misses hold by 3 ps
there. The routed ECO closes it in the shift mode with 40 cells. Run 39 was the whole ``signoff run
signoff/xei.toml --record`` on that layout. Every check passed but
``rebuilt``, because the hand-off views of release 1.2 were still committed
when it started. The views were then copied with ``make handoff``.

.. code-block:: text

    FAIL  rebuilt      1 of 6 items passed, 1 s
    PASS  faults       12 of 12 items passed, 121 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... placed_cells=43605 cell_area_um2=6648.5 power_mw=43.342 setup_slack_ns=0.024371 hold_slack_ns=0.005388
    SIGNOFF FAIL xei (not signed off): 29 passed; failed: rebuilt

Every own check passed on the same layout: clocks (clk skew 72.6 ps at SS,
limit 80), SLVT share 9.58%, utilization 53.96%, flat timing (SS +522.0 and
+50.6 ps, FF +711.9 and +18.3 ps), scan shift through all eight chains, the
floorplan and the arcs of the views. ``make hold-report`` on run 39's
parasitics gives ``hold_release_1_3.rst`` and ``hold_release_1_3.png``.

4. Hold repair cells before and after
=====================================

The hold repair cells of release 1.2 (run 25, ``hold_release_1_2.rst``) and
of run 38 are listed below by endpoint, cause and need.

===============================  =================  =================
Class                            Release 1.2        Run 38
===============================  =================  =================
Scan-in of a chain hop           2,945 (230.4 um2)  65 (5.1 um2)
SRAM input pin                   1,365 (113.6 um2)  8 (0.6 um2)
Lane product or accumulator      342 (25.5 um2)     27 (2.0 um2)
Capture input port               246 (20.5 um2)     137 (11.1 um2)
AXI input port                   75 (6.4 um2)       30 (2.2 um2)
Delay line, copies, other        114 (9.0 um2)      31 (2.7 um2)
Capture clock after launch       3,349              95
SRAM hold requirement            1,365              8
Port minimum delay               373                195
Needed in no mode or corner      3,101              103
Total                            5,087 (405.4 um2)  298 (23.7 um2)
===============================  =================  =================

What limits the count now, class by class:

* Port paths (195 cells) are the largest class. An input carries a minimum
  delay of 0 against the mean clock arrival, the capture input registers are
  clocked after the mean, and the early arrival of the reference gets no
  pessimism credit against the late arrival of the register. The first flop
  of each chain, the latest in arrival, gives ``scan_in`` the same need (28
  cells). Clocking these registers earlier would move the need into the
  next stage.
* Scan hops (65) cross from one arrival group to the next, or run into a
  register up to 10 ps later at SS within a group.
* The 103 cells that no mode or corner needs are those of the 6 ps ECO
  margin, which covers the 4.8 ps by which sign-off's extraction read one
  endpoint worse than the router's in this layout.

5. Figures
==========

The figures of release 1.2 (run 25) and run 39 are listed below.

==================================  ============  ============
Figure                              Run 25        Run 39
==================================  ============  ============
Hold repair cells                   5,087         298
Placed cells                        48,140        43,605
Cell area                           7,019.1 um2   6,648.5 um2
Power, TT, workload                 44.08 mW      43.34 mW
Routed wire                         259.7 mm      247.2 mm
Setup slack, func, SS               +28.2 ps      +24.4 ps
Setup slack, shift, SS              +146.2 ps     +173.9 ps
Hold slack, FF, both modes          +13.9 ps      +5.4 ps
Hold slack, SS                      +32.7 ps      +18.2 ps
Mean clk arrival, SS                207.0 ps      213.4 ps
clk insertion, SS (own check)       257.2 ps      245.0 ps
clk skew, SS (own check)            44.9 ps       72.6 ps
Static IR drop, worst rail          0.73%         0.86%
SLVT share                          9.81%         9.58%
==================================  ============  ============

The worst hold path of both modes was a scan hop into the pass sequencer in
release 1.2, and is a scan hop between two lane clusters now. Its capture
register is clocked 22 ps (late against early) after its launch register.

.. code-block:: text

    run 25, func and shift, FF
    Startpoint: u_seed_streamer.entries[3][10]$_DFFE_PP_
    Endpoint: u_pass_sequencer.last_pass_cycles[15]$_DFFE_PP_
        0.1221 ^ u_seed_streamer.entries[3][10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        0.1523 v u_pass_sequencer.last_pass_cycles[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
        0.1439 ^ u_pass_sequencer.last_pass_cycles[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       -0.0202    0.1318   clock reconvergence pessimism
        0.0139   slack (MET)

    run 39, func and shift, FF
    Startpoint: g_cluster[8].u_cluster.g_lane[3].u_lane.sum_high[4]$_DFF_P_
    Endpoint: g_cluster[7].u_cluster.g_lane[4].u_lane.sum_high[4]$_DFF_P_
        0.1167 ^ g_cluster[8].u_cluster.g_lane[3].u_lane.sum_high[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.1479 v g_cluster[7].u_cluster.g_lane[4].u_lane.sum_high[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        0.1389 ^ g_cluster[7].u_cluster.g_lane[4].u_lane.sum_high[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       -0.0096    0.1373   clock reconvergence pessimism
        0.0054   slack (MET)

The worst setup path of the functional mode was a lane's accumulate loop,
and is now a lane's product register, both within one cluster. The shift
mode's worst is the 941 ps reset bound, as before.

.. code-block:: text

    run 25, func, SS
    Startpoint: g_cluster[5].u_cluster.product_first$_DFF_P_
    Endpoint: g_cluster[5].u_cluster.g_lane[3].u_lane.sum_high[14]$_DFF_P_
        0.0282   slack (MET)

    run 39, func, SS
    Startpoint: g_cluster[4].u_cluster.sample_copy[1]$_DFF_P_
    Endpoint: g_cluster[4].u_cluster.g_lane[7].u_lane.product_high[3]$_DFF_P_
        0.2377 ^ g_cluster[4].u_cluster.sample_copy[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        1.0809 v g_cluster[4].u_cluster.g_lane[7].u_lane.product_high[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        1.1390 ^ g_cluster[4].u_cluster.g_lane[7].u_lane.product_high[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.0244   slack (MET)

    run 25, shift, SS: rst_n to u_core_reset_sync.first_stage, +146.2 ps
    run 39, shift, SS: rst_n to u_core_reset_sync.rst_n_sync, +173.9 ps

The power fell by 0.74 mW, mostly in combinational power (12.82 to
12.18 mW), which carries the hold buffers on the data paths. The clock tree
drew the same (4.13 against 4.12 mW), though the SRAM branch adds two
buffers. The skew at SS rose from 44.9 to 72.6 ps because the clock check
counts the SRAMs, which now arrive 60 ps before the mean register. Among the
registers alone sign-off reads 23.8 ps. The static drop rose to 0.86%
although the power fell, and its cause was not traced.

6. Not run or not checked
=========================

The IR drop at the other 24 positions of the bump array was measured after
the release (run 43, ``runs/40_release.rst``). The chain order changed, so scan
patterns made for release 1.2's netlist do not apply to release 1.3's. The
hold margin of a top that would time the block flat, rather than through
its timing views, was not studied.
