.. ============================================================================
.. 07_first_signoff.rst : first whole sign-off run
.. ============================================================================

================================
Run 07: First Whole Sign-Off Run
================================

1. Run
======

``make gds`` and ``signoff run signoff/xei.toml`` on commit 351ee71, with the
uncommitted flow changes of runs 01 to 06, on the first outline (core
22,279 um2, die 23,605 um2). The sign-off run took about 20 minutes.

2. Findings
===========

Sign-off failed structure, equivalence, RTL equivalence, DRC and the record.

.. code-block:: text

    FAIL  structure    3 of 6 items passed, 90 s
            fail loop: 2 combinational loops not listed under [[allow]] what = "loop"
            fail drivers: 2 nets with drivers that can fight ...: seed_tap[0], seed_tap[1]
    FAIL  rtl          4 of 7 items passed, 370 s
            fail outputs: 2 of 120 outputs differ from the RTL: seed_tap[0], seed_tap[1]
    FAIL  drc          3 of 6 items passed, 1146 s
            fail rule/M6.W.2: 46 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/M7.W.2: 63 of 'Max. horizontal width of M7 : 640nm' ...
            fail rule/V6.S.1-2-3: 762 of 'Min. spacing between V6 : 45nm' ...

The two constant outputs ``seed_tap[1:0]`` share one tie net. The ECO stage's
port buffering put a buffer on each port that fed the other, which made two
loops. The supply grid joined M5 to M8 and M6 to M9 with stacked vias, whose
landing pads on M6 and M7 took the width of the strap above, and the V6 cuts
stood 34 nm apart.

3. Fixes
========

* ``flow/eco.tcl`` buffers only ports that switch, and leaves tied outputs.
* The grid gains M7 straps, and every layer above M6 is joined only to its
  neighbours, with cut pitches of 0.078 um (V6) and 0.114 um (V7, V8).
* The unread write-data bits and the two constant tap bits are allowed in
  ``signoff/xei.toml``, each with its reason.

The figures that passed are listed below.

=============================  ===========
Figure                         Value
=============================  ===========
Setup slack, SS                +13.3 ps
Hold slack, FF                 +13.8 ps
Power, TT                      47.2 mW
IR drop, worst rail            1.88%
Standard cell area             6,970.7 um2
=============================  ===========

4. Not checked
==============

The record check failed because the run had no ``--record``. The outline was
then found to be sized from an area that counted the SRAMs, which gave the
placer more room than 54% of the placeable area. Run 08 resizes it.
