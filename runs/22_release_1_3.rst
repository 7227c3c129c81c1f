Release 1.3
===========

``make signoff`` in a clean clone of commit 1e290cc, with an empty environment and home folder, rebuilt every stage
from synthesis to the GDS and the hand-off views, ran the project's checks and then the complete sign-off run
with ``--record``, on this machine's 15 cores, in 4,591 s (76 min 31 s), and ended with exit status 0. It wrote
runs/signoff.csv as committed with this record, and doc/images/routed.png is this run's layout picture. The layout
is the two-tier floorplan at the specified outline (runs/21), with spare cells, a tie cell and diode for each tied
SRAM pin, and a diode beside each input pin.

.. code-block:: text

   SIGNOFF PASS angklung_edi: 30 passed; not applicable: frozen, rebuilt, levels, record

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 47 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  antenna      1 of 1 items passed, 206 s
   PASS  crossings    4 of 4 items passed, 207 s
   PASS  placement    4 of 4 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  macros       7 of 7 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 380 s
   PASS  electrical   19 of 19 items passed, 380 s
   PASS  slack        48 of 48 items passed, 388 s
   PASS  corners      12 of 12 items passed, 388 s
   PASS  exceptions   3 of 3 items passed, 609 s
   PASS  constrained  19 of 19 items passed, 610 s
   PASS  clocks       10 of 10 items passed, 610 s
   PASS  sdc          21 of 21 items passed, 610 s
   PASS  routing      6 of 6 items passed, 872 s
   PASS  gatesim      24 of 24 items passed, 1644 s
   PASS  power        3 of 3 items passed, 1739 s
   PASS  lvs          10 of 10 items passed, 1769 s
   PASS  ir           2 of 2 items passed, 1801 s
   PASS  rtl          7 of 7 items passed, 1897 s
   PASS  mutants      2 of 2 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 2512 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

Every project check of ``make signoff`` passed, and each bad-input test failed as it must. signoff/pending is
empty: the die area goal passes at 6,289,100 um2.

Runs before the release
-----------------------

Two earlier runs of ``make signoff`` on clean clones did not end clean, and each fix went into its own commit:

- On 02e227b (74 min 49 s): ``SIGNOFF FAIL angklung_edi (not signed off): 28 passed; failed: antenna, drc``.
  Antenna found one tie net of an SRAM (one tie cell for each macro and level, pins on three edges) at a met4 ratio
  of 6,044 against 400 on a 92 um branch to two pins, without the credit of its diode, and DRC found six met4 holes
  under 0.2 um2 (m4.7), all where the router looped between neighbouring pins of such nets. Four project checks
  failed: ``test-scan-sim`` cut a spare flop, which sits on no chain; ``routed-timing`` read -0.017 ns after the
  ECO round, at the blend stage's ``scaled`` registers, whose clock came 0.32 ns before the launching register's;
  ``cell-area`` and ``test-cell-area`` found the port register clock delay and the scan enable repeater in no
  class. Fixes: 2da90bd (the cut takes a chain's cell), 00c248f (classes), fcd8489 (a tie cell and diode for each
  tied pin), 12b4850 (clock delay for late registers whose outputs have room, and the repeater may reach held clock
  gate copies, which had stopped the ECO round with RSZ-3006 on the new layout).
- On 12b4850 (65 min 13 s): ``SIGNOFF PASS angklung_edi: 30 passed``, but ``make check-views-top`` failed: its small
  top read an antenna ratio of 404 against 400 on met2 at ``s_axis_tdata[1]``, whose wire inside the block already
  came to 394. Fix: 1e290cc (a diode beside each of the 56 input pins that no clock enters). Its sign-off figures
  are within 0.01 ns and 0.01 mW of this run's, its cell area 1,368,155 um2.

