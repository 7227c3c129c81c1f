# Angklung-EDI

Angklung-EDI is a covariance-based edge-directed 2x upscaler for 10-bit YCbCr 4:4:4 video of up to 960 input
pixels per line. Every output pixel at an even row and column is a copy of an input pixel. The other three of
each 2x2 cell are four-tap weighted sums whose weights come from a least-squares solve on the local covariance of
a 3x3 training window, diagonal positions first and then axial positions on the rotated grid, blended with a
polyphase result by a confidence curve. Input and output are AXI4-Stream, one pixel per beat. The block is one
flat level on sky130hd with fourteen 512x32 SRAM macros, clocked at 112 MHz, and two solver lanes sustain
1280x720 at 60 Hz.

![Routed design: two tiers of seven rotated SRAM columns along the south and north edges, the logic band between them](doc/images/routed.png)

*The final layout as routed by `make gds` (picture written by scripts/merge_gds.py) in the release 1.4 run on
commit 5975b7e (runs/23_release_1_4.rst), 3168 x 1983 um.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst). Every run that decided something
has a record in [runs/](runs/README.rst).

## Status

**Release 1.4 is not signed off: one item is open.** `make signoff` from a clean clone of 5975b7e ended
`SIGNOFF OPEN angklung_edi (not signed off): 28 passed; open: sdc; not applicable: lock, frozen, rebuilt, levels, record` in 5,140 s, with every project check passed ([runs/23_release_1_4.rst](runs/23_release_1_4.rst)). The open
item is sign-off's sdc check, which reads the SRAM's early check derates below 1 as derates that help; every hold
check of the macro's view is negative, so they make the hold stricter. It stands in signoff/pending with a 'tool:'
reason, and `make sram-check-derate` stands in for it. The die is 6.28 mm2 at 54.8% starting utilization.

Release 1.4 derates the SRAM's setup and hold checks by the same corner factors as its delays, times the final
database in both modes in the routed-timing gate, and turns the RTL's assertions off from scan shift to the next
reset. The floorplan gives the width that the snapped columns leave at the east edge back to the channels, which
the smaller synthesized netlist needed to route.

## Releases

Tags do not travel with a clone of main, so each release is named here by the commit that builds it.

| release | commit that builds it | record | verdict |
|---|---|---|---|
| 1.0 | bdb2f68 | runs/11_release.rst | SIGNOFF FAIL (electrical), die area open |
| 1.0.1 | becf93e | runs/13_release_1_0_1.rst | SIGNOFF OPEN, die area open |
| 1.1 | 1271f38 (record on d8a894b) | runs/16_release_1_1_equiv.rst | SIGNOFF OPEN, die area open |
| 1.2 | 2138f83 | runs/19_release_1_2.rst | SIGNOFF OPEN, die area open |
| 1.3 | 1e290cc | runs/22_release_1_3.rst | SIGNOFF PASS |
| 1.4 | 5975b7e | runs/23_release_1_4.rst | SIGNOFF OPEN (sdc derate, 'tool:' row) |

`git checkout COMMIT` and `make signoff` rebuild a release; each stays buildable from its commit.

| figure | before: release 1.3, 1e290cc (runs/22) | after: release 1.4, 5975b7e (runs/23) |
|---|---|---|
| SRAM setup and hold checks at the slow and fast corners | 0.103 and -0.056 ns, typical values | 0.201 and -0.033 ns (x1.95, x0.59), make sram-check-derate |
| routed-timing gate | functional ECO log only | final database, both modes: +0.032, +0.089, +17.708, +0.089 ns |
| RTL assertions in scan shift and capture | a_write_hits_owned_page fails within 100 edges | off until the next reset, make shift-reset passes at LANES = 2 and 4 |
| die area (goal at most 6,500,000 um2) | 6,289,100 um2 (3171.7 x 1982.9 um) | 6,282,716 um2 (3168.5 x 1982.9 um) |
| starting utilization, make check-outline (55% +- 1 point) | 55.0% | 54.8% |
| global route | 5,782 tracks over on 2,716 gcell edges | 5,215 tracks over on 1,831 gcell edges |
| setup and hold slack, sign-off | +0.166 and +0.090 ns | +0.161 and +0.089 ns |
| cell area after layout, make cell-area | 1,367,309 um2 | 1,367,410 um2 |
| power on the workload at tt_025C_1v80 (goal at most 260 mW, estimate) | 239.9 mW | 239.9 mW |
| skew over the registers, slow and fast (within 0.6 ns), make skew | 0.449 and 0.193 ns | 0.549 and 0.228 ns |

