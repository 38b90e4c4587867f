.. ============================================================================
.. 50_release.rst : release 1.4, sign-off of both grades and clean rebuilds
.. ============================================================================

=======================================
Runs 50 to 55: Release 1.4
=======================================

1. Release sign-off (runs 50 and 51)
====================================

Release 1.4 is commit 363f2fa. On its layouts, ``signoff run
signoff/xei.toml --release`` (run 50) and ``signoff run
signoff/xei_1250.toml --release`` (run 51) passed with every release bar,
nothing open and no pending list, one after the other. Run 50 took 18.7
minutes and run 51 13.4 minutes. Run 50 shared the machine with the CI run
of section 3.

.. code-block:: text

    run 50  PASS  faults       12 of 12 items passed
            PASS  record       17 of 17 items passed
            figures: ... cell_area_um2=6648.5 ... power_mw=43.342 period_ns=0.941
                setup_slack_ns=0.024371 hold_slack_ns=0.005388
            SIGNOFF PASS xei: 31 passed; not applicable: frozen, antenna, levels
    run 51  PASS  record       17 of 17 items passed
            figures: ... cell_area_um2=6924.5 ... power_mw=51.395 period_ns=0.8
                setup_slack_ns=0.019453 hold_slack_ns=0.006243
            SIGNOFF PASS xei_1250: 30 passed; not applicable: frozen, antenna,
                levels, faults

Every figure equals run 39's for the 1.0625 GHz grade and run 47's for the
1.25 GHz grade. The faults are configured for the 1.0625 GHz grade only, and
each own check that they plant a bad input into is the same script in both
grades. The utilization check of the 1.25 GHz grade was seen to fail on the
sparse layout of ``tests/cases`` by hand (Design Review Record, R29), which
no sign-off fault repeats.

2. Clean rebuilds (runs 52 and 53)
==================================

In a fresh clone of commit 363f2fa with an empty build folder and an empty
home, ``make signoff`` (run 52) and then ``make GRADE=xei_1250 signoff``
(run 53) rebuilt each grade from the RTL to GDS and its hand-off views, ran
the whole sign-off and the project's own checks, and exited 0.

============================  ======================  ======================
Figure                        Run 52 (``xei``)        Run 53 (``xei_1250``)
============================  ======================  ======================
Time                          23.0 minutes            18.5 minutes
Sign-off                      SIGNOFF PASS, 30        SIGNOFF PASS, 29
Not applicable                lock, frozen, antenna,  lock, frozen, antenna,
                              levels                  levels, faults
Own checks                    all passed              all passed
Final DEF, views              equal byte for byte     equal byte for byte
Setup SS, hold FF             +24.4 ps, +5.4 ps       +19.5 ps, +6.2 ps
Power, TT                     43.34 mW                51.40 mW
============================  ======================  ======================

The final DEF of each run equals the one that runs 50 and 51 signed off, and
the six views that each wrote equal the committed ones in ``handoff/``. The
lock check is not applicable in a clone without the locked folder beside it.

3. CI (run 54)
==============

``.ci/run`` ran in a fresh clone of commit 363f2fa with an empty home and
``CI=true``, beside run 50, and passed in 18.2 minutes. It ran the function
sign-off of the 1.0625 GHz grade with mutants and coverage, the design and
testbench checks of the 1.25 GHz grade at 0.800 ns, the four-state reset
check, the arcs of both grades' committed timing models, and for each grade
the flow through placement, its checks, the floorplan check against the
released abstract, the early sign-off, the equivalence proof of the placed
netlist (EQUIVALENT, exit 0) and the chains of the tree stage.

Run 55 ran ``.ci/run`` again, alone on the machine, in a fresh clone of
commit 6767dff, which adds only these records to the release. It passed in
9.9 minutes (exit 0), against 7.9 minutes for one grade in release 1.3.
