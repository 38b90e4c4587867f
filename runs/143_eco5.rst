.. ============================================================================
.. 143_eco5.rst : engineering change 5, layouts and sign-off
.. ============================================================================

=============================================================
Runs 143 to 166: Engineering Change 5 of Release 2.2, Layouts
=============================================================

1. Cause and change
===================

With ``rst_n`` and ``axi_rst_n`` released together, or ``rst_n`` up to two
``clk`` cycles first, the readies of release 2.1 were high before the fifth
of the undivided ``axi_clk`` edges after the release, so a read and a write
offered from the master's release were taken one ``clk`` cycle after the
edge before, outside both 850 ps budgets of the port. The new run
``reset_release`` of the testbench of resets, whose master takes
``axi_phase`` as its clock enable, fails on the RTL of change 4 at 941 and
800 ps:

.. code-block:: text

   reset_release  cycle 10: handshake with s_axi_awready, s_axi_wready, s_axi_arready on an
                  axi_clk edge one clk cycle after the last (clk edge 5 after the later release)

The first form of change 5 added a flop on ``axi_clk`` (``axi_divided``)
that takes the divider's ``started`` flop and gates the readies. Every
level was laid out from it (runs 143 to 146) and ``xei`` signed off (run
147, SIGNOFF OPEN on its listed utilization alone). The review of the change
(Design Review Record, R91 to R96) then found that the divider could still
set the phase with the AXI side running: when the two synchronizers of
``axi_rst_n`` take its release on different edges, as their clock arrivals
allow, and ``rst_n`` falls within the next two cycles, a response was taken
on an undivided edge (R91). Run 148, the sign-off of ``xei_1250`` on the
first form, was stopped. A held release of the AXI side, as the core's
synchronizer has, closed R91 (runs 149 to 155), but the testbench written
for it found that this form never releases the AXI side when its own
synchronizer takes the release one edge after the one on ``clk`` (R97). The
released form, ``xei_reset_sync_gated``, has a plain first stage and gates
only its second stage with the copy on ``clk``.

The testbench of split releases (``make sim-reset-split``) holds the flops
of one synchronizer over one more edge, since RTL simulation gives both the
same edge. Its verdicts and those of the runs of ``make sim-reset`` on each
form of the RTL are listed below, in the simulator at 941 and 800 ps (the
same at both).

==============================  =========  =========  =========  =========  =========  =========
RTL                             release    overlap    lengths    points     split clk  split AXI
==============================  =========  =========  =========  =========  =========  =========
Change 4 (release 2.1)          FAIL       FAIL       PASS       PASS       FAIL       FAIL
Change 5, first form            FAIL       FAIL       PASS       PASS       FAIL       PASS
Change 5, held AXI release      PASS       PASS       PASS       PASS       PASS       FAIL
Change 5, released              PASS       PASS       PASS       PASS       PASS       PASS
==============================  =========  =========  =========  =========  =========  =========

The first form fails ``reset_release`` only on its exact edge for ``rst_n``
first by three cycles (edge 7 where the specification now gives 9) and
``reset_overlap`` on responses at an undivided edge. The wide-word
derivative passes every run on the released RTL, and the released RTL
passes the four runs of ``xei_reset_tb`` and the split testbench in the
four-state simulator too:

.. code-block:: text

   reset_release  BENCH PASS  1709 checks, 0 errors, 946 cycles
   reset_overlap  BENCH PASS  20797 checks, 0 errors, 8438 cycles
   reset_lengths  BENCH PASS  37754 checks, 0 errors, 34213 cycles
   reset_points   BENCH PASS  41493 checks, 0 errors, 36143 cycles
   split          BENCH PASS  1468 checks, 0 errors, 1494 cycles

The random CONFIG writes of ``reset_lengths`` and ``reset_points`` had
written nothing, because the simulator passes zero for a function call
among a constructor's arguments (R98). Drawn before the call, 503 of them
write in ``reset_lengths``, and both runs still pass.

2. Layouts
==========

Runs 143 to 146 laid out every level from the first form with the flow of
release 2.1. Timing closed at the first build of each, and the 1.0625 GHz
grade stood at 57.18% with its spares. Runs 149 to 152 took the held form:
synthesis of the grade's netlist came out 45.7 um2 larger for a change of
two gates (11,484.6 against 11,438.9 um2), and the spare plans of the grade
and of the square derivative stopped above their limits (57.54% and
57.44%). With the plans allowed to 57.7% and 57.5%, the grade's layout
passed the routed ECO's own check of hold, but the fast corner alone read
-2.5 ps at ``cap_rx`` into the capture registers, and sign-off's slack check
found +0.04 ps (run 153):

.. code-block:: text

   eco xei_func after: setup WNS 33.8 ps, hold WNS 6.4 ps          (slow and fast loaded)
   timing 5_4_eco_func xei_func fast: setup WNS 233.3 ps, TNS 0.0 ps, hold WNS -2.6 ps

With the slow and fast corners loaded together the ECO session's hold
figure is neither corner's. The routed ECO now runs three sessions of one
corner each: hold of the shift mode at FF, setup of the functional mode at
SS, hold of the functional mode at FF. The shift mode's hold at FF before
the ECO then read -5.5 to -12.1 ps in the four levels, and each ended at its
6 ps margin. Run 154 laid out the four levels of the held form so, and
sign-off's hold slack of the grade rose to +5.37 ps (run 155, slack check
only).

Runs 156 to 159 are the layouts of the released RTL with that flow, listed
below with the router's figures of the routed layout at SS (setup) and FF
(hold) and the spare plan's utilization.