The figures below come from the release 1.4 run on 5975b7e unless the run column says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| setup, both modes, all corners, 5% OCV, extracted | 112 MHz (8.928 ns), slack >= 0 | +0.161 ns | complete, 5975b7e |
| hold, both modes, all corners | slack >= 0 | +0.089 ns | complete, 5975b7e |
| recovery and removal, func, slow and fast corner | slack >= 0 | recovery +0.478 and +3.871 ns, removal +0.368 and +0.113 ns | complete, 5975b7e |
| slew, capacitance, fanout | within the limits | 0 over (electrical 19 of 19) | complete, 5975b7e |
| clock pin slew at the typical corner | at most 150 ps | 114.1 ps | complete, 5975b7e |
| clock skew over the registers | within 0.6 ns | 0.549 ns slow, 0.228 ns fast, both modes | make skew, 5975b7e |
| stream port registers against the mean arrival | within 0.25 ns | 0.139 ns slow, 0.078 ns fast | make skew, 5975b7e |
| SRAM read data registers after their macro's clock pin | at most 0.10 ns at both corners | -0.103 ns slow, -0.026 ns fast | make skew, 5975b7e |
| clock insertion delay (mean arrival, func) | at most 5.0 ns at the slow corner | 4.45 ns slow, 1.75 ns fast | make skew, 5975b7e |
| static IR drop per rail, each SRAM at 6 mW | within 3% | 1.47% VPWR, 1.50% VGND (estimate) | complete, 5975b7e |
| power on the workload | at most 260 mW | 239.9 mW at tt_025C_1v80 (estimate) | complete, 5975b7e |
| DRC and LVS | clean | clean (density not checked) | complete, 5975b7e |
| die area | at most 6,500,000 um2 | 6,282,716 um2 | complete, 5975b7e |
| starting utilization, synthesized cells over the core less the macros with 10 um halos | 55% +- 1 point | 54.8% | make check-outline, 5975b7e |
| outline, pins | aspect 1.6, long edge north, pins as flow/pin_order.txt | 3151.9 x 1972.0 um core (1.598), 72 north and 37 west pins in order | make check-floorplan, 5975b7e |
| compliance: clock trunks, padding, reserved met4 tracks | 0 violations | 0 (689 tracks) | make compliance, 5975b7e |
| abstract leaves the reserved tracks open | 0 met4 shapes on them | 0 | make check-abstract, 5975b7e |
| timing models against routed timing | constraint arcs within 2 ps, clock to output within 10 ps | all five models pass | make compare-views, 5975b7e |
| chip-level read of the views | 0 router and antenna violations, every port path timed | 109 nets, 0 violations, ss and ff | make check-views-top, 5975b7e |
| throughput on the workload (640x64 frame) | at most 2.025 cycles per output pixel | 2.017 | complete, 5975b7e |
| 1280x720 at 60 Hz | 1,866,667 cycles a frame | 1,862,088 cycles | make rate, 5975b7e |
| SRAM idle states at transistor level | unused port's word line off; no stored word or next read changed by the longest idle | tie high: off; idle 1.36 ms selected and deselected: word kept, read correct; tie low fails as it must | make sram-idle, 5975b7e |
| spare cells | about 1% of the standard cells, spread, inputs tied | 1,104 cells and 92 ties in 92 clusters, 11,396 um2 (1.1%) | make cell-area, 5975b7e |
| mutants | 85% of 30, 70% of 20 in control | pass; survivors 15, 26 (all), 91, 94, 108 (control) | complete, 5975b7e |
| equivalence of the final netlist with the RTL | proved | sign-off: proved, scan held off, 2,691 of 71,029 points on random cycles; make equiv: RTL = placement netlist = final netlist | complete, 5975b7e |
| scan shift through 16 chains | all chains | 16 chains, 256 bits each, pass | make scan-sim, 5975b7e |
| top-level bench in four states | every run passes | 12 of 12 | make bench-four-state, 5975b7e |
| SRAM setup and hold checks at the corners | scaled as the macro's delays | x1.950 setup at slow, x0.590 hold at fast, as the clock to output, 16 of 16 | make sram-check-derate, 5975b7e |
| sign-off's constraint check | every item passes | 19 of 21; derate/func and derate/shift open with a 'tool:' row | complete, 5975b7e |
| routed timing of the final database, flow's session | slack >= 0 in both modes | func +0.032 setup, +0.089 hold; shift +17.708, +0.089 ns | make routed-timing, 5975b7e |
| reset after scan shift and capture, RTL with assertions | no assertion fires, the frame after reset is right | pass at LANES = 2 and 4 | make shift-reset, 5975b7e |

