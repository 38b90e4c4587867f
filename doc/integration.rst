.. ============================================================================
.. integration.rst : notes for chip integration of xei
.. ============================================================================

================================
Veszprem-XEI Integration Notes
================================

1. Block
========

``xei`` is a flat, hard block of 167.616 x 120.960 um (20,274.8 um2) in the
ASAP7 kit, with eight 256 x 64 SRAMs inside. It is clocked by ``clk`` at
941 ps and makes its AXI clock inside by dividing ``clk`` by two. Signals are
routed on M2 to M7 inside the block, and the supply mesh is on M8 and M9. The
ports and their timing are specified in the Interface Specification, and the
figures below are those of run 09 (``runs/09_signoff_pass.rst``).

2. Hand-off views
=================

``make views`` writes the views below into ``build/flow/views``. Each Liberty
view is written in a session of its own with only that corner loaded, from
the functional SDC without the port driving cell, so that the clock port's
driver is not counted into every arc.

==================  ==========================================================
File                Content
==================  ==========================================================
``xei.gds``         Layout, SRAMs as their abstracts
``xei.lef``         Abstract: outline, pins, obstructions on M1 to M7
``xei_ss.lib``      Timing model at the slow corner
``xei_tt.lib``      Timing model at the typical corner
``xei_ff.lib``      Timing model at the fast corner
``xei.v``           Routed netlist, scan included
``xei.spef``        Parasitics of the routed nets
``xei.sdc``         Functional constraints of the block
==================  ==========================================================

Paths through the SRAMs in these views rest on the SRAM's typical-only timing
view and are estimates.

3. Pins and supplies
====================

The pins lie by edge, as listed below. The top should route to them on the
layer given and keep its own wires off the block below M8.

=================================================  =====  =====
Ports                                              Edge   Layer
=================================================  =====  =====
``cap_valid``, ``cap_tx``, ``cap_rx``              west   M6
``seed_*``                                         east   M6
``s_axi_*``, ``axi_rst_n``, ``axi_phase``          north  M5
``clk``, 4 um from the southwest corner            south  M7
``rst_n``, ``scan_en``, ``scan_mode``, ``scan_*``  south  M5
=================================================  =====  =====

The supply pins are the M9 straps of VDD and VSS, which run the full height of
the block. The top's bumps or grid must meet them where an M9 strap crosses an
M8 strap of the same rail. With feed points there at a 40 um pitch for each
rail the block's own static drop is 1.52% on VDD and 1.73% on VSS at 47.3 mW
(typical corner, sustained workload). Of the 3% that the whole supply path may
drop, the top's grid and bumps therefore keep 1.27% for themselves.

4. Clocks
=========

``clk`` drives the block's tree from its pin at the southwest corner. The
mean clock arrival at the registers is 191.6 ps at SS, 144.4 ps at TT and
118.8 ps at FF, and the timing models carry it. A top that balances its own
tree to the block should use these arrivals. ``axi_clk`` arrives at the AXI
registers 191.3 ps after ``clk`` at SS.

The AXI port runs on ``axi_clk``, whose rising edges are every second rising
edge of ``clk``. ``axi_phase`` is high in the ``clk`` cycle that ends on an
``axi_clk`` edge. The AXI master must run on the same ``clk`` and use
``axi_phase`` as its clock enable, or be clocked by a divider in step with it.
Its inputs must arrive within 850 ps of the ``axi_clk`` edge and it receives
the block's outputs 850 ps before the next one, as the port budgets state.

5. Port budgets
===============

Every budget counts from the mean clock arrival at the block's registers, as
listed below. Inputs are driven by a BUFx4 of the RVT library.

==============  =========  ============  =============  ===========
Ports           Clock      Input delay   Output delay   Load
==============  =========  ============  =============  ===========
``cap_*``       ``clk``    375 ps        none           2 fF
``seed_*``      ``clk``    470 ps        470 ps         10 fF
``s_axi_*``     axi_clk    850 ps        850 ps         5 fF
Others          ``clk``    470 ps        470 ps         5 fF
==============  =========  ============  =============  ===========

``rst_n`` and ``axi_rst_n`` are asynchronous. They are bounded at 941 ps to
their synchronizers and have no hold requirement. Either may be asserted at
any time. The outcome of each reset alone is given in section 3.2 of the
Interface Specification.

6. Test
=======

Scan has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, of 811 to 813
flops each, with every register but the reset synchronizers in a chain. The
chains shift at 5 ns with ``scan_mode`` and ``scan_en`` high. The scan flops
have only an inverting output, so a chain of an odd number of flops delivers
its pattern inverted. Chains 0, 1, 3, 5 and 7 (811 or 813 flops) invert, and
chains 2, 4 and 6 (812 flops) do not. In capture (``scan_mode`` high,
``scan_en`` low) the AXI registers are clocked through the same clock gate as
in functional mode, and capture is timed at 5 ns in the shift mode's SDC.
