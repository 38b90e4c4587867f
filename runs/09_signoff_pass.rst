.. ============================================================================
.. 09_signoff_pass.rst : frozen RTL to GDS and a passing sign-off
.. ============================================================================

==============================================
Run 09: Frozen RTL to GDS and Passing Sign-Off
==============================================

1. Run
======

``make views placed-def`` on commit 1735580 (RTL of 93d20fc) at 8 threads,
from synthesis to the hand-off views in 4 minutes. Then ``signoff run
signoff/xei.toml --record`` (18 minutes, beside a CI run) and the project's
own checks (``make check-clocks check-slvt check-utilization
check-flat-timing check-scan-shift power-srams``).

2. Changes
==========

* The four-state reset check failed on ``seed_last``, which followed the
  unreset queue storage after the core reset. The seed link's tag fields now
  load only with a beat (commit 93d20fc), and the check passes.
* The IR-drop feed points stand on the crossings of the M8 and M9 straps of
  their rail (run 08).

3. Results
==========

Sign-off passed every check.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 388 s
    PASS  clocks       13 of 13 items passed, 764 s
    PASS  drc          3 of 3 items passed, 895 s
    PASS  power        3 of 3 items passed, 958 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  mutants      2 of 2 items passed, 1027 s
            note: survivor 7 (all): rtl/xei_sram_256x64.sv:38: u_coef0.read_pending stuck at 1
            note: survivor 102 (control): rtl/xei_sram_256x64.sv:39: u_coef2.access stuck at 1 ...
            note: survivor 103 (control): rtl/xei_pass_sequencer.sv:203: u_pass_sequencer.take_start stuck at 1 ...
    SIGNOFF PASS xei: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the run are listed below. Paths through an SRAM and the
SRAM power rest on its typical-only view and are estimates.

=========================================  ================================
Figure                                     Value
=========================================  ================================
Setup slack, functional, SS / TT / FF      +15.5 / +53.8 / +74.5 ps
Hold slack, functional, SS / TT / FF       +30.3 / +17.2 / +10.8 ps
Setup slack, shift, SS                     +168.6 ps
Hold slack, shift, FF                      +8.9 ps
Global route overflow, router markers      0, 0
DRC markers judged                         0
Power, TT, sustained workload              47.3 mW (SRAMs 16.9 mW)
IR drop, VDD / VSS                         1.52% / 1.73% (12.1 mV)
Standard cells placed, area                47,618, 6,953.6 um2
SRAM area                                  5,617.9 um2
Core, die                                  163.296 x 116.640 um, 167.616 x 120.960 um
Coverage, lines / branches                 99.62% / 99.56%
Mutants caught, all / control              96.7% / 90.0%
=========================================  ================================

The project's own checks passed on the same layout.

.. code-block:: text

    PASS  clk SS insertion 233.4 ps (mean 207.3, limit 350)
    PASS  clk SS skew 35.8 ps (limit 80)
    PASS  axi_clk SS insertion 204.7 ps (mean 203.9, limit 420)
    PASS  SLVT share of the cell count 6.82% (limit 32%)
    PASS  starting utilization of the floorplan 54.12% (54% within 1 point)
    PASS  SS worst setup 576.0 ps, worst hold 56.7 ps, 493 lane endpoints
    PASS  FF worst setup 732.6 ps, worst hold 24.7 ps, 493 lane endpoints
    SCAN PASS: 8 chains, 256 bits each after the chain length
    PASS  every SRAM at most 1.8 mW (0 over)

The placed design, read with ``make stage-timing STAGE=3_place`` on the
placement estimate with ideal clocks, had a setup WNS of -4.2 ps at SS in the
functional mode (TNS -4.2 ps), well within 5% of the period, and shift-mode
hold of -7.8 ps, which the repair after the tree removes. The worst placed
path runs from a delay-line code to a lane's product register.

.. code-block:: text

    Startpoint: u_delay_line.g_group[6].g_code[1].code_half[8]$_DFF_P_
    Endpoint: g_cluster[6].u_cluster.g_lane[6].u_lane.product_high[3]$_DFF_P_
        19   28.2  148.3  134.9  134.9 v u_delay_line...code_half[8]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
        26   14.1  107.5   69.9  204.8 ^ _60251_/Y (INVx2_ASAP7_75t_SL)
         1    1.5   58.9   69.1  334.3 v _60286_/SN (FAx1_ASAP7_75t_L)
         ...
         1    0.6   26.3   11.4  886.1 ^ _60445_/Y (NOR2x1_ASAP7_75t_L)
                          -31.1  881.9   library setup time
                                  -4.2   slack (VIOLATED)

4. Open
=======

Three mutants survive: an SRAM wrapper's read flag and access term held at 1,
and the sequencer's start condition held at 1. The testbench has no run yet
that tells them apart, and they are listed in the README. Two lines of the
sequencer (its default arm, excluded with a reason) are not covered.
