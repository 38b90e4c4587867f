.. ============================================================================
.. 46_ir_rise.rst : cause of the IR drop rise in release 1.3
.. ============================================================================

================================================
Run 46: Cause of the IR Drop Rise in Release 1.3
================================================

1. Run
======

Run 46 rebuilt release 1.2 in a fresh clone of commit f875228 with ``make gds
THREADS=4`` (3.4 minutes) and ran ``signoff run signoff/xei.toml --only
ir,power`` on it (7.5 minutes). Its figures equal run 25's, which was built on
8 threads (48,140 placed cells, 7,019.15 um2, 44.079 mW, VDD 0.73%), so no
build on 8 threads was made. Run 39's sign-off output of release 1.3 (commit
1d223a6) was read as it stands, and its IR items are quoted below the table.
The table lists both runs, and its power inside 8 um counts the cells within
8 um in x and y of (119, 16) um.

====================================  ===================  ===================
Figure                                Run 25               Run 39
====================================  ===================  ===================
Power, TT, workload                   44.08 mW             43.34 mW
VDD worst drop                        0.73%, 5.09 mV       0.86%, 6.03 mV
VDD worst spot, um                    (74.95, 48.87)       (119.34, 16.47)
VSS worst drop                        0.605%, 4.24 mV      0.85%, 5.92 mV
VSS worst spot, um                    (117.13, 80.46)      (119.39, 16.20)
Mean drop, VDD and VSS                2.14, 1.91 mV        2.09, 1.87 mV
VDD pins above 4 mV                   430                  242
Power inside 8 um of (119, 16)        472 uW               451 uW
Hold repair cells                     5,087, 0.62 mW       298, 0.03 mW
clkbuf_leaf_38_clk past its VDD via   0.2 um               3.34 um
====================================  ===================  ===================

.. code-block:: text

    drop/VDD  0.86186 % (at most 3), 6.03 mV at _49238_ (119.34, 16.47)
    drop/VSS  0.84586 % (at most 3), 5.92 mV at clkbuf_leaf_38_clk (119.394, 16.2)

2. Cause
========

The supply grid did not change. The SPECIALNETS sections of the two DEFs are
identical, the IR scripts hold the same 96 VDD and 110 VSS source points and
layer resistances, and the solver finds every shape connected. The maps are
alike except at a few row ends. The mean drop fell with the power, and the
power of no 8 um square changed by more than 26 uW.

Rows beside an SRAM end 2 um from it, and the next M5 strap pair lies in its
halo. The M1 and M2 rails of the rows west of the coefficient SRAMs therefore
run 3.94 um (VDD) and 4.13 um (VSS) past their last via to M5. Together the
two rails have about 28 ohm/um at the kit's resistances.

In run 39 the leaf buffer ``clkbuf_leaf_38_clk`` (BUFx12f, 21 uW, 30 uA)
stands at the end of the rails at y = 16.20 and 16.47 um, 3.3 to 3.5 um past
the vias. Through the rails its current adds about 2.8 mV, close to the rise
there (3.13 to 6.03 mV on VDD). In run 25 the same buffer, with the same seven
loads at the same places, stood at (115.78, 17.82) um, 0.2 um from a via. The
centre of its loads lies inside ``u_coef1``, so the buffer stands at that
SRAM's edge in both runs, and the changed occupancy of the rows moved it
3.1 um east. The rise on VSS near (119, 79) um has the same cause:
``clkbuf_leaf_28_clk`` moved onto the rail of ``clockgate$_4`` at its end
(5.11 mV at the gate, against 2.77 mV in run 25).

Sign-off's IR scripts of run 39 were run again by OpenROAD with one line
added, ``setLocation 115776 17820`` on ``clkbuf_leaf_38_clk``. The worst drop
fell to 0.64% on VDD (4.45 mV, at ``clkbuf_leaf_30_clk``, run 25's worst
spot) and to 0.73% on VSS (5.10 mV, at ``clockgate$_4``).

3. Verdict
==========

The rise is not a fault. No via, strap or source is missing, and no region
draws notably more current. The changed tree and placement of release 1.3 left
one leaf buffer of 30 uA at the end of a rail fed from one side only. The
worst drop is 0.86% against the limit of 3%, so nothing was changed. The row
ends beside the SRAMs are weak in both releases, and no rule of the flow keeps
clock cells off them. An M5 strap pair at the row ends beside each SRAM halo,
or a blockage for clock cells on the last 4 um of those rows, would remove the
effect if margin is needed.

4. Unchecked
============

No layout was built on 8 threads, and run 25's DEF no longer exists, so the
rebuild was compared with run 25 by its figures only. The moved buffer was
not legalized, and only the IR solver was run on it. The SRAMs' power rests
on their typical-only view and is an estimate (16.87 mW in both runs).
Dynamic drop and current density were not checked.
