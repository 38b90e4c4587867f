.. ============================================================================
.. 13_release.rst : release 1.0, sign-off and a clean rebuild
.. ============================================================================

=======================================================
Runs 13 and 14: Release 1.0, Sign-Off and Clean Rebuild
=======================================================

1. Runs
=======

Release 1.0 of ``xei`` is commit 77d92d6. Two runs were made on it.

* Run 13: ``signoff run signoff/xei.toml --release`` in the working checkout,
  on the build of run 12 (the layout of run 11, rebuilt by ``make views``
  from the same sources), in 18 minutes beside a CI run.
* Run 14: ``make signoff`` in a fresh clone of 77d92d6 with an empty build
  folder. It rebuilt the block from the RTL to GDS and the hand-off views,
  ran the whole sign-off and then the project's own checks
  (``check-clocks check-slvt check-utilization check-flat-timing
  check-scan-shift power-srams check-handoff-sdc check-floorplan xcheck``).

CI (``.ci/run``, which calls ``make ci``) passed in a fresh clone of 77d92d6
with an empty home in 722 s, beside run 13.

2. Results
==========

Run 13 passed every check, with nothing open. The release bars add the
``rebuilt`` check, which found the six committed views equal to the ones
built, and the ``record`` check, which found every main figure within 2% of
``runs/signoff.csv``.

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 67 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels

Run 14 took 24 minutes in all. Sign-off passed every check but ``lock``,
which has nothing to compare in a clone, and every own check passed. The
views that ``make views`` wrote there equal the six committed in
``handoff/`` byte for byte, and every figure equals run 13's.

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xei: 30 passed; not applicable: lock, frozen, antenna, levels
    PASS  clk SS insertion 237.1 ps (mean 212.9, limit 350)
    PASS  SLVT share of the cell count 6.56% (limit 32%)
    PASS  SS worst setup 557.0 ps, worst hold 63.5 ps, 493 lane endpoints
    SCAN PASS: 8 chains, 256 bits each after the chain length
    PASS  shift FF hold slack +10.48 ps, sign-off +10.73 ps, 0.25 ps apart (at most 1)
    XCHECK PASS: no unknown control output in 400 cycles after a reset of 8 cycles

The figures of both runs are listed below. Every figure that touches an SRAM
rests on its typical-only view and is an estimate.

=========================================  ================================
Figure                                     Runs 13 and 14
=========================================  ================================
Setup slack, functional, SS / TT / FF      +15.1 / +54.2 / +75.2 ps
Hold slack, functional, SS / TT / FF       +33.4 / +19.8 / +12.9 ps
Setup slack, shift, SS                     +155.6 ps
Hold slack, shift, FF                      +10.7 ps
Hand-off SDCs against sign-off, SS and FF  within 0.34 ps
Global route overflow, router markers      0, 0
DRC markers judged                         0
IR drop, VDD / VSS                         0.70% / 0.70% (4.93 mV)
Power, TT, sustained workload              47.5 mW (SRAMs 16.9 mW)
Standard cells placed, area                47,308, 6,940.1 um2
Die area                                   20,274.8 um2
``clk`` insertion and skew, SS             237.1 ps, 34.3 ps
``axi_clk`` insertion, SS                  213.8 ps
SLVT share                                 6.56%
Flat stall and broadcast, SS / FF          +557.0 / +63.5 ps, +720.3 / +26.0 ps
SRAM power, workload, all eight            2.47 mW, at most 0.50 mW each
Line and branch coverage                   99.62% / 99.56%
Mutants caught, all / control              96.7% / 90.0%
=========================================  ================================

3. Unchecked
============

``frozen`` is not applicable, since the configuration freezes no layer or
block, ``antenna`` has no rules in the kit, and ``levels`` has no hardened
block to compare. These runs analysed the IR drop with the bump array as
stated only. Run 15 measured it afterwards at every position of the array on
the 8 um grid.
