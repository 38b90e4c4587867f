.. ============================================================================
.. 121_eco4.rst : engineering change 4, layouts and sign-off
.. ============================================================================

=============================================================
Runs 121 to 137: Engineering Change 4 of Release 2.1, Layouts
=============================================================

1. Cause and change
===================

A core reset alone disturbed the AXI port in two ways. The divider set the
phase of ``axi_clk`` in the second cycle after every core reset, so an
odd-length reset moved ``axi_clk`` by one ``clk`` cycle, and the readies were
ANDed with a synchronizer output that ``rst_n`` cleared at once, so they fell
between ``axi_clk`` edges. The testbench of core resets
(``tests/xei_reset_tb.sv``), whose master runs on its own divider set in
step at power-up, fails on the RTL of engineering change 3 at both periods:

.. code-block:: text

   reset_lengths  cycle 31436: s_axi_* awready wready changed 1.059 ns after the last axi_clk edge (rst_n 0)
                  cycle 31440: axi_phase 0 in clk cycle 31441, expected 1: axi_clk phase moved
   reset_points   cycle 31423: s_axi_* awready wready arready changed 0.028 ns after the last axi_clk edge (rst_n 0)

Engineering change 4 (Specification, sections 5.2 and 18) takes the core
reset into the AXI side through a plain two-stage synchronizer on
``axi_clk``, releases the core only once that synchronizer has gone low and
high again, and sets the phase only while both resets are asserted. Both
runs pass on it at 941 and 800 ps, with the readies falling on the second
``axi_clk`` edge after ``rst_n`` in every reset. The released testbench
passed after one expectation of its AXI monitor moved by the change's
testbench patch (the readies may stay high for two edges of a core reset).

The review of the change (Design Review Record, R84) found that the first
form of the held release let the core run for one or two edges between two
reset periods after a reset of one or two cycles. With the release waiting
until the AXI side's synchronizer has fallen, a simulation that counted the
falls and rises of the core's reset (``core_rst_n``) saw one of each for
every length of one to eight cycles from either cycle of an ``axi_clk``
cycle. That simulation reached inside the design and is not part of the
project's testbenches, whose checks stay at the ports.

2. Layouts and the utilization of the 1.0625 GHz grade
======================================================

The change adds flops, and the core's held release needs an asynchronous
clear that no spare has, so every level was laid out anew from the patched
sources, with its spares placed by its own route stage (Specification,
section 18.1). Timing closed at the first build of every level. The
1.0625 GHz grade's final utilization did not: with its spares at the least
share of 1.5% the spare plan stopped above 57%. The square derivative,
whose outline has 26.2 um2 more free area, stopped there once too. The
layouts are listed below, each with the router's own slack after its routed
ECO and the spare plan's utilization.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 14 34

   * - Run
     - RTL and flow
     - Setup, ps
     - Hold, ps
     - Utilization with the spares
   * - 121
     - xei, core held by an AND of the two synchronizer outputs
     - +20.9
     - +6.3
     - 57.333%, plan stopped
   * - 122
     - xei_1250, the same
     - +20.7
     - +6.4
     - 59.671%
   * - 123
     - xei_square, the same
     - +22.4
     - +6.1
     - 57.254%, plan stopped
   * - 124
     - xei_w128, the same
     - not run
     - not run
     - start 52.95%, floorplan stopped at the recorded 53.0%
   * - 125
     - xei, core held by its own synchronizer
     - +21.3
     - +6.1
     - 57.400%, plan stopped
   * - 126
     - xei_square, the same
     - +18.6
     - +6.4
     - 56.994%
   * - 127
     - xei, tree-stage repair of failing paths alone
     - +15.6
     - +6.1
     - 57.218%, plan stopped
   * - 128
     - xei_w128, the same, start bound 52.5%
     - +20.5
     - +6.4
     - 56.287%
   * - 129
     - xei, release held until the AXI side has fallen (R84), divider's
       second stage (R90), scan swap area (R89), spares at 1.51%
     - +8.8
     - +6.0
     - plan stopped: 55 whole groups make 1.497%
   * - 130
     - xei, the same with the spares at 1.52%, plan allowed to 57.5%
     - +8.8
     - +6.0
     - 57.191%
   * - 131
     - xei_1250, the RTL and flow of run 130
     - +38.7
     - +6.3
     - 59.055%
   * - 132
     - xei_square, the same
     - +30.4
     - +6.2
     - 56.982%
   * - 133
     - xei_w128, the same
     - +32.6
     - +6.1
     - 56.060%, start 52.9%

