Complete sign-off run on the final layout
=========================================

The run is ``make signoff`` in a clean clone of commit 53bf123, with ``build/`` empty. Its layout is the flow of
fba485c, which gives each load of a constant tree its own tie cell in the last ECO stage. The routed DEF equals,
apart from its header, the one built from fba485c for the partial run in runs/11_release.rst, so the flow repeats
exactly at a fixed thread count. The run took 8,868 s in all: 10 minutes to the GDS, 21 minutes to the views, 42
minutes to the end of the project checks, and the complete sign-off run with ``-j 6`` and ``--record`` the rest.
A clean clone of 5625469 ran ``make check`` beside it (18 passed, 0 failed, 1,766 s).

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 1092 s
   PASS  slack        48 of 48 items passed, 1103 s
   PASS  mutants      2 of 2 items passed, 2808 s
   PASS  lvs          10 of 10 items passed, 3200 s
   PASS  drc          3 of 3 items passed, 6328 s
           note: density was not checked
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 7.7188e+06 (at most 6.5e+06) [open: 7,718,900 um2 against 6,500,000 (3512.1 x 2197.8 um); ...]
   SIGNOFF OPEN angklung_edi (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

The layout is not signed off. Every check passed except the goals, where the die area is open and listed in
signoff/pending; the throughput goal passed. Electrical, which failed the release on 14 slew pins of a constant
inverter tree, passed with 19 of 19 items, and DRC and LVS are clean on this layout. The lock check ran this time
and passed, since the clone stood where the locked limits are found.

Figures
-------

The figures come from ``runs/signoff.csv`` as this run wrote it, and from the project checks of the same run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and all corners
     - +0.066 ns
   * - hold slack, worst of both modes and all corners
     - +0.086 ns
   * - slew, capacitance and fanout
     - 0 over the limits (electrical 19 of 19)
   * - recovery and removal, func (ECO report)
     - recovery +0.099 ns slow and +3.636 ns fast, removal +0.323 ns slow and +0.093 ns fast
   * - clock skew, func and shift
     - 0.389 ns slow, 0.189 ns fast (limit 0.6 ns)
   * - stream port registers from the mean arrival
     - 0.120 ns slow, 0.077 ns fast (limit 0.25 ns)
   * - clock insertion delay (mean arrival, func)
     - 6.403 ns slow, 2.516 ns fast
   * - synthesized cells
     - 112,086
   * - cell area after layout
     - 1,594,230 um2
   * - die, core
     - 7,718,750 um2, 7,644,330 um2 (3512.1 x 2197.8 um)
   * - starting utilization
     - 34.5% against 55% (synthesized cells 1,156,258 um2, macros with 10 um halos 4,297,038 um2)
   * - power on the workload at tt_025C_1v80
     - 371.7 mW (estimate, SRAMs on their typical view)
   * - static drop, VPWR and VGND
     - 2.00% (36 mV) and 1.95% (35 mV), estimates
   * - workload
     - 2.017 cycles per output pixel (limit 2.025)
   * - mutants
     - 29 of 30 and 17 of 20 in control; survivors 15, 91, 94 and 106

The outline row gives die area and starting utilization against their targets: the die is 7,718,750 um2 against
6,500,000 um2 and the starting utilization 34.5% against 55% +- 1 point. Both stand in signoff/pending, with the
three outline variants of runs/08_outline_attempts.rst that failed to close.

The layout adds 38% to the synthesized cell area: 1,156,258 um2 after synthesis, 1,594,230 um2 after the scan
flops, the clock tree, timing repair and hold buffers. The padding sites of the 41,097 cells with five or more
signal pins take about 102,800 um2 more. A 6.5 mm2 die at 1.6:1 with this layout's core margins has a core of
about 6,432,000 um2, which leaves 2,135,000 um2 outside the macros and their halos, channels included. The
finished cells and their padding would fill 80% of that area, against 51% in the present layout, before any track
of the channels is kept for routing. Variant A reached the same bound at global placement (minimum feasible
density 1.003). No arrangement of the fourteen macros changes this sum, so the candidate with two tiers of six
columns and a pair in the band was not laid out.

Project checks
--------------

Every project check of that commit passed, and each bad-input test failed as it must. The model comparison
below joined the project checks after this run and was run on its views separately.

.. code-block:: text

   COMPLIANCE PASS: 0 violations
   reserved met4 tracks: 764, met4 shapes checked: 28768
   func ss_100C_1v60: mean 6.403 ns, skew 0.389 ns (limit 0.600) port registers 106, farthest from the mean by 0.120 ns
   func ff_n40C_1v95: mean 2.516 ns, skew 0.189 ns (limit 0.600) port registers 106, farthest from the mean by 0.077 ns
   SCAN PASS: 16 chains shifted 256 bits each
   X CHECK PASS: control outputs known after reset, 48 beats out
   RATE PASS: 1862088 cycles a frame, limit 1866667
   check_floorplan: PASS
   OPEN: starting utilization 34.5% (cells 1156258 um2, macros with 10 um halos 4297038 um2) against 55% (listed in signoff/pending)
   OUTLINE PASS
   TRACK CHECK PASS: every reserved track is open in the abstract outside the SRAM footprints
   eco: setup WNS 0.026 ns, TNS 0.0 ns at the slow corner
   eco: hold WNS 0.093 ns, TNS 0.0 ns at the fast corner

The equivalence check proved the final netlist equal to the RTL with scan held off. Sign-off's own rtl check
passed too, but notes that 2,709 of its 70,999 compare points rest on 20,000 random cycles rather than a proof.

Timing models against routed timing
-----------------------------------

``make compare-views`` (commit 32721f2, after this run) reads each timing model of ``make views`` at zero slew and
20 fF and compares it with routed timing of the same mode and corner, on this run's database, SPEF and views.
Constraint arcs must equal routed timing with the block's derates within 2 ps, and clock-to-output arcs routed
timing without derates within 10 ps. All five models pass. The fast models give the fast corner's clock-to-output,
so a chip can take its hold checks from them.

.. list-table::
   :header-rows: 1

   * - model
     - ``s_axis_tdata`` setup / hold (ns)
     - ``m_axis_tdata`` clock to output, max / min (ns)
     - worst difference (ns)
   * - func, ss_100C_1v60
     - -2.463 / 4.676
     - 8.334 / 7.475
     - 0.005
   * - func, ff_n40C_1v95
     - -1.084 / 1.776
     - 2.959 / 2.725
     - 0.002
   * - func, tt_025C_1v80
     - -1.609 / 2.689
     - 4.516 / 4.127
     - 0.005
   * - shift, ss_100C_1v60
     - -2.431 / 4.642
     - 8.301 / 7.442
     - 0.005
   * - shift, ff_n40C_1v95
     - -1.067 / 1.757
     - 2.943 / 2.707
     - 0.003

Handed the slow model in the fast session, the check fails as it must (``make test-compare-views``):

.. code-block:: text

   compare: mode=func corner=ff_n40C_1v95 group=m_axis_tdata figure=clock_to_output_min ports=32 model=7.475 derated=2.590 plain=2.726 against=plain difference=4.748 tolerance=0.010 result=FAIL

The clock-to-output arcs carry no derate, about 5% under the block's own derated figures (7.475 against 7.102 ns
at the slow corner), so the chip must apply its own. Arcs at other slews and loads, the ``rst_n`` arcs and the
minimum pulse width arcs were not compared.

