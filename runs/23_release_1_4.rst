Release 1.4
===========

``make signoff`` in a clean clone of commit 5975b7e, with an empty environment and home folder, rebuilt every stage
from synthesis to the GDS and the hand-off views, ran the project's checks and then the complete sign-off run
with ``--record``, on this machine's 15 cores, in 5,140 s (85 min 40 s), and ended with exit status 0. It wrote
runs/signoff.csv as committed with this record, and doc/images/routed.png is this run's layout picture.

.. code-block:: text

   SIGNOFF OPEN angklung_edi (not signed off): 28 passed; open: sdc; not applicable: lock, frozen, rebuilt, levels, record

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  crossings    4 of 4 items passed, 189 s
   PASS  antenna      1 of 1 items passed, 203 s
   PASS  placement    4 of 4 items passed, 207 s
   PASS  macros       7 of 7 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 388 s
   PASS  electrical   19 of 19 items passed, 389 s
   PASS  corners      12 of 12 items passed, 393 s
   PASS  slack        48 of 48 items passed, 394 s
   PASS  exceptions   3 of 3 items passed, 694 s
   PASS  constrained  19 of 19 items passed, 696 s
   PASS  clocks       10 of 10 items passed, 696 s
   OPEN  sdc          19 of 21 items passed, 696 s
   PASS  routing      6 of 6 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1599 s
   PASS  rtl          7 of 7 items passed, 1658 s
   PASS  lvs          10 of 10 items passed, 1757 s
   PASS  mutants      2 of 2 items passed, 2216 s
   PASS  power        3 of 3 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 2367 s
   PASS  ir           2 of 2 items passed, 2385 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The lock group had nothing to compare in the clean clone (not applicable); run from the working copy of the same
commit with ``--only lock``, it passed 3 of 3. The one open item is the sdc check's reading of the SRAM's early check derates, listed in signoff/pending with a
'tool:' reason (below). Every project check of ``make signoff`` passed, and each bad-input test failed as it must.

What changed
------------

- The constraints derate the SRAM's setup and hold checks (``-cell_check``) by the same corner factors as its
  delays, late and early, in both modes and every role. Before, the macro's 0.103 ns setup and -0.056 ns hold were
  timed at their typical values at both corners while its clock-to-output was scaled by 1.95. ``make
  sram-check-derate`` holds each margin to the scale of the clock-to-output delay in both modes and four roles, and
  fails on constraints without the ``-cell_check`` lines (setup x1.000 against x1.950).
- The routed-timing gate times the final database, from which the GDS and views are made, once per mode, where it
  read only the functional ECO stage's log. ``make test-routed-timing`` puts four delay buffers in front of the
  first cell on ``m_axis_tready`` in a copy of that database, which leaves the functional ECO log as it was, and
  the gate fails at -3.231 ns.
- The assertions of the line buffer, output reorder, blend and diagonal buffer are off from the first edge with
  ``scan_en`` high until the next reset. ``make shift-reset`` runs frames, 1,000 shift and 200 capture edges on
  scan_clk with every input random, a reset and a checked 32x8 frame, at LANES = 2 and 4. Before the mend the
  output reorder's ``a_write_hits_owned_page`` failed at scan_clk edge 91 (LANES = 2) and ``a_free_of_held_page``
  at edge 60 (LANES = 4). A copy whose checks follow ``scan_en`` alone fails ``a_free_of_held_page`` three times in
  the capture edges, so the bench tells the two apart. Synthesis drops the new register, and the netlist is
  byte for byte the one synthesized before the mend.
- The floorplan gives the width that the snapped columns leave at the east edge back to the channels (below).

Layout
------

The derated checks moved synthesis to 0.7% less cell area (1,050,974 against 1,058,290 um2). At the specified
utilization the core became 3.2 um narrower, the column snapping took a phase step (4.6 um) from five channels, and
the east gap grew from 10.8 to 30.6 um. The channels at the input stream and the output pool's control, now
25.06 um, lost every row to ``cut_rows``, the input port buffers were placed 430 um from their pins in the next
channel, and global routing stopped with GRT-0116 (716 nets across 535 tracks at the upper tier's mouths, 11,431
tracks over). The floorplan now returns width beyond 10 um at the east edge to the channels, a phase step at a
time, first to a channel with nets and no rows and then to the one with the most nets for its width between the
halos. Global routing then finishes with 5,215 tracks over on 1,831 gcell edges, tightest 146%, and detailed
routing with 0 violations.

The ECO round ends at +0.032 ns setup and +0.089 ns hold in the flow's session, with no register for the early
capture step. With the derated checks, the worst SRAM input path in that session has 4.349 ns of setup slack at
the slow corner (``u_out_reorder.g_macro[2]`` din0[21]) and 0.106 ns of hold at the fast corner
(``u_line_buffer.g_ring[3].g_half[0]`` web0), so no SRAM path needed closing.

Runs before the release
-----------------------

A ``make signoff`` on 1d71822 (86 min 22 s) ended ``SIGNOFF FAIL angklung_edi (not signed off): 27 passed; failed:
ir, sdc``:

