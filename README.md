# Angklung-EDI

Angklung-EDI is a covariance-based edge-directed 2x upscaler for 10-bit YCbCr 4:4:4 video of up to 960 input
pixels per line. Every output pixel at an even row and column is a copy of an input pixel. The other three of
each 2x2 cell are four-tap weighted sums whose weights come from a least-squares solve on the local covariance of
a 3x3 training window, diagonal positions first and then axial positions on the rotated grid, blended with a
polyphase result by a confidence curve. Input and output are AXI4-Stream, one pixel per beat. The block is one
flat level on sky130hd with fourteen 512x32 SRAM macros, clocked at 112 MHz, and two solver lanes sustain
1280x720 at 60 Hz.

![Routed design: two tiers of seven rotated SRAM columns along the south and north edges, the logic band between them](doc/images/routed.png)

*The final layout as routed by `make gds` (picture written by scripts/merge_gds.py) in the release 1.2 run on
commit 2138f83 (runs/19_release_1_2.rst), 3394 x 2124 um.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst). Every run that decided something
has a record in [runs/](runs/README.rst).

## Status

**The design is not signed off.** Release 1.2 is the last released layout: `make signoff` from a clean checkout of
2138f83 ended `SIGNOFF OPEN angklung_edi (not signed off): 29 passed; open: goals` in 4,754 s ([runs/19_release_1_2.rst](runs/19_release_1_2.rst)). Only the die area goal is open, and every project check of `make signoff` passed, `make equiv` on the final netlist included.

Release 1.2 moves the upper tier of SRAM columns under the north edge, with the logic band between the tiers, so
that each channel carries one tier's nets (doc/plan.rst, Floorplan). The die shrinks from 7.72 to 7.21 mm2, but the
specified 6.5 mm2 and 55% starting utilization stay out of reach: at the specified outline the channels would run
at 80% of their vertical tracks, where 35% is the least that routed (runs/18_two_tiers.rst). Each SRAM clock pin
now gets delay buffers so that no read data register takes dout after its macro's next edge (review row R31).

## Releases

Tags do not travel with a clone of main, so each release is named here by the commit that builds it.

| release | commit that builds it | record | verdict |
|---|---|---|---|
| 1.0 | bdb2f68 | runs/11_release.rst | SIGNOFF FAIL (electrical), die area open |
| 1.0.1 | becf93e | runs/13_release_1_0_1.rst | SIGNOFF OPEN, die area open |
| 1.1 | 1271f38 (record on d8a894b) | runs/16_release_1_1_equiv.rst | SIGNOFF OPEN, die area open |
| 1.2 | 2138f83 | runs/19_release_1_2.rst | SIGNOFF OPEN, die area open |

`git checkout COMMIT` and `make signoff` rebuild a release; each stays buildable from its commit.

| figure | before: release 1.1, 1271f38 (runs/16) | after: release 1.2, 2138f83 (runs/19) |
|---|---|---|
| die area (goal at most 6,500,000 um2) | 7,718,750 um2 (3512.1 x 2197.8 um) | 7,209,687 um2 (3393.9 x 2124.3 um) |
| starting utilization, make check-outline (55% +- 1 point) | 32.0% | 37.8% |
| cell area after layout, other than taps, row ends, diodes and fill, make cell-area | 1,539,121 um2 | 1,556,274 um2 |
| power on the workload at tt_025C_1v80 (goal at most 260 mW) | 252.1 mW | 257.3 mW |
| mean clock insertion delay, func, slow corner (at most 5.0 ns), make skew | 4.72 ns | 4.68 ns |
| skew, slow corner (within 0.6 ns), make skew | 0.509 ns, registers and macro pins | 0.524 ns, registers; macro pins delayed, latest 0.799 ns after the earliest register |
| SRAM read data registers after their macro's clock pin, slow and fast (at most 0.10 ns), make skew | 0.601 and 0.245 ns, without common path credit | 0.004 and 0.014 ns, with common path credit |

The two read data figures are measured differently: release 1.1's took the register's late arrival against the
macro pin's early arrival with the 5% derates over the whole clock path, and release 1.2's credits the spread on
the path that both share, as a timing check does (review row R50). By release 1.1's measure the release 1.2
layout would need about 0.5 ns more delay on every macro pin, which pushed the macro pins 0.85 ns past the
earliest register (runs/18).

