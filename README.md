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
53bf123, 3512 x 2198 um.*

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst). Every run that decided something
has a record in [runs/](runs/README.rst).

## Status

**The design is not signed off.** Release 1.0.1 (commit becf93e, tag v1.0.1) is the last released layout:
`make signoff` from a clean checkout ended `SIGNOFF OPEN angklung_edi (not signed off): 29 passed; open: goals`,
with only the die area goal open and every project check passing
([runs/13_release_1_0_1.rst](runs/13_release_1_0_1.rst), which reproduces
[runs/12_final_layout.rst](runs/12_final_layout.rst) on 53bf123). The die is 7.72 mm2 against 6.5 mm2, and the
starting utilization 34.5% against 55%, after three outline variants that failed to close
(runs/08_outline_attempts.rst); both stand in `signoff/pending`. Release 1.0 (bdb2f68, tag v1.0) failed
electrical ([runs/11_release.rst](runs/11_release.rst)).

Main now holds power and clock work that is **not released**: SRAM port clocks gated to their accesses, registers
of the lanes, reciprocals, blend and output pool clocked only in the phase that loads them, and a drawn clock
structure (doc/plan.rst, Port clocks and Clock tree). `make signoff` from a clean checkout of 5fd0d99 ended
`SIGNOFF FAIL angklung_edi (not signed off): 26 passed; failed: rtl, clocks, electrical; open: goals`
([runs/14_power_clock.rst](runs/14_power_clock.rst)). Power fell from 371.7 mW to 240.0 mW (goal at most 260
mW, passed) and the mean insertion delay from 6.40 ns to 4.87 ns at the slow corner, but the routed skew is 0.66 ns
against 0.6 ns, 8,590 register clock pins exceed the 150 ps clock slew at the typical corner, sign-off's RTL
reading cannot model the gated pipeline arrays, and the timing models miss m_axis_tready setup by up to 0.087 ns.
The electrical miss of that run is fixed by 5e5f0e8 (partial sign-off run: electrical 19 of 19, 240.9 mW); the
others are open. The review of the new sections by one reviewer has not been done.

| figure | before: release 1.0.1, becf93e | after: complete run on 5fd0d99 |
|---|---|---|
| power on the workload at tt_025C_1v80 (goal at most 260 mW) | 371.7 mW (SRAM 170.9, clock network 46.3) | 240.0 mW (SRAM 90.0, clock network 44.4) |
| mean clock insertion delay, func, slow corner (target at most 5.0 ns), make skew | 6.40 ns | 4.87 ns |
| skew, registers and SRAM clock pins, slow corner (limit 0.6 ns), make skew | 0.389 ns | **0.662 ns (open)** |
| stream port registers from the mean (limit 0.25 ns), make skew | 0.120 ns | 0.159 ns |

The SRAM power rests on the macro's typical view, whose clock-pin energy does not depend on the chip select, so the
saving on silicon is likely smaller than the figure shows.

The table below is release 1.0.1's layout, from runs/12 on 53bf123, which runs/13 reproduced.

The figures below come from that run unless the run column says otherwise.

| target | requirement | measured | run |
|---|---|---|---|
| setup, both modes, all corners, 5% OCV, extracted | 112 MHz (8.928 ns), slack >= 0 | +0.066 ns | complete, 53bf123 |
| hold, both modes, all corners | slack >= 0 | +0.086 ns | complete, 53bf123 |
| recovery and removal, func, slow and fast corner | slack >= 0 | recovery +0.099 and +3.636 ns, removal +0.323 and +0.093 ns | ECO report, 53bf123 |
| slew, capacitance, fanout | within the limits | 0 over (electrical 19 of 19) | complete, 53bf123 |
| clock skew, registers and SRAM clock pins | within 0.6 ns | 0.389 ns slow, 0.189 ns fast, both modes | make skew, 53bf123 |
| stream port registers against the mean arrival | within 0.25 ns | 0.120 ns slow, 0.077 ns fast | make skew, 53bf123 |
| clock insertion delay (mean arrival, func) | reported | 6.40 ns slow, 2.52 ns fast | make skew, 53bf123 |
| static IR drop per rail, each SRAM at 6 mW | within 3% | 2.00% VPWR, 1.95% VGND (estimate) | complete, 53bf123 |
| power on the workload | reported | 371.7 mW at tt_025C_1v80 (estimate) | complete, 53bf123 |
| DRC and LVS | clean | clean (density not checked) | complete, 53bf123 |
| die area | at most 6,500,000 um2 | **7,718,750 um2 (open)** | complete, 53bf123 |
| starting utilization, synthesized cells over the core less the macros with 10 um halos | 55% +- 1 point | **34.5% (open)** | make check-outline, 53bf123 |
| outline, pins | aspect 1.6, long edge north, pins as flow/pin_order.txt | 3495.5 x 2186.9 um core (1.598), 72 north and 37 west pins in order | make check-floorplan, 53bf123 |
| compliance: clock trunks, padding, reserved met4 tracks | 0 violations | 0, 0 and 0 (764 tracks, 41,097 padded cells) | make compliance, 53bf123 |
| abstract leaves the reserved tracks open | 0 met4 shapes on them | 0 | make check-abstract, 53bf123 |
| timing models against routed timing | constraint arcs within 2 ps, clock to output within 10 ps | all five models pass, worst 5 ps | make compare-views, 32721f2 on the views of 53bf123 |
| chip-level read of the views: ports routed to the abstract, paths timed through the model | 0 router violations, every port path timed | 109 nets, 0 violations, ss and ff | make check-views-top, 72cf7f3 on the views of 53bf123 |
| throughput on the workload (640x64 frame) | at most 2.025 cycles per output pixel | 2.017 | complete, 53bf123 |
| 1280x720 at 60 Hz | 1,866,667 cycles a frame | 1,862,088 cycles (two 640x360 frames on the RTL) | make rate, 53bf123 |
| cells after synthesis | about 60,000 at two lanes (estimate) | 112,086 | complete, 53bf123 |
| bench, coverage | pass, 90% lines and branches | pass | complete, 53bf123 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 17 of 20; survivors 15, 91, 94 and 106 | complete, 53bf123 |
| surviving mutants proved equivalent to the RTL | reported | 91, 94 and 106 proved; 15 by reasoning only | make mutant-equiv, 5625469 |
| equivalence of the final netlist with the RTL | proved | proved, scan held off | make equiv and sign-off, 53bf123 |
| scan shift through 16 chains | all chains | 16 chains, a 256-bit pattern through each, pass | make scan-sim, 53bf123 |

