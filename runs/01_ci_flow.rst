.. ============================================================================
.. 01_ci_flow.rst : first placement at 80 lanes
.. ============================================================================

=============================
Run 01: Placement at 80 Lanes
=============================

1. Run
======

``make ci-flow`` on commit 8911fdd, with uncommitted changes to the flow
scripts for the divider's new clock gate, at 8 threads. It took 4 minutes 13
seconds, of which the early sign-off took 166 seconds.

2. Changes
==========

The divider lost its clock mux and buffer, and ``axi_clk`` is now the output
of the phase gate ``u_clock_divider.u_phase_gate.u_cell``. The scripts that
named the buffer were changed as follows.

* The divider registers are scan flops now. Their output reaches the phase
  gate's enable, which is data, so only the reset synchronizers stay plain.
* Only test enables tied low by synthesis move to ``scan_en``. The phase gate
  keeps ``scan_mode``, as the RTL connects it.
* The chains find the AXI registers below the phase gate's output and take
  them at the turn of each chain, near the north edge.
* The divider register is on the ordinary ``clk`` tree again. Nothing now
  sits between it and the AXI registers' clock but the phase gate's enable.
* The floorplan check no longer exempts the divider and checks that the
  phase gate's test enable is on ``scan_mode``.

3. Results
==========

The figures of the run are listed below.

============================================  ================================
Figure                                        Value
============================================  ================================
Synthesized cells (8 SRAMs among them)        40,624
Registers                                     6,505
Synthesized worst slack, ideal                -101.7 ps
Placed standard cells (taps and SRAMs apart)  42,936
Scan flops, chains                            6,499, 811 to 813 flops a chain
SLVT share of the placed cells                5.9%
Placed setup WNS, SS, functional              -20.2 ps
Core                                          176.256 x 125.820 um
============================================  ================================

The worst synthesized path runs from the product-first flag of cluster 7
(``g_cluster[7].u_cluster.product_first``), through its fanout of 256
accumulator bits, into the 32-bit accumulate adder of lane 6
(``sum_high[14]``). After placement the worst path went from a delay-line
code to a lane's product register at -20.2 ps, within the -47 ps allowed.

The two mode checks, the floorplan check (0 failed) and the early sign-off
(PARTIAL, nothing failed) passed, and the equivalence check of the placed
netlist against the RTL said EQUIVALENT.

4. Not checked
==============

Hold and TNS were not read in this run, and the placed timing was read only
with a report script whose total it printed wrongly (the timer answers in
seconds). The later runs read both.
