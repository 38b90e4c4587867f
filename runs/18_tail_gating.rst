.. ============================================================================
.. 18_tail_gating.rst : lanes of the fourth pass stopped, runs 17 and 18
.. ============================================================================

====================================================
Runs 17 and 18: Lanes of the Fourth Pass Stopped
====================================================

1. Cause
========

Run 16 split the 47.47 mW of release 1.0 by unit and by pass
(``runs/16_power_baseline.rst``). In the fourth pass of a response, clusters 2
to 9 compute taps 256 to 319, which are dropped, and they drew 16.61 mW in
that pass although their accumulators took no clock. The cause is the shift
enable of a cluster, which held only the stall: the sample copy loaded the
broadcast sample every cycle, the product registers loaded, the product and
sum adders followed, and the cluster's delay stages shifted. Averaged over
the workload that work cost 3.84 mW, more than the 2.47 mW that the goal of
45.0 mW asks for.

2. Change
=========

Each cluster registers an active flag in the clear cycle of every pass, from
the sequencer's compare of the new pass base with the cluster's first tap,
and the flag joins the cluster's shift enable (Specification, section 3.3).
The flag replaces the sequencer's own active registers, so the register
count stays at 6,505, and it sits beside the cluster's gates like the stall
copy. No clock gate and no gate level were added. The change was reviewed
before it was committed (Design Review Record, R16 to R18).

