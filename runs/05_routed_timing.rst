.. ============================================================================
.. 05_routed_timing.rst : routed timing and the first sign-off of slack
.. ============================================================================

==================================================
Run 05: Routed Timing and the First Slack Sign-Off
==================================================

1. Run
======

``make route gds`` on commit 96ca6b3, with the uncommitted changes of runs
01 to 04, then ``make stage-timing`` at each corner and ``signoff run
signoff/xei.toml --only slack,electrical,clocks --out build/signoff_slack``
(9 minutes).

2. Finding
==========

The report script had read the routed stages without wires. The router's
extraction reaches the timer only once it is written and read back as SPEF,
and the script now does so. On extracted wires the placement estimate had
overstated short nets about twice (an inverter of 3.5 ps was estimated at
16.3 ps), so hold from the estimates was pessimistic, not hidden.

3. Results
==========

The routed figures are listed below.

========================================  ==================================
Figure                                    Value
========================================  ==================================
Setup WNS, SS, functional (extracted)     +16.3 ps
Hold WNS, FF, functional / shift          +9.1 ps / +1.1 ps
Sign-off slack, SS setup / FF hold        +22.5 ps / +11.0 ps (shift +2.5 ps)
clk latency and skew, TT                  136.5 to 188.1 ps, 51.6 ps (SRAM pins included)
axi_clk latency and skew, TT              142.6 to 169.2 ps, 26.6 ps
Worst clock-pin slew, TT                  45.2 ps (SRAM)
Hold buffers, tree and global route       2,657 and 575
Overflow, router markers                  0, 0
========================================  ==================================

Sign-off passed slack (42 of 42) and clocks (13 of 13), and failed one item
of electrical.

.. code-block:: text

    fail port_buffers: 9 ports meet logic with no buffer or pad between:
         axi_rst_n, scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 4 more

Timing repair after the tree had removed the buffer of ``axi_rst_n`` to gain
slack on its 941 ps bound, and the chains are stitched to ``scan_out`` after
the stock flow buffers the ports. Run 06 mends both.