=====  ==============  ==========  =========  ==================  ======================
Run    Level           Setup, ps   Hold, ps   Repair on routes    Utilization, spares in
=====  ==============  ==========  =========  ==================  ======================
156    ``xei``         +35.3       +6.2       3,301 cells sized   57.47%, open
157    ``xei_1250``    +18.2       +6.2       7,493 cells sized   58.56%
158    square          +24.0       +6.6       1,753 cells sized   57.29%, open
159    ``xei_w128``    +28.3       +6.1       1,814 cells sized   55.97%, start 52.85%
=====  ==============  ==========  =========  ==================  ======================

Each level missed setup after the tree stage, where the repair changes the
cells of failing paths alone and changed none: a lane path by 12 ps in the
grade and by 67 ps in the square derivative, ``scan_en`` into a clock gate by
59 ps in the 1.25 GHz grade and ``seed_ready`` into the seed queue's count by
79 ps in the wide-word derivative. The stock repair on global routes then
sized every cell for slack and area together, most on paths that met, and
closed timing before detailed routing. Against release 2.1 the grade and the
square derivative gained 0.28 and 0.31 points of utilization, so the square
derivative now misses its 57% bound as the grade does (``signoff/pending``).
The repair on global routes is the stock flow's, which takes no options of
its own, and restricting it to failing paths is left open. The square
derivative's slack check on run 158 read hold +4.65 ps (run 160). A trial
with a hold margin of 4 ps in the routed ECO (run 161, the grade and the
square derivative) moved the utilization by 0.01 and 0.02 points, so the
margin stays at 6 ps and the layouts of runs 156 and 158 were built again.

3. Sign-off
===========

Runs 162 to 166 are ``make signoff SIGNOFF_FLAGS=--record`` of each level on
the layouts of runs 156 to 159, in the development checkout. Run 162, of
``xei``, failed sign-off's crossings check: its reset scheme took the second
stage of ``u_axi_reset_sync``, which the copy of ``axi_rst_n`` on ``clk``
gates, for a first stage that feeds the readies. The crossing is now listed
as scheme ``other`` with its reason in every configuration, and run 163 is
``xei`` again. The sign-off of ``xei_1250`` that had started beside it was
stopped. The figures are listed below.

===============================  ============  ============  ============  ============
Figure                           ``xei``       ``xei_1250``  square        ``xei_w128``
===============================  ============  ============  ============  ============
Run                              163           164           165           166
Setup slack, func SS             +43.0 ps      +20.7 ps      +29.7 ps      +35.9 ps
Hold slack, every mode, corner   +5.94 ps      +3.38 ps      +4.65 ps      +5.99 ps
Power, TT, workload              43.81 mW      50.96 mW      43.28 mW      41.44 mW
Static IR drop, worst rail       0.74% (VDD)   1.20% (VDD)   0.86% (VDD)   0.64% (VDD)
clk insertion / skew, SS         243.3 / 64.7  237.6 / 59.8  226.8 / 51.4  229.7 / 63.1
Placed cells                     45,555        46,993        45,558        45,465
Cell area                        6,815.2 um2   6,944.9 um2   6,805.0 um2   6,818.6 um2
Hold repair cells                337           274           388           378
SLVT share                       10.49%        9.90%         9.43%         8.98%
Mutants, all / control           100% / 95%    100% / 95%    100% / 95%    100% / 95%
Verdict                          OPEN          PASS          FAIL          FAIL
===============================  ============  ============  ============  ============

Run 163 is open on the one fault that ``signoff/pending`` lists for
``xei``, and every own check passed but the final utilization. Run 164
passed with every own check. Run 165 failed ``faults`` on the square
derivative's two planted utilization faults, whose command fails on the
clean layout since its final utilization does, and its start-bound fault
had also gone stale: the layout starts at 54.01%, inside the band of 54% to
54.5% that the fault gave. The band is now 54.5% to 55%, and both faults
print their lines on the planted layout (checked by hand). They stand in
``signoff/pending``. Run 166 failed ``faults`` on a stale fault alone: the
derivative ends at 55.97%, under the 56% bound that
``w128_final_utilization_bound`` planted, which is now 55.5%. Sign-off's
faults check alone then passed on ``xei_w128`` (16 of 16) and was open on
the square derivative's two listed faults (10 of 12 passed).
Every planted fault of change 5 was caught, in every level:

.. code-block:: text

   pass axi_released_before_clk_copy the command exited with 2 and printed 'BENCH FAIL'
   pass readies_on_undivided_edge the command exited with 2 and printed 'BENCH FAIL'
   pass readies_fall_with_rst_n the command exited with 2 and printed 'BENCH FAIL'
   pass phase_set_by_core_reset the command exited with 2 and printed 'BENCH FAIL'

The worst hold paths are a scan input of a lane register in ``xei`` and
``xei_w128``, the capture writer's write data into an SRAM in the square
derivative, and ``cap_rx`` into its capture register in the shift mode of
the 1.25 GHz grade (+3.38 ps, against +2.85 ps in release 2.1).

4. Not run
==========

IR drop at other positions of the bump array, the power split by unit, the
hold report by class and the endpoint classes were not run on the new
layouts. The floorplan and worst-path pictures in ``runs/`` are those of
their earlier runs. The testbench of split releases reaches inside the block
and runs apart from sign-off's testbenches, through the planted faults of
the release configurations. Releases that miss a synchronizer's setup are
not simulated.