`signoff/pending` holds one row, the sdc check's derate items, with a 'tool:' reason (runs/23).

## Closed

- The SRAM's setup and hold checks take the same corner factors as its delays, in both modes and every role
  (`make sram-check-derate`, whose bad input without the check derates fails as it must). Re-timed at every
  corner, the worst SRAM input path keeps 4.349 ns of setup at the slow corner and 0.106 ns of hold at the fast
  one in the flow's session (runs/23), so no path needed closing.
- The routed-timing gate of CI times the final database in both modes; a copy with four delay buffers on
  `m_axis_tready` fails it (`make test-routed-timing`).
- The RTL's assertions are off from scan shift until the next reset; `make shift-reset` runs frames, a shift and
  capture with every input random, a reset and a checked frame at LANES = 2 and 4, and failed before the change.
- Every other sign-off group in one complete run of release 1.4, the die area goal included (6.28 mm2 at 54.8%
  starting utilization), and every project check.
- Review rows R32 and R33: the unused port clocks are tied high and the idle states are settled by
  transistor-level runs from the kit's netlist (`make sram-idle`, whose old-tie case fails as it must).
- Spare cells: 1,104 in 92 clusters, with a class in `make cell-area` and an entry in the integration notes.
- Timing in both modes at all corners on extracted parasitics with 5% OCV, slew, capacitance and fanout, DRC and
  LVS, static drop, power, the clock limits of `make skew`, the views and their checks, compliance, scan shift,
  the four-state bench and `make equiv`, each passed in the release run.

## Open

- Sign-off's sdc check fails `derate/func` and `derate/shift` on the SRAM's early check derates (0.90 and 0.59),
  which it reads as derates that help. Every hold check of the macro's view is -0.056 ns, so they make the hold
  stricter; a factor of 1 or more would loosen it. The item stands in signoff/pending as a 'tool:' row, for the
  whole run and the early run, and `make sram-check-derate` stands in for it. Release 1.4 is therefore SIGNOFF OPEN,
  not signed off.
- The timer applies no derate to the macro's 0.978 ns minimum pulse width; at 1.95 times it would still leave
  2.55 ns of the 4.464 ns phase.
