.. ============================================================================
.. design_review.rst : review findings on the plan and their cover
.. ============================================================================

=================================
Veszprem-XEI Design Review Record
=================================

1. Scope
========

The plan was reviewed before design work, by working concrete cases through
it. A second reading of the plan found five more cases (R11 to R15). The plan and the specification were changed as
listed, and every finding has a test or run that covers it.

The change of release 1.1, which stops the lanes whose taps are dropped in
the fourth pass of a response (Specification, section 3.3), was reviewed in
the same way before its RTL was committed. The cases worked through were
every pass of a response and the pass after a fourth pass, ABORT in each
state of the fourth pass followed by START, backpressure in its drain, a
core reset in its clear cycle, an AXI reset alone, REPLAY, scan shift, and
the timing, clock tree, IR and verification budgets. They gave no functional
fault and three findings about checking the change (R16 to R18).

The change of release 1.2 makes every AXI output come from a register
(Specification, section 5.4). Its reason is R19. It was reviewed before its
RTL was written, on the plan of the readies and the held channel. The cases
worked through were a write with its response held, split writes in both
orders with lags of one and several edges, a write and a read offered
together, back-to-back transfers, a CONFIG read on the edge that completes a
split CONFIG write, each reset in the held state and on the accepting edge,
ABORT, START and REPLAY while busy, a split START or REPLAY against a window
read, a window read waiting on the SRAM, scan shift, and the port and hold
budgets. A cycle model of the write channels gave the acceptance and
response edges of release 1.1 for 3,000 random masters. The review found the
faults R20 to R23. Every one but R21 has a test or run, since only scan shift
reaches the state of R21.

Release 1.3 changes no RTL. It repairs hold at its causes, with a clock
branch for the SRAMs, scan chains ordered again after the clock tree and
new hold margins (Specification, sections 6 and 8). The plan of fixes was
reviewed before the flow was changed, against a trial layout with all three
fixes. The cases worked through were scan shift at FF after the reorder
(lengths, polarity, repeaters, ends, scan ports), SRAM hold at FF and setup
at SS into and out of the SRAMs, port hold at FF and the sign-off check of
registers at ports, the routed ECO in both modes with the new margins, and
insertion and skew at SS, TT and FF with the SRAM branch. No limit failed on
the trial. The review found R24 to R28.

Release 1.4 adds the 1.25 GHz grade, ``xei_1250``, with the RTL, pins and
outline of the 1.0625 GHz grade (Specification, section 6.1). The plan
(``runs/44_grade_1250_analysis.rst``) keeps the RTL and synthesizes each
grade for its own clock. It was reviewed on the layout of run 45, which had
passed sign-off's timing checks. The cases worked through were the register
records of the two grades (every register kept, behind the same clock gate),
so that lane tap alignment and the stall are those of release 1.3, every
timing exception at 800 ps, hold at FF in both modes against the ECO margin,
scan shift, the capture, seed, AXI and SRAM budgets at the new port delays,
insertion and skew with the SRAMs counted, the flat timing of the stall and
broadcast paths, the outline and pins against release 1.3, SLVT, power and
IR drop with the SRAMs at 2.12 mW. None of these failed. The review found
R29 to R32.

Release 1.5 adds ``STATUS.saturated`` as a functional ECO on the routed
databases of release 1.4 (Specification, section 12). The specification
text, the RTL patch, the ECO scripts and the first ECO layout of each grade
were reviewed before the release. The cases worked through were a set and a
clear in the same cycle, ABORT with words in each normalizer stage, the queue
and on offer, REPLAY, a clip in one victim of an all-victims run, each reset
alone with a STATUS read in the first cycle after it, a read on the edge of a
START or REPLAY write and while a command is pending, the path from the core
clock's flag to the AXI read data, hold and scan on the new register, and
every cone that the ECO copied or swept, traced in both ECO netlists. The
review found R33 to R42.

Release 1.6 answers two findings on release 1.5, R43 (the ECO sign-off fed
its supplies over the block pins) and R44 (the flag of R33 was not the
defined one), with engineering change 2 on the routed databases of release
1.5 (Specification, section 13). Its specification text, RTL patch, ECO
scripts, sign-off configurations and first ECO layout of each grade were
reviewed before the patch was released. The cases worked through were
every shift from 0 to 15 against the definition, bit by bit on the RTL
expressions of both releases (710,642 sums, with every edge value and the
largest sums), the claim that a stage-2 word of release 1.5 cannot tell
-131,073 from -393,217 at shift 2, every reader of the quotient, the set,
clear, ABORT and reset timing of the flag, the derivation of the largest
testable shift, the cone matching and the dead-gate sweep, the ``[frozen]``
exceptions, and the build from a clean checkout. The flag and every
coefficient came out right. The review found R45 to R52.

Release 1.7 places spare cells in the routed layouts of engineering change 2
(Specification, section 14). The plan, with its replay of the two earlier
changes, was reviewed before any spare was placed, on the plan's own sites
against the routed DEFs of both grades. The cases worked through were the
pitch derivation from every point of the standard-cell region, the group
area and the amount, the counts by type, every planned site against the
cells, taps, SRAMs, halos and blocked channels of the layout, the
compactness of each group, the use of a spare gate and a spare flip-flop by
a metal-only change, the load of a tie net, the replay's count against a
one-to-one assignment, the names as queries, the ``[frozen]`` table of the
sign-off configurations, and utilization, power and the flavour. The sites,
counts, names and tie nets came out right. The review found R53 to R60.

Release 1.8 makes engineering change 3 from those spares (Specification,
section 15). Its section of the specification and the requests that meet
(Interface Specification, section 6.6) were reviewed before the layout was
changed, on the cones that the patch script derived from the spare layouts
of both grades and on trial layouts of the stage. The cases worked through
were the next state of each changed register against the patched
synthesized netlist, proved with a solver in both grades, the role of every
layout net that a cone reads, the completeness of the list of changed
registers over the 282 registers of the sequencer and the register file,
every meeting case of REPLAY, START, SLVERR and the resets against the RTL,
the layers of every net that the change touches, the spares against the
plan, the ``[frozen]`` table on the trial layouts, and the timing of the
flag's and read data bit 5's new cones. The function came out right in
both grades. The review found R61 to R65.

The square derivative ``xei_square`` (Specification, section 16) was
reviewed before its layout was built, on its section of the specification,
its design file, the scripts that it shares with the rectangle and its
sign-off configuration, with a trial build of the derivative and the layouts
of release 1.8 as aids. The cases worked through were the area and
utilization of the outline, every die on the site, row and SRAM pin grids
under 20,275 um2, the alignment of core, rows, SRAM pins and power straps,
the pin ranges against the edge lengths, the landing and feed points of every
bump, the distance from the clock pin to the farthest register with the
insertion, skew and SRAM lead at SS and FF, the broadcast and stall
distances and slacks against run 100, the spare tiles, amount and reach
against the 57% bound, what each check enforces against the requirements of
the derivative, and the output of the shared scripts for both rectangle
grades against release 1.8. The pins, the grid alignment, the clock
distances and the spare plan came out right. The review found R66 to R75.

