.. ============================================================================
.. 12_handoff.rst : standalone hand-off SDCs and committed views
.. ============================================================================

====================================================
Run 12: Standalone Hand-Off SDCs and Committed Views
====================================================

1. Run
======

On the layout of run 11, rebuilt by ``make views`` with the files of commit
2a57acf (the layout is the same, ``6_final.def`` equal byte for byte), then
the commands below in this order.

.. code-block:: text

    make check-handoff-sdc                 (against the sign-off report of run 11)
    make check-handoff-sdc HANDOFF_EXTRA_SDC=tests/cases/handoff_sdc_misspelt.sdc
    make handoff
    signoff run signoff/xei.toml --only rebuilt --out build/signoff_rebuilt

2. Cause
========

The SDC handed off until run 11 was a copy of ``constraints/xei_func.sdc``.
That file sources the sign-off helper by an absolute path, takes its port
reference from ``at_mean_arrival`` at run time, and branches on
``SCAN_ENABLE_FREE`` and ``::clock_tree_built``, so a timer outside this
machine can't read it. The scan shift mode had no hand-off SDC.

A first version of the standalone SDCs, read on the router's own SPEF, gave
slack up to 2.7 ps away from sign-off's (func SS hold +32.27 ps against
+30.26 ps, shift SS setup +171.25 ps against +168.61 ps, on the layout of
run 10). On sign-off's SPEF the same SDCs were within 0.56 ps. The router's
extraction writes about 17 lines a net where OpenROAD's writes about 100, and
setting the via resistances in the database before it changed nothing in its
SPEF.

3. Change
=========

* ``scripts/handoff_sdc.tcl`` runs the working SDC of each mode command by
  command as sign-off reads it (tree built, scan enable held), one router
  session a corner, and writes it out with every variable resolved, the
  taken branch kept and the helper left out. Port delays are written against
  the clock pin of the register whose largest distance from the mean clock
  arrival over SS, TT and FF is least. Sign-off chooses a register at each
  corner on its own, which one SDC can't do.
* ``flow/extract_spef.tcl`` extracts the hand-off SPEF with OpenROAD from the
  final DEF, with the kit's rules and via resistances. It equals sign-off's
  SS.spef but for the date line. The timing models and the SDCs are written
  from it.
* ``make check-handoff-sdc`` reads each SDC in a fresh OpenSTA session on
  ``xei.v`` and ``xei.spef``, and fails on a warning while reading, on any
  item of ``check_setup`` and on a worst slack more than 1 ps from the
  sign-off report's. In the shift mode every clock gate's test enable is held
  at 1, and OpenSTA passes no clock edge through the conditional clock arcs
  of the kit's ICG views then, which left 109 endpoints untimed. The check
  reads run-time copies of the kit's SEQ views without those conditions.
* ``make handoff`` copies the LEF, the three Liberty files and the two SDCs
  into ``handoff/``, each with a first line naming ``make views``, and six
  ``[[rebuilt]]`` entries compare them with a rebuild.

The registers chosen on this layout are listed below.

.. code-block:: text

    reference  clk      u_coef0.g_output[0].output_part[1]$_DFF_P_/CLK, 0.023 ps from the mean at SS, TT, FF at most
    reference  axi_clk  u_axi_regs.config_victim[1]$_DFFE_PP_/CLK, 0.035 ps from the mean at SS, TT, FF at most

4. Results
==========

Both SDCs read without a warning, ``check_setup`` found nothing in either
mode, and every figure lay within 0.34 ps of sign-off's. The worst slack of
each mode and corner is listed below in ps.

==============  ==========  ========================
Mode, corner    Sign-off    Standalone SDC, xei.spef
==============  ==========  ========================
func SS setup   +15.12      +15.12
func SS hold    +33.36      +33.36
func FF setup   +75.20      +75.20
func FF hold    +12.93      +12.59
shift SS setup  +155.64     +155.43
shift SS hold   +33.36      +33.36
shift FF setup  +282.01     +281.78
shift FF hold   +10.73      +10.48
==============  ==========  ========================

With the misspelt port of ``tests/cases/handoff_sdc_misspelt.sdc`` read
after each SDC, the check failed.

.. code-block:: text

    FAIL  reading the SDC: Warning 366: handoff_sdc_misspelt.sdc line 7, port 'seed_vaild' not found.

The rebuilt check passed on the six views. With the hold uncertainty of
``handoff/xei_func.sdc`` edited from 8 to 7 ps (on the layout of run 10) it
failed, and the copy was restored.

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 2 s
    fail handoff/xei_func.sdc: differs from build/flow/views/xei_func.sdc

5. Unchecked
============

The timing models are written from the working SDC, one session a corner,
and were not compared with the standalone SDCs. The TT figures of the SDCs
were not compared with sign-off's. The own checks of clocks and flat timing
still read the router's SPEF.
