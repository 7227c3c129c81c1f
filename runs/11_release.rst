Release 1.0
===========

The release run is ``make signoff`` in a clean clone of commit bdb2f68, with ``build/`` empty. It rebuilt every
stage to GDS and the hand-off views, ran the project's own checks and then the complete sign-off run with
``--record``. It took 8,617 s (2 h 24 min) in all: 11 minutes to the GDS, the views and project checks to about 44 minutes from the start, and the sign-off
run the rest, most of it in DRC. Every stage ran on 8 threads, and sign-off with ``-j 6``.

Verdict
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5988 s
   PASS  lvs          10 of 10 items passed, 3300 s
   FAIL  electrical   17 of 19 items passed, 1607 s
           fail slew/func/ss_100C_1v60: 14 pins over; worst u_solve_dispatch.g_lane[0].u_lane/g_multiplier[5].width_stage2[1]$_DFF_P_/D 0.5659 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 14 pins over; worst ... 0.5659 ns (at most 0.5)
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL angklung_edi (not signed off): 27 passed; failed: electrical; open: goals; not applicable: lock, frozen, rebuilt, levels, record

The release is **not signed off**. Two items are open:

- electrical: 14 register inputs in both solver lanes read up to 0.566 ns of slew at the slow corner, in both
  modes, against the 0.5 ns limit. All 14 hang on one tree of inverters that timing repair grew from a tie cell,
  which sign-off times as a signal and the place-and-route timer holds constant, so the flow saw none of them.
- goals: the die is 7,718,753 um2 against 6,500,000 (runs/08_outline_attempts.rst), listed in signoff/pending.

The lock check was not applicable, since the clone stood outside the project's usual place and had no locked
limits beside it; its limits file is the committed copy of the locked one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and all corners
     - +0.068 ns
   * - hold slack, worst of both modes and all corners
     - +0.086 ns
   * - period
     - 8.928 ns (112 MHz)
   * - timed endpoints
     - 114,317, 30 under the 6 timing exceptions
   * - synthesized cells
     - 112,086
   * - cell area after layout
     - 1,594,280 um2
   * - die, core
     - 7,718,750 um2, 7,644,330 um2 (3512.1 x 2197.8 um)
   * - wire length
     - 6.24 m
   * - power on the workload at tt_025C_1v80
     - 371.7 mW (estimate, SRAMs on their typical view)
   * - static drop, VPWR and VGND
     - 2.00% (36 mV) and 1.95% (35 mV)
   * - workload
     - 2.017 cycles per output pixel (limit 2.025)
   * - DRC, LVS
     - clean; SRAM insides not checked (the kit's)

Project checks
--------------

Every project check passed in this run:

.. code-block:: text

   COMPLIANCE PASS: 0 violations
   clock_trunk_low_metal    0
   padding                  0
   reserved_track           0
   reserved met4 tracks: 764, met4 shapes checked: 28828
   func ss_100C_1v60: mean 6.404 ns, skew 0.391 ns (limit 0.600) port registers 106, farthest from the mean by 0.120 ns
   func ff_n40C_1v95: mean 2.516 ns, skew 0.188 ns (limit 0.600) port registers 106, farthest from the mean by 0.077 ns
   shift ss_100C_1v60: mean 6.312 ns, skew 0.391 ns (limit 0.600) port registers 106, farthest from the mean by 0.120 ns
   shift ff_n40C_1v95: mean 2.474 ns, skew 0.188 ns (limit 0.600) port registers 106, farthest from the mean by 0.077 ns
   SCAN PASS: 16 chains shifted 256 bits each
   X CHECK PASS: control outputs known after reset, 48 beats out
   RATE PASS: 1862088 cycles a frame, limit 1866667
   OUTLINE PASS (die area and starting utilization open, listed in signoff/pending)
   TRACK CHECK PASS: every reserved track is open in the abstract outside the SRAM footprints
   eco: setup WNS 0.026 ns, TNS 0.0 ns at the slow corner
   eco: hold WNS 0.093 ns, TNS 0.0 ns at the fast corner

The equivalence check proved the final netlist equal to the RTL with scan held off. Each check's bad-input test
failed as it must (planted reserved-track wire, cut scan chain, 642-pixel lines, swapped north pins, the
floorplan turned on its side, a planted obstruction in the abstract).

Mutants
-------

Sign-off drew 30 mutants over all modules and 20 more in control logic. The bench caught 29 of 30 and 17 of 20,
with 21 and 99 proved equivalent and 18, 100, 107 and 111 set aside by sign-off's rule. Four survive: 91, 94 and
106 in control logic as before, and 15, which inverts ``rst_n`` in the test-mode arm of the synchronized reset
(runs/10_closure.rst).

The equivalence tool then judged 91, 94 and 106 from reset against the unmutated RTL, one unit at a time with the
other units as boxes compared at their pins, test_mode and scan_en held low, and reset release taken as settled
at the clock edge, which sign-off's recovery and removal checks cover (``make mutant-equiv``, the patches in
tests/cases/mutants/ copied from sign-off's draw). On the RTL of this release:

.. code-block:: text

   mutant-equiv: 2 proved, 0 not proved

The tool's verdict lines are in tools/README.rst.

- 94 (the polyphase offset register loading in the wrong phase) is proved on the line buffer and the window.
- 106 (bit 3 of the diagonal buffer's column inverted) changes the macro address pins, and with the macros
  compared at their pins the tool reports a difference at ``addr0[3]``. It is proved on the diagonal buffer with
  each macro modelled as a word memory, under a relabelling of the words that the tool checked, so the proof
  holds for macros that behave as plain word memories.
- 91 (``~rx_token`` stuck at 1) was not proved. The tool's search found no relation in 20 minutes on the RTL of
  c811590, whose line buffer is the same; a proof needs an invariant that ties the receiver's FIFO and the
  configuration queue to the line buffer's counters. ``make mutant-equiv`` lists 91 by default and fails on it, as
  a listed miss, and 91 stays judged by reasoning only, as does 15.
- Mutant 2, which the bench catches, is reported not equivalent by the same check (``make test-mutant-equiv``).

The patches match sign-off's mutants by reading, not by proof.

After the release
-----------------

Commit fba485c gives each load of a constant tree its own tie cell in the last ECO stage (107 loads, 50 tree cells
removed). On its layout a partial sign-off run passed electrical (19 of 19), slack, corners, parasitics,
equivalence, structure, placement, antenna, clocks, power, IR drop, routing and LVS (13 checks, SIGNOFF PARTIAL); the 14 pins of the release run read within the limit there. DRC was not run on that layout,
so no complete run covers it.