- Review rows still open in doc/design_review.rst: R58 (the macro's dout hold after its rising edge is not
  measured), R62 (the idle runs are at the typical corner only) and R68 (the unit bench's first access after reset),
  and R30 (no timed simulation sweeps the reset across a port gate's setup window).
- The outline sits at the edge of routability: 0.7% less synthesized cell area narrowed five channels by a snapping
  step and failed global routing until the floorplan returned the east edge's spare width to the channels. The
  east gap's least width (10 um) and the channel width that keeps rows (29 um) rest on two layouts.
- The skew over the registers at the slow corner is 0.549 ns against 0.6 ns, and the clock limits' margins vary from
  draw to draw (runs/21, runs/23).
- The macro clock pins stand outside the skew group, since they are delayed on purpose; the latest comes 0.856 ns
  after the earliest register at the slow corner (runs/23).
- The global router reads the channel mouths over capacity (5,215 tracks on 1,831 gcell edges) where the detailed
  router routes clean; the comparison was not made net by net.
- The early capture clock delay of the ECO round was tried on one earlier layout only; it acts on none in the release.
- The scan flop swap and the clock gate copies are the largest added classes, their causes stated (full scan, a
  gate copy per bank of 16) and not reduced.
- `make equiv`'s layout proof takes the copies of a clock gate to power up alike; the direct proof of the final
  netlist against the RTL ends without an answer (tools/README.rst, Equivalence). Sign-off's own RTL comparison
  rests 2,691 of 71,029 compare points on 20,000 random cycles. CI runs `make equiv` on the placement netlist, as
  it builds no GDS.
- Mutant 94 survives sign-off's mutant check, which runs only the top-level bench; `make test-mutant-94` catches it
  with the column record bench. Mutant 15 is judged equivalent under the specification by reasoning only.
- `make shift-reset` does not show that the assertions are on again after the reset, and `make sram-check-derate`
  reads one address pin of one macro (every setup and hold arc of the view has the same value).
- H(x) and V(x+1) train on the same window and are solved twice (doc/design_review.rst).
- No metal fill, and DRC did not check density. met4 fill would cover the reserved tracks.
- SRAM timing, power and drop figures rest on the macro's typical view and are estimates.
- The views were read at chip level only by a small top that routes and times the block's ports, without a supply
  grid or chip nets across the block. The netlist with supply pins has not been through LVS.

`make check` in a clean clone of commit 5975b7e, with an empty environment and an empty home folder, passed 34 of 34 steps in 2,254 s (37 min 34 s).

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and OpenROAD, OpenSTA, KLayout,
Magic, Netgen, Verilator and ngspice (the SRAM idle runs). `build/` is where every stage writes; it may be a link to a scratch folder.

## Test command

    make check

runs what CI runs: the lock, design, bench, mutant and coverage checks of sign-off, synthesis, the SRAM check
derates, the four-state reset check on the RTL and the netlist, the SRAM wrapper's unit bench, the line buffer's
column record bench, the top-level bench in four states, the reset after a scan shift, the transistor-level SRAM
idle runs, the 1280x720 frame-rate run, the flow at full size through the ECO, the early sign-off run on the
placed design, the floorplan and outline checks, the equivalence check of the last netlist, the scan shift, the
routed-timing gate on the final database, the compliance report and the channel load report. The SRAM check
derates (without them in the constraints), the SRAM unit bench, the SRAM idle runs (on the old clock tie), the
column record bench (on sign-off's mutant 94), the output pool's same-word assertion, the reset after a scan
shift (on a wrong frame), the frame-rate run, the floorplan and outline checks, the mutant proofs, the scan
shift, the routed-timing gate (on a slowed port path), the compliance report and the channel load report are
each also run once on a bad input, where they must fail. It ends with a line `N passed, M failed`.

`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views (`make views`), runs the
project's own checks, the abstract's reserved-track check, the comparison of each timing model with routed
timing, the chip-level read of the views and the read data clock check's bad-input test among them, and then the
complete sign-off run with `--record`. `make cell-area` breaks a layout's cell area down by class, and
`make channel-load` counts the nets across each macro channel at global route by kind against its vertical tracks.