The early capture step of 12b4850 delayed four registers on the layout of 02e227b (ECO setup -0.017 to +0.027 ns,
read in a scratch copy). On the release layout the ECO round ends at +0.031 ns with no register left failing, so
the step delays none, and its clock delay class holds only the two port register delays of the clock tree stage.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - before (release 1.2, runs/19, 2138f83)
     - after (this run, 1e290cc)
   * - die, core
     - 3393.9 x 2124.3 um, 7,209,687 um2
     - 3171.7 x 1982.9 um, 6,289,100 um2 (goal at most 6,500,000)
   * - starting utilization (``make check-outline``)
     - 37.8%
     - 55.0% (cells 1,058,290 um2, macros with 10 um halos 4,297,038 um2)
   * - cell area after layout, other than taps, row ends, diodes and fill (``make cell-area``)
     - 1,556,274 um2
     - 1,367,309 um2
   * - setup repair's added area (``make cell-area``: buffers and inverters, plus rebuilt logic, less the
       synthesized cells that repair removed)
     - 176,949 + 108,420 = 285,369 um2 before the removed cells, which runs/19 does not give
     - 46,805 + 22,671 - 32,969 = 36,506 um2 (69,475 um2 before the removed cells, 24% of release 1.2's)
   * - setup and hold slack, worst over modes and corners (sign-off)
     - +0.334 and +0.089 ns
     - +0.166 and +0.090 ns
   * - power on the workload at tt_025C_1v80 (goal 260 mW, estimate)
     - 257.3 mW (SRAM 90.0, clock 60.0, sequential 47.9, combinational 59.5)
     - 239.9 mW (SRAM 90.0, clock 53.9, sequential 49.8, combinational 46.2)
   * - static drop, VGND and VPWR (limit 3%, estimate)
     - 1.25% and 1.44%
     - 1.48% (26.7 mV) and 1.47% (26.4 mV), worst in the band's middle
   * - clock pin slew at the typical corner (limit 150 ps)
     - 107.5 ps
     - 125.6 ps
   * - mean insertion delay, func, slow and fast (``make skew``, limit 5.0 ns slow)
     - 4.678 and 1.841 ns
     - 4.520 and 1.782 ns
   * - skew over the registers, slow and fast (``make skew``, limit 0.6 ns)
     - 0.524 and 0.206 ns
     - 0.449 and 0.193 ns; the latest macro pin 0.905 and 0.328 ns after the earliest register
   * - stream port registers from the mean, slow and fast (limit 0.25 ns)
     - 0.096 and 0.078 ns
     - 0.168 and 0.071 ns
   * - SRAM read data registers after their macro's clock pin, slow and fast (limit 0.10 ns)
     - 0.004 and 0.014 ns
     - -0.155 and -0.052 ns
   * - channel fill at the mouths, at global route (``make channel-load``)
     - 54% to 60% in the ring channels and the upper diagonal buffer channel (runs/20)
     - 90% to 100% in the ring channels, 52% to 97% elsewhere, 136% and 164% at the 23.7 um east gap
   * - global route, detailed route
     - 95 gcell edges over, 0 violations
     - 5,782 tracks over on 2,716 gcell edges, 0 violations
   * - recovery and removal, func, slow and fast (sign-off)
     - +1.173 and +3.693, +0.374 and +0.106 ns (ECO report)
     - +1.680 and +3.826, +0.489 and +0.150 ns
   * - mutants: survivors
     - 15, 26, 91, 93, 107
     - 15, 26 (all), 91, 94, 108 (control)
   * - reserved met4 tracks, supply pins in the abstract
     - 738; VPWR 50, VGND 54
     - 690; VPWR 42, VGND 42
   * - spare cells
     - none
     - 1,104 gates and flops and 92 ties in 92 clusters (11,396 um2, 1.1% of the synthesized area)

Power fell by 17.4 mW: the combinational share by 13.3 mW and the clock network by 6.1 mW, while the sequential
share rose by 1.9 mW. The fall goes with setup repair's smaller area and the smaller die; it was not traced by net. The static drop rose from 1.25% to 1.48% on VGND and from 1.44% to 1.47% on VPWR at the smaller outline, whose
band is fed through the met5 strap ends on the west and east edges (doc/integration.rst, Power). The mouth fills
count nets at the last gcell edge inside a tier: the global router reads them over capacity, and the detailed
router routed every net with no violation (runs/21, Global route against detailed route).

Channel load
------------

.. code-block:: text

   channel load: lower 0, x 424.8 to 463.7 um, 113 tracks: middle 32 nets 28.3%, mouth 100 nets 90.1% (repair 23, register 30, macro 22)
   channel load: lower 2, x 1326.4 to 1365.3 um, 113 tracks: middle 44 nets 38.9%, mouth 103 nets 91.2% (repair 34, register 20, macro 21)
   channel load: lower 6, x 3152.6 to 3163.4 um, 33 tracks: middle 7 nets 21.2%, mouth 45 nets 136.4% (repair 0, register 0, macro 45)
   channel load: upper 2, x 1326.4 to 1365.3 um, 113 tracks: middle 56 nets 49.6%, mouth 113 nets 100.0% (repair 37, register 28, macro 17)
   channel load: upper 5, x 2683.4 to 2736.1 um, 156 tracks: middle 99 nets 63.5%, mouth 140 nets 89.7% (repair 103, register 2, macro 1)
   channel load: upper 6, x 3152.6 to 3163.4 um, 33 tracks: middle 16 nets 48.5%, mouth 54 nets 163.6% (repair 9, register 0, macro 45)
   channel load: 14 channels and tiers, report build/groute/reports/channel_load.rpt, 11 s

Project checks in this run
--------------------------

.. code-block:: text

   floorplan: core 3155.14 x 1972.00 um, die 3171.70 x 1982.88 um, columns 3168.05 um wide, band 605.80 um tall
   place: 190 tie cells of their own for the SRAMs' tied inputs, one for each pin
   eco: setup WNS 0.031 ns, TNS 0.0 ns at the slow corner           (functional round)
   eco: hold WNS 0.097 ns, TNS 0.0 ns at the fast corner
   port buffers: 56 input ports get a diode beside their pin
   COMPLIANCE PASS: 0 violations
   func ss_100C_1v60: mean 4.520 ns, skew 0.449 ns (limit 0.600) ... port registers 106, farthest from the mean by
     0.168 ns ... sram read data registers clocked up to -0.155 ns after their macro's clock pin ... SKEW PASS
   func ff_n40C_1v95: mean 1.782 ns, skew 0.193 ns ... 0.071 ns ... up to -0.052 ns ... SKEW PASS
   SCAN PASS: 16 chains shifted 256 bits each
   test-scan-sim: PASS, the cut chain failed as it must
   Verdict: EQUIVALENT (exit 0) ... mode replace ...         (RTL against the placement stage's netlist)
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ...   (final against placement)
   RATE PASS: 1862088 cycles a frame, limit 1866667
   check_floorplan: PASS
   pass: starting utilization 55.0% (cells 1058290 um2, macros with 10 um halos 4297038 um2) against 55%
   OUTLINE PASS
   TRACK CHECK PASS: every reserved track is open in the abstract outside the SRAM footprints
   VIEW COMPARE PASS (five models); VIEWS TOP PASS ss_100C_1v60 and ff_n40C_1v95: 109 nets, 0 router violations
   SRAM UNIT PASS
   PASS tie_high, idle_selected, idle_deselected; FAIL tie_low (the old tie, as it must)      (make sram-idle)
   CELL AREA PASS: every cell of 8 databases in a class
   bench in four states: 12 of 12 runs pass

Cell area by class
------------------

``make cell-area`` on this run's databases, against the synthesized netlist (1,058,290 um2 of standard cells):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Cells
     - Area (um2)
     - Release 1.2 (um2)
   * - scan flop swap, added area
     - 23,383
     - 146,474
     - 146,369
   * - synthesized cells resized, added area
     - 11,109
     - 2,837
     - 26,333
   * - clock gate copies
     - 2,659
     - 59,885
     - 66,912
   * - clock tree buffers
     - 1,788
     - 36,993
     - 40,916
   * - SRAM clock pin delay buffers, port register clock delay
     - 34, 2
     - 170, 8
     - 110, none
   * - setup repair buffers and inverters
     - 7,653
     - 46,805
     - 176,949
   * - logic rebuilt by setup repair
     - 3,590
     - 22,671
     - 108,420
   * - slew and load repair
     - 787
     - 6,365
     - 14,461
   * - hold buffers: scan shift, SRAM interfaces, functional
     - 390, 176, 579
     - 1,508, 994, 2,411
     - 1,640, 611, 2,208
   * - spare cells and their ties
     - 1,196
     - 11,396
     - none
   * - tie cells added by repair, SRAM ties included
     - 334
     - 1,254
     - not listed
   * - subtotal, other than taps, row ends, diodes and fill
     - 123,845
     - 1,367,309
     - 1,556,274

Setup repair's classes shrank at their cause: the constraints had held every data net to 0.5 ns of slew, which
placement's repair met with 260,003 um2 of buffers and resizing; with the kit's 1.5 ns for data nets and 0.5 ns
for clocks it added 41,716 um2 (runs/21, commit 2a75975). The clock tree buffers fell from 40,916 to 36,993 um2 (not traced
further); their growth in release 1.2 came from the routed tree balance, which sized gate copy drivers down
and was then turned off (runs/20). The scan swap and the clock gate copies were not changed; their causes are full
scan on every register and a gate copy for each bank of up to 16 registers (doc/plan.rst).

Not done
--------

- The synthesized netlist was not changed: no RTL change to the lanes, no register copies and no other mapping
  goal were tried, since the repair's area fell below half of release 1.2's with the slew limits alone.
- The early capture step was exercised only on the earlier layout, in a scratch copy; its clock delays are not on
  the release layout.
- The global router's overflow (2,716 edges) was again not compared net by net with the detailed routes.
- The sign-off figures rest on the SRAMs' typical view where a path, the power or the drop touches an SRAM, and are
  estimates there. Density was not checked and the layout has no metal fill.