Run 17 was a trial of the first form of the change, in which the sum enable
kept its active term, on the flow of release 1.0 without other changes. It
reached GDS in under 3 minutes. The routed ECO ended at +6.8 ps of setup and
+14.3 ps of hold in the functional mode (the router's own parasitics), like
release 1.0 (+5.4 and +14.0 ps). The review then found the term redundant
(R17), and run 18 was built from commit 37f046d, which drops it, with no
change to the flow. Run 17 was not signed off.

.. code-block:: text

    eco xei_shift after: setup WNS 156.1 ps, hold WNS 11.2 ps
    eco xei_func before: setup WNS -5.0 ps, hold WNS 13.3 ps
    eco xei_func after: setup WNS 5.3 ps, hold WNS 13.3 ps

3. Sign-off of run 18
=====================

``signoff run signoff/xei.toml --record`` on the layout of run 18 passed, and
every own check passed on the same layout (clocks, SLVT share, utilization,
flat timing, scan shift, SRAM power, hand-off SDCs, floorplan, four-state
reset). The figures are listed below against release 1.0 (run 13).

.. code-block:: text

    goals bench_pass_cycles pass 2072 (at most 2200)
    goals die_area_um2 pass 20275 (at most 20275)
    goals power_mw pass 43.484 (at most 45)
    faults tail_gating_off pass the command exited with 2 and printed
        'Assertion failed in xei_tb.dut.g_tail_check'
    SIGNOFF PASS xei: 30 passed; not applicable: frozen, antenna, levels, record

==================================  ============  ============
Figure                              Release 1.0   Run 18
==================================  ============  ============
Setup slack, func, SS               +15.1 ps      +11.4 ps
Hold slack, shift, FF (worst)       +10.7 ps      +12.3 ps
Power, TT, workload                 47.47 mW      43.48 mW
Static IR drop, worst rail          0.70%         0.61%
Placed cells                        47,308        46,641
Cell area                           6,940.1 um2   6,907.2 um2
clk insertion, SS (own check)       237.1 ps      242.5 ps
clk skew, SS (own check)            34.3 ps       33.3 ps
SLVT share                          6.56%         6.10%
Starting utilization                54.12%        53.89%
Flat timing, SS setup and hold      +557.0 ps,    +545.7 ps,
                                    +63.5 ps      +65.6 ps
Flat timing, FF setup and hold      +720.3 ps,    +710.7 ps,
                                    +26.0 ps      +28.1 ps
Lane endpoints of flat timing       493           653
Coverage, lines and branches        99.62%,       99.62%,
                                    99.56%        99.56%
Mutants, all and control            96.7%, 90.0%  96.7%, 90.0%
==================================  ============  ============

The flat timing check now also times the active copy of each cluster, which
reaches 16 gate enables in its cluster and its delay-line group, at +569.5
ps or more at SS. The coverage and mutant figures of this run come from the
released testbench alone. The extra testbench was added afterwards (run 19,
``runs/19_checks.rst``).

4. Power by unit
================

``make power-split`` ran sign-off's power check for the three windows of the
workload on the layout of run 18, and ``scripts/power_split.py`` split them
and the whole run of the sign-off above. The units of releases 1.0 (run 16)
and 1.1 (run 18) are listed below, in mW, for the whole run and for the
fourth pass.

.. code-block:: text

    unit                        whole 1.0  whole 1.1  pass3 1.0  pass3 1.1
    cluster 0                       2.680      2.684      2.717      2.721
    cluster 1                       2.646      2.622      2.681      2.659
    cluster 2                       2.470      2.049      1.909      0.074
    cluster 3                       2.555      2.124      1.998      0.061
    cluster 4                       2.437      2.017      1.871      0.068
    cluster 5                       2.448      1.994      1.878      0.060
    cluster 6                       2.543      2.112      1.976      0.062
    cluster 7                       2.437      2.046      1.865      0.062
    cluster 8                       2.430      2.101      1.867      0.063
    cluster 9                       2.531      2.022      1.963      0.058
    delay line group 0              0.155      0.183      0.157      0.185
    delay line group 1              0.149      0.164      0.151      0.166
    delay line group 2              0.162      0.122      0.164      0.005
    delay line group 3              0.156      0.109      0.158      0.003
    delay line group 4              0.163      0.121      0.165      0.003
    delay line group 5              0.172      0.120      0.173      0.003
    delay line group 6              0.135      0.130      0.136      0.003
    delay line group 7              0.166      0.130      0.167      0.003
    delay line group 8              0.147      0.126      0.149      0.004
    delay line group 9              0.168      0.127      0.171      0.003
    delay line head                 0.041      0.043      0.046      0.048
    capture writer                  0.322      0.326      0.141      0.142
    sequencer                       0.306      0.294      0.318      0.304
    normalizer                      0.090      0.079      0.011      0.011
    seed streamer                   0.666      0.683      0.700      0.716
    AXI register file               0.048      0.050      0.049      0.050
    SRAM wrappers                   0.136      0.142      0.161      0.162
    SRAM macros                     2.563      2.564      2.490      2.489
    SRAM allowance                 14.400     14.400     14.400     14.400
    clock tree                      2.126      1.772      2.014      1.647
    clock divider and resets        0.024      0.028      0.024      0.028
    units added                    47.472     43.484     42.668     26.264
    sign-off power_mw              47.472     43.484     42.668     26.264

Clusters 2 to 9 with their delay-line groups fell from 16.61 mW to 0.54 mW
in the fourth pass, or from 3.84 mW to 0.12 mW of the workload's average,
3.72 mW in all. The clock tree gave up 0.35 mW, because the branches behind
the gated clock gates stop in that pass. The other units, the first three
passes and the SRAMs are unchanged within 0.05 mW, apart from clusters 0
and 1 and delay-line groups 0 and 1, which moved by up to 0.03 mW with the
new placement. The energy of the three windows (324.16 nJ) is that of the
whole run (324.71 nJ) within 0.2%.

5. Not run
==========

Timing was not repaired or changed by hand for this run. Its setup slack
fell from +15.1 to +11.4 ps with the new placement, on the same path as in
release 1.0, from ``s_axi_awvalid`` to ``s_axi_wready`` through the AXI
port's write readies (Specification, section 10). The IR drop at the other positions of the bump array was
measured afterwards, in run 20 (``runs/19_checks.rst``). Every SRAM figure rests on the typical-only view and is
an estimate.
