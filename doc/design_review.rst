.. ==========================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ==========================================================================

=======================================
Wismar-BSR Design Review of the Plan
=======================================

1. Scope
========

The architecture plan and its sign-off limits were reviewed against the
requirements before design work began, by working concrete cases through the
plan: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan added findings R17 to R19, and a review
of the redesigned power plan findings R20 to R28. A reading of the top's
clock and scan plan for release 1.1 (specification, section 10), from the
requirements and that section alone, added R29 to R38, and a reading of
release 1.2's clock plan of both levels, hold margins and spare-cell plan
(specification, sections 9, 10 and 11), from the requirements and those
sections alone, added R39 to R50; T16's detailed route added R51. Every finding
below was corrected in the specification where a fix is given. The last
column names the test or run that covers it, and section 3 gives its current
result.

2. Findings
===========

The findings are listed with the failing case, the severity, the fix and the
covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A pixel-pitch checkerboard of 0 and 1023 drives the column causal
       values to +2499.6 and -1692.8 and the 2-D coefficients to -4092 and
       +5115, beyond a 16-bit row format.
     - high
     - Every column-side format is widened (specification section 3.2).
     - ``make model`` range test; bench run ``test=checker``
   * - R2
     - With column groups on 4-column core boundaries the horizontal taps
       need five past columns a row, 70 bits against the 64-bit
       previous-column word.
     - medium
     - Transpose words hold tile columns 4m+3 to 4m+6, so a core group needs
       exactly the previous and the current word group (section 4.3).
     - bench run ``test=offsets`` (0, 1/64, 32/64, 63/64)
   * - R3
     - With every flop a scan flop, ``trst_n`` acted only through ``tck``; at
       power-up with ``tck`` stopped the TAP could hold the macros in BIST.
     - high
     - TAP state and instruction registers have an asynchronous clear; the
       BIST request is qualified by the decoded instruction; the ``clk``-side
       select is cleared by ``rst_n``.
     - bench run ``test=bist`` (``trst_n`` with ``tck`` stopped); gate-level
       runs of sign-off from random starts
   * - R4
     - With synchronous resets a ready output stayed high through the first
       edge after reset assertion, and a beat counted as sent was lost.
     - medium
     - Ready, acknowledge and ``dfct_valid`` are gated by the domain's
       synchronized reset (see also R18).
     - bench run ``test=resets`` with its port monitors
   * - R5
     - Registers on ``clk_reg`` with copies on ``clk`` went out of step under
       a lone ``rst_n``.
     - medium
     - Every register lives on ``clk``; ``clk_reg`` holds only a four-phase
       bridge, so an access waits for the core.
     - bench runs ``test=resets`` and ``test=regs``
   * - R6
     - A lone ``rst_n`` with the capture source in mid-set shifted every later
       comparison by the beats already sent.
     - medium
     - ``cap_first`` frames each set; after reset both streams wait for their
       flags; an off-boundary flag sets a sticky framing error (extended by
       R17).
     - bench run ``test=framing``
   * - R7
     - The IR-drop split put the margin at the wrong level: the top's drop
       was estimated at about 1.9% against a 1.6% share.
     - medium, estimate
     - Shares of 0.4% for the partition and 2.0% for the top at the virus
       power.
     - sign-off ``ir`` at both levels (not yet run)
   * - R8
     - A carry-save loop state truncates differently from the model.
     - medium
     - The row loop closes in one cycle with one carry-propagate adder; no
       carry-save state is kept.
     - placed timing of the row loop; bit-exact bench runs
   * - R9
     - Partition flops clocked about 250 ps after the top's cost that much
       setup on ``res_data`` and hold padding on every top-to-partition bit.
     - medium
     - Partition insertion budget of 250 ps and the top's own tree given the
       same insertion.
     - flat timing script at SS and FF (not yet run)
   * - R10
     - ``tck`` at 20 ns in ``shift`` missed the required 100 MHz shift.
     - low
     - ``tck`` is 10 ns in ``shift``.
     - sign-off timing in ``shift``
   * - R11
     - The throughput goal equals the ideal 2250, and its window was
       undefined.
     - low
     - The figure is measured between the first comparisons of two tile sets
       with both sources offering data every cycle; ``ref_ready`` low in the
       window fails the run.
     - bench run ``test=virus``
   * - R12
     - The kit's models of the two-clock macros have the wrong ports, and its
       single-port models OR the write data.
     - low
     - The project's own behavioural models with the Liberty's pins.
     - every bench run; gate-level runs
   * - R13
     - A BIST run started in mid-traffic overwrote slots already granted.
     - low
     - BIST starts only with the engine idle and is followed by ``rst_n``.
     - bench run ``test=bist``
   * - R14
     - The anticausal row read has one cycle of slack against the row after
       next.
     - low
     - The read starts on the cycle after the row's last write and runs free
       (section 4.2).
     - bench run ``test=backpressure``; partition test with bubbles
   * - R15
     - The size ceilings allow three times the plan.
     - none
     - Kept; the utilization target and the die area hold an oversized
       netlist.
     - synthesis cell counts in ``runs/``
   * - R16
     - The tile edge has no usable range around 64.
     - none
     - Kept at 64 (section 2).
     - first synthesis
   * - R17
     - A ``rst_n`` pulse while captured set n+1 is arriving and reference
       tile n is still entering made the reference restart at set n+1 and the
       captured stream at set n+2, so every later tile was compared with the
       wrong image without an error. A truncated reference tile shifted the
       pairing the same way.
     - high
     - Both streams carry a 6-bit set number (reference side channel,
       ``cap_set``), and the dispatcher pairs them by number, drops stale
       captured sets and skips reference sets whose captured data was lost
       (interface section 4); a framing error abandons the set in all four
       partitions.
     - bench run ``test=framing``
   * - R18
     - With asynchronous reset assertion, ``dfct_valid``, ``ref_ready``,
       ``cap_ready`` and ``reg_ack`` could fall inside the setup window of a
       running neighbour's flops, a path no port budget covers.
     - medium
     - ``rst_n`` and ``rst_reg_n`` are synchronized in assertion as well as
       release, so these outputs change only at a clock edge; the latency and
       minimum lengths are in interface section 6.
     - bench run ``test=resets``; sign-off timing of the port paths
   * - R19
     - A threshold written while tile set 6 enters either changed set 6 too
       or, with partitions comparing different sets at one time, gave one
       partition's tile two thresholds.
     - medium
     - Thresholds are sampled at each set's first reference beat and carried
       with the set in its slots (specification section 5.3).
     - bench run ``test=regs`` with partition 3's captured tile delayed
   * - R20
     - The top's 2.0% share could not close on the first grid: T5 dropped
       48.9 mV. A sheet model of the redesigned M8 and M9 alone, fed by
       ideal pads, still gives 14.8 to 18.2 mV against the 14 mV share.
     - high
     - M8 and M9 filled at the layers' largest width and spacing, M7 at the
       partitions' pin pitch, feed points along the whole pad (specification
       section 9); the solver on T5 with that grid gives 12.2 mV.
     - sign-off ``ir`` of run T6
   * - R21
     - The drop analysis adds the specification's macro power (96 mW) to
       each macro's own Liberty power, so macros count 298 mW and the level
       391 mW instead of about 189 mW; a two-clock macro draws 10.6 mA in
       place of 1.7 mA.
     - high
     - None in the design: the sign-off check sums both and its limits
       stand. The specification states that the drop figures are estimates
       that carry both (section 9). With the Liberty's macro power left
       out, the new grid on T5 drops 5.5 mV (0.78%) at the top.
     - recorded in run T6's drop results
   * - R22
     - The bump array's offset and polarity are assumed (centred, 6 by 7,
       VDD at the south-west bump); moved by half a pitch, one edge lies
       50 um from its nearest row instead of 33.5 um, and the model's drop
       rises by about a third.
     - medium
     - The integration notes state the array that the figures assume; the
       chip's bump map must match it or be analysed again.
     - open: no other alignment analysed
   * - R23
     - Only the average bump current (27 mA) is given, with no bump rating
       and no current-density check; corner bumps under the partitions
       carry more.
     - medium
     - The largest bump current of the run is reported. The kit gives no
       current-density limits, so electromigration is not judged.
     - run T6's current report
   * - R24
     - The feed model is a script default: 16 um pads over M9 straps, no
       resistance in the pad's own vias, and a pad that covers straps of
       the other rail too.
     - medium
     - The pad size and the M9-only feed are stated with the drop results
       as the model's assumptions.
     - recorded in run T6's drop results
   * - R25
     - The M7 to M8 cuts use pdngen's default arrays, while the cuts of
       V6 and V8 are given a pitch because the defaults broke the rules.
     - medium
     - Kept: T5's DRC found no V7 marker with the default arrays.
     - sign-off ``drc`` of run T6
   * - R26
     - The partition's 0.4% share was not shown: its runs gave 1.50%,
       0.71% and 0.451%.
     - medium
     - M5 at half the pitch over the two-clock macros and the macro clock
       buffers past the first strap (specification section 9).
     - sign-off ``ir`` of run P5
   * - R27
     - The plan did not say against what voltage, at which corner and with
       which activity the drop is taken.
     - low
     - The drop is taken at TT (0.7 V) with the power of the virus
       workload at TT, as the sign-off check computes it.
     - recorded in run T6's drop results
   * - R28
     - The claim that M7 straps cost no routing used the whole layer's
       average, while the top's signals crowd the spine and the channels.
     - low
     - The claim rests on the routed run: global route without overflow
       and a detailed route without markers.
     - run T6's global and detailed route
   * - R29
     - The partition branch is balanced against the top's registers at SS
       only, and the plan named its 10 ps target as a limit of the
       requirements. At FF the two branches scale differently.
     - medium
     - The balance target is the specification's own. The skew between
       each partition's registers and the top's is reported at SS and FF,
       and sign-off's port skew check holds every register on a port path
       within 5% of the period of the mean at every corner.
     - runs T11 and T12: tree report and sign-off ``clocks``
   * - R30
     - A lead set at SS is about two thirds of that at FF, where the
       ``pt_in`` hold is signed off, and the split branches keep their
       derate, so a lead sized only at SS may leave every ``pt_in`` bit
       short.
     - medium
     - The lead is bounded by the port skew limit (44.5 ps) and set to
       30 ps at SS. The hold repair mends what the lead leaves at FF, and
       the run reports the ``pt_in`` hold before repair.
     - run T12: tree stage before repair and hold cell count
   * - R31
     - A scan hop from a pass-through flip-flop into a register-tree leaf
       launches early and loses the lead and the derate of both branches
       (a trial on T9's tree read -92.8 ps at FF on such a hop).
     - medium
     - Such hops are few, because the pass-through leaves lie at the south
       end and lead the chains that hold them. The hold repair covers them
       with the ungated class's margin.
     - run T12: hold repair and sign-off ``shift`` hold
   * - R32
     - The plan said that a hop within one leaf keeps its clock-to-output
       delay as hold slack. The leaf net's wires still carry the 5% derate,
       and the hold time and the 8 ps of uncertainty come off.
     - low
     - The text gives the slack as clock-to-output plus wire delay, less
       hold time, uncertainty and the derate on the leaf's wires (21.6 ps on
       average in T9), and such hops keep the ungated class's margin.
     - T9 diagnosis (``runs/closure.rst``, section 20)
   * - R33
     - The SRAMs' 90 ps lead is set at SS for a hold need at FF, and in T9
       only two of the eight SRAM clock buffers reached it, so 373 SRAM
       inputs were below 0 ps before repair.
     - medium
     - No change in release 1.1. The SRAM class keeps its own margin at
       both repair stages, and its inputs' hold at FF is signed off.
     - run T12: sign-off ``slack`` at FF
   * - R34
     - Section 10.1 described two branches from the pin buffer, while 10.4
       added a third for the pass-through stages.
     - low
     - Section 10.1 names the three branches and their targets.
     - specification
   * - R35
     - The flow repairs port hold against the reference register chosen at
       SS, while sign-off at FF takes the register nearest the FF mean; a
       port path could pass in the flow and fail at sign-off.
     - medium
     - The stages report both choices. T9's flow read input ports up to
       4.7 ps better than sign-off, which the 6 ps base margin covers; the
       routed top's last repair and sign-off judge the rest.
     - run T12: sign-off ``slack`` at FF
   * - R36
     - The margins were measured on T9, whose tree, chains and branches
       the plan changes, and the plan names no margin for the
       pass-through branch, ``clk_reg``, ``tck`` or reset paths.
     - medium
     - The classes' losses are measured again on the first complete 1.1 run with
       the same script, and the margins are revised if a class lost more.
       ``clk_reg``, ``tck`` and the pass-through branch fall in the
       ungated class, whose worst loss in T9 was 5.9 ps.
     - run T12: ``scripts/sta/hold_classes.tcl``
   * - R37
     - The plan did not say in which modes and corners hold is repaired,
       and scan hops exist only with scan enable on.
     - low
     - The flow's constraints leave ``scan_en`` free, so shift hops are
       timed at the core period, and hold is repaired at SS and FF.
       ``shift`` and ``mbist`` are judged at sign-off.
     - run T12: sign-off ``slack``
   * - R38
     - The rule that falling-edge flip-flops lead their chain conflicts
       with ordering leaves from south to north.
     - low
     - Falling-edge flip-flops lead their chain wherever they stand, which
       leaves one hop from the last of them to the first rising-edge
       flip-flop.
     - run T12: scan shift simulation

   * - R39
     - The pass-through branch leads the mean register by about 17 ps at FF, while ``pt_in`` missed hold by 64 ps at FF in T9, so 47 ps would be left to repair on each of its 256 inputs.
     - medium
     - None in the plan. The branch is release 1.1's, and T13's sign-off met hold at FF (+3.2 ps) with it; the ``pt_in`` misses left at extraction are repaired by the ECO stage.
     - first release 1.2 run: sign-off ``slack`` at FF
   * - R40
     - The branch's lead is trimmed once at the tree stage, and the port budgets' reference register moved by up to 24 ps from global route to extraction in T14, which could take a port register past the 44.5 ps bound.
     - medium
     - None in the plan. Sign-off's ``clocks`` check holds every port register within the bound on the extracted tree, and T13 passed it (32.6 ps at worst).
     - first release 1.2 run: sign-off ``clocks``
   * - R41
     - The rule that takes out buffers driving a single buffer on the root net and every delay buffer would also take out the flow's own delay buffers on the partition and pass-through branches if it ran after them.
     - medium
     - The rule runs once, right after the tree builder and before any of the flow's own branches are built, and matches only the builder's delay buffers by name (``delaybuf_*``). The specification says so.
     - first release 1.2 run: tree stage log
   * - R42
     - The SRAMs' clock lead is set against the mean register before the gate groups are balanced, so the lead at the end is not the 90 ps that the plan states.
     - medium
     - The specification states the lead as set and as measured at the end of the stage. In T14 the SRAMs ended 35 ps before the mean at SS (443.6 against 478.6 ps), since the groups' delay buffers stand ahead of the register tree that the SRAMs hang on.
     - first release 1.2 run: ``reports/4_cts_clock.txt``
   * - R43
     - The partition's SRAMs get no clock lead, although they need the same 50 ps of hold.
     - medium
     - None. The partition's hold repair covers them, and P10 signed off with hold +9.0 ps at FF (1,555 hold cells at the tree stage).
     - first release 1.2 run: partition sign-off ``slack``
   * - R44
     - With the partition's buffers that balance nothing taken out, its gate groups may lie up to 15 ps after the ungated registers, and the plan gives no balance step or skew limit for them.
     - low
     - The specification gives the spread that the trial measured (-7.9 to +11.6 ps at SS against the ungated registers), which hold repair covers. No balance step is added.
     - first release 1.2 run: partition ``reports/4_cts_clock.txt``
   * - R45
     - The balance between the levels is bounded at SS only, and the partition branch's RVT delay buffers gain less than the tree from SS to FF.
     - low
     - None in the plan. The flat timing script reads both levels together at SS and FF, and T14 passed with +8.9 ps of setup and +2.2 ps of hold.
     - first release 1.2 run: ``make own-flat``
   * - R46
     - The limit of 400 ps on the registers' insertion is missed at both levels (about 451 ps), which costs about 45 ps of derate on paths between the levels.
     - low
     - The miss stands in ``signoff/pending`` and in the README with its figure and cause (``runs/release12.rst``, section 4).
     - first release 1.2 run: tree stage report
   * - R47
     - 420 spares are 2.6% of the top's own logic of 16,000 cells, not 1%.
     - low
     - The base is each level's standard cells as built, not the first estimate: 41,785 at the top and about 30,000 in the partition in release 1.1. The specification says so.
     - first release 1.2 run: spare list
   * - R48
     - An island's only tie-low drives every spare input, so a revision step from 0x01 to 0x02, which ties bit 0 low, finds no free tie-low.
     - medium
     - Each island gets a second tie-low, kept free beside the free tie-high.
     - first release 1.2 run: spare list
   * - R49
     - The mix spares only AOI22 gates for the multiplexers that synthesis maps to AO22 and AO222, so each mux change also draws inverters and NANDs from shares sized without it.
     - low
     - The mix spares AO21, AO22 and AO222 gates and OA21 and OA211 gates in proportion to the synthesized AND-OR and OR-AND cells.
     - first release 1.2 run: spare list
   * - R50
     - Spare flip-flops off the scan chains break full scan.
     - low
     - They hold no function and no observable state, and their inputs are tied, so they are a written exception in the specification. The project's chain check counts them apart.
     - CI: ``scripts/check_floorplan.tcl``
   * - R51
     - The trunk rule at twice the layer's width: M4 to M7 allow no such width (their width tables step from the minimum to five times it), and a double-width wire meets the minimum-width vias and pins in non-rectangular shapes. T16, the first top routed with the rule, kept 12 to 28 RECTONLY markers on M4 and M5 from the 11th to the 25th iteration of detailed routing and was stopped.
     - high
     - The rule keeps twice the spacing at the layer's minimum width (specification, section 10.1).
     - release 1.2's second full run: detailed route of the top