Release 2.0 adds the wide-word derivative ``xei_w128``, with four
256 x 128 SRAMs in place of eight 256 x 64 (Specification, section 17). Its
section of the specification was reviewed before its RTL was written,
against the requirements, the plan, the rest of the specification, the
interface specification and the RTL of release 1.8. The cases worked
through were the reads of every pass base with the 8:1 select, the drain
order and the pairing of coefficient words in every pass with the dropped
taps, a stall and backpressure between the two halves of a word, ABORT and
a core reset during a gather and what a window read or a replay then
returns, the replay of each victim with the output register holding the
even beat's word, window reads of each 32-bit part, every access that can
meet on one SRAM, the queue depth, the access counts, the floorplan sites,
channels and areas against the macro's size, the utilization band, and the
IR and power estimates. These came out right. The review found R76 to R79.
The first layout of the derivative (run 111) then missed both utilization
bounds, and the gathering of capture beats and coefficient halves moved into
the wrappers' output registers, with the SRAM groups flush with the south
core edge. That change was reviewed in the same way before its RTL was
committed. The cases worked through were capture gaps at each place of a
word, the first live pass after a stored pass, ABORT and a core reset in a
word or between two coefficient halves, window reads just before START and
just after the block turns idle, the odd beat of a replay, a pulse of the
test enable during a window read and during a live pass, random start
states, the south pins and the clock root below the SRAM columns, and the
areas and utilization. The review found R80 to R83.

Release 2.1 takes the core reset into the AXI side at an ``axi_clk`` edge,
holds the core in reset until the AXI side has left it, and sets the phase of
``axi_clk`` only while both resets are asserted (Specification, section
5.2). The change was reviewed on its sections of the specification, the
interface specification and the integration notes and on its RTL, before
any layout was kept. The cases worked through were core resets of one to
eight cycles from either ``clk`` cycle of an ``axi_clk`` cycle with a read,
a write, a START and a window read offered around them, a fall of ``rst_n``
in each cycle of a pending window read, the continuity of the core's reset
for short pulses, power-up from unknown states with either reset released
first, resets that overlap after power-up, scan, and the timing of the
synchronizers. The review found R84 to R90.

Release 2.2 keeps the readies low after both resets until ``axi_clk``
divides (Specification, section 19). The change was reviewed on its RTL,
constraints, testbench runs, planted faults and its sections of the three
documents, before any layout was kept. The cases worked through were
power-up, both resets overlapping later, one reset asserted within a few
cycles of the other's release, releases that the two synchronizers of
``axi_rst_n`` take on different edges, resets of one domain alone, scan,
four-state simulation and the timing of the new flop. The review found R91
to R96, and the testbench written for R91 to R94 found R97 and R98.

2. Findings
===========