`signoff/pending` lists each known miss with its figure.

## Closed

- Timing at 112 MHz in both modes at all corners, with 5% OCV on extracted parasitics, hold, recovery and removal.
- Slew, capacitance and fanout, DRC and LVS of the final layout, in one complete run.
- Clock skew: 0.389 ns at the slow corner against 0.524 ns before the routed tree balance, and the stream port
  registers 0.120 ns from the mean against 0.200 ns (runs/10_closure.rst).
- Reset distribution: one register copy of the synchronized reset for each unit and each lane, released at the
  third edge, with a testbench check of the release (doc/interface.rst, review row R22).
- Workload in the 1280x720 format: 2.017 cycles per output pixel against 2.025.
- Hand-off views (`make views`): an abstract with the reserved met4 tracks open and a check that holds it to them,
  timing models at ss, ff and tt, SPEF for each, netlists with and without supply pins, port constraints of both
  modes; integration notes in doc/integration.rst. Each timing model matches routed timing of its own corner
  (`make compare-views`), so the fast models carry the fast clock-to-output that a chip's hold checks need.
- Surviving mutants 91, 94 and 106 are proved equivalent to the RTL from reset by the equivalence tool (106 with
  the macros modelled as word memories, 91 with a token invariant that the tool proves first).
- The compliance report shows zero violations in all three classes.

## Open

- Die area: 7.72 mm2 against 6.5 mm2, and starting utilization 34.5% against 55%. Three outline variants were laid
  out and failed (runs/08_outline_attempts.rst): at the specified outline the channels overflowed by 19,630 tracks
  and the band by 2,723, rows of unrotated SRAMs leave 15 of 72 pins on reserved met4 tracks, and channels at 40% of
  their tracks (7.16 mm2) still overflowed by 4,559. The layout adds 38% to the synthesized cell area, so at 6.5
  mm2 the finished cells and their padding would fill 80% of the area outside the macros' halos whatever the macro
  arrangement (runs/12_final_layout.rst). Both stand in signoff/pending.
- Recovery at the slow corner is only +0.099 ns, on the output pool's reset copy, whose loads span three channels
  and the strip; that unit has one reset port (runs/10_closure.rst).
- Clock insertion delay is about 6.4 ns at the slow corner, 72% of the period, which the chip must match.
- Surviving mutant 15 (`rst_n` inverted in the test-mode arm of the synchronized reset) is judged equivalent
  under the specification by reasoning only: it shows only if test_mode falls without the reset that the interface
  requires after it.
- Sign-off's own RTL comparison rests 2,709 of 70,999 compare points on 20,000 random cycles; `make equiv` proves
  the final netlist equal to the RTL in full, with scan held off.
- H(x) and V(x+1) train on the same window and are solved twice (doc/design_review.rst).
- No metal fill, and DRC did not check density. met4 fill would cover the reserved tracks.
- SRAM timing, power and drop figures rest on the macro's typical view and are estimates.
- The views were read at chip level only by a small top that routes and times the block's ports (`make
  check-views-top`), without a supply grid or chip nets across the block. The netlist with supply pins has not been
  through LVS.

`make check` in a clean clone of commit b77af34 passed 18 of 18 steps in 1,487 s, and in a clean clone of 5625469
in 1,766 s beside the complete sign-off run.

## Tools

The project needs the `signoff` command of this machine, which is its sign-off, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and OpenROAD, OpenSTA, KLayout,
Magic, Netgen and Verilator. `build/` is where every stage writes; it may be a link to a scratch folder.

## Test command

    make check

runs what CI runs: the lock, design, bench, mutant and coverage checks of sign-off, synthesis, the four-state
reset check on the RTL and the netlist, the 1280x720 frame-rate run, the flow at full size through the ECO, the
early sign-off run on the placed design, the floorplan and outline checks, the equivalence check of the last
netlist, the scan shift, the routed-timing gate and the compliance report. The frame-rate run, the floorplan and
outline checks, the scan shift and the compliance report are each also run once on a bad input, where they must
fail. It ends with a line `N passed, M failed`.

`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views (`make views`), runs the
project's own checks, the abstract's reserved-track check, the comparison of each timing model with routed
timing and the chip-level read of the views among them, and then the complete sign-off run with
`--record`.
