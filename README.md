# Angklung-EDI

Angklung-EDI is a covariance-based edge-directed 2x upscaler for 10-bit YCbCr 4:4:4 video of up to 960 input
pixels per line. Every output pixel at an even row and column is a copy of an input pixel. The other three of
each 2x2 cell are four-tap weighted sums whose weights come from a least-squares solve on the local covariance of
a 3x3 training window, diagonal positions first and then axial positions on the rotated grid, blended with a
polyphase result by a confidence curve. Input and output are AXI4-Stream, one pixel per beat. The block is one
flat level on sky130hd with fourteen 512x32 SRAM macros, clocked at 112 MHz, and two solver lanes sustain
1280x720 at 60 Hz.

![Routed design: two tiers of seven rotated SRAM columns along the south and north edges, the logic band between them](doc/images/routed.png)

*The final layout as routed by `make gds` (picture written by scripts/merge_gds.py) in the release 1.3 run on
commit 1e290cc (runs/22_release_1_3.rst), 3172 x 1983 um.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst). Every run that decided something
has a record in [runs/](runs/README.rst).

## Status

**Release 1.3 is signed off.** `make signoff` from a clean checkout of 1e290cc ended `SIGNOFF PASS angklung_edi: 30
passed; not applicable: frozen, rebuilt, levels, record` in 4,591 s, with every project check passed
([runs/22_release_1_3.rst](runs/22_release_1_3.rst)). The die is 6.29 mm2 at the specified 55% starting
utilization, and signoff/pending is empty.

Release 1.3 keeps the two-tier floorplan of release 1.2 at the specified outline. The data nets are held to the
kit's 1.5 ns slew limit in place of 0.5 ns, which cut setup repair's added area to 36,506 um2; each tied SRAM pin
has a tie cell and diode of its own; each input pin has a diode; the unused port-1 SRAM clocks are tied high, with
the idle states settled by transistor-level runs (doc/plan.rst, Port idle states); and 1,104 spare cells stand in
92 clusters over the band (doc/integration.rst, Spare cells).

## Releases

Tags do not travel with a clone of main, so each release is named here by the commit that builds it.

| release | commit that builds it | record | verdict |
|---|---|---|---|
| 1.0 | bdb2f68 | runs/11_release.rst | SIGNOFF FAIL (electrical), die area open |
| 1.0.1 | becf93e | runs/13_release_1_0_1.rst | SIGNOFF OPEN, die area open |
| 1.1 | 1271f38 (record on d8a894b) | runs/16_release_1_1_equiv.rst | SIGNOFF OPEN, die area open |
| 1.2 | 2138f83 | runs/19_release_1_2.rst | SIGNOFF OPEN, die area open |
| 1.3 | 1e290cc | runs/22_release_1_3.rst | SIGNOFF PASS |

`git checkout COMMIT` and `make signoff` rebuild a release; each stays buildable from its commit.

| figure | before: release 1.2, 2138f83 (runs/19) | after: release 1.3, 1e290cc (runs/22) |
|---|---|---|
| die area (goal at most 6,500,000 um2) | 7,209,687 um2 (3393.9 x 2124.3 um) | 6,289,100 um2 (3171.7 x 1982.9 um) |
| starting utilization, make check-outline (55% +- 1 point) | 37.8% | 55.0% |
| cell area after layout, other than taps, row ends, diodes and fill, make cell-area | 1,556,274 um2 | 1,367,309 um2 |
| setup repair's added area, make cell-area (buffers and inverters plus rebuilt logic, less removed cells) | 285,369 um2 before the removed cells (not given in runs/19) | 36,506 um2; 69,475 um2 before the removed cells |
| power on the workload at tt_025C_1v80 (goal at most 260 mW, estimate) | 257.3 mW | 239.9 mW |
| mean clock insertion delay, func, slow corner (at most 5.0 ns), make skew | 4.68 ns | 4.52 ns |
| skew over the registers, slow and fast (within 0.6 ns), make skew | 0.524 and 0.206 ns | 0.449 and 0.193 ns |
| SRAM read data registers after their macro's clock pin, slow and fast (at most 0.10 ns), make skew | 0.004 and 0.014 ns | -0.155 and -0.052 ns |
| channel fill at the mouths at global route, make channel-load | 54% to 60% in the ring channels (runs/20) | 90% to 100% in the ring channels, up to 164% at the 23.7 um east gap; routed with 0 violations |