3. Results
==========

The results of the covering tests and runs are listed below, on the RTL
of commit ``a657782`` where a routed run is named. Runs not yet made are
marked open. T13 is release 1.1's run (``runs/recovery.rst``, section 9).

======= ===================================================================
No.     Result
======= ===================================================================
R1      closed: ``make model`` range test passes; ``test=checker`` passes
R2      closed: ``test=offsets`` passes bit-exactly at all four offsets
R3      closed in RTL simulation: ``test=bist`` passes with ``trst_n`` low
        and ``tck`` stopped from a random start; the top's gate-level
        simulation in sign-off passes (run T5); sign-off's ``crossings``
        finds the BIST request decoded ahead of its synchronizer (open)
R4      closed: ``test=resets`` passes with its port monitors
R5      closed: ``test=resets`` and ``test=regs`` pass
R6      closed: ``test=framing`` passes
R7      closed at the partition: P5 drops 0.30% on VDD and 0.27% on VSS
        against 0.4% (``runs/closure.rst``); the top's T6 drops 1.74% and
        1.78% against 2.0%, and both levels 2.55% and 2.56% at 1.25 times
        the virus power against 3%
R8      closed: the partition's sign-off run meets setup at SS with
        extracted parasitics and 5% OCV, +22.5 ps worst over every path,
        the row loop included (``runs/route.rst``, P4)
