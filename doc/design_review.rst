Angklung-EDI design review
==========================

The plan was worked through concrete cases before design started, and each fault below was shown with its case
and then fixed in the plan. No requirement was eased. The last column names the run or check that must cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - 960x540 at LANES = 4, sink always ready. D results written to the output pool as they are produced give row
       B two write fronts about 2L words apart (L is the axial lag in slots). At L = 20 the pool needs 65 of 64
       pages and deadlocks on the first pair.
     - Serious
     - All four pixels of a column are written in the axial slot, so each row has one write front and at most
       1920 + 3 x 31 = 2013 of 2048 words are held.
     - workload and backpressure runs, with the reorder's assertion that the free list is never empty at an
       allocation
   * - R2
     - A registered ``m_axis_tready`` makes the block either repeat an accepted beat or drop tvalid with a beat
       pending, which AXI4-Stream forbids.
     - Serious
     - ``m_axis_tready`` drives the load enable of the output register and skid stage directly, about 3.6 + 1.2 +
       0.27 ns of 8.928 ns. All other stream ports stay registered.
     - toggle and random_ready runs (no beat lost or repeated), func-mode timing of ``m_axis_tready`` at every corner
   * - R3
     - Slots tied to arriving pixels leave no slots for the right and bottom borders. After the last line of a
       frame, the last four output rows never leave, and column 959 lacks its replicated neighbours.
     - Serious
     - A frame height register. Every line from line 2 on has W + 3 slots, and each frame ends with two empty
       lines. Cost 0.7% of the slots at 960x540. With the waits for page credit, an output pixel takes 1.016 cycles
       at LANES = 4 (plan, Rates).
     - workload (every row and column checked), back_to_back (input stops after a frame, whole frame out), small
   * - R4
     - A line of 1009 pixels makes row B 2018 pixels while A holds one more, needing 65 pages. A line ending at 900
       leaves columns 900 to 959 unwritten, and later lines read them.
     - Serious
     - Every line is forced to the frame's width: extra pixels are dropped up to tlast, a short line is padded with
       its last pixel, and both count as line errors. An early tuser ends the frame.
     - line_errors run (tlast early, late and missing, tuser mid-frame, each followed by a correct frame),
       gate-level runs from random starts
   * - R5
     - Rotated macros have pins on their short edges (clk0, csb0, web0, addr0[8:2] on one, csb1 and addr1 on the
       other). Stacked without gaps, the lower macro's clk0 faces the die edge and the upper macro's control pins
       face the lower macro.
     - Serious
     - Each column is flipped so that both port-0 short edges face a seam of about 40 um, with a 20 um strip under
       the lower macro for port-1 ties.
     - first global and detailed route (no overflow or open at any macro pin), floorplan check of orientation and
       keep-outs in CI
   * - R6
     - The macros fix the width. At 3.3 x 2.05 mm, 1.25 mm2 of cells gives 47.5% and misses 55%. At LANES = 2 it
       would be 31.7%.
     - Serious
     - The outline is derived from the first synthesis's cell area at 55%, with channels sized from their signal
       counts. The plan states that below LANES = 4 the macros bind the outline.
     - utilization check in CI at every floorplan, targets table of the README
   * - R7
     - With weight application, polyphase and blend east of the lanes, a cut between lanes 2 and 3 carries about
       761 bits, 76% of the band's met3 tracks before the lanes' own wiring.
     - Serious
     - Weight application, polyphase and blend sit beside the window, west of the accumulator. Only the covariance
       bus and lane results cross the lanes (about 46%).
     - congestion map and overflow count at the first global route, in its run record
   * - R8
     - At LANES = 2 the workload measures at least 2.0 cycles per output pixel against the 1.080 target, although
       two lanes are accepted for 1280x720 at 60 Hz.
     - Minor
     - The target applies at LANES = 4, which is built. The README gives the format sustained at the LANES in force.
     - FIGURE cycles_per_output_pixel of the workload run against the goal
   * - R9
     - Coefficients written between frames would reach output rows 1074 to 1079 of the frame still draining.
     - Minor
     - Writes go to shadow registers, and each frame runs on its own copy (see R13).
     - config_change run, both frames checked against the model
   * - R10
     - Rotated macros have their met4 ring bars parallel to the met5 straps, so a regular strap pitch meets them
       only by chance.
     - Minor
     - Each macro gets its own met5 straps centred on its rotated met4 bars.
     - sign-off's grid and macro checks (every supply pin reaches the grid), IR-drop run
   * - R11
     - Output registers at the east end could arrive 0.55 ns after the mean and still meet the 0.6 ns skew target,
       while sign-off bounds port registers far more tightly.
     - Minor
     - The stream port registers are held within 0.25 ns of the mean arrival at every corner by a balanced branch
       along the north edge.
     - sign-off's clocks check and the project's skew script
   * - R12
     - The SRAMs have only a typical view. Sign-off requires at least 10% derate on such instances, and 5% on every
       cell fails its constraint check on all 14 macros.
     - Minor
     - The macros get their own derate, set as in R14. SRAM path figures are marked as estimates.
     - sign-off's constraint check in every mode
   * - R13
     - A configuration write that arrives during a frame changes the settings that units downstream apply to that
       frame's tail.
     - Serious
     - Fixed in the specification. A four-entry frame configuration FIFO is loaded from the shadow registers at
       each frame start, and each unit reads its own frame's entry.
     - config_change (writes inside frame N for frame N + 1) and config_status runs
   * - R14
     - A 10% derate on a typical-only SRAM view does not cover the slow corner, where the cells around it are about
       twice as slow as typical.
     - Serious
     - Fixed in the specification. The constraints derive the slow and fast SRAM derates from the kit's ss/tt and
       ff/tt standard-cell delay ratios, and apply them to the macro's delays and to its setup and hold checks.
     - sign-off's constraint and timing checks at both corners (figures remain estimates); ``make
       sram-check-derate`` and ``make test-sram-check-derate``
   * - R15
     - With the output pool full, results already in the lanes and the back pipeline have nowhere to go.
     - Serious
     - Fixed in the specification. Two pages are reserved when an output slot with x mod 16 = 0 issues, and no
       unit after the issue point ever stalls.
     - backpressure, toggle and random_ready runs, with the reorder's free-list assertion
   * - R16
     - At LANES = 2 the axial results lag D, which would cost empty slots on every line beyond the four allowed.
     - Minor
     - Fixed in the specification. The axial solves issue in the same slot as D (cycles 0, 3 and 5), the lag is
       absorbed in the fixed pipeline, and each line needs three margin slots. 1280x720 at 60 Hz then takes
       1,862,080 of 1,866,667 cycles. LANES = 2 is built.
     - frame rate run (``make rate``): two back-to-back 640x360 frames on the RTL give an output frame period of
       1,862,088 cycles; the same run fails, as it must, with 642-pixel lines (1,867,880 cycles).
   * - R17
     - Pixels that arrive after reset, or after the configured last line, before any tuser have no frame.
     - Minor
     - Fixed in the specification. They are discarded until a pixel with tuser, one SYNC_ERRORS each.
     - sync run
   * - R18
     - H(x) and V(x + 1) train on the same window, since H's window is centred one column to the right of its
       position and its neighbour set is V's reordered. The same system is solved twice, in two slots.
     - Minor
     - Kept and listed as a weakness. The arithmetic is frozen in the reference model, and the cost is one solve
       in three.
     - reference model (permutation of the terms confirmed on test images)
   * - R19
     - At global route the page credit ran from the output pool at the east end through the sequencer's issue
       decision at the west end and back into the credit in one cycle: 11 logic cells and about 4.5 ns of
       buffered wire, -1.86 ns at the slow corner.
     - Serious
     - Both directions of the credit interface are registered. The sequencer's view is then up to three cycles
       old at the next tick; a slot is at least four cycles, and only frees happen meanwhile, so it never
       overstates the credit.
     - backpressure run with the pool's assertion that a reservation stays within the credit; routed timing
   * - R20
     - Four lanes synthesize to 171,039 cells against the planned 90,000, because a lane takes 27,600 cells
       instead of 15,000.
     - Serious
     - LANES is 2 by the size rule (110,250 cells). The block then sustains 1280x720 at 60 Hz, and the
       throughput limit is set for that format (2.025 cycles per output pixel).
     - first synthesis record; the 640x64 workload run measures 2.017
   * - R21
     - Two status requests merge while the sink is stalled, and a tag error arrives between them. The interface
       rule gives the merged packet the counters of the later request, but the configuration unit loaded its
       snapshot only for the first, so TAG_ERRORS read one low. The bench's only merged pair had nothing between
       the requests.
     - Minor
     - Fixed in the RTL. Every request loads the snapshot, and the transmitter takes the words at the edge where
       the packet starts, so a request in that cycle still goes to the next packet.
     - config_status run, whose merged pair now has a reserved-tag beat between the requests
   * - R22
     - The synchronized reset leaves one flop and reaches all 807 reset pins as one net. After layout the SRAM
       chip-select registers sit behind about 30 buffers on it, and recovery at the slow corner has little margin.
     - Minor
     - Fixed in the RTL. One register copy of the synchronized reset for each of the ten units that take the
       reset and for each of the two lanes, cleared asynchronously by it and set at the next edge, so each copy's
       net stays in its region. Every
       control register is released at the third rising edge of clk_core, assertion stays asynchronous, and test
       mode bypasses the copies.
     - the testbench's reset release check (third edge), recovery and removal slack at the slow and fast corners
   * - R23
     - Variant A of the 55% outline. The channels hold only about 0.037 mm2 of interface registers (at most 1,274),
       so the band carries 1.12 mm2 of cells, 1.21 mm2 with padding, in 1.81 mm2. It starts at 67% and ends near
       77% after taps, repair and the tree, above the 74% that failed to route on sky130hd.
     - Major
     - The plan's band figure is corrected to 67%. Variant A was still laid out to measure both limits, and its
       global route overflowed in the band as well as in the channels.
     - outline record, variant A's congestion by region
   * - R24
     - The plan gives no strap sizes, no drop figure and no share of the 3%. A resistive model with 3.33 mA per
       SRAM, edge feeds and met4 straps of 1.6 um every 27.6 um per net puts the worst point at the seam bars of
       ring column 4 and the diagonal column, 18 to 28 mV, a third to a half of the 54 mV limit before any logic
       current.
     - Major
     - The plan now states the grid's sizes, and the drop is measured at the workload's power with the feed
       points where the chip's straps meet the block. The block takes its measured share (about 2%) of the 3%,
       which the integration notes hand to the chip. No seam straps were added, since the measured drop is within
       the limit.
     - sign-off ir check on the final layout
   * - R25
     - Variant A gives the east channel 19.75 um, 9.75 um after the halo. A padded sdfxtp_1 needs 10.58 um, so no
       pool interface register fits, and most dout1 pins of the last pool column would drive 160 to 560 um of wire
       against the macro's 27.56 fF limit.
     - Major
     - A channel keeps at least 32 um (halo, a padded register and a clock buffer). Variant A was not taken further.
     - outline record
   * - R26
     - The plan quotes 80% channel fill at the specified outline. The back-to-back gaps carry no nets, so the 450
       nets share 261.4 um at 2.9 tracks a um, which is 59%.
     - Minor
     - Figure restated as 59% of the raw tracks. The conclusion stands, since 60% overflowed in the first route.
     - outline record
   * - R27
     - addr1[8:7] lie on the port-0 long edge and csb1 and addr1[6:2] on a short edge, so a lower pool macro's read
       address spans both channels and the strip, which then holds active registers as well as ties. Tie cells
       cannot stand in the 11.3 um back-to-back gaps, which the halos cover.
     - Minor
     - Ties stand in the strip and the band and reach the gaps' pins on met2. The routed layout connects every
       macro pin, and the pool's port-1 address registers stand in the strip.
     - routing and LVS checks of sign-off
   * - R28
     - The 10 um halos of neighbouring columns overlap in the back-to-back gaps and column 1's reaches outside the
       core, so their union is 4.259 mm2, and the specified outline gives 53.8% by the union against 55% by the
       sum.
     - Minor
     - Starting utilization counts the full 10 um halo of every macro, 14 x 0.3069 mm2, as the outline's
       derivation in the limits does. The floorplan check uses the same count.
     - floorplan check
   * - R29
     - rst_n is asynchronous, so the release can come at the fourth edge instead of the third.
     - Minor
     - The interface note already allows the one-cycle shift when rst_n rises within the recovery time of an edge.
       The plan now refers to it.
     - reset release check (the testbench releases rst_n away from the clock edge)

