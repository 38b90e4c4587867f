.. ============================================================================
.. 23_axi_registers.rst : registered AXI readies, runs 23 to 25
.. ============================================================================

==================================================
Runs 23 to 25: AXI Slave with Registered Readies
==================================================

1. Cause
========

The timing models of release 1.1 held eight combinational arcs, from
``s_axi_awvalid`` and ``s_axi_wvalid`` to ``s_axi_awready`` and
``s_axi_wready``. The write readies followed both write valids through one
gate, which the AMBA AXI protocol specification forbids a slave (section
A3.1.1), and the path was the block's worst. Sign-off of run 21 (release 1.1)
read it as below. The 850 ps budgets on both sides left the gates 154 ps of
the 1,882 ps period.

.. code-block:: text

    Startpoint: s_axi_awvalid (input port clocked by axi_clk)
    Endpoint: s_axi_wready (output port clocked by axi_clk)
    Path Group: axi_clk
         ...
          1.1041 ^ input224/Y (BUFx6f_ASAP7_75t_SL)
          1.1364 ^ _46887_/Y (AND4x2_ASAP7_75t_SL)
          1.1526 ^ hold8239/Y (BUFx6f_ASAP7_75t_SL)
          1.1849 ^ output280/Y (BUFx4_ASAP7_75t_L)
          1.1857 ^ s_axi_wready (out)
          1.1970   data required time
          0.0114   slack (MET)

``make check-liberty-arcs`` (``scripts/check_liberty_arcs.py``) reads every
timing group of a Liberty view and fails on an arc between two ports that no
clock edge starts. On the committed views of release 1.1 it names the eight
arcs in each of the SS, TT and FF views, and sign-off's fault
``liberty_release_1_1`` plants release 1.1's SS view to see it do so.

2. Change
=========

The readies are registers, high while the slave is idle and ANDed only with
the reset synchronizer outputs, and the write address and data are taken
apart, with the first channel held (Specification, section 5.4). Every
transfer keeps its acceptance and response edges. The plan was reviewed
before its RTL was written (Design Review Record, R19 to R23). The review
found that a state with both channels held, which only scan shift leaves,
wrote with no handshake, so a write is now accepted only on an edge that
takes a channel (R21). The RTL is commit 2c61907 and the testbench changes
are commit d663553 (Design Review Record, section 3).

3. Trial layout (run 23)
========================

Run 23 built the first form of the RTL, without the take term of R21, from
the flow of release 1.1 with no change, to see the change through layout
before the review ended. It reached GDS in 2.4 minutes on 8 threads. The
routed ECO ended as below, in the router's own parasitics. The run was not
signed off.

.. code-block:: text

    eco xei_shift after: setup WNS 171.8 ps, hold WNS 12.5 ps
    eco xei_func before: setup WNS 17.2 ps, hold WNS 14.6 ps
    eco xei_func after: setup WNS 17.2 ps, hold WNS 14.6 ps

4. Layout of commit 2c61907 (runs 24 and 25)
============================================

``make gds views`` built the layout from commit 2c61907 in 3.4 minutes. The
routed ECO needed no setup repair.

.. code-block:: text

    eco xei_shift after: setup WNS 153.3 ps, hold WNS 10.3 ps
    eco xei_func before: setup WNS 20.3 ps, hold WNS 12.3 ps
    eco xei_func after: setup WNS 20.3 ps, hold WNS 12.3 ps

Run 24 was sign-off on that layout with the released testbench, without the
bench, gatesim, mutants and coverage checks, which need the testbench of
release 1.2. Its 26 checks passed and goals failed only for the missing
bench figure. Every own check passed but one. ``make check-handoff-sdc`` put
the setup slack of the hand-off shift SDC at SS 1.07 ps from sign-off's
(limit 1 ps). Both SDCs time the reset inputs against a register at the
mean clock arrival, but sign-off's (``u_seed_streamer.first_address[5]``)
arrived at 224.24 ps late and the hand-off SDC's at 225.30 ps, though their
midway arrivals lay within 0.1 ps of each other. A setup budget reads the
late arrival of its reference and a hold budget the early one, so
``scripts/handoff_sdc.tcl`` now takes the register nearest the mean early
and the mean late arrival at every corner (commit 949a855). The difference
fell to 0.90 ps, and what remains is sign-off's own reference, whose late
arrival lies 0.9 ps before the mean.

.. code-block:: text

    before  FAIL  shift SS setup slack +145.10 ps, sign-off +146.17 ps, 1.07 ps apart (at most 1)
    after   PASS  shift SS setup slack +145.27 ps, sign-off +146.17 ps, 0.90 ps apart (at most 1)