Chip-level read of the views
----------------------------

``make check-views-top`` (commit 72cf7f3, after this run) reads the abstract and the functional models of this
run's views into a small top: the block fixed in a die with about 50 um of margin, each of its 109 signal pins
routed to a top port on the facing edge on met1 to met5, then timed through the model at zero external delay.

.. code-block:: text

   views-top: corner=ss_100C_1v60 nets=109 unrouted=0 router_violations=0 antenna_violations=0 design_routed=1
   views-top: corner=ss_100C_1v60 worst setup_slack=-0.580 at scan_out[2] hold_slack=-5.127 at m_axis_tready period=8.928
   VIEWS TOP PASS ss_100C_1v60: 109 nets routed with 0 router violations, every port path timed through the model
   views-top: corner=ff_n40C_1v95 worst setup_slack=5.468 at scan_out[2] hold_slack=-1.957 at m_axis_tready period=8.928
   VIEWS TOP PASS ff_n40C_1v95: 109 nets routed with 0 router violations, every port path timed through the model

The slacks are reported, not judged. With zero external delays the block's clock insertion delay sits in every
arc, so input hold and the slow corner's scan output setup read negative until the chip balances its clock to the
block and applies the hand-off constraints. With one pin moved 20 um under the block's li1 to met3 obstruction the
check fails as it must (``make test-views-top``: 5 router violations and 1 antenna violation). The top has no
supply grid, so the supply pins stayed open. No chip net was routed across the block over the reserved met4
tracks, the tt and shift models were not read, and the top had no DRC or LVS beyond the router's own check.

Mutants
-------

Sign-off's draw had the same four survivors as the release. ``make mutant-equiv`` (commit 5625469, on the RTL of
this run) now proves three of them equivalent to the RTL from reset:

.. code-block:: text

   mutant-equiv: 3 proved, 0 not proved

The tool's verdict lines are in tools/README.rst.

Mutant 91 lets a token through as a pixel at the line buffer's head. It needed an invariant, given to the tool as
hints that it proves before use: every token in the receiver's FIFO closes a whole number of lines at its frame's
width, and the receiver's column and line match the pixels queued since the last token. The same hints on a wrong
variant (``take_token`` at column 1) gave no proof in 634 s. The run took 1,201 s on 4 cores, and mutant 2, which
the bench catches, is still refuted (``make test-mutant-equiv``).

Mutant 15 inverts ``rst_n`` in the test-mode arm of the synchronized reset. It changes only the reset copies' own
state while test_mode is high, which shows only if test_mode falls without the reset that the interface requires
after it. It stays judged equivalent under the specification by reasoning only.

Not checked
-----------

- Metal fill was not inserted and DRC did not check density.
- The SRAMs' insides are the kit's and were not checked by DRC or LVS.
- The netlist with supply pins has not been through LVS. The views were read only by the small top above.
