.. ============================================================================
.. 06_eco.rst : the ECO stage on the routed database
.. ============================================================================

========================================
Run 06: ECO Stage on the Routed Database
========================================

1. Run
======

``make eco gds`` on commit 96ca6b3, with the uncommitted changes of runs 01
to 05, from the routed and filled database of run 05.

2. Stage
========

``flow/eco.tcl`` runs once for each mode on the routed database. It extracts
the wires, buffers every switching port that has no buffer, repairs setup and
hold (hold to 10 ps), places the new cells, strips the wires of every net on a
new or moved cell and routes them again, then fills. The first order, the
functional mode before the shift mode, broke setup.

.. code-block:: text

    Startpoint: s_axi_awvalid (input port clocked by axi_clk)
    Endpoint: s_axi_wready (output port clocked by axi_clk)
         1    0.6   17.5   27.7 1134.7 ^ _46689_/Y (AND4x1_ASAP7_75t_SL)
         2    1.4   13.5   23.7 1158.3 ^ hold7665/Y (BUFx2_ASAP7_75t_L)
                                  -0.3   slack (VIOLATED)

The shift mode times the AXI inputs against ``clk`` and put a hold buffer
after a gate that also drives the port-to-port path of ``s_axi_wready``,
whose setup only the functional mode sees. The shift mode now goes first and
the functional mode second, with a setup margin of 5 ps.

3. Results
==========

The extracted figures before and after the stage are listed below.

====================================  ==========  ==========
Figure                                Before      After
====================================  ==========  ==========
Setup WNS, SS, functional             +16.3 ps    +5.6 ps
Hold WNS, FF, functional              +9.1 ps     +14.7 ps
Hold WNS, FF, shift                   +1.1 ps     +12.4 ps
Ports without a buffer                9           0
Router markers                        0           0
====================================  ==========  ==========

The setup margin went to the shift mode's hold buffers on the AXI inputs.