Run 25 was the whole ``signoff run signoff/xei.toml --record`` on the same
layout with the testbench of commit d663553. It passed, and the own checks
passed on the same layout.

.. code-block:: text

    PASS  bench        14 of 14 items passed, 185 s
    PASS  gatesim      22 of 22 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 856 s
    PASS  faults       10 of 10 items passed, 113 s
    figures: bench_pass_cycles=2072 ... cell_area_um2=7019.1 ... power_mw=44.079
        period_ns=0.941 setup_slack_ns=0.028153 hold_slack_ns=0.013875
    SIGNOFF PASS xei: 30 passed; not applicable: frozen, antenna, levels, record

5. Figures
==========

The figures of release 1.1 (run 18) and of run 25 are listed below.

==================================  ============  ============
Figure                              Run 18        Run 25
==================================  ============  ============
Port-to-port arcs, each view        8             0
Setup slack, func, SS               +11.4 ps      +28.2 ps
Setup slack, shift, SS              +155.7 ps     +146.2 ps
Hold slack, FF (func and shift)     +12.3 ps      +13.9 ps
Power, TT, workload                 43.48 mW      44.08 mW
Static IR drop, worst rail          0.61%         0.73%
Registers                           6,505         6,520
Placed cells                        46,641        48,140
Cell area                           6,907.2 um2   7,019.1 um2
clk insertion, SS (own check)       242.5 ps      257.2 ps
clk skew, SS (own check)            33.3 ps       44.9 ps
axi_clk insertion, SS (own check)   221.4 ps      227.2 ps
SLVT share                          6.10%         9.81%
Starting utilization                53.89%        53.96%
Flat timing, SS setup and hold      +545.7 ps,    +553.8 ps,
                                    +65.6 ps      +63.4 ps
Flat timing, FF setup and hold      +710.7 ps,    +719.7 ps,
                                    +28.1 ps      +26.7 ps
Scan chains                         811 to 813    813 to 815
Coverage, lines and branches        99.62%,       99.64%,
                                    99.56%        99.59%
Mutants, all and control            96.7%, 90.0%  96.7%, 90.0%
==================================  ============  ============

The worst setup path of the functional mode is now the 32-bit accumulate
loop of a lane, which the specification keeps in one cycle. The AXI ports
keep +256 ps or more (``u_pass_sequencer.busy`` to ``s_axi_rdata[28]``).

.. code-block:: text

    Startpoint: g_cluster[5].u_cluster.product_first$_DFF_P_
    Endpoint: g_cluster[5].u_cluster.g_lane[3].u_lane.sum_high[14]$_DFF_P_
    Path Group: clk
          0.2275 ^ g_cluster[5].u_cluster.product_first$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
          0.2818 v g_cluster[5].u_cluster.product_first$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         ...
          1.0770 ^ g_cluster[5].u_cluster.g_lane[3].u_lane.sum_high[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
          1.1051   data required time
          0.0282   slack (MET)

The worst setup path of the shift mode is, as in release 1.1, the 941 ps
bound from ``rst_n`` to its synchronizer (+146.2 ps, against +155.7 ps). Its
input delay counts from the mean clock arrival, so it moved with the tree.

.. code-block:: text

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset_sync.rst_n_sync$_DFF_PN0_
    Path Group: path delay
          0.7010 ^ rst_n (in)
         ...
          0.8175 ^ u_core_reset_sync.rst_n_sync$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)
          0.9410    0.9410   max_delay
          0.9637   data required time
          0.1462   slack (MET)

The register file grew by 15 flops and about 70 cells, but the layout grew by
1,499 placed cells and 112 um2. Most of the difference is hold repair, which
inserted 5,151 buffers against 3,895 in release 1.1, spread over the lane
clusters and the SRAM wrappers rather than the register file. The placer put
the cluster chain on another path through the core (Specification, section
7.4), so the clock tree and the scan chains changed with it and the clock
tree reached further (insertion +14.7 ps, skew +11.6 ps at SS). The power
split of run 27 (``runs/26_checks.rst``) puts 0.36 mW of the 0.60 mW more
power in the clock tree and 0.19 mW in the lanes and the delay line, which
carry most of the added hold buffers. The AXI register file draws 0.06 mW as
before. Every figure stays within its target. No attempt was made to win the
cells back, since the change is not the cause and the power goal holds.

6. Not run or not checked
=========================

No test reaches the state of R21, which only scan shift leaves. The
testbench's output monitor allows an AXI output to move at the moment a
reset input moves and on a ``clk`` edge within 8 cycles of a reset release,
so a combinational path whose input changed exactly then would not be seen.
The testbench drives its inputs 0.118 ns after an edge.