Port clocks and clock tree
--------------------------

The plan's Port clocks and Clock tree sections were worked through the cases below from the requirements and
those two sections alone: an SRAM access at the edge of a gated stretch, scan shift through the gated macro
clocks, the tree's delay to the farthest SRAM clock pin and hold at the fast corner on the shortened tree. Delays
in the failing cases are estimates from the kit's cell tables unless a run is named. Rows marked open are listed
in the README as weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Ref
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R30
     - ``rst_n`` asserts while the clock is rising. The select register clears inside the port gate's latch setup
       window (0.26 to 0.48 ns), so the macro can see a clock pulse shorter than its 0.978 ns minimum and cut a
       write short or write a wrong word.
     - Minor
     - None. An asynchronous reset could already break the macro's own input setup before the ports were gated,
       so the macro's contents after a reset were never guaranteed. A frame after a reset rewrites the line ring
       and the pool before reading them. Open: no timed simulation sweeps the reset across the edge.
     - unit bench reset cases (zero delay, so they do not show the short pulse); four-state top-level runs, which
       start with every SRAM word unknown
   * - R31
     - Back-to-back reads. The macro's gate drives one pin and the read data registers' gates drive eight, so the
       macro is clocked before the registers that take its ``dout`` at the same edge. The macro's view has no arc
       from that edge to ``dout``, so no timing check covers the race.
     - Major
     - Release 1.1 only reported the offset (0.601 ns at the slow corner, 0.245 ns at the fast one, without
       common path credit). Since release 1.2 the clock tree stage delays each macro clock pin until its read data
       registers come no later than the pin at both corners, and ``make skew`` fails above 0.10 ns (plan, Port
       clocks). The release 1.2 run read 0.004 and 0.014 ns. The macro's real hold time of ``dout`` is still not
       known here, so the bound takes none from it.
     - ``make skew`` and ``make test-skew-read`` (release 1.2 run, runs/19)
   * - R32
     - After the last access of a burst the gate drops the edge that would have deselected the macro. The port
       clock rests low with cs set, so wl_en = clk_bar AND cs keeps the last row open with the precharge off for
       the whole gap, up to 1.18 ms between frames at LANES = 4.
     - Major
     - None needed. The transistor-level run holds the written word through 1.36 ms with the word line at 1.800 V:
       the cell keeps 1.800 / 0.000 V and the bit lines 1.365 / 0.000 V, the write driver is released within the
       cycle, and the next read returns the word. A 20 ms stretch ends at the same values. Typical models at 27 and
       100 C, no wiring parasitics (plan, Port idle states).
     - ``make sram-idle`` (idle_selected, idle_deselected); the SRAM unit bench asserts that the port clock rests
       low in every idle cycle
   * - R33
     - Port 1 of the line ring and diagonal buffer had its clock tied low and csb1 high. A select flop that powers
       up set keeps a port-1 word line on: the run with the old tie shows wl_en and word line 77 at 1.800 V for
       1.36 ms.
     - Major
     - ``clk1`` of every unused port 1 is tied high (commit dd07205). clk_bar is then 0, and the run with the flop
       set shows wl_en and the word line at 0.000 V. Every used port also sees the edges of reset with its select
       high, so it is deselected from reset on.
     - ``make sram-idle`` (tie_high); ``make test-sram-idle`` sees the old tie fail; the SRAM unit bench asserts
       the tie and the deselect from reset (``make test-sram-unit`` sees both fail when undone)
   * - R34
     - The text did not say which clock ``port0_taken`` and ``port1_taken`` use. On a gated clock they could miss
       the access that they must remember.
     - Minor
     - Both are on the ungated clock, as the RTL has them. The plan now says so, and that a write also loads the
       read data register with data that nothing reads.
     - ``make sram-unit``
   * - R35
     - Scan shift. The select registers are scan flops, so during shift the macros take whatever accesses the
       shifted values make. The unit bench's case "scan shift with the selects high" does not show that. In
       capture the read data registers take the macros' output.
     - Minor
     - None. Memory contents are not kept across a scan test, and the chains do not pass through the macros. The
       plan now says this. The macros' output is unknown to a pattern generator, which this block does not run.
     - ``make scan-sim`` (16 chains, netlist with the macros, random select values during shift)
   * - R36
     - If the root mux selected on ``scan_en``, it would switch between asynchronous clocks during a test and
       send short pulses to every register.
     - Minor
     - It selects on ``test_mode``, which is static in each mode. The plan now names it.
     - sign-off's clocks and crossings checks
   * - R37
     - The stage table put the clock port and mux at 0.37 ns, about 0.4 ns under what the layout gives, and the
       routed mean of 4.91 ns leaves 0.09 ns to the 5.0 ns target.
     - Minor
     - The plan's table now has the routed delay of each stage. The port buffer and the mux's net to the trunk
       driver cost 0.47 ns more than expected, and the long stages 0.1 ns less each. The flow now sizes the
       mux to a mux2_8, and the routed mean is 4.72 ns in the release 1.1 run.
     - ``make skew`` on each layout
   * - R38
     - The output pool's two clock pins lie on opposite edges of each macro. A port gate left at the other pin
       would drive a long net, with a slew of 0.7 to 0.9 ns, and break the skew limit.
     - Minor
     - Each gate stands at the middle of its own loads, and a port gate's only load is its pin. ``make skew``
       counts the macros' clock pins.
     - ``make skew``; sign-off's electrical and clocks checks
   * - R39
     - A trunk on the band's middle row would cross macros if macro rows reached into the band.
     - Minor
     - The flow takes the band's bottom from the highest macro edge, so the middle row is free of macros. The
       die area goal stays open, as listed.
     - the layout picture (runs/README.rst)
   * - R40
     - The nets from the builder's leaf buffers to the gate copies are above the leaf level, so the requirements
       hold them to met3 and met4.
     - Minor
     - Every clock net without a register clock pin counts as a trunk net in the flow and is held to met3 and
       met4 at twice the spacing.
     - ``make compliance`` (0 trunk nets on lower metal in the release 1.1 run)
   * - R41
     - Hold at the fast corner with the shorter tree. Paths between the two halves, scan links among them, are
       0.11 to 0.15 ns short before hold repair under 5% OCV.
     - Minor
     - The flow repairs hold at the fast corner with a 0.1 ns margin at the clock tree stage.
     - sign-off's slack check (hold +0.058 ns in the release 1.1 run)
   * - R42
     - The sections did not say how the insertion delay counts against the port budgets. Counted from the clock
       pin, the output stream would miss its budget by about 1.2 ns.
     - Minor
     - The budgets count from the mean clock arrival at the registers, as the constraints and the integration
       notes state.
     - sign-off's clocks and slack checks; ``make compare-views``
   * - R43
     - A port-0 write and a port-1 read of the same pool word in one cycle give old or new data depending on
       which gate's edge comes first.
     - Minor
     - The output reorder now asserts, for each pool macro, that no port-0 write and port-1 read of one word come
       in the same cycle (``a_write_read_apart``), on the terms from which the selects and addresses are
       registered. Closed at commit 1271f38.
     - sign-off's bench (16 of 16 runs) and ``make bench-four-state`` (12 runs) with the assertion; ``make
       test-port-check`` sees it fail on an RTL whose reader takes the writer's address
   * - R44
     - About 2,800 more gate copies than with banks of 24 add clock power that the sections do not count. The IR
       analysis must keep 6 mW per SRAM whatever the gating saves.
     - Minor
     - Banks of 8 put the power at 260.3 mW, at the goal. The layout now uses banks of 16 with buffers behind the
       copies that need them (2,913 copies, 252.1 mW in the release 1.1 run). The IR analysis keeps the 6 mW per
       SRAM of the requirements.
     - sign-off's power and ir checks
   * - R45
     - No step matches the four quarters' trees to each other, and one extra level in a quarter costs about
       0.4 ns at the slow corner.
     - Minor
     - The functional ECO balanced the routed tree across all quarters with a 0.3 ns bound up to release 1.1.
       Release 1.2 leaves that balance off (R51), and the quarters' trees came out within 0.489 ns of each other
       at the slow corner without it.
     - ``make skew`` (0.509 ns at the slow corner in the release 1.1 run)
   * - R46
     - Release 1.2 floorplan. The pool's read channel counted its read buses at one half, as if paired, and
       global routing at 35% fill overflowed only there; the review also counts its read address and selects
       (68 nets in the lower tier is too low, 73 or more).
     - Major
     - The count pairs read buses only for the two halves of a ring slot; the pool's read buses count in full
       (104 nets in the upper tier with the output stream, 107.9 um). The read address and selects leave by the
       band-facing short edge, not the channel.
     - runs/18_two_tiers.rst (global route of the corrected outline)
   * - R47
     - The chosen outline was not shown to route in the plan's table.
     - Major
     - The corrected outline was laid out to the GDS before release: no router rule or antenna violation, setup
       and hold met at the ECO stage (runs/18_two_tiers.rst).
     - runs/18_two_tiers.rst; the release 1.2 run (runs/19)
   * - R48
     - With both tiers flush with the core's edges, every macro's port-1 short edge faces the edge. The pool's
       used read controls (csb1, addr1) and the other macros' tie-offs have only the 5.4 um die margin.
     - Serious
     - No change in the floorplan. The detailed router reached every pin without a rule violation in the layout
       of runs/18, and sign-off's DRC and LVS judge the GDS. A strip of about 20 um would cost 0.135 mm2 and is
       the fix should either fail.
     - sign-off's drc, lvs and routing checks in the release 1.2 run, all passed (runs/19)
   * - R49
     - The read data bound of 0.10 ns takes no hold from the macro yet lets the register come 0.10 ns late, and the
       flow closed its buffer loop at the slow corner only; at the fast corner 4 buffers would leave the register
       0.06 ns late.
     - Serious
     - The clock tree stage now closes the loop at both corners and aims at the register coming no later than
       the macro (0.00 ns). ``make skew`` keeps the 0.10 ns bound of this release's target as its limit, so the
       margin between the aim and the limit absorbs routing.
     - ``make skew`` at both corners and modes (0.004 and 0.014 ns in the release 1.2 run); ``make
       test-skew-read``
   * - R50
     - The measure without common path credit adds about 0.5 ns of derate spread on the shared trunk. The macro
       pins then came 0.5 ns after the latest registers, so the skew over registers and macro pins read 1.03 ns
       (limit 0.6) in the first layout of runs/18, and the macro inputs lose hold.
     - Major
     - The measure credits the derates' spread on the clock path that the register and the macro share, as a
       timing check's common path credit does, in both the clock tree stage and ``make skew``. The stage then
       adds 22 buffers in place of 48.
     - ``make skew``; the stage's hold repair and sign-off's hold checks
   * - R51
     - Which sinks count for the 0.6 ns skew limit, once the macro pins are delayed.
     - Major
     - The skew group is the registers. The macro clock pins are delayed on purpose for their read data
       registers, so with them in the group the skew read 0.846 ns in the layout of runs/18, where the registers
       alone spread 0.697 ns with the tree balance and 0.489 ns without it. Their paths are timed at their pins,
       and ``make skew`` reports the latest macro pin against the earliest register. The routed tree balance,
       which chased the delayed pins, is left off.
     - ``make skew``
   * - R52
     - The pool's port-1 clock pin is the farthest from the root, with a long gated branch at the core's edge.
     - Major
     - No change: sign-off's clock pin slew check and ``make skew`` judge it.
     - sign-off's clocks check in the release 1.2 run, passed with 107.5 ps of clock pin slew (runs/19)
   * - R53
     - Outline arithmetic: 37.7% not 37.8% by the stated areas, halos outside the core counted, the band's
       placeable height, and the source of the 1.55 mm2 figure.
     - Minor
     - ``make check-outline`` gives the figure from the floorplan database, which the README quotes. The 1.55 mm2
       is the cell area after the clock tree stage of the 55% layout (runs/18).
     - ``make check-outline``
   * - R54
     - The band touches no north or south edge, so its feed is through met5 ends on the west and east edges and
       the few met4 straps in the channels that reach the edges; the drop in the band's middle could not be
       decided without a current.
     - Minor
     - The feed points are written from the final DEF by scripts/power_sources.py, and sign-off's ir check judges
       the drop at the workload's power against 3% per rail.
     - sign-off's ir check in the release 1.2 run: 1.44% on VPWR and 1.25% on VGND, worst in the band's middle
       (runs/19)
   * - R55
     - ``m_axis_tready`` and ``s_axis_tready`` budgets are not stated in the reviewed sections.
     - Minor
     - Stated in the plan's timing budgets and the constraints (unchanged since release 1.0).
     - sign-off's sdc and slack checks
   * - R56
     - Channel widths at the specified outline: by the plan's own rule (3.04 tracks a um, 5 um halos) the ring
       channels fill 70.5%, the 36-net gaps 60% and the pool read channel 80%, not the 87% stated, and the east
       gap (36 nets in 10.8 um to the core's edge) fills 110% of its raw tracks.
     - Serious
     - The 87% is the floorplan's own figure for the share of the width that the channels take against their
       sizing at 35%, not a per-channel fill; the plan now gives the widths without it. The east gap's write nets
       reach their pins through the die's margin outside the core as well as the gap. Detailed routing of the
       specified outline completed with no rule violation in every draw (runs/21), so no channel was widened.
     - ``make channel-load`` (a project check of ``make signoff``), sign-off's routing check
   * - R57
     - The output pool's port-1 control pins (csb1, addr1[6:2]) lie on the macro's short edge that is flush with
       the core's north or south edge, and addr1[8:7] on the port-0 edge, far from the band and from the read
       channel, so the plan's "no pin more than 530 um from the band" is false by about 150 um.
     - Serious
     - The pins are reached through the die's margin (5.44 um) outside the core, as in releases 1.2 and 1.3, whose
       layouts route with no rule violation and pass LVS; the read address path has several ns of slack. The
       plan's distance claim is withdrawn for port 1.
     - sign-off's routing, lvs and slack checks
   * - R58
     - A back-to-back read: routed, a read data register may come up to 0.074 ns after its macro's pin (0.124 ns
       of routing shift less the 0.05 ns margin), so the macro must hold dout about 0.075 ns after its own rising
       edge. No run measures that hold; the kit's model holds it 1 ns by an arbitrary value.
     - Major
     - Open. ``make skew`` holds the offset within 0.10 ns, and the release runs read it well under that, but the
       macro's real hold of dout after a rising edge has not been measured at transistor level at ss or ff.
     - ``make skew``; a dout hold case for ``make sram-idle`` is not written
   * - R59
     - Static drop at the band's centre: met5 in the band is fed only from its west and east ends, about 1,580 um
       away, and the plan gives no current to judge the drop; a hand estimate at 130 to 250 mW reads 28 to 91 mV.
     - Major
     - Sign-off's ir check computes the drop from the workload's power with the feed points written from the final
       DEF, and judges it against 3% per rail (the release 1.3 run, runs/22). The block's share of the chip's
       budget stays its measured drop, stated in the integration notes.
     - sign-off's ir check
   * - R60
     - The IR limit is shared between levels by the requirements, and the plan gives the block the whole 3%.
     - Major
     - The specification's limit file holds 3% per rail for this block and is locked; the integration notes give
       the measured drop as the block's share, which leaves the rest to the chip. No change.
     - sign-off's ir check; doc/integration.rst, Power
   * - R61
     - The macro clock pins have no skew bound: a clkbuf_2 step is 0.18 to 0.33 ns at ss, so a macro pin can end
       0.38 ns after its latest read data register, and up to about 1.0 ns after the earliest register; the hold
       of the macro's inputs at ff loses the same.
     - Major
     - As R51: the macro pins are delayed on purpose and their paths are timed at their pins, so sign-off's hold
       and setup checks cover them; ``make skew`` reports the latest macro pin against the earliest register. The
       plan's 0.15 ns step now reads as the typical figure.
     - sign-off's slack check (hold at ff), ``make skew``
   * - R62
     - The idle runs cover the typical models only, at 27 and 100 C, with no wiring parasitics, and not an idle
       after a read, the pool's port 1 reading the row that port 0 holds open, or the first access after reset
       from the deselected state. The idle can also last longer than the gap between frames (a stalled source).
     - Major
     - Open. The runs showed the bit line levels settled by mid-stretch and unchanged at 20 ms, which bounds a
       longer stall at the typical corner; the other corners and cases are not run.
     - ``make sram-idle`` (typical corner only)
   * - R63
     - The SRAM address and mask pins' 0.04 ns limit cannot be overridden by an SDC limit, so sign-off's slew check
       would fail on about 162 pins.
     - Major
     - Sign-off holds pins listed under [[timing.macro_pin]] to the SDC's limit in place of their own, with the
       reason in the configuration; its electrical check passed with them listed. No change.
     - sign-off's electrical check
   * - R64
     - The plan's channel widths use 5 um halos, while utilization counts 10 um halos, also outside the core for
       the tiers flush with its edges; counted inside the core alone, utilization would read 52.9%.
     - Minor
     - Utilization is counted as the specification counts it, with a 10 um halo round every macro
       (``make check-outline``); the 5 um halo is the layout's keep-out. No change.
     - ``make check-outline``
   * - R65
     - "85% of the band's free area" has no derivation; cells and padding give 57 to 69%.
     - Minor
     - The figure is the global placer's minimum feasible density, which counts every cell with two padding sites;
       the plan now says so.
     - the placement log
   * - R66
     - The spare cell figures: 92 clusters of 13 cells make 1,196, not 1,104; the RTL holds no spares, so an
       equivalence proof cannot keep them "in both netlists".
     - Minor
     - 1,104 is the spare gates and flops, without the 92 tie cells; the plan now says so. The two layout proofs
       compare netlists that both hold the spares; the proof against the RTL reads the placement netlist, whose
       spares drive nothing.
     - ``make cell-area``, ``make equiv``
   * - R67
     - The port register step adds clkbuf_1 cells of 0.17 to 0.40 ns each against a 0.05 ns window, and routing
       shifts the registers by up to 0.15 ns afterwards.
     - Minor
     - The step aims at the estimate, and ``make skew`` judges the routed layout against 0.25 ns at both corners,
       where the architecture's balanced north-edge branch sets the limit. Release 1.3's run is in runs/22.
     - ``make skew``
   * - R68
     - The SRAM unit bench has no access in the first cycle after reset, which the requirements ask of the tests.
     - Minor
     - Open for the unit bench. The top-level bench's reset run (``+test=reset``) resumes traffic after reset.
     - not covered in the unit bench
   * - R69
     - ``make test-mutant-94`` and ``make test-skew-read`` look like tests of sign-off's checks.
     - Minor
     - Neither tests sign-off: the first runs the project's own column record bench on a mutated copy of the RTL,
       and the second runs the project's own ``make skew`` on a layout with one delay bypassed. No change.
     - none needed
   * - R70
     - Figures without a source: "426 read data pins", "260,000 um2, 17.8%", the 760 um band of release 1.1, the
       3.6 ns on ``m_axis_tready``, and a 0.2 ns register setup.
     - Minor
     - The 426 lines came from the ECO round's electrical report of the layout without channel cells, and now read
       as over 400 pins; 17.8% is of the placer's movable area, as its log states; 3.6 ns on ``m_axis_tready``
       follows the requirements' input delay for every stream input and is held by sign-off's sdc check; the
       0.2 ns setup is an estimate in the timing budgets.
     - sign-off's sdc check

The rows from R56 on come from a review of the release 1.3 plan sections (Port clocks, Port idle states, the
clock tree's port register step, Floorplan, Channel widths, Outline, Spare cells, Power grid, Timing budgets),
worked through from the requirements and those sections alone, with the kit's views for figures.

Two cases closed without a change. The gate cannot glitch at the edges of a gated stretch, since the selects
come from registers on the ungated clock and leave about 7 ns of the gate's setup, and a write followed at once by
a read of the same word returns the new word. The bank size, slew and net-length figures agree with the kit's
tables.
