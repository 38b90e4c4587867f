.. ============================================================================
.. 21_release.rst : release 1.1, sign-off and clean rebuild
.. ============================================================================

=====================================================
Runs 21 and 22: Release 1.1
=====================================================

1. Release sign-off (run 21)
============================

Release 1.1 is commit 98b8f1d. On its layout, the layout of run 18, ``signoff
run signoff/xei.toml --release`` passed in 16.8 minutes with every release
bar, nothing open and no pending list. The extra testbench does not count at
a release, so coverage and mutants are those of the released testbench.

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 777 s
    PASS  power        3 of 3 items passed, 803 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 120 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pass_cycles=2072 ... power_mw=43.484 period_ns=0.941
        setup_slack_ns=0.011381 hold_slack_ns=0.012347
    SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 18's.

2. Clean rebuild (run 22)
=========================

``make signoff`` ran in a fresh clone of commit 98b8f1d with an empty build
folder and an empty home, and took 21.6 minutes. It rebuilt the block from
the RTL to GDS and the hand-off views, ran the whole sign-off and the
project's own checks, and exited 0.

.. code-block:: text

    SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
    PASS  clk SS insertion 242.5 ps (mean 220.9, limit 350)
    PASS  clk SS skew 33.3 ps (limit 80)
    PASS  SLVT share of the cell count 6.10% (limit 32%)
    PASS  starting utilization of the floorplan 53.89% (54% within 1 point)
    PASS  SS worst setup 545.7 ps, worst hold 65.6 ps, 653 lane endpoints
    PASS  FF worst setup 710.7 ps, worst hold 28.1 ps, 653 lane endpoints
    SCAN PASS: 8 chains, 256 bits each after the chain length
    PASS  every SRAM at most 1.8 mW (0 over)
    PASS  func SS setup slack +11.38 ps, sign-off +11.38 ps, 0.00 ps apart (at most 1)
    XCHECK PASS: no unknown control output in 400 cycles after a reset of 8 cycles

The rebuilt layout gave every figure of run 18: setup +11.4 ps, hold
+12.3 ps, 43.48 mW, IR drop 0.61%, 46,641 placed cells. ``make views`` wrote
the six committed views of ``handoff/`` again, byte for byte, and sign-off's
``rebuilt``, ``lock`` and ``record`` checks passed. The power split, the IR
positions and CI were not run again in the clone; they are runs 18 to 20 on
the same layout.
