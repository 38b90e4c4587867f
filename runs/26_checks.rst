.. ============================================================================
.. 26_checks.rst : IR positions, power split and CI, runs 26 to 28
.. ============================================================================

=====================================================
Runs 26 to 28: IR Positions, Power Split and CI
=====================================================

1. IR drop at every position of the bump array (run 26)
=======================================================

The layout of release 1.2 draws 0.60 mW more than that of release 1.1, and
its cells stand elsewhere, so the static drop was measured again at all 25
positions of the bump array on the 8 um grid within one bump pitch, each a
sign-off IR run on the layout of run 25 (``make -j4 ir-positions``, then
``make ir-table``, 71 minutes with the power split below). Every position
passed. The worst drop on VDD rose from 0.98% (at a shift of (16, 8) um in
run 20) to 1.17% (at (16, 24) um), and the worst on VSS from 0.76% to 0.86%
(at (32, 8) um).

.. code-block:: text

    Shift um           VDD %       VSS %  Status
    0, 0                0.73        0.60  pass
    8, 24               0.99        0.70  pass
    16, 8               1.06        0.67  pass
    16, 24              1.17        0.67  pass
    32, 8               0.74        0.86  pass
    worst  16, 24 um: VDD 1.17%, VSS 0.67%

The top therefore keeps 1.83% of the 3% for its own grid and bumps with
release 1.2 (Integration Notes, section 3).

2. Power by unit (run 27)
=========================

``make power-split`` ran sign-off's power check for the three windows of the
workload on the layout of run 25 and split them and the whole run of run 25
by unit. The units add up to sign-off's figure in every run, and the energy
of the windows to the whole run's within 0.2%.

.. code-block:: text

    group                          whole run        before         pass3         after
    lane clusters 0 to 1               5.365         5.415         5.436         0.304
    lane clusters 2 to 9              16.556        21.533         0.560         1.219
    delay line                         1.431         1.745         0.421         0.198
    AXI register file                  0.061         0.061         0.061         0.070
    clock tree                         2.133         2.212         1.893         1.712
    logic                             27.103        32.614         9.706         4.593
    SRAMs, Liberty                     2.576         2.620         2.491         1.195
    SRAMs, allowance                  14.400        14.400        14.400        14.400
    sign-off power_mw                 44.079        49.635        26.597        20.188

Against release 1.1 (run 18) the logic draws 0.58 mW more. The clock tree
takes 0.36 mW of it (1.77 to 2.13 mW), the lane clusters and the delay line
0.19 mW, and the other units 0.02 mW. The gating of the fourth pass still
holds clusters 2 to 9 at 0.56 mW in that pass (Specification, section 9.3).

3. CI (run 28)
==============

``.ci/run`` ran in a fresh clone of commit 0cd6e38, whose sources equal the
release's, with an empty home and an empty build folder, beside the IR runs
above. It passed in 9.4 minutes: sign-off's lock (not applicable in a clone
without the lock), design, bench, coverage and mutants, the four-state reset
check, the arc check of the committed timing models, the flow through
placement with its checks, the early sign-off and the equivalence check of
the placed netlist (equivalent, exit 0).
