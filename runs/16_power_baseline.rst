.. ============================================================================
.. 16_power_baseline.rst : power of release 1.0 by unit and by pass
.. ============================================================================

=====================================================
Run 16: Power of Release 1.0 by Unit and by Pass
=====================================================

1. Run
======

Sign-off's power figure of release 1.0 (47.47 mW at TT, run 13) was split by
unit and by window of the workload run on the release 1.0 layout (commit
77d92d6, the layout of runs 11 and 13). The workload is one response: the
live pass, three stored passes, then an ABORT. ``tb/pass_windows.sv`` printed
the pass boundaries of the RTL run, the cycles in which the sequencer clears
the array for a new pass:

.. code-block:: text

    WINDOW pass 0 victim 0 begins 30.582
    WINDOW pass 1 victim 0 begins 1985.039
    WINDOW pass 2 victim 0 begins 3862.334
    WINDOW pass 3 victim 0 begins 5664.349
    WINDOW pass 4 victim 0 begins 7391.084
    WINDOW end 7467.423

Sign-off's power check then ran three times more with ``[power] from_ns`` and
``to_ns`` set to one window each, ``signoff run CONFIG --only power``, as
``make power-windows`` now does. The windows are the set-up and the first
three passes (0 to 5,664.3 ns), the fourth pass (5,664.3 to 7,391.1 ns) and
the ABORT after it (7,391.1 to 7,467.4 ns). ``scripts/power_split.py`` read
each run's table of instance power and the final DEF. Each run took about 5.5
minutes.

2. Mapping cells to units
=========================

Synthesis keeps the hierarchy only in the names of registers, clock gates and
SRAMs. The 36,000 logic gates, the repair and hold buffers and the clock
buffers have flat names, and they carry 15 mW. Each cell is mapped as follows:

* a cell whose name starts with a unit instance belongs to that unit; lane
  clusters are kept apart, and the delay line is split by the group of stages
  that feeds each cluster;
* a buffer or inverter that drives a clock net is the clock tree, and a flat
  clock gate belongs to the registers that it clocks;
* any other cell belongs to the units of the registers, SRAMs and clock gates
  that it feeds, found through the flat cells in its fan-out, and a cell that
  feeds several units is shared among them by the fraction of its loads that
  leads to each;
* a cell that feeds only an output port belongs to the units that drive it.

The 1.8 mW that the limits add for each SRAM is its own row. In every run the
units add up to sign-off's figure within 0.001 mW, and the three windows'
energy (354.64 nJ) is that of the whole run (354.49 nJ) within 0.05%. The
script fails beyond 1% in either.

3. Results
==========

The power of each group of units is listed below, in mW, for the whole run
and for each window.

.. code-block:: text

    group                          whole run        before         pass3         after
    lane clusters 0 to 1               5.326         5.375         5.399         0.297
    lane clusters 2 to 9              19.851        21.485        15.327         1.254
    delay line                         1.614         1.626         1.636         0.180
    capture writer                     0.322         0.380         0.141         0.027
    sequencer                          0.306         0.305         0.318         0.284
    normalizer                         0.090         0.115         0.011         0.009
    seed streamer                      0.666         0.672         0.700         0.710
    AXI register file                  0.048         0.048         0.049         0.057
    SRAM wrappers                      0.136         0.130         0.161         0.052
    clock tree                         2.126         2.166         2.014         1.684
    clock divider and resets           0.024         0.024         0.024         0.024
    logic                             30.509        32.326        25.779         4.578
    SRAMs, Liberty                     2.563         2.604         2.490         1.194
    SRAMs, allowance                  14.400        14.400        14.400        14.400
    sign-off power_mw                 47.472        49.330        42.668        20.172

In the first three passes every cluster draws 2.6 to 2.8 mW. In the fourth
pass clusters 2 to 9 still draw 1.87 to 2.00 mW each, although their
accumulators take no clock, because their sample copies load the broadcast
sample every cycle, their product registers load, and both the product and the
sum adders follow the products. Clusters 2 to 9 with their delay-line groups
draw 16.61 mW in that window, which is 3.84 mW of the whole run's average
(16.61 mW x 1,726.7 ns / 7,467.4 ns). That is the measured power of the lane
work that is dropped, 8.1% of the block and 12.6% of the logic.

The SRAM part of sign-off's figure is 16.96 mW: 2.56 mW from the SRAMs'
typical Liberty view with the workload's activity, which ``make power-srams``
reports as 0.50 mW at most for one SRAM, and 14.4 mW that sign-off adds, 1.8
mW for each of the eight. The logic draws 30.51 mW. Every SRAM figure rests on
the typical-only view and is an estimate.

4. Not run
==========

The windows come from the RTL run. The netlist that sign-off simulates for
the activity runs the same testbench cycle for cycle, and the window energies
add up to the whole run's, but the boundaries were not read from the netlist
run itself. Glitch power is left out, as sign-off's note says.
