.. ============================================================================
.. 47_grade_1250_signoff.rst : sign-off of the 1.25 GHz grade, run 47
.. ============================================================================

==========================================
Run 47: Sign-off of the 1.25 GHz Grade
==========================================

1. Run
======

Run 47 is ``signoff run signoff/xei_1250.toml --record`` on the layout that
``make GRADE=xei_1250 gds views`` built from the files of commit 7704c51, at
eight threads, the layout of run 45 built again from the same netlist. It
ended in SIGNOFF PASS in 14.9 minutes, with 29 checks passed and frozen,
antenna, levels, faults and record not applicable. The project's own checks
ran on the same layout with ``make GRADE=xei_1250`` and passed, and so did
``make GRADE=xei_1250 hold-report``. The IR drop at every position of the
bump array is in section 4.

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... cell_area_um2=6924.5 power_mw=51.395 period_ns=0.8
             setup_slack_ns=0.019453 hold_slack_ns=0.006243
    SIGNOFF PASS xei_1250: 29 passed; not applicable: frozen, antenna, levels,
             faults, record

2. Figures
==========

The figures of the grade are listed below beside those of the 1.0625 GHz
grade of release 1.3 (run 39), whose layout release 1.4 keeps.

=====================================  ===================  ===================
Figure                                 ``xei`` (run 39)     ``xei_1250`` (run 47)
=====================================  ===================  ===================
Setup slack, func, SS                  +24.4 ps             +19.5 ps
Hold slack, func and shift, FF         +5.4 ps              +6.2 ps
Hold slack, func and shift, SS         +18.2 ps             +19.9 ps
Setup slack, shift, SS                 +173.9 ps            +151.3 ps
Power, TT, workload                    43.34 mW             51.40 mW
Energy of a pass (2,072 cycles)        84.5 nJ              85.2 nJ
Placed cells, cell area                43,605, 6,648.5 um2  47,642, 6,924.5 um2
SLVT share of cells                    9.58%                10.10%
Hold repair cells                      298                  353
``clk`` insertion, SS                  245.0 ps             246.0 ps
``clk`` skew, SS, TT, FF               72.6 ps at SS        74.8, 56.6, 47.0 ps
``axi_clk`` insertion, SS              235.0 ps             240.3 ps
Utilization, start and placed          53.96%, 55.27%       55.18%, 57.47%
Static IR drop, worst rail             0.86% (VDD)          1.02% (VSS)
Flat timing SS setup / hold            +522.0 / +50.6 ps    +406.4 / +58.1 ps
Flat timing FF setup / hold            +711.9 / +18.3 ps    +577.7 / +23.7 ps
Largest SRAM, Liberty power            0.50 mW              0.57 mW
Hand-off SDCs against sign-off         0.20 ps at most      0.25 ps at most
=====================================  ===================  ===================

The energy of a pass is the workload's average power times 2,072 cycles.
SRAM figures rest on the typical-only view and are estimates. Scan shift
passed on all eight chains (813 to 815 flops), the four-state reset check
passed, and the timing models have no arc between two ports.

3. Paths
========

The worst setup path is the accumulate loop, at +19.5 ps in sign-off, from
a cluster's ``product_first`` through the first select of 32 accumulator
bits and the adder. The lane product follows at +22.8 ps. Both are the
classes that failed in run 44, and their margins now limit the period. At
the router's extraction (``make GRADE=xei_1250 endpoint-classes
STAGE=6_final``) the worst path of each class is drawn in
``runs/xei_1250_worst_paths.png``, and the classes stand as listed below.

.. code-block:: text

    accumulate loop   +14.8  g_cluster[7].u_cluster.product_first
                             -> g_cluster[7].u_cluster.g_lane[4].u_lane.sum_high[14]
    lane product      +16.5  u_delay_line.g_group[1].g_code[1].code_half[12]
                             -> g_cluster[1].u_cluster.g_lane[7].u_lane.product_high[1]
    seed port         +68.2  seed_ready -> u_seed_streamer.count[1]
    pass sequencer    +71.8  u_pass_sequencer.pass_count[1] -> pass_count[30]
    normalizer        +73.4  u_pass_sequencer.shift[3] -> u_normalizer.increment[1]
    SRAM input       +132.7  u_pass_sequencer.state[0] -> u_coef0.u_macro/addr_in[5]

The worst hold path of each mode is the same at the start (run 45) and now
(run 47), a scan hop into the SI pin of an output register of ``u_tx0``. The worst setup
path of the shift mode is the reset bound of ``rst_n`` (+151.3 ps at SS).

.. code-block:: text

    func, shift  FF  +6.2   u_tx0.g_output[1].output_part[1] -> u_tx0.g_output[0].output_part[6]
    func, shift  SS  +19.8  g_cluster[5].u_cluster.g_lane[6].u_lane.product_high[0]
                            -> g_cluster[5].u_cluster.g_lane[7].u_lane.product_low[4]

The worst hold path of both modes is +6.2 ps at FF, and the 6 ps margin of
the routed ECO still covers the difference between the two extractions:
4.45 ps at ``s_axi_rdata[9]``, the largest of the 11,450 endpoints within
50 ps of hold. Of the 353 hold repair cells 159 sit on the capture inputs
and 80 on scan hops (``runs/hold_grade_1250.rst``).

The skew of ``clk`` at SS, 74.8 ps of the 80 ps limit, is the SRAM branch
again: the SRAMs are clocked 47 to 58 ps ahead of the mean, as the plan of
release 1.3 chose. It leaves 5.2 ps
for any later change of the tree.

4. IR drop
==========

The worst drop with the bump array as stated is 1.02% on VSS (7.16 mV, at
``clkbuf_leaf_32_clk``, (119.39, 80.46) um) and 0.72% on VDD, with each SRAM
at 2.12 mW. Like the rise of release 1.3 (run 46), it sits where a clock leaf
buffer stands at the end of a row beside an SRAM halo, fed from one side.

Run 49 moved the bump array to every position on the 8 um grid within one
bump pitch (``make GRADE=xei_1250 -j3 ir-positions``, then ``ir-table``),
each a sign-off IR check with other sources. Every position passed. The
extremes are listed below.

=================  ======  ======
Bump array         VDD     VSS
=================  ======  ======
As stated          0.72%   1.02%
Moved by (8, 8)    0.98%   1.10%
Moved by (16, 8)   1.16%   1.06%
Moved by (24, 24)  1.15%   1.00%
Moved by (32, 0)   0.77%   0.94%
=================  ======  ======

The worst of the 25 positions is 1.16% on VDD, against 1.13% for release
1.3 (run 43), so the top keeps 1.84% or more of the 3% that the whole supply
path may drop.
