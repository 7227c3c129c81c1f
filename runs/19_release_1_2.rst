Release 1.2
===========

``make signoff`` in a clean clone of commit 2138f83, with an empty environment and home folder, rebuilt every stage
from synthesis to the GDS and the hand-off views, ran the project's checks and then the complete sign-off run
with ``--record``, on this machine's 15 cores, in 4,754 s (79 min 14 s). It wrote runs/signoff.csv as committed with
this record. The layout is the two-tier floorplan of runs/18 with the read data clock delay and without the routed
tree balance.

.. code-block:: text

   SIGNOFF OPEN angklung_edi (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  grid         7 of 7 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  crossings    4 of 4 items passed, 243 s
   PASS  antenna      1 of 1 items passed, 246 s
   PASS  placement    4 of 4 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 338 s
   PASS  macros       7 of 7 items passed, 504 s
   PASS  parasitics   3 of 3 items passed, 673 s
   PASS  electrical   19 of 19 items passed, 674 s
   PASS  slack        48 of 48 items passed, 691 s
   PASS  corners      12 of 12 items passed, 706 s
   PASS  exceptions   3 of 3 items passed, 1163 s
   PASS  constrained  19 of 19 items passed, 1164 s
   PASS  clocks       10 of 10 items passed, 1164 s
   PASS  sdc          21 of 21 items passed, 1164 s
   PASS  routing      6 of 6 items passed, 1954 s
   PASS  lvs          10 of 10 items passed, 2052 s
   PASS  rtl          7 of 7 items passed, 2052 s
   PASS  gatesim      24 of 24 items passed, 2067 s
   PASS  mutants      2 of 2 items passed, 2667 s
   PASS  power        3 of 3 items passed, 2770 s
   PASS  ir           2 of 2 items passed, 2941 s
   PASS  drc          3 of 3 items passed, 3177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The open goal is the die area, 7,209,687 um2 against 6,500,000, which stands in signoff/pending with the starting
utilization (37.8% against 55%). Every project check of ``make signoff`` passed, each bad-input test failed as it
must, and no make target failed. The layout picture in doc/images/routed.png is this run's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - before (release 1.1, runs/16, 1271f38)
     - after (this run, 2138f83)
   * - die, core
     - 3512.1 x 2197.8 um, 7,718,750 um2
     - 3393.9 x 2124.3 um, 7,209,687 um2
   * - starting utilization (``make check-outline``)
     - 32.0%
     - 37.8%
   * - cell area after layout, other than taps, row ends, diodes and fill (``make cell-area``)
     - 1,539,121 um2
     - 1,556,274 um2
   * - setup and hold slack, worst over modes and corners (sign-off)
     - +0.197 and +0.058 ns
     - +0.334 and +0.089 ns
   * - power on the workload at tt_025C_1v80 (goal 260 mW)
     - 252.1 mW (SRAM 90.0, clock 55.4, sequential 47.7, combinational 58.9)
     - 257.3 mW (SRAM 90.0, clock 60.0, sequential 47.9, combinational 59.5)
   * - static drop, VPWR and VGND (limit 3%)
     - 1.18% and 1.14%
     - 1.44% (25.9 mV) and 1.25% (22.6 mV), worst in the band's middle
   * - clock pin slew at the typical corner (limit 150 ps)
     - 121.9 ps
     - 107.5 ps
   * - mean insertion delay, func, slow and fast (``make skew``)
     - 4.719 and 1.857 ns
     - 4.678 and 1.841 ns
   * - skew, slow and fast (``make skew``)
     - 0.509 and 0.215 ns, registers and macro pins
     - 0.524 and 0.206 ns, registers; the latest macro pin 0.799 and 0.290 ns after the earliest register
   * - stream port registers from the mean, slow and fast
     - 0.064 and 0.052 ns
     - 0.096 and 0.078 ns
   * - SRAM read data registers after their macro's clock pin, slow and fast (limit 0.10 ns)
     - 0.601 and 0.245 ns, reported only, without common path credit
     - 0.004 and 0.014 ns, with common path credit
   * - recovery and removal, func, slow and fast (ECO report)
     - +0.591 and +3.613, +0.481 and +0.143 ns
     - +1.173 and +3.693, +0.374 and +0.106 ns
   * - coverage, lines and branches
     - 98.8% and 98.1%
     - 98.8% and 98.1%
   * - mutants, all and control
     - 28 of 30, 17 of 20; survivors 15, 26, 91, 93, 107
     - 28 of 30, 17 of 20; survivors 15, 26, 91, 93, 107
   * - reserved met4 tracks, supply pins in the abstract
     - 764; VPWR 168, VGND 166
     - 738; VPWR 50, VGND 54

The static drop rose because the band now meets no north or south edge: it is fed from the met5 strap ends on the
west and east edges and from the few met4 straps in the channels that reach the edges (review row R54). Power rose
by 5.2 mW, most of it in the clock network (4.6 mW), whose tree is no longer balanced after routing and whose
buffers were sized up (the clock tree buffer class of ``make cell-area`` grew from 25,915 to 40,916 um2).

Project checks in this run
--------------------------

.. code-block:: text

   COMPLIANCE PASS: 0 violations            (reserved met4 tracks: 738, met4 shapes checked: 35258)
   func ss_100C_1v60: mean 4.678 ns, skew 0.524 ns (limit 0.600) macro clock pins: latest 5.260 ns ..., 0.799 ns
     after the earliest register port registers 106, farthest from the mean by 0.096 ns ... sram read data
     registers clocked up to 0.004 ns after their macro's clock pin ... (limit 0.100) SKEW PASS
   func ff_n40C_1v95: mean 1.841 ns, skew 0.206 ns ... up to 0.014 ns ... SKEW PASS
   test-skew-read: PASS, the bypassed layout failed the read data limit, as it must
   SCAN PASS: 16 chains shifted 256 bits each
   Verdict: EQUIVALENT (exit 0) ... mode replace ...         (RTL against the placement stage's netlist)
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ...   (final against placement)
   X CHECK PASS: control outputs known after reset, 48 beats out
   RATE PASS: 1862088 cycles a frame, limit 1866667
   check_floorplan: PASS
   OPEN: die 3393.9 x 2124.3 um, 7209687 um2 against 6500000 (listed in signoff/pending)
   OPEN: starting utilization 37.8% (cells 1072469 um2, macros with 10 um halos 4297038 um2) against 55% (listed in signoff/pending)
   TRACK CHECK PASS: every reserved track is open in the abstract outside the SRAM footprints
   VIEW COMPARE PASS (five models), VIEWS TOP PASS ss_100C_1v60 and ff_n40C_1v95: 109 nets, 0 router violations
   SRAM UNIT PASS
   LINE RECORD PASS: 3 frames, 78 column records, col_poly_c0 moved 3 times, each after the column phase
   test-mutant-94: PASS, mutant 94 failed as it must
   bench in four states: 12 of 12 runs pass

Cell area by class
------------------

``make cell-area`` on this run's databases, against the same synthesized netlist as release 1.1 (1,072,469 um2 of
standard cells):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Cells
     - Area (um2)
     - Release 1.1 (um2)
   * - scan flop swap, added area
     - 23,369
     - 146,369
     - 146,369
   * - synthesized cells resized, added area
     - 19,312
     - 26,333
     - 26,591
   * - clock gate copies
     - 2,971
     - 66,912
     - 65,605
   * - clock tree buffers
     - 2,056
     - 40,916
     - 25,915
   * - SRAM clock pin delay buffers
     - 22
     - 110
     - none
   * - setup repair buffers and inverters
     - 28,713
     - 176,949
     - 177,803
   * - logic rebuilt by setup repair
     - 19,563
     - 108,420
     - 86,613
   * - slew and load repair
     - 1,963
     - 14,461
     - 20,865
   * - hold buffers: scan shift, SRAM interfaces, functional
     - 416, 133, 529
     - 1,640, 611, 2,208
     - 1,863, 41, 3,346
   * - tap cells
     - 39,436
     - 49,342
     - 58,698

The large classes were not reduced at their causes in this release. Setup repair's buffers come from the repairs
after placement whether or not placement is timing-driven, and a repair that priced area higher and touched only
failing paths missed setup by 1.08 ns (runs/18). Traced back through chains of repair buffers to the first other
driver, 8,054 of the 28,713 sit behind logic gates inside the solver lanes, 5,683 behind logic gates outside the
lanes, 2,913 behind logic rebuilt by repair, 2,829 behind slew repair buffers and 484 on the scan enable tree; the
largest groups behind registers are the lanes' phase registers (723), the accumulator's line-start stages (494)
and the multipliers' result registers (465). Most of the class therefore speeds up arithmetic and its broadcast
within the lanes, which synthesis estimated at 0.10 ns of margin before layout. The clock gate copies follow the banks of 16 that the power goal
chose in release 1.1 (doc/plan.rst, Clock tree). The taps fell with the smaller core.

Not run or not closed
---------------------

- The die area and starting utilization goals (signoff/pending, runs/18).
- Mutants 15, 26, 91, 93 and 107 survive sign-off's bench, as in release 1.1. Sign-off's 93 (the locked copy's
  94) is now caught by the line buffer's column record bench (``make test-mutant-94``), which sign-off's mutant
  check does not run.
- Review rows R30, R32 and R33 stay open, as in release 1.1.
- ``make mutant-equiv`` and ``make check`` were not part of this run. ``make check`` in a clean clone of 02dd9a9
  (the same flow, with run records added) passed 25 of 25 steps in 1,140 s.
