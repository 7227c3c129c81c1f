Cell growth, empty channels and the outline at 55%
===================================================

Release 1.2 laid out 1,072,469 um2 of synthesized cells as 1,556,274 um2 and took a die of 7.21 mm2 at 37.8%
starting utilization, because narrower channels had overflowed at global route. We first measured where the cell
growth came from, then tried channels that hold no cell, and finally routed the release 1.2 arrangement in detail
at narrower fills. Every layout below was built with 8 threads from synthesis (or the synthesized netlist of the
run named) on working copies of commits 7d1b206 to 1cec31f; the figures are from the stage logs, ``make
cell-area``, ``make channel-load`` and, where named, ``signoff run --only``.

Cell growth
-----------

Placement without any repair (X1, release 1.2 flow with ``-keep_resize_below_overflow 0`` and no repair step) read
a worst slack of -25.5 ns, but only 432 registers failed, 110 of them on the reset copies' recovery and most of the
rest behind the 46 nets that synthesis leaves unbuffered for layout. The 28,713 setup repair buffers of release 1.2
were therefore not needed for the netlist's logic. The placement log names their origin:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 260003.111 um^2 (+17.81%)

The constraints held every net to 0.5 ns of slew, and at the slow corner a small cell with a few loads passes that.
Three runs on the release 1.2 outline:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Placement repair
     - Cell area after the tree
     - Global route
   * - B0, release 1.2 flow
     - +260,003 um2
     - 5,558,537 um2 with macros
     - 90 tracks on 95 edges
   * - X2, repair told to give slack beyond the target for area (not kept)
     - +252,108 um2
     - 5,538,450 um2
     - 49 tracks on 53 edges
   * - X4, data nets at the kit's 1.5 ns, clocks at 0.5 ns (commit 2a75975)
     - +41,716 um2
     - 5,371,843 um2
     - 59 tracks on 60 edges

X4 went on to GDS: the cell area other than physical cells fell from 1,556,274 to 1,376,274 um2, the setup repair
buffers from 176,949 to 45,482 um2 and the logic that repair rebuilt from 108,420 to 22,449 um2. The functional ECO
round ended at +0.212 ns setup. ``signoff run --only slack,electrical,clocks,power,ir`` passed all five groups,
with setup +0.357 ns, hold +0.043 ns, 247.5 mW and 1.38% drop. The SRAM inputs were then held to 0.5 ns for a
while through the flow's copy of their view (run I1): the write data nets down the ring channels were split into a
branch for each macro, the channels overflowed, and the SRAM inputs keep the design's limit.

Channels without cells
----------------------

The channel load report of release 1.2 found the ring channels' mouths at 54 to 60% of their tracks, half of the
nets driven by repair buffers and a quarter by the interface registers beside the pins (runs/20). We removed the
rows between the columns and held the interface registers at the mouths:

.. list-table::
   :header-rows: 1
   :widths: 26 20 26 28

   * - Run
     - Die, start util.
     - Global route
     - Further
   * - V1, 40%, pairs counted at one half
     - 6.99 mm2, 40.3%
     - 140 tracks on 133 edges
     - not routed
   * - W60, 60%, read data counted in full
     - 6.71 mm2, 45.2%
     - 135 tracks on 127 edges
     - routed clean; ECO round -0.861 ns setup
   * - W80, 80%
     - 6.50 mm2, 49.6%
     - 585 tracks on 475 edges
     - 118 nets at a ring mouth: 60 read data, 34 write data, 22 ties
   * - M80, 80%, a tie cell for each macro
     - 6.497 mm2, 49.6%
     - 283 tracks on 263 edges
     - routed clean; ECO round -0.388 ns; 426 read data pins over their load limit
   * - D80, M80 with a fenced buffer beside each read data pin
     - 6.497 mm2, 49.6%
     - 1,784 tracks on 698 edges, setup -4.29 ns
     - stopped

The empty channels routed, but the macro's view allows 27.6 fF on a read data pin, and the register at the mouth
put up to 690 um of wire (about 0.1 pF) on it. Repair could only add buffers at the mouth, which left chains of ten
buffers on the half-cycle read path. The idea was reverted (commit 04e32df). Two of its findings stay: every
macro's tied inputs now share one tie cell for each level, and the channel widths no longer stop at global route.

Global route against detailed route
-----------------------------------

The release 1.2 arrangement, with the kit's slew limit and the macros' own tie cells, was taken through detailed
routing and the functional ECO round at narrower fills. Release 1.2's flow had stopped at 150 edges over capacity,
so R7 and R8 of runs/18 had never been routed in detail.

