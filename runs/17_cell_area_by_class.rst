Cell area by class on the release 1.1 layout
============================================

The release 1.1 final layout, built from commit 1271f38 in the complete run of runs/16, holds 1,539,121 um2 of
cells other than taps, row ends, diodes and fill. That is 43.5% more than the 1,072,469 um2 of standard cells in
its synthesized netlist. We broke the layout's cell area down by where each cell comes from, with the new report
``make cell-area`` (scripts/cell_area_classes.tcl). No layout was built for this record.

What was read
-------------

- The synthesized netlist of that run, linked on the LEF views that flow/setup.tcl reads (the kit's technology
  and cell LEFs and the flow's copy of the SRAM LEF).
- The final database, which the report tabulates in full.
- The databases of placement, clock tree, global route, route, both ECO rounds and the final stage, for the count
  of each class at every stage.

A cell that the netlist holds under the same name counts at its synthesized area. Where its master changed, a
flop adds the area of its scan twin (as flow/scan_insert.tcl picks it) to the scan swap, and any further change
goes to resizing. Cells that the flow added are classed by name, and physical and tie cells by master. A hold
buffer is classed by the first driver above it and the last loads below it, through buffers, inverters and delay
cells. The report read all eight databases in about 6 s.

Result
------

Shares are of the synthesized standard-cell area. The fourteen SRAM macros (3,983,539 um2) are the same in both
and left out.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share
   * - synthesized cells at their synthesized area
     - 98,624
     - 982,129
     - 91.6%
   * - scan flop swap, added area
     - 23,369
     - 146,369
     - 13.6%
   * - synthesized cells resized, added area
     - 19,370
     - 26,591
     - 2.5%
   * - clock gate copies
     - 2,913
     - 65,605
     - 6.1%
   * - drawn clock structure (region, branch and trunk drivers)
     - 7
     - 175
     - 0.0%
   * - clock tree buffers
     - 2,282
     - 25,915
     - 2.4%
   * - setup repair buffers and inverters
     - 29,120
     - 177,803
     - 16.6%
   * - logic rebuilt by setup repair
     - 14,987
     - 86,613
     - 8.1%
   * - slew and load repair buffers
     - 2,369
     - 20,865
     - 1.9%
   * - hold buffers, scan shift paths
     - 455
     - 1,863
     - 0.2%
   * - hold buffers, SRAM interfaces
     - 11
     - 41
     - 0.0%
   * - hold buffers, functional paths
     - 765
     - 3,346
     - 0.3%
   * - port buffers
     - 17
     - 149
     - 0.0%
   * - tie cells added by repair
     - 322
     - 1,209
     - 0.1%
   * - antenna repair buffers and loads
     - 65
     - 448
     - 0.0%
   * - **cells other than physical**
     - **151,937**
     - **1,539,121**
     - **143.5%**
   * - antenna diodes
     - 30
     - 75
     - 0.0%
   * - tap cells
     - 46,913
     - 58,698
     - 5.5%
   * - row end cells
     - 5,704
     - 7,137
     - 0.7%
   * - fill cells
     - 340,800
     - 1,882,349
     - 175.5%
   * - **total**
     - **545,384**
     - **3,487,380**
     - **325.2%**
   * - padding, two sites of 0.46 x 2.72 um for each padded cell (held by fill)
     - 41,381
     - 103,552
     - 9.7%
   * - synthesized cells removed by repair (not in the total)
     - 12,309
     - -90,339
     - -8.4%

The scan swap and resizing rows count cells that the first row already holds, so the total counts each cell
once. The layout has no decap cells.

The counts by stage show where each class grows:

.. code-block:: text

   class                                                   place      cts   groute    route eco_func eco_shift    final
   synthesized cells at their synthesized area            108878   101146    98624    98624    98624    98624    98624
   setup repair buffers and inverters (rebuffer*)          33441    30214    29177    29177    29177    29177    29120
   logic rebuilt by setup repair (remap*)                      0    10927    14987    14987    14987    14987    14987
   slew and load repair (load_slew*, max_cap*, wire*)       2434     1170     2039     2073     2369     2369     2369
   hold buffers, scan shift paths                              0      164      455      455      455      455      455
   hold buffers, SRAM interfaces                               0        0       11       11       11       11       11
   hold buffers, functional paths                              0      401      765      765      765      765      765
   antenna repair cells (antbuf*, antload*)                    0        0       53       65       65       65       65
   antenna diodes                                              0        0        8       30       30       30       30
   synthesized cells removed                                2055     9787    12309    12309    12309    12309    12309
   cell area other than physical, um2                    1450318  1523620  1552553  1552783  1539097  1539097  1539121

Largest classes
---------------

- Fill covers 1.88 mm2, the empty core of an outline that the macro block sets, at 32.0% starting utilization
  (runs/16). It costs nothing beyond that outline.
- Setup repair adds the most: 29,120 buffers and inverters (177,803 um2). 33,441 of them already stand at
  placement, and later repairs take about 4,300 out again. The synthesized netlist is far from the period before
  any repair (synthesis report: worst slack -11.25 ns, total -7,051 ns, by ideal clocks and fan-out wires), which
  is the likely cause.
- The scan swap adds 146,369 um2. Each of the 23,369 flops becomes its scan twin, 2.30 um (five sites) wider at
  every drive strength but for the set flops, which is 6.26 um2 a flop on average. The swap is complete before
  placement.
- Padding keeps 103,552 um2 of sites free around 41,381 cells. These sites hold fill, so they are part of the
  fill row and not added again.
- Setup repair rebuilds logic at the clock tree stage (10,927 cells) and at global route (4,060 more). Over the
  same stages the synthesized cells that repair removed grow from 2,055 to 12,309, so the rebuilt cells (86,613
  um2) replace synthesized logic (90,339 um2) at about the same area.
- The 2,913 clock gate copies (sdlclkp_4, 65,605 um2) come from the banks of at most 16 registers of release 1.1.
  The trees below them and below the region drivers add 2,282 clock buffers (25,915 um2).
- Resizing changed 19,370 synthesized cells by +26,591 um2 in all. One of them is the root clock mux, which the
  clock structure script swaps from mux2_4 to mux2_8 (+11.3 um2).

Hold buffers
------------

The 1,231 hold buffers take 5,250 um2, 0.5% of the synthesized area. The report splits them as follows:

.. code-block:: text

   hold buffers, functional paths   from a logic gate to functional inputs                   10
   hold buffers, functional paths   from a register to functional inputs                    706
   hold buffers, functional paths   from an input port to functional inputs                  49
   hold buffers, scan shift paths   from a register to scan and functional inputs            47
   hold buffers, scan shift paths   from a register to scan inputs only                     404
   hold buffers, scan shift paths   from an input port to scan inputs only                    4
   hold buffers, SRAM interfaces    from a register to an SRAM input                         11

- 455 sit on scan shift paths. 404 of these lie between a register and scan inputs alone, 47 on a register
  output that feeds a scan input and functional inputs, and 4 between a scan_in port and the first flop of its
  chain.
- 11 sit at the SRAM interfaces, all between an address register and a macro address pin. None lies between a
  macro's read data and its register, since each dout pin in use drives one register directly, and that data
  leaves the macro after the falling edge.
- 765 sit on functional paths. 706 start at a register, 49 at a stream input port, and 10 at a logic gate (9 of
  these between a reset mux and the asynchronous reset pins of registers). Most of the register ones drive the D
  input of another register with nothing in between, 245 of them behind the column delay line
  (``u_window.delay_data``). Such a path has no logic to delay it, so skew between the two registers' clock
  branches at the fast corner falls on it directly.

The clock tree stage adds 565 of them (164 scan, 401 functional) and global route 666 more (291 scan, 11 SRAM,
364 functional). Routing and both ECO rounds add none, the shift-mode round included. Every stage up to routing
reads the functional constraints alone, which hold scan_en at 0 by case analysis. The kit's Liberty gives the hold
check at SCD no condition on SCE, so the case analysis likely leaves that check in place, and these repairs pad
the scan inputs as well. The shift mode runs on the same clock tree, and its own ECO round found nothing left to
pad.

Checks and what was not checked
-------------------------------

The report fails on a missing input, on a cell in no class, and when the class areas do not add up to the cells'
own areas. ``make test-cell-area`` saw it fail on a missing netlist and on a copy of the netlist with one register
renamed:

.. code-block:: text

   CELL AREA FAIL: NETLIST names no file: .../tests/no_netlist.v
   CELL AREA FAIL: layout has 1 cells in no class, such as {u_cov_accum/chain\[0\]\[4\]\[0\]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_1)}
   test-cell-area: PASS, the report failed on both inputs, as it must

Its first run on the release layout also failed, on 24,058 cells in no class. Repair names its cells inside the
kept modules with the module's path in front (``u_solve_dispatch.g_lane[0].u_lane/rebuffer7982``), and the name
patterns had not allowed for that. They now match the last part of a name.

- The hold classes rest on connectivity alone. No timing ran, so a buffer's class follows the ends of its chain,
  not the path that repair timed. A one-off search of up to eight logic levels on either side of every hold
  buffer in the final database found no further SRAM pin. That search is not part of the report.
- Sizing by hold repair and by setup repair both fall in the resizing row and are not told apart.
- Padding counts two sites for every padded cell, as the placer reserves them. Whether they are free in the
  routed design is the compliance report's check (0 violations in runs/16).
- The figures come from the databases of that one run. The report was not run on any other layout.