R9      closed at the tree: T6 clocks the partitions' registers 14.5 ps
        after the top's at SS (``runs/closure.rst``)
R10     closed at the partition (P5) and for setup in flat timing of T6,
        where ``shift`` at SS now passes (+50.8 ps); open for hold at the
        top (-1.3 ps at FF, and -27.5 ps on ``rst_n`` in ``shift``, T6)
R11     closed: ``test=virus`` gives 2250 with ``ref_ready`` never low
R12     closed: every bench run uses the project's models
R13     closed: ``test=bist`` passes
R14     closed: ``test=backpressure`` and the partition test with bubbles
        pass
R15     recorded: first synthesis 25,233 cells (partition), 35,131 (top)
R16     recorded: the edge stays at 64
R17     closed: ``test=framing`` passes, including a reset as captured set
        n+2 begins and a truncated reference tile
R18     closed: ``test=resets`` passes; the reset synchronizers assert and
        release at a clock edge
R19     closed: ``test=regs`` passes with partition 3's captured tile
        delayed across two threshold changes
R20     closed: T6 drops 1.74% on VDD and 1.78% on VSS against 2.0%
R21     recorded: 0.78% at the top with the Liberty's macro power left out
        (trial on T5); the sign-off figures carry both
R22     open: no other bump alignment analysed
R23     recorded: ``scripts/power/bump_currents.py`` on T6's ``ir`` run
        gives 39.6 mA at the largest VDD bump and 37.7 mA at the largest
        VSS bump, 26.6 mA on average, and the bumps add up to the rail
        current within 0.1%; no rating is judged