.. list-table::
   :header-rows: 1
   :widths: 20 22 24 17 17

   * - Run
     - Die, start util.
     - Global route
     - Detailed route
     - ECO round setup / hold
   * - A45
     - 6.85 mm2, 42.7%
     - 738 tracks on 530 edges
     - 0 violations
     - +0.040 / +0.086 ns
   * - A50
     - 6.70 mm2, 45.3%
     - 2,328 tracks on 1,313 edges
     - 0 violations
     - not run
   * - A60
     - 6.60 mm2, 47.4%
     - 844 tracks on 1,848 edges
     - 0 violations
     - +0.129 / +0.090 ns
   * - A65
     - 6.52 mm2, 49.2%
     - 2,905 tracks on 1,329 edges
     - 0 violations
     - +0.044 / +0.092 ns
   * - A70
     - 6.497 mm2, 49.6%
     - 3,360 tracks on 1,640 edges
     - 0 violations
     - +0.075 / +0.092 ns
   * - A80
     - 6.43 mm2, 51.4%
     - 4,803 tracks on 2,821 edges
     - 0 violations
     - +0.044 / +0.092 ns
   * - AU55, the specified outline
     - 6.289 mm2, 55.0%
     - 3,895 tracks on 2,256 edges
     - 0 violations
     - +0.030 / +0.092 ns

The global router's capacities under-read what the detailed router achieves by a wide margin, and its overflow did
not even grow with the fill. The flow now builds the specified outline (commit 1cec31f), and the global route stage
stops only beyond 5,000 edges. On AU55, ``make skew`` read a mean insertion delay of 4.382 ns, 0.411 ns of skew over
the registers, the stream port registers 0.166 ns from the mean and the read data registers up to 0.048 ns after
their macro, all within their limits.

At the specified outline the channels take 87% of their raw tracks, and global placement needed 85% of the band's
free area with the padding sites.

Closing the specified outline
-----------------------------

``signoff run --only`` on AU55 (slack, electrical, clocks, power, ir and the layout groups) passed slack, corners,
grid, macros and placement, and failed four groups:

.. code-block:: text

   FAIL  antenna      sram_tie_10 on met4 at ...g_ring[1].g_half[1].u_sram.u_macro/din0[30] (ratio 407.36, at most 400.00)
   ERROR power        ... final.v:312248: ERROR: Failed to detect width for identifier \sram_tie_0!
   FAIL  electrical   slew/func/ss_100C_1v60: 20 pins over; worst _35450_/B2 1.64 ns (at most 1.5)
   FAIL  parasitics   24 of 126870 loaded nets have no or partial parasitics: sram_tie_0, sram_tie_1, ...

The macros' new tie cells and their nets had the same names, which the netlist reader took as one object; the
nets are now named apart. A tie net runs along the macro's edge, and antenna repair had passed the two held nets
by, so each now carries a diode of its own. The flow's extraction had every data net within 1.5 ns, and sign-off's
read up to 1.64 ns on long nets in the dense band, so the flow now repairs data nets to 1.3 ns, while sign-off
keeps the kit's 1.5 ns (constraints, by role), and the ECO round's load repair keeps 10% of each capacitance limit
in hand. With these and the spare cells (I3), electrical, parasitics, slack, structure, placement, grid and macros
passed; antenna still found the two tie nets (400.71 and 409.84), before the diodes were added.

The clock tree then set the last limits. ``make skew`` on four layouts of the same outline:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - skew over registers
     - port registers from the mean
     - read data after their pin
     - verdict
   * - AU55
     - 0.411 ns
     - 0.166 ns
     - 0.048 ns
     - pass
   * - I3, with spares and the fixes above
     - 0.473 ns
     - 0.281 ns
     - 0.058 ns
     - fail, port registers
   * - I4, I3 without spares
     - 1.082 ns
     - 0.139 ns
     - 0.040 ns
     - fail, one leaf clkbuf_8 with 0.31 pF and 0.81 ns of slew at u_blend
   * - I6, I3 with the tie diodes
     - 0.490 ns
     - 0.148 ns
     - 0.122 ns
     - fail, read data

The transmitter's port registers came 0.13 ns after the mean at the clock tree stage and 0.28 ns routed, and the
read data registers 0.124 ns later against their macro's pin than the stage's estimate. The clock tree stage now
moves late port registers up one clock buffer behind a delay chain, which took them to -0.039 to +0.048 ns, and
delays each macro pin until its read data registers come at least 0.05 ns before it.

Not done
--------

- The global router's overflow was not compared net by net with the detailed routes; the stage's bound of 5,000
  edges rests on these seven layouts only.
- X2, W60, W70, V1 and T70 (a tie merge after placement repair, which missed the ties that repair had already
  buffered) were judged at global route or the ECO round only, and D80 and F70 (read data registers fenced in the
  channels) were stopped at global route. MU55 (empty channels at 55%) left 2,172 tracks over on 1,218 edges and
  was stopped.
- I4's slow leaf net (u_blend) was not traced to its cause. The layouts differ from draw to draw by more than the
  clock limits' margins, and the port register and read data steps were checked on one layout only.
- None of these layouts was run through the complete sign-off; the release 1.3 run is recorded in runs/22.
