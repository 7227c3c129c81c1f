# Angklung-EDI

Angklung-EDI is a covariance-based edge-directed 2x upscaler for 10-bit YCbCr 4:4:4 video of up to 960 input
pixels per line. Every output pixel at an even row and column is a copy of an input pixel. The other three of
each 2x2 cell are four-tap weighted sums whose weights come from a least-squares solve on the local covariance of
a 3x3 training window, diagonal positions first and then axial positions on the rotated grid, blended with a
polyphase result by a confidence curve. Input and output are AXI4-Stream, one pixel per beat. The block is one
flat level on sky130hd with fourteen 512x32 SRAM macros, clocked at 112 MHz, and two solver lanes sustain
1280x720 at 60 Hz.

![Routed design: seven rotated SRAM columns along the south, the logic band under the stream pins](doc/images/routed.png)

*The final layout as routed by `make gds` (picture written by scripts/merge_gds.py) in the complete run on commit
1271f38 (release 1.1, runs/16), 3512 x 2198 um; the run on 16889ce (runs/15) drew the same layout.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst). Every run that decided something
has a record in [runs/](runs/README.rst).

## Status

**The design is not signed off.** Release 1.1 (tag v1.1, on the commit of its record, whose design sources are
those of 1271f38) is the last released layout. `make signoff` from a clean checkout of 1271f38 ended `SIGNOFF OPEN
angklung_edi (not signed off): 29 passed; open: goals`, with only the die area goal open, and every project check
of `make signoff` passed, `make equiv` on the final netlist included
([runs/16_release_1_1_equiv.rst](runs/16_release_1_1_equiv.rst)). The die is 7.72 mm2 against 6.5 mm2, and the
starting utilization 32.0% against 55%, after three outline variants that failed to close
(runs/08_outline_attempts.rst); both stand in `signoff/pending`. The first release 1.1 run, on 16889ce
(runs/15_release_1_1.rst), drew the same layout, but there `make equiv`'s direct proof of the final netlist against
the RTL ended without an answer; `make equiv` now proves the RTL equal to the placement stage's netlist and the
final netlist equal to that one, register by register (tools/README.rst, Equivalence). Release 1.0.1 (becf93e, tag
v1.0.1) and release 1.0 (bdb2f68, tag v1.0) stay buildable from their tags.

Release 1.1 cuts the power: each SRAM port is clocked only in the cycles that access it, the registers of the
lanes, reciprocals, blend and output pool only in the phase that loads them, and the clock tree's upper levels are
drawn (doc/plan.rst, Port clocks and Clock tree).

| figure | before: release 1.0.1, becf93e | after: release 1.1, 1271f38 (16889ce the same) |
|---|---|---|
| power on the workload at tt_025C_1v80 (goal at most 260 mW) | 371.7 mW (SRAM 170.9, clock network 46.3) | 252.1 mW (SRAM 90.0, clock network 55.4) |
| mean clock insertion delay, func, slow corner (target at most 5.0 ns), make skew | 6.40 ns | 4.72 ns |
| skew, registers and SRAM clock pins, slow corner (limit 0.6 ns), make skew | 0.389 ns | 0.509 ns |
| stream port registers from the mean (limit 0.25 ns), make skew | 0.120 ns | 0.064 ns |

The SRAM power rests on the macro's typical view, whose clock-pin energy does not depend on the chip select, so the
saving on silicon is likely smaller than the figure shows.

The figures below come from the release 1.1 run on 1271f38 unless the run column says otherwise; the run on
16889ce gave the same figures.