R24     recorded in ``runs/closure.rst``, section 13
R25     open: T6's DRC windows hold 282,386 V7.M8.AUX.2 markers (a cut
        narrower than the M8 strap it sits in), a rule that the check does
        not judge because stock blocks break it too (T5: 31,796); no V7 pitch
        was tried
R26     closed: P5 drops 0.30% and 0.27% against 0.4%
R27     recorded in ``runs/closure.rst``, section 13
R28     closed: T6's global route has no overflow and its detailed route
        no marker
R29     recorded: T13's sign-off ``clocks`` passed port skew at every
        corner (32.6 ps at SS worst against 44.45 ps); the tree stage reports
        the partition balance at SS only (partition registers 496.1 ps,
        top registers 478.3 ps in T13)
R30     recorded: T13's tree stage placed the branch 28.9 ps ahead at SS
        and 16.2 ps at FF; the ``pt_in`` hold misses left at extraction
        (T12: two, -8.1 ps at worst) were repaired by the ECO stage, and
        T13's sign-off hold at FF is +3.2 ps
R31     recorded: T13's sign-off passed hold in ``shift`` at FF
        (+3.2 ps)
R32     recorded: T9's hops within a leaf had 21.6 ps of hold on average
R33     open: no change in release 1.1; the SRAM inputs' hold at FF passed
        at sign-off in T13