Release 1.1's figures are in runs/19. The two read data figures are measured differently: release 1.1's took the register's late arrival against the
macro pin's early arrival with the 5% derates over the whole clock path, and release 1.2's credits the spread on
the path that both share, as a timing check does (review row R50). By release 1.1's measure the release 1.2
layout would need about 0.5 ns more delay on every macro pin, which pushed the macro pins 0.85 ns past the
earliest register (runs/18).

The figures below come from the release 1.3 run on 1e290cc unless the run column says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| setup, both modes, all corners, 5% OCV, extracted | 112 MHz (8.928 ns), slack >= 0 | +0.166 ns | complete, 1e290cc |
| hold, both modes, all corners | slack >= 0 | +0.090 ns | complete, 1e290cc |
| recovery and removal, func, slow and fast corner | slack >= 0 | recovery +1.680 and +3.826 ns, removal +0.489 and +0.150 ns | complete, 1e290cc |
| slew, capacitance, fanout | within the limits | 0 over (electrical 19 of 19) | complete, 1e290cc |
| clock pin slew at the typical corner | at most 150 ps | 125.6 ps | complete, 1e290cc |
| clock skew over the registers | within 0.6 ns | 0.449 ns slow, 0.193 ns fast, both modes | make skew, 1e290cc |
| stream port registers against the mean arrival | within 0.25 ns | 0.168 ns slow, 0.071 ns fast | make skew, 1e290cc |
| SRAM read data registers after their macro's clock pin | at most 0.10 ns at both corners | -0.155 ns slow, -0.052 ns fast | make skew, 1e290cc |
| clock insertion delay (mean arrival, func) | at most 5.0 ns at the slow corner | 4.52 ns slow, 1.78 ns fast | make skew, 1e290cc |
| static IR drop per rail, each SRAM at 6 mW | within 3% | 1.47% VPWR, 1.48% VGND (estimate) | complete, 1e290cc |
| power on the workload | at most 260 mW | 239.9 mW at tt_025C_1v80 (estimate) | complete, 1e290cc |
| DRC and LVS | clean | clean (density not checked) | complete, 1e290cc |
| die area | at most 6,500,000 um2 | 6,289,100 um2 | complete, 1e290cc |
| starting utilization, synthesized cells over the core less the macros with 10 um halos | 55% +- 1 point | 55.0% | make check-outline, 1e290cc |
| outline, pins | aspect 1.6, long edge north, pins as flow/pin_order.txt | 3155.1 x 1972.0 um core (1.600), 72 north and 37 west pins in order | make check-floorplan, 1e290cc |
| compliance: clock trunks, padding, reserved met4 tracks | 0 violations | 0 (690 tracks) | make compliance, 1e290cc |
| abstract leaves the reserved tracks open | 0 met4 shapes on them | 0 | make check-abstract, 1e290cc |
| timing models against routed timing | constraint arcs within 2 ps, clock to output within 10 ps | all five models pass | make compare-views, 1e290cc |
| chip-level read of the views | 0 router and antenna violations, every port path timed | 109 nets, 0 violations, ss and ff | make check-views-top, 1e290cc |
| throughput on the workload (640x64 frame) | at most 2.025 cycles per output pixel | 2.017 | complete, 1e290cc |
| 1280x720 at 60 Hz | 1,866,667 cycles a frame | 1,862,088 cycles | make rate, 1e290cc |
| SRAM idle states at transistor level | unused port's word line off; no stored word or next read changed by the longest idle | tie high: off; idle 1.36 ms selected and deselected: word kept, read correct; tie low fails as it must | make sram-idle, 1e290cc |
| spare cells | about 1% of the standard cells, spread, inputs tied | 1,104 cells and 92 ties in 92 clusters, 11,396 um2 (1.1%) | make cell-area, 1e290cc |
| mutants | 85% of 30, 70% of 20 in control | pass; survivors 15, 26 (all), 91, 94, 108 (control) | complete, 1e290cc |
| equivalence of the final netlist with the RTL | proved | sign-off: proved, scan held off, 2,715 of 71,029 points on random cycles; make equiv: RTL = placement netlist = final netlist | complete, 1e290cc |
| scan shift through 16 chains | all chains | 16 chains, 256 bits each, pass | make scan-sim, 1e290cc |
| top-level bench in four states | every run passes | 12 of 12 | make bench-four-state, 1e290cc |

`signoff/pending` is empty.

## Closed

- Every sign-off group in one complete run of release 1.3 (SIGNOFF PASS, 30 groups), the die area goal included.
- Die area 6.29 mm2 and starting utilization 55.0% at the specified outline; the channels that overflowed at global
  route in release 1.2's attempts routed in detail with no violation (runs/21, runs/22).