The findings are listed below with their severity, the fix and the cover.
The runs of the testbench are those of ``make sim``, and the layout runs are
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A level is always odd, so a 4-bit stage has no zero. At pass start the
       stages hold the last pass's codes and lane i adds i stale products. A
       stored pass with b = 64 read transmit word -16, which wraps.
     - high
     - Symbol-valid bit per stage, cleared at pass start, product zero while
       clear. Stored passes stream n = b to 2,047 from transmit address 0.
     - Bench runs ``back_to_back`` (codes of 15 fill the delay line before
       each pass) and ``all_victims`` (64 passes against the model). Both
       pass.
   * - R2
     - The live pass stalls on the missing beat after beat 2,047 and freezes
       with r[2045] to r[2047] inside; with valid held high, later beats are
       accumulated.
     - high
     - The capture gap stalls only while fewer than 2,048 beats are taken.
       Later beats are not taken and the pipeline flushes.
     - Bench run ``capture_gaps``: valid beats go on for 300 cycles after the
       capture and must not be taken. Passes.
   * - R3
     - The delay-line head was outside the stall, so it loaded junk during a
       gap and x[n-1] never entered the delay line.
     - high
     - The stall covers the root, the head, the sample copies, the delay
       line, the products and the accumulators. The head has its own copy.
     - Bench run ``capture_gaps``: the live pass with gaps, echo taps 0 to 79
       against the model. Passes.
   * - R4
     - Backpressure reaches the array two edges late while the normalizer
       keeps moving, so three or four words overflow a two-entry skid buffer.
     - high
     - Normalizer and streamer input stall with the drain, the queue depth
       and threshold follow from the loop latency.
     - Bench runs ``backpressure`` and ``all_victims`` (replays under random
       backpressure), every word exactly once. Both pass.
   * - R5
     - At 72 or 80 lanes the last pass of a response gates off lanes that
       must still drain, and taps above 255 wrap the SRAM address.
     - high at 72 or 80 lanes
     - Those lanes stop accumulating but drain, and their words are dropped.
     - Bench run ``all_victims`` at 80 lanes: every response exactly once, 64
       groups of four taps. Passes.
   * - R6
     - An AXI reset alone dropped ``seed_valid`` with a beat on offer.
     - medium
     - Only the core reset clears the seed link. An abort completes the beat
       on offer and sends no more.
     - Bench runs ``axi_reset`` (a beat waits on the link while the AXI reset
       pulses) and ``abort``. Both pass.
   * - R7
     - A replay command and a window read of the same victim in one
       ``axi_clk`` cycle both use the one-port SRAM on the next core edge.
     - medium
     - Busy is set when a command is accepted, the write is taken first and
       the read gets SLVERR.
     - Bench runs ``axi_access`` (window read against START and REPLAY in
       three orders) and ``command_edges``. Both pass.
   * - R8
     - Ungated SRAM clocks cost 2.86 mW each and break the power and IR-drop
       budget.
     - high, estimate
     - Each SRAM clock is gated by its access in the wrapper. M8 and M9
       straps on one 8 um grid over the whole block, denser over the SRAM
       groups than the first grid's wider straps.
     - ``make power-srams`` (SRAM power under the workload, run 08) and
       sign-off power and IR drop on run 09, and on runs 11 and 13 with the
       grid and bump array of the Specification, section 9.
   * - R9
     - Up to 24 gates per cluster at 19 or more flops each break the 60 ps
       clock-pin slew and add gated-branch skew.
     - medium
     - Each gate drives at most 16 flops and is ICGx2 or larger, one gate
       level everywhere, gated nets listed to the tree builder.
     - ``make check-clocks`` (insertion, skew and clock-pin slew at SS, TT and
       FF) and sign-off clocks and electrical, run 09.
   * - R10
     - The east SRAM columns abutted, so the outer column's pins touched the
       inner column's obstruction.
     - medium
     - A 10 um channel kept free of cells between the columns of both groups.
     - ``make check-floorplan`` (channels and halos) and sign-off routing, run
       09: no overflow, no router marker, every SRAM pin reached.
   * - R11
     - Free-running product registers lose one product and add the next
       twice at every stall.
     - high
     - Products are stalled too (LANES x 57 frozen flops).
     - Bench run ``capture_gaps``: the live pass with one-cycle gaps against
       the model. Passes.
   * - R12
     - Freezing the second capture register drops the first beat after a gap
       (stream A, gap, B, C).
     - high
     - Both capture registers run during a stall; the freeze starts at the
       root and the head.
     - Bench run ``capture_gaps`` (stream with single gaps) against the model.
       Passes.
   * - R13
     - The plan gave two behaviours of the seed link during an AXI reset.
     - medium
     - Only the core reset forces ``seed_valid`` low.
     - Bench run ``axi_reset``. Passes.
   * - R14
     - A core reset alone left an accepted window read without a response.
     - medium
     - A window read pending at a core reset ends with SLVERR and late data
       is ignored.
     - Bench run ``core_reset``: the reset 0 to 2 ``axi_clk`` cycles after a
       window read is accepted. Passes.
   * - R15
     - Scan capture (``scan_mode`` high, ``scan_en`` low) was timed in no
       mode. The AXI registers were clocked through a bypass mux without the
       divider's delay, so a hold path met in functional mode could fail on
       the tester.
     - medium
     - One clock gate builds ``axi_clk`` in every mode, with ``scan_mode`` on
       its test enable, so the clock path is the same in capture. The shift
       mode leaves ``scan_en`` free, so capture paths are timed at 5 ns.
     - Sign-off slack in the shift mode, run 09, with ``scan_en`` free so that
       capture paths are timed.
   * - R16
     - Nothing checks that the lanes of the fourth pass stop. A mutant that
       restores the shift enable of release 1.0 passes every testbench run,
       since the ports see no difference, so the saving could be lost
       unnoticed.
     - medium
     - An assertion in ``xei`` (``g_tail_check``) requires, from the pass
       number alone, that a cluster whose taps lie beyond 255 takes no shift
       clock while its pass streams.
     - Sign-off fault ``tail_gating_off`` plants that mutant, and the
       workload run fails on the assertion. Power split of run 18: clusters
       2 to 9 draw 0.5 mW in the fourth pass, against 15.3 mW in run 16.
   * - R17
     - The active term of the sum enable can never matter. A cluster whose
       flag is clear clears ``product_valid`` in the clear cycle and never
       clocks it again before the next clear.
     - low
     - The term is dropped and the specification states why the sums still
       take only the drain steps.
     - Every testbench run, and the extra testbench ``xei_tail_tb`` (ABORT,
       resets, backpressure and REPLAY around the fourth pass), against the
       model.
   * - R18
     - The project's flat timing check times the stall copies and the
       broadcast root only, not the new active copies, which drive the same
       gate enables in every cluster.
     - low
     - ``scripts/flat_timing.tcl`` times the active copy of every cluster to
       the lane gates and fails if a cluster has none.
     - ``make check-flat-timing`` at SS and FF on the layout of run 18.
   * - R19
     - The write readies followed ``s_axi_awvalid`` and ``s_axi_wvalid``
       through one gate. The timing views held eight combinational arcs from
       the valids to the readies, against the rule of the AMBA AXI protocol
       specification (section A3.1.1) that a slave has no path from an input
       to an output. The path was the block's worst setup path, +11.4 ps at
       SS in run 18, with 154 ps left between the two 850 ps budgets.
     - high
     - The readies are registers, high while idle, and the write channels are
       taken apart (Specification, section 5.4). Every transfer keeps its
       acceptance and response edges.
     - Own check ``make check-liberty-arcs`` on every built and committed
       timing model, with sign-off fault ``liberty_release_1_1`` on the SS
       view of release 1.1. The testbench's output monitor in every run, and
       the group "AXI outputs steady while the inputs move between edges" of
       run ``axi_access``. Every run fails on the RTL of release 1.1.
   * - R20
     - A write channel held through a core reset is kept. A master reset by
       ``rst_n`` alone offers its next write anew, its data pairs with the
       kept address (a COMMAND address with CONFIG data starts an
       identification), and every later write pairs with the next one.
     - medium
     - The channel is kept, since dropping it would hang a master that runs
       on. The Interface Specification (section 3.2) and the Integration
       Notes require the master to be reset with ``axi_rst_n``.
     - Group "core reset with a write channel held" of run ``core_reset``,
       with the address held and with the data held, master running: one
       write, accepted after the reset. Group "AXI reset with a write channel
       held" of run ``axi_reset``: the channel is dropped.
   * - R21
     - With both channels held, a state that no function reaches but scan
       shift can leave, the write was accepted with no handshake, also during
       a core reset, and started a command.
     - low
     - A write is accepted only on an edge that takes a channel, so the state
       writes nothing and clears in one cycle. Both resets are applied after a
       scan test.
     - No test reaches the state, which only scan shift leaves. The term is in
       the RTL, and the equivalence checks carry it into the netlists.
   * - R22
     - The new interface text said that no AXI input moves an output, which a
       reset does; that release 1.1 held the readies low in the same cycles,
       which it did only around a response; that readies rise after a core
       reset with only a held channel excepted; and judged busy and the order
       against a read on the edge that a split write no longer has.
     - low
     - Wording of the Interface Specification (sections 3.2, 6.1, 6.2 and
       6.6) and of the Specification (section 5.4) corrected. A write is
       judged on the edge that accepts it.
     - The changed checks of section 3, and the groups "read on the edge that
       completes a split write" and "commands by split writes" of run
       ``axi_access``.
   * - R23
     - The new flops join the scan chains, so the chain lengths and the list
       of inverting chains in the Integration Notes and the README go stale.
     - low
     - Both are written again from the layout of release 1.2.
     - ``make check-scan-shift`` on that layout.
   * - R24
     - The routed ECO repairs hold on the router's extraction to its margin,
       and 3 ps was taken from a difference in worst slack of 2.7 ps. At
       single endpoints sign-off's extraction read hold up to 3.5 ps worse
       at registers and 5.0 ps worse at an output port (``scan_out[3]``), so
       an endpoint closed to +3.0 ps could fail sign-off by 2 ps.
     - medium
     - The ECO repairs to 6 ps. The basis of the margin is measured on every
       layout.
     - ``make hold-report`` times the functional mode at FF on both
       extractions and fails if any endpoint differs by the margin or more.
   * - R25
     - The routed ECO still padded endpoints that met its margin: 281 cells
       in the shift mode after the last miss, and 73 in the functional mode
       with no miss at all, so 339 of the trial's 603 hold cells served no
       check.
     - low
     - The ECO's repair keeps nothing in hand at endpoints that meet its
       margin (``tools/tools.mk``).
     - ``make hold-report``, margin-only classes (run 38).
   * - R26
     - CI checked the chains and the equivalence on the placed design, before
       the tree stage stitches the chains again. A flop dropped by the
       reorder would first show after routing.
     - medium
     - CI builds the tree stage and follows every chain in its netlist
       (``make check-chains-cts``).
     - Fault ``scan_order_drops_flop``, caught as "1 of 6514 scan flops in
       no chain".
   * - R27
     - Ordered by clock arrival alone, the chains crossed their stripes:
       4,618 to 5,322 um of hops against 1,632 to 1,993 um, chain ends 75 to
       133 um from their pins, and ``g_cluster[0].u_cluster.stall_copy`` at
       the end of chain 1 with 15 fF on its QN, upsized to SDFHx3.
     - low
     - Leaves within 10 ps of arrival are taken by position, nearest first,
       and the last group is walked back from the scan output.
     - Run 38: 1,606 to 2,071 um of hops, longest 105 um; ``make
       check-scan-shift`` and sign-off on that layout.
   * - R28
     - Records and comments: a sum in the analysis double-counted 49
       margin-only port cells, the specification still described the old
       SRAM clocks and chains, comments cited the specification and gave an
       SRAM lead of 30 ps where 50 to 60 ps were measured at SS.
     - low
     - Corrected in the analysis, the specification and the scripts.
     - Reading of ``runs/31_hold_analysis.rst``, Specification sections 6
       and 8, ``flow/cts_repair.tcl``.
   * - R29
     - The outline was sized for 54% at the start of placement. The netlist
       built for 800 ps has 146 um2 more standard cells (5,913.4 to
       6,059.3 um2), so in the frozen outline it starts at 55.18% and is
       placed at 57.47%, outside the 54 +/- 1% start and the 53 to 57%
       placed band. The checks had been made to record the figure only, so
       any utilization would pass.
     - high
     - The outline stays frozen for both grades, so the faster grade's
       utilization is recorded against bounds of its own: a start of at most
       57%, the placed bound of the sized grade, and a placed design of at
       most 60%, with the same 3 points for placement buffers. Area was not
       recovered, since the grade routes with no overflow and no DRC.
     - ``make GRADE=xei_1250 check-utilization`` (55.18%) and
       ``check-floorplan`` (57.5%) on run 47, and the sparse layout of
       ``tests/cases``, which fails the outline rule.
   * - R30
     - The analysis compared synthesis's layout estimate at 800 ps (+3.5 ps)
       with its fan-out estimate at 941 ps (-113.2 ps), and its total
       negative slack of run 44 was 0.3 ps off.
     - low
     - Corrected: each netlist is compared on the layout estimate at its own
       clock.
     - Reading of ``runs/44_grade_1250_analysis.rst``.
   * - R31
     - The power goal's comment gave 10% for pipeline cells that the plan
       does not add, and 51.01 mW plus 10% is 56.1 mW.
     - low
     - The comment gives the derivation part by part and leaves about 10%
       for the faster adders, buffers and hold repair. The goal stays at the
       56.0 mW asked of the grade.
     - Sign-off goal ``power_mw`` of ``signoff/xei_1250.toml``: 51.40 mW
       (run 47).
   * - R32
     - The hand-off views of the grade were committed while the Interface
       Specification, the Integration Notes and the specification still gave
       941 ps, the 375, 470 and 850 ps budgets and the 941 ps reset bound
       alone, so an integrator had no budget of the faster grade.
     - low
     - Each document gives both grades: clocks, port budgets, reset bound,
       arrivals and power.
     - Reading of Interface Specification sections 1 to 3, Integration
       Notes sections 1, 2, 4, 5 and 6, Specification sections 6.1, 7.1, 9.3
       and 10.
   * - R33
     - A sum whose shifted value is -32,769 and whose rounding gives
       -32,768 (for example -131,073 at shift 2) is clipped by the
       normalizer's range test, which looks at the value before the rounding
       increment. The flag was set while the specification text, the model
       and the testbench called the coefficient unclipped.
     - medium
     - The definition follows the normalizer: the range is tested on the
       shifted sum before the rounding increment (Interface Specification,
       section 6.7, with the example). The model and the testbench take the
       same rule. An exact test needs a fourth range bit per coefficient. In
       a trial it made the ECO copy 93 cells, against the bound of 60.
     - Saturation run, group of ``clip_band_v2_s3`` (13 x -20,165 at shift
       3): flag 1 with a coefficient of 0x8000. Superseded by R44 in release
       1.6.
   * - R34
     - The ECO's timing repair, run as the frozen flow runs it with a 6 ps
       hold margin, resized a start cell far from the change (``hold4527``,
       BUFx2 to BUFx4) on a scan hop that release 1.4 left at 5.1 ps in the
       router's extraction. The ECO's own count reported no resized cell,
       because it counted before that repair.
     - medium
     - The resize stays, in place, and is stated in Specification section
       12.2 and recorded (``cells_resized``). The ECO's count is labelled as
       taken before the timing repair.
     - Sign-off ``frozen`` figures of ``xei_eco1`` and ``xei_1250_eco1``.
   * - R35
     - The integration notes gave chains of 813 to 815 flops with the same
       polarities in both grades. The new register lengthens one chain of
       each grade and inverts it once more.
     - medium
     - The notes give each grade's chains after the ECO.
     - ``make ECO=eco1 check-scan-shift`` in both grades.
   * - R36
     - The new register's neighbour on the leaf and chain was the first
       register of its module by name, because the centre it was measured
       from had only unplaced new cells.
     - low
     - The neighbour is the register nearest the centre of the start cells
       on the new register's input cone, and the distance is logged.
     - ``eco_changes.txt`` of each grade.
   * - R37
     - STATUS bit 5 was described as a clip of the last identification,
       while a REPLAY clears it.
     - low
     - The field reads "since the last START or REPLAY was accepted".
     - Saturation run, REPLAY group.
   * - R38
     - The table of requests that meet said that a STATUS read on the edge
       of a START or REPLAY write reads the flag as 0. A write answered
       SLVERR clears nothing, so that read returns the flag as it was.
     - low
     - Two rows, one for a write answered OKAY and one for SLVERR.
     - Saturation run, group of rejected commands, with a read on the same
       edge.
   * - R39
     - The outcome of words in flight at an ABORT was left free where the
       RTL is exact, and the edge at which a beat is offered need not be an
       ``axi_clk`` edge.
     - low
     - The exact rule is stated: a word that the normalizer's first stage
       holds after the accepting edge, and every word further on, sets the
       flag. Reads count from the first ``axi_clk`` edge at or after the
       offer.
     - Saturation run, ABORT group and the group of the setting edge.
   * - R40
     - The ECO's cone matching took bits of an SRAM's concatenated read
       data by net name, and those names are one bit apart between the two
       netlists. This change reaches no SRAM output.
     - low
     - A net whose support holds a net that the reader could not trace is
       never matched.
     - ``flow/eco_cones.py``, and the equivalence proof of each ECO netlist
       against the patched RTL.
   * - R41
     - The whole leaf clock net of the new register (32 sinks) was routed
       again, not only its new branch.
     - low
     - None. The router completes whole nets. Insertion and skew are
       compared before and after the ECO.
     - ``make ECO=eco1 check-clocks`` against release 1.4's figures.
   * - R42
     - The 1.25 GHz ECO configuration plants no fault of the flag.
     - low
     - Both grades build the same patched RTL, testbench and scripts, so
       the faults are planted once, in ``signoff/xei_eco1.toml``, as its
       comment says.
     - Sign-off ``faults`` of ``xei_eco1``.
   * - R43
     - The sign-off configurations of engineering change 1 carry the title of
       the supply feed points but no ``[power]`` table, so sign-off fed each
       supply over its block pins and not at the bump array of Specification
       section 9. The static IR drop then read 0.73% for the ECO of the
       1.0625 GHz grade against 0.86% for its start, and 0.87% against 1.02%
       in the 1.25 GHz grade.
     - high
     - The feed points of each grade stand in ``signoff/GRADE.power.toml``,
       written by ``make power-sources`` and held to the built copy by
       ``[[rebuilt]]``. The base and every ECO configuration of the grade
       include it. Release 1.5's IR figures are corrected where they were
       given, each with its run.
     - Run 68 (IR check of both ECO 1 layouts with the feed points) and the
       ``ir`` check of all six sign-off configurations.
   * - R44
     - A sum of -131,073 at shift 2 is -32,768.25, which rounds half away
       from zero to -32,768, so its coefficient 0x8000 is reached without
       clipping. Release 1.5 sets ``STATUS.saturated`` for it (R33).
     - high
     - Engineering change 2 makes the test exact (Specification, section
       13). Interface Specification section 6.7 gives the definition again,
       with one sentence on release 1.5 as its erratum.
     - Saturation run with the cases at shifts 2 and 14 and the alias case,
       and the planted faults of ``signoff/eco2_faults.toml``.
   * - R45
     - The first commit of engineering change 2 names
       ``eco/eco2_tb.patch`` and ``signoff/eco2_faults.toml`` but holds
       neither, nor the model and case files. From a clean checkout
       ``signoff validate signoff/xei_eco2.toml`` ends in SIGNOFF ERROR and
       ``make eco`` stops after engineering change 1.
     - high
     - The testbench patch, the faults, the model and the case files are
       committed with the configurations that read them.
     - The clean-checkout release runs of both grades.
   * - R46
     - The planted fault ``equiv_flag_of_release_1_5`` greps for
       ``(increment``, which the damaged line does not hold, so the fault
       never plants and sign-off's ``faults`` fails.
     - medium
     - The grep was mended, and the fault then planted, but the proof of the
       ECO's netlist against that copy ended undecided after 12 minutes (run
       72), since the two differ only for a quotient of 0x7FFF below the
       range. The fault reads the flag inverted into STATUS bit 5 instead,
       which the proof refutes in a minute.
     - Sign-off ``faults`` of ``xei_eco2``.
   * - R47
     - No planted fault shows that the testbench sees the alias path. A
       normalizer without ``far_below`` gives flag 0 for -393,217 at shift 2
       (rounded -98,304), and the proof of the layout against the same RTL
       cannot notice.
     - medium
     - Planted faults that drop ``far_below`` and that restore release 1.5's
       flag, each caught by the testbench.
     - Sign-off ``faults`` of ``xei_eco2``.
   * - R48
     - The edge cases were stated for a shift of 1 or more, but at shift 1 a
       quarter of 2^s is no integer and a negative sum never rounds up, so
       the cases that release 1.6 changes start at shift 2.
     - low
     - Interface Specification section 6.7 and Specification section 13.2
       say so.
     - Reading of both sections.
   * - R49
     - The flag's rule and its examples stood in Specification sections 2.2,
       13.1 and 13.2 and in Interface Specification section 6.7.
     - low
     - The rule and the table of edge cases stand in Interface
       Specification section 6.7 alone. Section 13 keeps the reasoning and
       the derivation of the largest shift.
     - Reading of both documents.
   * - R50
     - The ``[frozen]`` reason and Specification section 13.3 said that each
       removed gate drove the old data input of a changed register, but only
       five such inputs exist, against 6 and 8 removed gates. The others lay
       above them.
     - low
     - Both say that each gate lay only in the old input cones and was
       removed once its last load was gone.
     - Sign-off ``frozen`` of ``xei_eco2`` and ``xei_1250_eco2``.
   * - R51
     - ``flow/eco_registers.py`` stops only when a named register's new input
       maps to its old net, which needs a support of 20 inputs or fewer. The
       quotient bits read 21 and the flag far more, so a register named in
       error would be copied without a word.
     - low
     - None in the script. Random vectors would not help either, since the
       flag changes only at a quotient of 0x7FFF, one value in 65,536. The
       proof of each ECO netlist against the patched RTL catches a missed
       register, and ``cells_added`` bounds a needless copy.
     - ``make ECO=eco2 equiv`` in both grades, sign-off ``equiv``, ``rtl``
       and ``goals``.
   * - R52
     - ``make ECO=eco2 gds`` alone does not build the layout of engineering
       change 1, and would start from a stale one if ECO 1's patch changed.
     - low
     - None in the rules. ECO 1's patches are locked, ``make eco`` and
       ``make signoff`` build the changes in order, and each clean build
       compares ECO 1's layout with release 1.5's byte for byte.
     - Run 67 and the release runs.
   * - R53
     - The replay counted every spare within 20 um of any cell of a change,
       so one spare counted for many cells. ECO 2's rebuilt cone stands
       close together: in the 1.25 GHz grade its 23 AO21x1 lie within 6.1 um
       of (108.2, 40.9), with only 6 AO21x1 spares within 20 um. Matched one
       to one, ECO 2 was 12 AO21x1 and 3 AO22x1 short in that grade and 12
       cells short in the other, against the verdict "could be made".
     - high
     - The replay also matches each rebuilt cell, placed at the centre of the
       cells on its nets, to its own spare within 20 um, and its verdict
       follows that matching. The group holds two AND2x2 and two OR2x2,
       after one each left ECO 1 two OR2x2 short. ECO 1 is matched in both
       grades within 15 um. ECO 2 is listed as 19 and 15 AO22x1 short, with
       its cause (Specification, section 14.5).
     - ``make spare-replay`` in both grades.
   * - R54
     - A spare flip-flop with its clock on a TIELO net is an unclocked
       register to a stock timer's ``check_setup``, which sign-off's
       ``constrained`` check requires to be clean. The plan did not say
       how the 54 and 94 spare flip-flops pass it.
     - high
     - Run 85 put two groups into a copy of ECO 2's layout and ran the
       constrained, sdc and exceptions checks: they passed, since sign-off
       takes a register clock pin on a constant net as tied. The frozen
       check failed on ``clock_tree`` and ``logic`` for the two spare
       flip-flops alone, which the configurations now list as exceptions
       with their reason (section 14.6).
     - Runs 85 and 86, sign-off of both spare layouts.
   * - R55
     - The spares raise the utilization that the floorplan check bounds. At
       2.5% of the cell area the 1.0625 GHz grade would reach 57.55%
       (cells and taps over the core less SRAMs and halos), against 57%.
     - high
     - The plan script checks the bound before it writes the plan. The
       amount of the 1.0625 GHz grade is 1.50% (54 groups, 56.986%), the
       most whole groups that the bound allows, and the group shrinks to
       17 cells. The 1.25 GHz grade keeps 2.5% (59.914% against 60%).
     - ``make spare-plan``, ``make ECO=spare check-floorplan`` in both grades.
   * - R56
     - The pitch was derived at the midpoint of a tile edge (1.118 p). The
       point farthest from its fourth nearest tile centre lies at (p/3, p/3)
       from a corner, 1.1785 p away, so the bound is 16.97 um, not 17.9 um.
     - low
     - Derivation corrected. The grid of 16.33 x 16.66 um puts the fourth
       centre at most 19.43 um away, and nine columns would not.
     - Specification, section 14.3.
   * - R57
     - "Four groups within 20 um of every point" fails near the core edge and
       in the strips below and above the SRAM groups, 21% of the free area.
       At (10, 10) two groups are in reach, at the southwest corner one.
     - low
     - The claim is given for the interior, with the share of the region
       that has four groups in reach in each grade (72% and 96%) and at least
       one everywhere.
     - Specification, section 14.3.
   * - R58
     - The reason for LVT said that every flip-flop and the clock tree are
       LVT. 501 of 6,521 flip-flops and 254 of 396 clock gates of the
       1.0625 GHz grade are SLVT.
     - low
     - The reason is now the leakage and the SLVT limit, and a spare in a
       path of SLVT cells is said to be slower than its neighbours.
     - Specification, section 14.2.
   * - R59
     - A spare flip-flop joined to a neighbour's leaf breaks the limit of 16
       flip-flops a clock gate: 308 of the 395 gated leaf nets of the
       1.0625 GHz grade carry 16.
     - low
     - A leaf with fewer flip-flops is taken where the function allows,
       else the change shows that leaf's slew and skew at sign-off.
     - Specification, section 14.1.
   * - R60
     - Group ``spare_c2_r3_g0`` spans 11.3 um, because it had to stay in the
       3.55 um strip of its tile, which is 79% full.
     - low
     - A group may take free sites up to 2 um outside its tile, and a narrow
       strip takes no second group. Every cell now lies within 5.0 um of its
       group's centre.
     - ``make spare-plan`` in both grades.
   * - R61
     - The spare check compared every cell of its start with the final
       netlist, and the start of engineering change 3 is the spare layout,
       so each used spare differed from its tied self: 11 faults on a
       correct layout of the 1.0625 GHz grade and 14 on the other.
     - high
     - The spares are left out of that comparison, since they are checked
       against the plan and the patch before it.
     - ``make ECO=eco3 check-spares`` in both grades, and the planted fault
       of a used spare's input taken back to its tie net.
   * - R62
     - Two new tables did not render: a row of the requests that meet and a
       row of the spare table of the 1.0625 GHz grade ran past their column.
     - low
     - Both rows realigned. Every document is read with docutils, which
       reports no error.
     - Interface Specification, section 6.6, and Specification, section
       15.2.
   * - R63
     - The old next state of the flag was named as two nets of one grade.
       ``eco2_net_33`` is that net in the 1.0625 GHz grade and
       ``eco2_net_32`` in the 1.25 GHz grade, and each name is another net
       in the other grade.
     - low
     - Each net is named with its grade.
     - Specification, section 15.3.
   * - R64
     - The text said that the held net's pieces below M6 are taken out, but
       in the trial layout of the 1.25 GHz grade ``eco2_net_32`` keeps its
       M5 piece and patch at the V5 via near the register.
     - low
     - The text now says that the M5 piece that lands the last V5 via stays
       and the pieces from there down to the register go. The stage keeps it
       so that the via keeps its landing.
     - Specification, section 15.3, and run 97.
   * - R65
     - The requests that meet gave no outcome for a STATUS read while a
       START or REPLAY waits for the core, the case that the change alters
       most. It read the flag as 0 after a REPLAY and now returns it.
     - low
     - A row gives that outcome, 0 after a START and the flag as it was
       after a REPLAY.
     - Interface Specification, section 6.6, and the saturation run, which
       reads STATUS one edge before, on and one edge after the REPLAY.
   * - R66
     - Section 16.1 finds no die under 20,275 um2 that is exactly square and
       takes 141.696 x 141.750 um, one site apart. The width lies on the
       0.432 um grid and the height on the 0.27 um row, so every multiple of
       2.16 um lies on both. A die of 140.400 x 140.400 um holds a core of
       137.808 x 138.240 um at (1.296, 1.080) um, 512 rows of 2,552 sites,
       which ``flow/floorplan.py`` accepts with a start of 54.0% on
       19,712.2 um2, 373 um2 less.
     - medium
     - The die of one site is kept. The exact square has 22.4 um2 less free
       area, which raises every utilization by about 0.11 points. The trial
       layout with its spares would then stand at about 56.97%, 3.6 um2 of
       cells under the final bound of 57%, against 16.7 um2 with the planned
       die, so a few more hold or repair cells would break the bound.
       Section 16.1 now gives the exact square and this reason.
     - Specification, section 16.1, and
       ``make GRADE=xei_square check-utilization`` (final utilization).
   * - R67
     - The planted faults ``square_die_area_bound`` and
       ``square_final_utilization_bound`` of ``signoff/xei_square.toml``
       give a command alone. Sign-off needs a patch or a build for every
       fault, so the trial sign-off reported both as errors, ``faults``
       passed 4 of 6 items, and ``make GRADE=xei_square signoff`` cannot
       pass.
     - high
     - Each fault is a patch that points ``OUTLINE_CHECK_DESIGN`` at its
       case in ``tests/cases``, since a build step alone leaves the clean
       run without the file.
     - Sign-off ``faults`` of ``xei_square``, 6 of 6.
   * - R68
     - The derivative must use 2,575 hold repair cells or fewer. The comment
       of ``signoff/xei_square.toml`` says that it carries that goal, but the
       file has no such goal and no own check compares the count with it.
       ``make hold-report`` only prints the count (412 in the trial layout),
       so a layout with 3,000 hold cells would sign off.
     - medium
     - An own check, ``check-hold-cells``, counts the cells named
       ``hold<N>`` in the final database with ``scripts/hold_cells.tcl`` and
       fails above 2,575. ``OWN_CHECKS`` runs it in every grade and ECO,
       and section 16 names the goal and the check.
     - ``make GRADE=xei_square check-hold-cells``, and a planted fault with a
       bound of 300, under the layout's 319 (412 in the trial layout).
   * - R69
     - Section 16.6 sets its cost of about 10 ps against +50.6 ps of
       broadcast slack and +522.0 ps of stall slack in the rectangle at SS.
       In the flat timing of run 100, +50.6 ps is the broadcast root's worst
       hold slack and +522.0 ps the setup slack of the active copy of
       cluster 1. The broadcast's setup slack is +562.0 ps and the worst
       stall copy's +559.1 ps (cluster 5). The tightest margin of these
       paths is the broadcast hold at FF, +18.3 ps, which more wire raises.
     - medium
     - The estimate is set against the setup slack of each group at SS
       (broadcast +562.0 ps, stall copies +559.1 ps, active copies
       +522.0 ps), and the hold of the broadcast at FF is given as the
       tightest margin, which longer wires do not reduce.
     - ``make GRADE=xei_square check-flat-timing`` at SS and FF.
   * - R70
     - Section 16.6 measures from a root at (30.4, 26.6) um, the mean of the
       16 sample bits near (27.9, 18.8) um and of ``sample_valid`` and
       ``sample_first`` near (50.3, 88.7) um. That point lies inside
       ``u_rx0`` (28.448 to 45.168 um by 25.920 to 67.920 um), and the
       distances end at the centroids of whole clusters. From the sample bits
       to the sample copy of cluster 2 the placed layouts give 202.5 um
       against 171.2 um, and 213.2 um against 186.3 um for the farthest
       pair, so the square adds 27 to 31 um, not 19 um.
     - low
     - The distances run from the sample bits to each cluster's sample copy
       and from ``sample_valid`` and ``sample_first`` to their copies. At
       the section's own 10 ps for 20 um, 31 um costs about 16 ps.
     - Specification, section 16.6, and
       ``make GRADE=xei_square check-flat-timing``.
   * - R71
     - Section 16.5 says that the SRAMs stand at the same distance from the
       core centre in x as in the rectangle, so the SRAM branch keeps its
       place. The inner columns face the centre from 25.68 um against
       38.21 um, 12.5 um nearer. The section gives no SRAM lead, and in the
       trial layout the lead at FF over the mean register arrival fell from
       28.0 to 35.5 ps in run 100 to 19.9 to 28.0 ps (``u_coef3`` at
       119.6 ps against 139.5 ps), at the 20 ps that section 8 asks for.
     - low
     - The text gives both distances and the lead measured in the layout.
       No own bound on the lead is added: the 20 ps of section 8 is the
       lead that spares the SRAM inputs hold repair, and their hold is
       judged by sign-off at every corner.
     - Sign-off ``slack`` (hold at FF), and ``make GRADE=xei_square
       check-clocks`` at FF, which prints each SRAM's arrival.
   * - R72
     - Section 16.2 says that each SRAM group is centred on the core height.
       ``flow/floorplan.py`` snaps the lower edge down to the 2.16 um grid,
       to 25.920 um, so the groups' centre lies at 69.000 um against the
       core's 70.875 um, with strips of 24.0 um below and 27.8 um above. The
       nearest step, 28.080 um, is 0.285 um off centre. The rectangle's lane
       region is given as 76.3 um wide and is 76.4 um (45.600 to
       122.016 um).
     - low
     - ``flow/floorplan.py`` snaps the lower edge to the nearest step, which
       leaves both rectangles at 17.280 um. Section 16.2 gives the sites at
       28.080 and 72.240 um, strips of 26.2 and 25.6 um and the
       rectangle's 76.4 um.
     - ``flow/floorplan.py`` on the three design files, with the
       rectangles' ``macros.tcl`` unchanged.
   * - R73
     - Section 16.4 says that each bump carries about the rectangle's
       current. Of the 16 VDD bumps, the four at x = 144 um feed no point,
       since their pads (137 to 151 um) cover no VDD strap inside the die,
       and the three at y = 144 um feed two points each. The 78 VDD points
       against 96 carry 23% more current each, and the rectangle's 0.86%
       scales to about 1.06%.
     - low
     - The estimate counts feed points rather than bumps (78 against 96 on
       VDD, 116 against 110 on VSS) and gives about 1.1% on VDD, under the
       1.2% stated. The trial sign-off read 0.87%.
     - Sign-off ``ir`` of ``xei_square``.
   * - R74
     - The rule of ``floorplan.mk`` now depends on the whole design file,
       which also holds the sources and the testbench. ``design.json``
       changed for its floorplan entry, so ``make -n gds`` lists every flow
       step from ``do-floorplan`` to ``do-gds`` for both released rectangles,
       although ``flow/floorplan.py`` writes the same ``floorplan.mk`` and
       ``macros.tcl`` as release 1.8 for both. A change to a test list would
       do the same.
     - low
     - ``flow/floorplan.py`` writes ``floorplan.mk`` and ``macros.tcl`` only
       when their text changes, so an edit of the design file that leaves
       the outline alone rebuilds nothing after the floorplan. The
       derivative's route stage depends on ``spares.txt``, the spare entry
       that ``flow/floorplan.py`` writes the same way.
     - ``make gds`` in a built checkout after ``touch design.json`` runs
       ``flow/floorplan.py`` and no flow step (run 105).
   * - R75
     - Section 16.1 says that the floorplan check bounds the start between
       53.5% and 54.5%. With ``--design``, ``scripts/check_floorplan.py``
       holds the placed DEF between 53.5% and 57%, so a start of 55% (placed
       near 56.3%) passes it. The start is bounded by ``flow/floorplan.py``
       and ``scripts/utilization.py``, and no planted fault of the derivative
       tests that bound. No check holds the spares to 1.5% to 3% of the cell
       area either.
     - low
     - The text names ``make GRADE=xei_square check-utilization`` as the
       check of the start, and ``signoff/xei_square.toml`` plants a design
       file whose start bounds (54.0% to 54.5%) exclude the floorplan's
       53.89%, which must fail with ``starting utilization``.
       ``flow/spare_plan.py`` fails when the asked or the planned share lies
       outside 1.5% to 3%, which leaves the rectangles' plans as they were.
     - ``make GRADE=xei_square check-utilization`` and the planted fault,
       ``make GRADE=xei_square route-spares``.

   * - R76
     - Section 17.1 gave the victim of ``u_coef0`` word w as
       2 (w div 128) + 0 and of ``u_coef1`` as 2 (w div 128) + 2. Word 130
       of ``u_coef0`` then holds victim 2, which that SRAM does not hold,
       and word 130 of ``u_coef1`` victim 4. The text below the table puts
       victim v at word 128 (v mod 2) + 32r + t div 8 of ``u_coef``
       v div 2, so table and text disagreed for words 128 to 255.
     - medium
     - The table gives victim w div 128 for ``u_coef0`` and 2 + w div 128
       for ``u_coef1``, as the text and the RTL have it.
     - The released testbench's ``all_victims`` run, whose replays and
       window reads cover victims 1 and 3, and the window and replay runs
       of ``tests/xei_w128_tb.sv``.
   * - R77
     - Section 17 said that every other section holds as written. Sections
       7.1 and 7.2 (eight SRAMs, 2.16 um between the SRAMs of a column), 8
       (four SRAM gates a group), 9.3 (eight SRAMs at 1.8 mW) and 14.3 do
       not. The macro's clock pin lies 83.568 um above its lower edge, so
       all four SRAM clock pins stand at y = 103.01 um, 42.5 um above the
       core centre where the SRAM branch starts, and the SRAM lead of 20 ps
       at FF that section 8 needs was measured on the grade's pins.
     - low
     - Section 17 lists the sections that it replaces, and section 17.9
       gives the SRAM clock pins, the two gates of each group and the lead
       that the tree must give. Hold at the SRAM inputs is left to sign-off.
     - Sign-off ``slack`` (hold at FF) and ``clocks`` of ``xei_w128``, and
       ``make GRADE=xei_w128 check-hold-cells``.
   * - R78
     - The channel blockages end at the SRAM edges (y 19.44 to 103.44 um),
       while the halos reach 17.44 to 105.44 um. A pocket 6 um wide and
       2 um tall stays open at each channel's south end and crosses into the
       second tile row, so tiles (1, 1) and (8, 1), wholly blocked in the
       grade, get about 3.2 um2 of cell region each. A spare group there
       would sit in the mouth of a pin channel.
     - low
     - Section 17.8 states the pockets. The plan gives a tile a group only
       where it has room for two groups, which these pockets lack. The
       blockages are kept as in the grade, so that one script serves every
       level.
     - The tile list of ``make GRADE=xei_w128 route-spares``
       (``spare_plan.txt``).
   * - R79
     - Section 17.4 rests the outcome of a core reset between the two halves
       of a coefficient word on the interface specification's ABORT rule
       (section 6.4). Section 3.2 of that document says only that a core
       reset aborts the identification and keeps the SRAM contents, so the
       old high half that the derivative leaves, where the grade wrote the
       new one, had no stated outcome.
     - low
     - Interface section 3.2 states that a core reset that cuts an
       identification leaves its victim's coefficients an undefined mix of
       old and new words, as an ABORT does, and every other victim's words
       kept. Section 17.4 cites both rules.
     - The gather abort run of ``tests/xei_w128_tb.sv``, which resets the
       core between two halves and checks the other victim of the SRAM.
   * - R80
     - Section 17.8 bounds the start between 53.5% and 54.5%. With the
       groups flush south the free area is 12,263.2 um2, and the netlist with
       the gathering in the output registers places 6,538.0 um2 of cells,
       scan swap and taps at the start, which is 53.3%. The design file
       already bounds the start at 53.0%, so text and file disagree.
     - medium
     - Section 17.8 lists the three layouts (runs 111 to 113), each of which
       misses one bound, takes run 112, which keeps the final bound, and
       states its start of 53.29% as open. ``signoff/pending`` lists it.
     - ``make GRADE=xei_w128 check-utilization`` and the pending row.
   * - R81
     - Section 17.8 said that the south pins route over the transmit SRAM.
       The grade's pins put ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``
       and the scan pins of chain 0 below ``u_tx``, those of chain 1 below
       ``u_rx`` and those of chains 6 and 7 below the coefficient SRAMs.
     - medium
     - Section 17.8 lists every pin below an SRAM and its route over the
       macro on M5 or M7. Sign-off times the reset and scan ports in both
       modes.
     - Sign-off ``slack`` and ``sdc`` (port budgets) of ``xei_w128`` in
       both modes, and the scan shift check.
   * - R82
     - The root buffer of the grade's tree stands 5 um from the clock pin.
       That site lies inside ``u_tx`` once the groups are flush south, so the
       wire from the pin to the root grows by about 45 um, which adds to the
       insertion delay and moves the port budgets' reference.
     - medium
     - Section 17.9 states it. The insertion delay is held to 350 ps and
       420 ps by the clock check, and the port budgets count from the mean
       arrival, which includes that wire.
     - ``make GRADE=xei_w128 check-clocks`` and sign-off ``clocks``.
   * - R83
     - The strip above the groups is 118.80 - 88.16 = 30.64 um tall, not
       30.5 um.
     - low
     - Section 17.8 gives 30.6 um.
     - Specification, section 17.8.
   * - R84
     - The core's synchronizer released when ``hold_n`` was high at its
       second stage, and ``hold_n`` still held its value from before the
       reset. After a reset of one cycle, or of two that falls just after an
       ``axi_clk`` edge, the core ran for one or two edges between two reset
       periods and took a START accepted on the edge before the readies fell,
       which the next reset period then cut.
     - high
     - The first stage sets only once ``hold_n`` has been low since the
       reset began (``xei_reset_sync_held``), so the core's reset is one
       period that ends when the AXI side has left its own.
     - The core reset stays one period for every length of one to eight
       cycles in either alignment (``runs/121_eco4.rst``, section 1), and
       ``make sim-reset`` (``reset_lengths``, STATUS idle after every START
       around a reset).
   * - R85
     - The phase is set whenever both synchronizer outputs are low. An AXI
       reset inside a core reset, or the reverse, therefore moves
       ``axi_clk`` after power-up, and a master on its own divider falls out
       of step, although the notes called both resets free at any time.
     - high
     - Interface section 3.1 and Integration Notes, sections 5 and 6, state
       that both resets asserted together set the phase again, and that a
       master on its own divider must then take it from ``axi_phase`` again.
       A reset of one domain alone, which does not meet the other, never
       moves it.
     - ``make sim-reset`` (``reset_lengths`` runs AXI resets alone between
       core resets and checks the phase throughout).
   * - R86
     - The table said that no transfer is accepted from the second
       ``axi_clk`` edge after ``rst_n`` falls. A START written on that edge
       was accepted with OKAY. The readies fall on that edge, so transfers
       are accepted on the first two edges and none after.
     - low
     - Interface section 3.2 says so and gives the outcome of the transfers
       on those two edges.
     - ``make sim-reset`` (``reset_points``, a START on the edge before and
       after each fall of ``rst_n``).
   * - R87
     - The first divided ``axi_clk`` edge after a release lies a fixed number
       of ``clk`` edges after it only if the release meets the
       synchronizer's setup. The reset pins have a delay bound but no
       recovery check, so in silicon it can come one edge later.
     - low
     - Interface section 3.1 gives the edge in simulation and one later, and
       the integration notes require a master's divider to be set from
       ``axi_phase``.
     - Interface Specification, section 3.1.
   * - R88
     - A scan test leaves pattern data in the divider, and the phase is set
       again only when both resets are asserted together.
     - low
     - Integration Notes, section 7, require both resets together after a
       scan test. The chain lengths are read again from the new layouts.
     - Integration Notes, section 7, and ``make check-scan-shift``.
   * - R89
     - ``flow/floorplan.py`` left a flop out of the scan swap's area only if
       its name held ``reset_sync``, so the two plain flops of
       ``u_core_reset_axi_sync`` were counted as scan flops.
     - low
     - The script uses the scan swap's own pattern of the synchronizer
       names.
     - The floorplan log of each level (scan swap area).
   * - R90
     - The divider's ``started`` flop sampled the meeting of two
       asynchronously asserted synchronizer outputs, and its output reaches
       the enable of the ``axi_clk`` gate through one flop.
     - low
     - The meeting passes two flops (``both_released`` and ``started``)
       before it reaches the gate's enable.
     - ``make sim-reset`` and ``make xcheck``.
   * - R91
     - When the two synchronizers of ``axi_rst_n`` took its release on
       different edges, the AXI side on ``axi_clk`` first, and ``rst_n``
       fell within the next two cycles, the divider set the phase with the
       AXI side out of reset, so responses were taken on an undivided
       ``axi_clk`` edge. The same happened in plain simulation with
       ``rst_n`` released three cycles before ``axi_rst_n`` and asserted
       again 1.2 to 1.8 cycles after it.
     - high
     - The AXI side's synchronizer releases only once the one on ``clk``
       has (``xei_reset_sync_gated``).
     - ``make sim-reset-split`` (a testbench that holds one synchronizer's
       flops over one more edge), run ``reset_overlap`` of ``make
       sim-reset``, and the planted faults ``axi_released_before_clk_copy``
       and ``w128_axi_released_before_clk_copy``.
   * - R92
     - The phase is also set when one reset is asserted before the second
       ``clk`` edge after the other's release, because their synchronizer
       outputs on ``clk`` then overlap, though the interface specification
       said that a reset of one domain alone never moves it.
     - high
     - Interface Specification, section 3.1, and Integration Notes, section
       6, state the window. A master on its own divider takes the phase
       from ``axi_phase`` again after it.
     - Run ``reset_overlap``, which checks that the phase moves exactly in
       that window.
   * - R93
     - The testbench of resets started with both resets at zero, so a
       four-state simulator saw no asynchronous assertion and every run
       failed its phase check there.
     - low
     - Both resets are asserted 1 ps after time zero.
     - The four runs and the split testbench passed in the four-state
       simulator (``runs/143_eco5.rst``).
   * - R94
     - ``reset_release`` checked the first acceptance only against a bound,
       not against the edges that the interface specification gives, and
       did not check the B and R channels on undivided edges.
     - low
     - The exact edge of each order is checked, and a response on an
       undivided edge fails.
     - ``make sim-reset``.
   * - R95
     - The grep of the planted fault ``readies_fall_with_rst_n`` also
       matched unchanged lines, and no fault was aimed at the derivative's
       own patch.
     - low
     - The grep is anchored on the changed port, and
       ``w128_ready_wait_unconnected`` damages the derivative's top.
     - Sign-off's faults check.
   * - R96
     - Wording: ``axi_divided`` said to be set where it is cleared, the
       divider called unchanged where a flop is added, a sentence of
       Specification, section 5.2 repeating 5.4, the missed-setup edges
       left out of Interface Specification, section 3.2, and the release
       of both resets after scan not tied to ``scan_mode``.
     - low
     - Each is corrected, and Integration Notes, section 7 asks for both
       resets to be released with ``scan_mode`` low.
     - Reading of the documents.
   * - R97
     - The first fix of R91 used the held synchronizer of the core, whose
       first stage sets only on an edge where its hold input is still low.
       When the AXI side's synchronizer took the release one edge after the
       one on ``clk``, it never set, and the AXI port stayed closed until
       the next ``axi_rst_n``.
     - high
     - ``xei_reset_sync_gated`` has a plain first stage and gates only the
       second, so it releases in either order.
     - Run ``split_axi_sync`` of ``make sim-reset-split``.
   * - R98
     - The random CONFIG writes of ``reset_lengths`` and ``reset_points``
       wrote nothing, since the simulator passed zero for a function call
       among the arguments of a constructor.
     - low
     - The values are drawn before the constructor is called.
     - ``make sim-reset``, with 503 CONFIG writes made in ``reset_lengths``.