R34     closed in the specification
R35     recorded: at FF sign-off took a reference register 9.8 ps later
        than the flow's (T12), so the flow reads input ports worse than
        sign-off; T13's sign-off hold at FF is +3.2 ps
R36     open: measured on T12 (``runs/recovery.rst``, section 7); the input
        ports, the pass-through branch and some ungated captures lost more
        than their margins; the revision is proposed and not applied in
        release 1.1, whose ECO stage repaired the rest (9 hold cells in
        T13)
R37     recorded: T13's sign-off ``slack`` in ``func``, ``shift`` and
        ``mbist`` at SS, TT and FF: every item passed, setup +8.9 ps and
        hold +3.2 ps at worst
R38     closed in the specification; the scan shift simulation of T13's
        netlist (``make own-scan-top``) passed on all 46 chains
R39     open: release 1.2's first complete run is not yet made
R40     open: as R39
R41     closed in the specification and the flow; the tree stage logs every buffer taken out
R42     closed in the specification
R43     open: as R39
R44     closed in the specification
R45     open: as R39
R46     open: ``signoff/pending`` row ``insertion``
R47     closed in the specification
R48     closed in the flow (``flow/spares.tcl``)
R49     closed in the flow (``flow/spares.tcl``)
R50     closed in the specification and in ``scripts/check_floorplan.tcl``
R51     closed: T17's detailed route ended clean at its seventh iteration
        (``runs/release12.rst``, section 8.2), where T16's had 12 to 28
        markers after 25
======= ===================================================================
