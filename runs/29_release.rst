.. ============================================================================
.. 29_release.rst : release 1.2, sign-off and clean rebuild
.. ============================================================================

=====================================================
Runs 29 and 30: Release 1.2
=====================================================

1. Release sign-off (run 29)
============================

Release 1.2 is commit f875228. On its layout, the layout of run 25, ``signoff
run signoff/xei.toml --release`` passed in 16.7 minutes with every release
bar, nothing open and no pending list. The extra testbench does not count at
a release, so coverage and mutants are those of the released testbench.

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  slack        42 of 42 items passed, 234 s
    PASS  power        3 of 3 items passed, 711 s
    PASS  ir           2 of 2 items passed, 850 s
    PASS  mutants      2 of 2 items passed, 870 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 122 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=2072 ... power_mw=44.079 period_ns=0.941
        setup_slack_ns=0.028153 hold_slack_ns=0.013875
    SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 25's. The fault ``liberty_release_1_1`` passed: its
command exited with 2 and printed '8 arcs between two ports without a clock
edge' on release 1.1's SS view.

2. Clean rebuild (run 30)
=========================

``make signoff`` ran in a fresh clone of commit f875228 with an empty build
folder and an empty home, and took 23.6 minutes. It rebuilt the block from
the RTL to GDS and the hand-off views, ran the whole sign-off and the
project's own checks, and exited 0.

.. code-block:: text

    figures: bench_pass_cycles=2072 ... cell_area_um2=7019.1 ... power_mw=44.079
        period_ns=0.941 setup_slack_ns=0.028153 hold_slack_ns=0.013875
    SIGNOFF PASS xei: 30 passed; not applicable: lock, frozen, antenna, levels
    LIBERTY ARCS PASS
    SCAN PASS: 8 chains, 256 bits each after the chain length
    XCHECK PASS: no unknown control output in 400 cycles after a reset of 8 cycles

The lock is not applicable in a clone without the locked copy beside it.
Every own check passed (clocks, SLVT share, utilization, flat timing, scan
shift, SRAM power, hand-off SDCs, timing-model arcs, floorplan, four-state
reset), with the figures of run 25, which the README gives. ``make views``
wrote the six committed views of ``handoff/`` again, byte for byte.