3. Testbench checks of release 1.2
==================================

The testbench changed only where it checks the edge on which a write is
accepted. The checks that moved are listed below with their expectation in
release 1.1 and in release 1.2. The checks of the write and read offered on
the same edge and of a command against a window read kept their
expectations, because a write offered with both channels together is still
accepted on the edge that offers it. Both pass on either RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Release 1.1
     - Release 1.2
   * - Transfers accepted without wait states (``strict_accept``)
     - A write offered with both valids and no response pending is accepted
       on that edge.
     - With no write in progress both write readies are high on every edge,
       except the ready of a held channel, so each channel is taken on the
       edge that first offers it. The read part is unchanged.
   * - Write address and data accepted together
     - Both handshakes are on one edge.
     - They may come apart. A channel is never taken while one of its own
       kind is held, and the ready of a held channel is low.
   * - No write before the previous response
     - No address handshake while a response is pending.
     - No handshake on either channel, and both write readies low, while a
       response is pending.
   * - Acceptance edge of the monitor (response in the next cycle, trace)
     - The edge of the address handshake.
     - The edge that takes the second channel, or both together. An AXI reset
       drops a held channel, a core reset keeps it.
   * - Split write (``write_split``)
     - No handshake on either channel until the data is offered.
     - The first channel is taken on the edge that offers it, and the write
       is not accepted before its second channel is offered. Both orders and
       every strobe are driven.
   * - Acceptance of ``write`` and of the groups that waited for the address
       handshake (handshake order, AXI reset with a response pending)
     - The address handshake.
     - The write's acceptance edge. Each valid falls after its own
       handshake. The expectations of these groups are unchanged.
