.. ============================================================================
.. 40_release.rst : release 1.3, sign-off, clean rebuild and IR positions
.. ============================================================================

=======================================
Runs 40 to 43: Release 1.3
=======================================

1. Release sign-off (run 40)
============================

Release 1.3 is commit 1d223a6. On its layout, the layout of run 38,
``signoff run signoff/xei.toml --release`` passed with every release bar,
nothing open and no pending list. It took 24.2 minutes, since the IR runs of
run 43 shared the machine.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 1310 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       12 of 12 items passed, 134 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6648.5 ... power_mw=43.342 period_ns=0.941
        setup_slack_ns=0.024371 hold_slack_ns=0.005388
    SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 39's. The faults ``liberty_release_1_1`` (from its
committed excerpt), ``hold_report_one_net`` and ``scan_order_drops_flop``
were caught with the other nine.

2. Clean rebuild (run 41)
=========================

``make signoff`` ran in a fresh clone of commit 1d223a6 with an empty build
folder and an empty home, and took 24.0 minutes. It rebuilt the block from
the RTL to GDS and the hand-off views, ran the whole sign-off and the
project's own checks, and exited 0.

.. code-block:: text

    figures: ... cell_area_um2=6648.5 ... power_mw=43.342 period_ns=0.941
        setup_slack_ns=0.024371 hold_slack_ns=0.005388
    SIGNOFF PASS xei: 30 passed; not applicable: lock, frozen, antenna, levels
    PASS  clk SS skew 72.6 ps (limit 80)
    PASS  FF worst setup 711.9 ps, worst hold 18.3 ps, 653 lane endpoints
    SCAN PASS: 8 chains, 256 bits each after the chain length
    PASS  shift SS setup slack +174.05 ps, sign-off +173.85 ps, 0.20 ps apart (at most 1)
    LIBERTY ARCS PASS
    XCHECK PASS: no unknown control output in 400 cycles after a reset of 8 cycles

The lock is not applicable in a clone without the locked copy beside it.
Every own check passed (clocks, SLVT share, utilization, flat timing, scan
shift, SRAM power, hand-off SDCs, timing-model arcs, floorplan, four-state
reset) with the figures of runs 38 and 39, which the README gives. The final
DEF equals run 38's byte for byte, with 298 hold repair cells, and ``make
views`` wrote the six committed views of ``handoff/`` again, byte for byte.

3. CI (run 42)
==============

``.ci/run`` passed in a fresh clone of commit 85cf9d9, whose sources equal
the release's, with an empty home and build folder, in 7.9 minutes. It ran
sign-off's function checks (4 passed, the lock not applicable in a clone),
the four-state reset check, the arcs of the committed views, the flow
through placement with its checks and the early sign-off, the equivalence
of the placed netlist (EQUIVALENT, exit 0) and, new in this release, the
tree stage with every chain followed in its netlist.

.. code-block:: text

    SIGNOFF PARTIAL xei (not signed off): 4 passed; not applicable: lock
    XCHECK PASS: no unknown control output in 400 cycles after a reset of 8 cycles
    LIBERTY ARCS PASS
    6514 scan flops in 8 chains
    real    7m51.571s

4. IR drop at every position of the bump array (run 43)
=======================================================

``make -j4 ir-positions`` and ``make ir-table`` ran sign-off's IR check on
the layout of run 38 with the bump array of the Integration Notes moved to
each of the 24 other positions on the 8 um grid within one bump pitch. Every
position passed. The worst of each rail is listed below with release 1.2's
(run 26).

==================  ===============  ===============
Rail                Release 1.2      Release 1.3
==================  ===============  ===============
VDD, as stated      0.73%            0.86%
VDD, worst          1.17% (16, 24)   1.13% (16, 24)
VSS, as stated      0.60%            0.85%
VSS, worst          0.86% (32, 8)    0.94% (8, 24)
==================  ===============  ===============

The drop with the array as stated rose although the power fell. Its worst
points lie near (119, 16) um, at the south end of the channel between the
normalizer and the coefficient SRAMs, and the cause was not traced.