The figures below come from the release 1.2 run on 2138f83 unless the run column says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| setup, both modes, all corners, 5% OCV, extracted | 112 MHz (8.928 ns), slack >= 0 | +0.334 ns | complete, 2138f83 |
| hold, both modes, all corners | slack >= 0 | +0.089 ns | complete, 2138f83 |
| recovery and removal, func, slow and fast corner | slack >= 0 | recovery +1.173 and +3.693 ns, removal +0.374 and +0.106 ns | ECO report, 2138f83 |
| slew, capacitance, fanout | within the limits | 0 over (electrical 19 of 19) | complete, 2138f83 |
| clock pin slew at the typical corner | at most 150 ps | 107.5 ps | complete, 2138f83 |
| clock skew over the registers | within 0.6 ns | 0.524 ns slow, 0.206 ns fast, both modes | make skew, 2138f83 |
| stream port registers against the mean arrival | within 0.25 ns | 0.096 ns slow, 0.078 ns fast | make skew, 2138f83 |
| SRAM read data registers after their macro's clock pin | at most 0.10 ns at both corners | 0.004 ns slow, 0.014 ns fast | make skew, 2138f83 |
| clock insertion delay (mean arrival, func) | at most 5.0 ns at the slow corner | 4.68 ns slow, 1.84 ns fast | make skew, 2138f83 |
| static IR drop per rail, each SRAM at 6 mW | within 3% | 1.44% VPWR, 1.25% VGND (estimate) | complete, 2138f83 |
| power on the workload | at most 260 mW | 257.3 mW at tt_025C_1v80 (estimate) | complete, 2138f83 |
| DRC and LVS | clean | clean (density not checked) | complete, 2138f83 |
| die area | at most 6,500,000 um2 | **7,209,687 um2 (open)** | complete, 2138f83 |
| starting utilization, synthesized cells over the core less the macros with 10 um halos | 55% +- 1 point | **37.8% (open)** | make check-outline, 2138f83 |
| outline, pins | aspect 1.6, long edge north, pins as flow/pin_order.txt | 3377.3 x 2113.4 um core (1.598), 72 north and 37 west pins in order | make check-floorplan, 2138f83 |
| compliance: clock trunks, padding, reserved met4 tracks | 0 violations | 0, 0 and 0 (738 tracks) | make compliance, 2138f83 |
| abstract leaves the reserved tracks open | 0 met4 shapes on them | 0 | make check-abstract, 2138f83 |
| timing models against routed timing | constraint arcs within 2 ps, clock to output within 10 ps | all five models pass | make compare-views, 2138f83 |
| chip-level read of the views: ports routed to the abstract, paths timed through the model | 0 router violations, every port path timed | 109 nets, 0 violations, ss and ff | make check-views-top, 2138f83 |
| throughput on the workload (640x64 frame) | at most 2.025 cycles per output pixel | 2.017 | complete, 2138f83 |
| 1280x720 at 60 Hz | 1,866,667 cycles a frame | 1,862,088 cycles (two 640x360 frames on the RTL) | make rate, 2138f83 |
| cells after synthesis | about 60,000 at two lanes (estimate) | 110,933 | complete, 2138f83 |
| bench, coverage | pass, 90% lines and branches | pass, 98.8% lines, 98.1% branches | complete, 2138f83 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 17 of 20 caught; survivors 15, 26, 91, 93 and 107 | complete, 2138f83 |
| surviving mutants proved equivalent or caught elsewhere | reported | 26, 91 and 106 (this draw's 107) proved; 94 (93) caught by the column record bench; 15 by reasoning only | make mutant-equiv (RTL of c008378), make test-mutant-94 (2138f83) |
| equivalence of the final netlist with the RTL | proved | sign-off: proved, scan held off; make equiv: RTL = placement stage's netlist = final netlist, gate copies taken to power up alike | complete, 2138f83 |
| scan shift through 16 chains | all chains | 16 chains, a 256-bit pattern through each, pass | make scan-sim, 2138f83 |
| top-level bench in four states | every run passes | 12 of 12 | make bench-four-state, 2138f83 |

`signoff/pending` lists the die area and starting utilization misses with their figures and causes.

## Closed

- Timing at 112 MHz in both modes at all corners, with 5% OCV on extracted parasitics, hold, recovery and removal.
- Slew, capacitance and fanout, DRC and LVS of the final layout, in one complete run.
- Review row R31: each SRAM clock pin is delayed so that no read data register takes dout after its macro's next
  edge; `make skew` judges it against 0.10 ns at both corners (0.004 and 0.014 ns) and `make test-skew-read`
  sees it fail on a layout with one macro pin moved ahead of its delay (doc/plan.rst, Port clocks).
- Power on the workload 257.3 mW within the 260 mW goal, the mean clock insertion delay 4.68 ns at the slow corner,
  skew 0.524 ns over the registers and the stream port registers 0.096 ns from the mean. Clock pin slew at the
  typical corner 107.5 ps against 150 ps.
- Equivalence of the final netlist: `make equiv` proves the RTL equal to the placement stage's netlist and the
  final netlist equal to that one, register by register; a final netlist with one miswired gate copy is not proved
  (`make test-equiv-layout`).
- Sign-off's mutant 94 (93 in this draw) is caught by the line buffer's column record bench (`make
  test-mutant-94`); the record's load rule is stated in doc/plan.rst, Port clocks.
- The new floorplan sections were reviewed (doc/design_review.rst, R46 to R55) and their faults fixed or covered.
- Reset distribution, workload in the 1280x720 format (2.017 cycles per output pixel against 2.025), hand-off
  views with the reserved met4 tracks open, timing models matching routed timing, and zero compliance violations
  in all three classes, as in release 1.1.

## Open

- Die area: 7.21 mm2 against 6.5 mm2, and starting utilization 37.8% against 55%, both in signoff/pending. At the
  specified outline seven columns leave 165 um of channel for 398 nets, 80% of the raw vertical tracks where 35%
  is the least that routed, and the two-tier arrangement laid out there overflowed by 7,396 tracks; channels at
  50% and 40% still overflowed (runs/18_two_tiers.rst). The earlier arrangement's three variants failed too
  (runs/08_outline_attempts.rst).
- The large cell area classes (setup repair 177,000 and 108,000 um2, the scan swap 146,000 um2, clock gate copies
  67,000 um2) were measured (runs/17, runs/19) but not reduced at their causes.
- The macro clock pins stand outside the skew group, since they are delayed on purpose; the latest one comes
  0.799 ns after the earliest register at the slow corner. The routed tree balance is off, because it chased them.
- The static drop rose to 1.44%, since the band between the tiers meets no north or south edge; the chip's grid
  must hold its own drop to 1.56% on VPWR (doc/integration.rst, Power).
- `make equiv`'s layout proof takes the copies of a clock gate to power up alike, so it covers the final netlist
  from the first low phase of the clock on. The direct proof of the final netlist against the RTL ends without an
  answer (tools/README.rst, Equivalence). CI runs `make equiv` on the synthesized netlist, since it builds no GDS.
- Mutant 94 still survives sign-off's own mutant check, which runs only the top-level bench, and has no proof.
  Mutant 15 (`rst_n` inverted in the test-mode arm of the synchronized reset) is judged equivalent under the
  specification by reasoning only.
- The macro's behaviour with its clock held low after an access, and with port 1 never clocked, is not known here
  (R32, R33). No timed simulation sweeps the reset across a port gate's setup window (R30).
- Sign-off's own RTL comparison rests 2,729 of 70,987 compare points on 20,000 random cycles.
- H(x) and V(x+1) train on the same window and are solved twice (doc/design_review.rst).
- No metal fill, and DRC did not check density. met4 fill would cover the reserved tracks.
- SRAM timing, power and drop figures rest on the macro's typical view and are estimates.
- The views were read at chip level only by a small top that routes and times the block's ports (`make
  check-views-top`), without a supply grid or chip nets across the block. The netlist with supply pins has not been
  through LVS.

`make check` in a clean clone of commit 02dd9a9, with an empty environment and an empty home folder, passed 25 of
25 steps in 1,140 s.

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and OpenROAD, OpenSTA, KLayout,
Magic, Netgen and Verilator. `build/` is where every stage writes; it may be a link to a scratch folder.

## Test command

    make check

runs what CI runs: the lock, design, bench, mutant and coverage checks of sign-off, synthesis, the four-state
reset check on the RTL and the netlist, the SRAM wrapper's unit bench, the line buffer's column record bench, the
top-level bench in four states, the 1280x720 frame-rate run, the flow at full size through the ECO, the early
sign-off run on the placed design, the floorplan and outline checks, the equivalence check of the last netlist,
the scan shift, the routed-timing gate and the compliance report. The SRAM unit bench, the column record bench
(on sign-off's mutant 94), the output pool's same-word assertion, the frame-rate run, the floorplan and outline
checks, the mutant proofs, the scan shift and the compliance report are each also run once on a bad input, where
they must fail. It ends with a line `N passed, M failed`.

`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views (`make views`), runs the
project's own checks, the abstract's reserved-track check, the comparison of each timing model with routed
timing, the chip-level read of the views and the read data clock check's bad-input test among them, and then the
complete sign-off run with `--record`. `make cell-area` breaks a layout's cell area down by class, and
`make channel-load` counts the nets across each macro channel at global route by kind against its vertical tracks.