Synthesis moves with every change of the RTL by some tens of um2. The AND
of run 121 put 11,457.9 um2 on the synthesized netlist against 11,426.1 for
the sources of change 3, and the final RTL 11,430.2. An AND drove the
reset of 6,500 flops, and synthesis sized the reset terms of their inputs
for its later arrival (248 more cells than a synthesis of the same RTL
without it). The
synchronizer of run 125 keeps the reset on a register, as before. The
tree stage's repair sized 4,638 cells of the grade for 16 failing endpoints
in run 125, most on paths that met, and 158 with ``-few_cells`` in run 127.
The final RTL starts the grade at 54.03% and places 6,680.1 um2 of cells,
56.34% before the spares. The spares take the least share that the plan
allows, 55 groups of 1.852 um2, since 54 would be 1.497%, and bring it to
57.19%. The square derivative places the same netlist at 56.09% before its
spares, in its larger free area.

The grade's frozen layout of release 1.4 held the frozen RTL, whose ECO
logic came later in metal. This netlist holds the logic of engineering
changes 1 to 3 and 4, so the outline frozen for a start of 54% leaves less
than the spares need under 57%. The four layouts in the frozen outline
(runs 121, 125, 127 and 130) missed the bound by 0.19 to 0.40 points. The grade keeps the least spare share and its miss is
listed in ``signoff/pending``. The spare plan is allowed to 57.5% for it
alone (``design.json``), and the own utilization check holds it to 57%.

3. Sign-off
===========

Runs 134 to 137 are ``make signoff SIGNOFF_FLAGS=--record`` of each level on
the layouts of runs 130 to 133, in the development checkout. Their figures
are listed below.

===============================  ============  ============  ============  ============
Figure                           ``xei``       ``xei_1250``  square        ``xei_w128``
===============================  ============  ============  ============  ============
Setup slack, func SS             +15.3 ps      +45.8 ps      +33.6 ps      +43.7 ps
Hold slack, every mode, corner   +1.95 ps      +2.85 ps      +1.21 ps      +5.22 ps
Hold slack, func FF              +3.03 ps      +5.94 ps      +3.55 ps      +5.22 ps
Power, TT, workload              43.74 mW      51.41 mW      43.20 mW      41.38 mW
Static IR drop, worst rail       0.89% (VSS)   0.82% (VSS)   0.90% (VDD)   0.63% (VDD)
clk insertion / skew, SS         241.9 / 69.5  246.2 / 76.4  237.1 / 53.8  249.2 / 76.0
Placed cells                     45,018        47,559        45,044        45,876
Cell area                        6,781.9 um2   7,004.5 um2   6,768.0 um2   6,830.2 um2
Hold repair cells                453           290           336           353
SLVT share                       11.49%        12.02%        11.08%        7.46%
Mutants, all / control           100% / 95%    100% / 95%    100% / 95%    100% / 95%
Verdict                          FAIL          FAIL          PASS          PASS
===============================  ============  ============  ============  ============

The verdicts of runs 134 and 135 failed on two entries that were mended
before the release runs. The hand-off views of ``xei`` were copied into
``handoff/`` after sign-off's ``rebuilt`` check had read them, and the
planted fault ``phase_set_by_core_reset`` still named the divider's line of
the first RTL, so its build found nothing to change (sign-off: "the fault's
build failed, which is no catch"). The fault now damages the divider's
reset term and was seen to fail ``make sim-reset`` by hand. ``xei`` also
fails ``faults`` on ``utilization_sparse``, whose command is the
utilization check that the grade's open point fails (``signoff/pending``);
on the planted sparse layout that check prints its line as before. Every
own check passed but the 1.0625 GHz grade's final utilization.

The worst hold path of every level is a port path of the shift mode at FF,
where the inputs have no delay: ``cap_rx`` into the capture registers in
``xei`` and the square derivative, ``s_axi_araddr`` into the window
address in ``xei_1250``. The router's routed ECO left the shift mode at
+4.9 ps and +6.0 ps by its own extraction in the grades.

4. Not run
==========

IR drop at other positions of the bump array, the power split by unit, the
hold report by class and the endpoint classes were not run on the new
layouts. The pictures of the floorplans and worst paths in ``runs/`` are
those of their earlier runs.