| target | requirement | measured | run |
|---|---|---|---|
| setup, both modes, all corners, 5% OCV, extracted | 112 MHz (8.928 ns), slack >= 0 | +0.197 ns | complete, 1271f38 |
| hold, both modes, all corners | slack >= 0 | +0.058 ns | complete, 1271f38 |
| recovery and removal, func, slow and fast corner | slack >= 0 | recovery +0.591 and +3.613 ns, removal +0.481 and +0.143 ns | ECO report, 1271f38 |
| slew, capacitance, fanout | within the limits | 0 over (electrical 19 of 19) | complete, 1271f38 |
| clock pin slew at the typical corner | at most 150 ps | 121.9 ps | complete, 1271f38 |
| clock skew, registers and SRAM clock pins | within 0.6 ns | 0.509 ns slow, 0.215 ns fast, both modes | make skew, 1271f38 |
| stream port registers against the mean arrival | within 0.25 ns | 0.064 ns slow, 0.052 ns fast | make skew, 1271f38 |
| clock insertion delay (mean arrival, func) | at most 5.0 ns at the slow corner | 4.72 ns slow, 1.86 ns fast | make skew, 1271f38 |
| static IR drop per rail, each SRAM at 6 mW | within 3% | 1.18% VPWR, 1.14% VGND (estimate) | complete, 1271f38 |
| power on the workload | at most 260 mW | 252.1 mW at tt_025C_1v80 (estimate) | complete, 1271f38 |
| DRC and LVS | clean | clean (density not checked) | complete, 1271f38 |
| die area | at most 6,500,000 um2 | **7,718,750 um2 (open)** | complete, 1271f38 |
| starting utilization, synthesized cells over the core less the macros with 10 um halos | 55% +- 1 point | **32.0% (open)** | make check-outline, 1271f38 |
| outline, pins | aspect 1.6, long edge north, pins as flow/pin_order.txt | 3495.5 x 2186.9 um core (1.598), 72 north and 37 west pins in order | make check-floorplan, 1271f38 |
| compliance: clock trunks, padding, reserved met4 tracks | 0 violations | 0, 0 and 0 (764 tracks) | make compliance, 1271f38 |
| abstract leaves the reserved tracks open | 0 met4 shapes on them | 0 | make check-abstract, 1271f38 |
| timing models against routed timing | constraint arcs within 2 ps, clock to output within 10 ps | all five models pass, worst 2 ps | make compare-views, 1271f38 |
| chip-level read of the views: ports routed to the abstract, paths timed through the model | 0 router violations, every port path timed | 109 nets, 0 violations, ss and ff | make check-views-top, 1271f38 |
| throughput on the workload (640x64 frame) | at most 2.025 cycles per output pixel | 2.017 | complete, 1271f38 |
| 1280x720 at 60 Hz | 1,866,667 cycles a frame | 1,862,088 cycles (two 640x360 frames on the RTL) | make rate, 1271f38 |
| cells after synthesis | about 60,000 at two lanes (estimate) | 110,933 | complete, 1271f38 |
| bench, coverage | pass, 90% lines and branches | pass, 98.8% lines, 98.1% branches | complete, 1271f38 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 17 of 20 caught; survivors 15, 26, 91, 93 and 107 | complete, 1271f38 |
| surviving mutants proved equivalent to the RTL | reported | 26, 91 and 106 (this draw's 107) proved, 94 (93) no answer; 15 by reasoning only | make mutant-equiv, RTL of c008378 |
| equivalence of the final netlist with the RTL | proved | sign-off: proved, scan held off; make equiv: RTL = placement stage's netlist = final netlist, gate copies taken to power up alike | complete, 1271f38 |
| scan shift through 16 chains | all chains | 16 chains, a 256-bit pattern through each, pass | make scan-sim, 1271f38 |
| top-level bench in four states | every run passes | 12 of 12 | make bench-four-state, 1271f38 |

`signoff/pending` lists the die area and starting utilization misses with their figures. Up to runs/16 the
README and signoff/pending gave the starting utilization as 34.5%, the figure of runs/12; since the clock gating of
release 1.1 `make check-outline` reads 32.0%.

## Closed

- Timing at 112 MHz in both modes at all corners, with 5% OCV on extracted parasitics, hold, recovery and removal.
- Slew, capacitance and fanout, DRC and LVS of the final layout, in one complete run.
- Power on the workload 252.1 mW against 371.7 mW, within the 260 mW goal, and the mean clock insertion delay
  4.72 ns against 6.40 ns at the slow corner, with skew 0.509 ns and the stream port registers 0.064 ns from the
  mean (runs/15_release_1_1.rst, runs/16_release_1_1_equiv.rst). Clock pin slew at the typical corner 121.9 ps
  against 150 ps.
- Equivalence of the final netlist: `make equiv` proves the RTL equal to the placement stage's netlist and the
  final netlist equal to that one, register by register; a final netlist with one miswired gate copy is not proved
  (`make test-equiv-layout`).
- The port clocks and clock tree were worked through four review cases (doc/design_review.rst, R30 to R45).
- Reset distribution: one register copy of the synchronized reset for each unit and each lane, released at the
  third edge, with a testbench check of the release (doc/interface.rst, review row R22).
- Workload in the 1280x720 format: 2.017 cycles per output pixel against 2.025.
- Hand-off views (`make views`): an abstract with the reserved met4 tracks open and a check that holds it to them,
  timing models at ss, ff and tt, SPEF for each, netlists with and without supply pins, port constraints of both
  modes; integration notes in doc/integration.rst. Each timing model matches routed timing of its own corner
  (`make compare-views`), so the fast models carry the fast clock-to-output that a chip's hold checks need.
- Surviving mutants 26, 91 and 106 are proved equivalent to the RTL from reset by the equivalence tool (26 on the
  lane module, 106 with the macros modelled as word memories, 91 with a token invariant that the tool proves
  first). Mutant 26 forces a bit of a value to 1 where the value is compared with 524287, which cannot change the
  compare.
- A port-0 write and a port-1 read of one word of an output pool macro in one cycle is asserted against in the
  output reorder (review row R43), and the top-level bench passes in four states as well as in sign-off's two
  (`make bench-four-state`).
- The compliance report shows zero violations in all three classes.

## Open

- Die area: 7.72 mm2 against 6.5 mm2, and starting utilization 32.0% against 55%. Three outline variants were laid
  out and failed (runs/08_outline_attempts.rst): at the specified outline the channels overflowed by 19,630 tracks
  and the band by 2,723, rows of unrotated SRAMs leave 15 of 72 pins on reserved met4 tracks, and channels at 40% of
  their tracks (7.16 mm2) still overflowed by 4,559. The layout adds 38% to the synthesized cell area, so at 6.5
  mm2 the finished cells and their padding would fill 80% of the area outside the macros' halos whatever the macro
  arrangement (runs/12_final_layout.rst). Both stand in signoff/pending.
- `make equiv`'s layout proof takes the copies of a clock gate to power up alike, so it covers the final netlist
  from the first low phase of the clock on. The direct proof of the final netlist against the RTL, which would
  not need that, ends without an answer (tools/README.rst, Equivalence). CI runs `make equiv` on the synthesized
  netlist, since it builds no GDS.
- Surviving mutant 94 (93 in this draw) ends without an answer in `make mutant-equiv` since the gating changes,
  also with the golden's unset registers chosen after the reset and with a hand-written phase invariant as hints
  (runs/16_release_1_1_equiv.rst), and has no test.
- The SRAM's view has no arc from a rising clock edge to dout, so no timing check covers a read data register
  that takes dout at the edge that clocks its macro again; `make skew` reports that edge coming up to 0.60 ns
  after the macro's at the slow corner (review row R31). The macro's behaviour with its clock held low after an
  access, and with port 1 never clocked, is not known here (R32, R33). No timed simulation sweeps the reset across
  a port gate's setup window (R30).
- Surviving mutant 15 (`rst_n` inverted in the test-mode arm of the synchronized reset) is judged equivalent
  under the specification by reasoning only: it shows only if test_mode falls without the reset that the interface
  requires after it.
- Sign-off's own RTL comparison rests 2,712 of 70,987 compare points on 20,000 random cycles.
- H(x) and V(x+1) train on the same window and are solved twice (doc/design_review.rst).
- No metal fill, and DRC did not check density. met4 fill would cover the reserved tracks.
- SRAM timing, power and drop figures rest on the macro's typical view and are estimates.
- The views were read at chip level only by a small top that routes and times the block's ports (`make
  check-views-top`), without a supply grid or chip nets across the block. The netlist with supply pins has not been
  through LVS.

`make check` in a clean clone of commit 71f20c2, with an empty environment and an empty home folder, passed 23 of
23 steps in 1,418 s.

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and OpenROAD, OpenSTA, KLayout,
Magic, Netgen and Verilator. `build/` is where every stage writes; it may be a link to a scratch folder.

## Test command

    make check

runs what CI runs: the lock, design, bench, mutant and coverage checks of sign-off, synthesis, the four-state
reset check on the RTL and the netlist, the SRAM wrapper's unit bench, the top-level bench in four states, the
1280x720 frame-rate run, the flow at full size through the ECO, the early sign-off run on the placed design, the
floorplan and outline checks, the equivalence check of the last netlist, the scan shift, the routed-timing gate
and the compliance report. The SRAM unit bench, the output pool's same-word assertion, the frame-rate run, the
floorplan and outline checks, the mutant proofs, the scan shift and the compliance report are each also run once
on a bad input, where they must fail. It ends with a line `N passed, M failed`.

`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views (`make views`), runs the
project's own checks, the abstract's reserved-track check, the comparison of each timing model with routed
timing and the chip-level read of the views among them, and then the complete sign-off run with
`--record`.