- Cell growth: setup repair's added area fell from 285,369 um2 (before removed cells) to 36,506 um2 net, and the
  cell area after layout from 1,556,274 to 1,367,309 um2, at its cause, the 0.5 ns slew limit on data nets
  (runs/21). The clock tree buffers' growth in release 1.2 is traced to the routed tree balance (runs/20).
- Review rows R32 and R33: the unused port clocks are tied high and the idle states are settled by
  transistor-level runs from the kit's netlist (`make sram-idle`, whose old-tie case fails as it must).
- Spare cells: 1,104 in 92 clusters, with a class in `make cell-area` and an entry in the integration notes.
- Channel load by kind of net at global route for each channel (`make channel-load`).
- Timing in both modes at all corners on extracted parasitics with 5% OCV, slew, capacitance and fanout, DRC and
  LVS, static drop, power, the clock limits of `make skew`, the views and their checks, compliance, scan shift,
  the four-state bench and `make equiv`, each passed in the release run.

## Open

- Review rows still open in doc/design_review.rst: R58 (the macro's dout hold after its rising edge is not
  measured), R62 (the idle runs are at the typical corner only) and R68 (the unit bench's first access after reset),
  and R30 (no timed simulation sweeps the reset across a port gate's setup window).
- The macro clock pins stand outside the skew group, since they are delayed on purpose; the latest comes 0.905 ns
  after the earliest register at the slow corner (runs/22).
- The global router reads the channel mouths over capacity (5,782 tracks on 2,716 gcell edges) where the detailed
  router routes clean; the comparison was not made net by net, and the global route stage's bound of 5,000 edges
  rests on eight layouts.
- The clock limits' margins vary from draw to draw by more than some of them hold (runs/21); the stream port
  registers read 0.168 ns against 0.25 ns. A slow leaf net seen in one draw (runs/21, I4) was not traced.
- The early capture clock delay of the ECO round was tried on one earlier layout only; it acts on none in the release.
- The scan flop swap (146,474 um2) and the clock gate copies (59,885 um2) are the largest added classes, their
  causes stated (full scan, a gate copy per bank of 16) and not reduced.
- `make equiv`'s layout proof takes the copies of a clock gate to power up alike; the direct proof of the final
  netlist against the RTL ends without an answer (tools/README.rst, Equivalence). Sign-off's own RTL comparison
  rests 2,715 of 71,029 compare points on 20,000 random cycles. CI runs `make equiv` on the placement netlist, as
  it builds no GDS.
- Mutant 94 survives sign-off's mutant check, which runs only the top-level bench; `make test-mutant-94` catches it
  with the column record bench. Mutant 15 is judged equivalent under the specification by reasoning only.
- H(x) and V(x+1) train on the same window and are solved twice (doc/design_review.rst).
- No metal fill, and DRC did not check density. met4 fill would cover the reserved tracks.
- SRAM timing, power and drop figures rest on the macro's typical view and are estimates.
- The views were read at chip level only by a small top that routes and times the block's ports, without a supply
  grid or chip nets across the block. The netlist with supply pins has not been through LVS.

`make check` in a clean clone of commit 1e290cc, with an empty environment and an empty home folder, passed 29 of
29 steps in 1,743 s (29 min 3 s).

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and OpenROAD, OpenSTA, KLayout,
Magic, Netgen, Verilator and ngspice (the SRAM idle runs). `build/` is where every stage writes; it may be a link to a scratch folder.

## Test command

    make check

runs what CI runs: the lock, design, bench, mutant and coverage checks of sign-off, synthesis, the four-state
reset check on the RTL and the netlist, the SRAM wrapper's unit bench, the line buffer's column record bench, the
top-level bench in four states, the transistor-level SRAM idle runs, the 1280x720 frame-rate run, the flow at full size through the ECO, the early
sign-off run on the placed design, the floorplan and outline checks, the equivalence check of the last netlist,
the scan shift, the routed-timing gate, the compliance report and the channel load report. The SRAM unit bench, the
SRAM idle runs (on the old clock tie), the column record bench
(on sign-off's mutant 94), the output pool's same-word assertion, the frame-rate run, the floorplan and outline
checks, the mutant proofs, the scan shift, the compliance report and the channel load report are each also run once on a bad input, where
they must fail. It ends with a line `N passed, M failed`.

`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views (`make views`), runs the
project's own checks, the abstract's reserved-track check, the comparison of each timing model with routed
timing, the chip-level read of the views and the read data clock check's bad-input test among them, and then the
complete sign-off run with `--record`. `make cell-area` breaks a layout's cell area down by class, and
`make channel-load` counts the nets across each macro channel at global route by kind against its vertical tracks.
