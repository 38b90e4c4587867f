.. ============================================================================
.. 19_checks.rst : extra testbench, CI and IR drop, runs 19 and 20
.. ============================================================================

=====================================================
Runs 19 and 20: Extra Testbench, CI and IR Positions
=====================================================

1. Extra testbench (run 19)
===========================

The testbench xei_tail_tb (tb/xei_tail_tb.sv) was written from the
specification, not from the RTL, and checks at the ports, against the
model's case files, the cases that the fourth pass and the gating bring:

=================  ==========================================================  ========
Run                Cases                                                       Cycles
=================  ==========================================================  ========
abort_tail         13 ABORTs in the fourth pass and at the turn into the       123,894
                   next (start, clear cycle, first stream cycles, mid-stream,
                   drain steps 0, 13, 16 and 19, a beat held on the link),
                   each followed by a checked START, and a full
                   identification of the impulse case after them
reset_tail         7 core resets at the same points, then a full START, and    113,331
                   an identification with four AXI resets alone in passes
                   3, 7, 11 and 15
stall_tail         backpressure over the drains and turnarounds of passes 3,   177,318
                   7, 8, 11 and 15, an all-victims identification with
                   capture gaps after the first and before the last beat,
                   and capture gaps after a fourth pass
replay_tail        REPLAY refused during a fourth pass, REPLAY after a full    88,604
                   identification and after ABORTs inside the fourth pass
=================  ==========================================================  ========

Every run passes on release 1.0 and on commit 37f046d, with output equal line
for line, and the four runs take about 6 s in Verilator (make sim-tail).
Each check was seen to fail once on a copy of the testbench with a wrong
expectation (another shift or victim for the model file, a pass length or an
ABORT cycle off by one, wrong STATUS, counters or replay file), and three
faults planted in a copy of the RTL made runs fail: a cluster that stays
frozen after a fourth pass, frozen clusters that ignore the stall while they
drain, and a cluster that never wakes.

``signoff run signoff/xei.toml --only bench,coverage,mutants``, with the
testbench as an ``[[extra_bench]]``, took 4 minutes 53 seconds:

.. code-block:: text

    PASS  bench        14 of 14 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 290 s
        note: survivor 7 (all): rtl/xei_sram_256x64.sv:38: u_coef0.read_pending stuck at 1
        note: survivor 104 (control): rtl/xei_sram_256x64.sv:39: u_coef2.access stuck at 1 ...
        note: survivor 105 (control): rtl/xei_pass_sequencer.sv:202: u_pass_sequencer.take_start stuck at 1 ...

The mutants are 96.7% caught over all modules and 90.0% in control, the
coverage 99.62% of lines and 99.56% of branches, as in run 18. The extra
testbench catches no further mutant. The three survivors are those of
release 1.0 (README, section 5). The draw holds two mutants of the new logic,
``clear`` stuck at 0 in a cluster's shift enable (mutant 5) and the clear
condition of ``active_copy`` inverted (mutant 100), and both were caught. The ports cannot show a cluster that
keeps its clock in the fourth pass, so the testbench does not cover that
case. The assertion of the fourth pass and the fault ``tail_gating_off`` do.
Drain step 0 of a pass and drain steps 17 to 19 of the fourth pass can't be
stalled from the ports, because the stall is registered and the last four
words reach the queue count only after step 19.

CI (``.ci/run`` in a fresh clone of commit 25b7897 with an empty home)
passed in 9 minutes 41 seconds, with the IR runs below sharing the machine.

2. IR drop at every position of the bump array (run 20)
=======================================================

``make -j4 ir-positions`` ran sign-off's IR check on the layout of run 18
for the 24 positions that the bump array takes on the 8 um grid besides the
stated one, four at a time, in 51 minutes. ``make ir-table`` collected
them with run 18's report for the array as stated. Every position passed.

.. code-block:: text

    ============  ==========  ==========  ======
    Shift um           VDD %       VSS %  Status
    ============  ==========  ==========  ======
    0, 0                0.61        0.61  pass  
    0, 8                0.71        0.66  pass  
    0, 16               0.61        0.60  pass  
    0, 24               0.71        0.60  pass  
    0, 32               0.59        0.59  pass  
    8, 0                0.75        0.69  pass  
    8, 8                0.83        0.76  pass  
    8, 16               0.74        0.68  pass  
    8, 24               0.82        0.67  pass  
    8, 32               0.74        0.68  pass  
    16, 0               0.91        0.62  pass  
    16, 8               0.98        0.67  pass  
    16, 16              0.91        0.62  pass  
    16, 24              0.98        0.62  pass  
    16, 32              0.91        0.61  pass  
    24, 0               0.86        0.62  pass  
    24, 8               0.88        0.67  pass  
    24, 16              0.90        0.59  pass  
    24, 24              0.97        0.58  pass  
    24, 32              0.90        0.59  pass  
    32, 0               0.68        0.65  pass  
    32, 8               0.69        0.68  pass  
    32, 16              0.71        0.66  pass  
    32, 24              0.81        0.71  pass  
    32, 32              0.72        0.66  pass  
    ============  ==========  ==========  ======
    worst  16, 8 um: VDD 0.98%, VSS 0.67%

Against release 1.0 (run 15), the worst VDD drop fell from 1.14% to 0.98% and
the worst VSS drop from 0.94% to 0.76%, with the power from 47.47 to 43.48 mW
and the grid unchanged. Every figure rests on the SRAMs' typical-only view
and is an estimate.
