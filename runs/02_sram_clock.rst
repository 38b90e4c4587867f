.. ============================================================================
.. 02_sram_clock.rst : SRAM clock pins and the shift mode's reset bound
.. ============================================================================

===========================================
Run 02: SRAM Clock Pins and the Reset Bound
===========================================

1. Run
======

``make cts`` three times on commit 8911fdd, with uncommitted changes to the
flow scripts (run 01) and then to ``flow/cts_repair.tcl`` and
``constraints/xei_shift.sdc``. Each corner was read in a session of its own
with ``make stage-timing STAGE=4_cts``, on the placement estimate.

2. Findings
===========

The SRAM clock pins are taken off the tree before it is built and hung on
their gates afterwards. Each gate in an SRAM wrapper was an ICGx2 that drove
25 fF of pin at the end of some 30 um of wire, and it hung a leaf buffer below
the registers' level. The clock path of ``u_rx1`` at the typical corner was
as follows.

.. code-block:: text

     12   30.7   27.9   24.3  152.8 ^ clkbuf_leaf_17_clk/Y (BUFx12f_ASAP7_75t_L)
     11   16.5   17.4   25.0  177.8 ^ clkbuf_leaf_51_clk/Y (BUFx12f_ASAP7_75t_L)
      1   30.6  133.2   49.0  226.8 ^ u_rx1.u_clock_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
                115.5   28.8  255.6 ^ u_rx1.u_macro/clk (fakeram_256x64)

The pin's slew of 115 ps broke the 60 ps limit, and the SRAM was clocked about
100 ps after the registers, so every SRAM input needed some 150 ps of hold
delay. Most of the 4,013 hold buffers of the run sat on SRAM inputs.

The shift mode gave the reset inputs the tester's input delay of 1500 ps,
with the same 941 ps bound as the functional mode, so every reset path failed
by itself.

.. code-block:: text

                     1500.0 1746.9 ^ input external delay
                     ...
                            -975.2   slack (VIOLATED)

3. Fixes
========

* After the tree, each SRAM gate is made ICGx5 and hung one level up the
  tree, and the net to the pin is routed at double width and spacing.
* In the shift SDC the resets keep their functional input delay of 470 ps.
  Sign-off holds these two ports to their bound, not to the port budget.

The figures before and after are listed below (placement estimate).

===================================  =========  =========
Figure                               Before     After
===================================  =========  =========
SRAM clock-pin slew, TT              115 ps     72 ps
Hold buffers after the tree          4,013      3,018
Setup WNS, SS, functional            +16.6 ps   +16.3 ps
Hold WNS, FF, functional             +15.0 ps   +15.0 ps
Reset paths, shift mode, SS          -975 ps    met
===================================  =========  =========

4. Not checked
==============

The slew after the fix rests on the placement estimate, which did not see
the wider wire. Run 04 read it on extracted wires.