- sdc failed ``derate/func`` and ``derate/shift``: "sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the
  derate helps, by 10%". Every hold check in the macro's view is -0.056 ns, so an early factor below 1 makes the
  hold stricter (-0.050 ns at 0.90, -0.033 ns at 0.59), and a factor of 1 or more would loosen it. The constraints
  keep the corner factors, and a1c1d21 lists the item in signoff/pending as a 'tool:' row, for the whole run and
  for the early run, which reads only its own rows. ``make sram-check-derate`` stands in.
- ir could not run: the feed points in the configuration, written from release 1.3's DEF, put the east met5
  points at x = 3162.42 um, on no wire of the 3.2 um narrower die. 5975b7e writes them again from the new final
  DEF.

The layout, the project checks and every other group of that run are those of this run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - before (release 1.3, runs/22, 1e290cc)
     - after (this run, 5975b7e)
   * - die, core
     - 3171.7 x 1982.9 um, 6,289,100 um2
     - 3168.5 x 1982.9 um, 6,282,716 um2; core 3151.9 x 1972.0 um
   * - starting utilization (``make check-outline``)
     - 55.0%
     - 54.8% (cells 1,050,974 um2)
   * - channels, west to east (um)
     - 38.86, 29.66, 38.86, 38.86, 29.66, 52.66, east 10.8
     - 38.86, 29.66, 34.26, 38.86, 29.66, 52.66, east 11.87
   * - global route, detailed route
     - 5,782 tracks over on 2,716 gcell edges, 0 violations
     - 5,215 tracks over on 1,831 gcell edges, 0 violations
   * - channel fill at the mouths (``make channel-load``)
     - 90% to 100% in the ring channels, 164% at the east gap
     - 34% to 102% (upper 3 at 101.8%, east gap 102.7%)
   * - cell area after layout, other than taps, row ends, diodes and fill (``make cell-area``)
     - 1,367,309 um2
     - 1,367,410 um2
   * - setup repair's added area (``make cell-area``)
     - 36,506 um2 net, 69,475 gross
     - 41,076 um2 net (52,002 + 18,781 - 29,707), 70,783 gross
   * - setup and hold slack, worst over modes and corners (sign-off)
     - +0.166 and +0.090 ns
     - +0.161 and +0.089 ns
   * - recovery and removal, func, slow and fast (sign-off)
     - +1.680 and +3.826, +0.489 and +0.150 ns
     - +0.478 and +3.871, +0.368 and +0.113 ns
   * - routed-timing gate on the final database (func setup and hold, shift setup and hold)
     - not run on the final database
     - +0.032, +0.089, +17.708, +0.089 ns
   * - power on the workload at tt_025C_1v80 (goal 260 mW, estimate)
     - 239.9 mW
     - 239.9 mW (SRAM 90.0, clock 54.1, sequential 49.5, combinational 46.4)
   * - static drop, VGND and VPWR (limit 3%, estimate)
     - 1.48% and 1.47%
     - 1.50% (27.1 mV) and 1.47% (26.5 mV), worst in the band's middle
   * - clock pin slew at the typical corner (limit 150 ps)
     - 125.6 ps
     - 114.1 ps
   * - mean insertion delay, func, slow and fast (``make skew``, limit 5.0 ns slow)
     - 4.520 and 1.782 ns
     - 4.453 and 1.754 ns
   * - skew over the registers, slow and fast (``make skew``, limit 0.6 ns)
     - 0.449 and 0.193 ns
     - 0.549 and 0.228 ns; the latest macro pin 0.856 and 0.336 ns after the earliest register
   * - stream port registers from the mean, slow and fast (limit 0.25 ns)
     - 0.168 and 0.071 ns
     - 0.139 and 0.078 ns
   * - SRAM read data registers after their macro's clock pin, slow and fast (limit 0.10 ns)
     - -0.155 and -0.052 ns
     - -0.103 and -0.026 ns
   * - mutants: survivors
     - 15, 26 (all), 91, 94, 108 (control)
     - 15, 26 (all), 91, 94, 108 (control)

Not checked or weak
-------------------

- The skew over the registers at the slow corner is 0.549 ns against 0.6 ns, 0.100 ns closer to the limit than
  in release 1.3; the layout change moved it, and the margin was not worked on.
- The east gap's least width (10 um) and the channel width that keeps rows (29 um) rest on this layout and
  release 1.3's; ``cut_rows`` was not read for the exact threshold between 25.06 um (no rows) and 29.66 um (rows).
- The timer applies no derate to the macro's minimum pulse width (0.978 ns); scaled by 1.95 it would still leave
  2.55 ns of a 4.464 ns phase.
- ``make sram-check-derate`` reads one address pin of one macro; every setup and hold arc of the view has the same
  value, which is why one pin stands for all.
- ``make shift-reset`` does not show that the assertions are on again after the reset.
- The delay buffers of ``make test-routed-timing`` are placed by the tool and not routed, so their nets carry no
  extracted wire.
