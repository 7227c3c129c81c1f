Runs
====

One row for each run that decided something; its record is the file named in the last column.

The commits that records 01 to 05 name (2810f19 to 3d12dac) belong to an earlier history of this project, which
this repository does not hold: its sources were carried into the first commits here unchanged, the RTL as it
stood at the freeze. Runs from record 06 on name commits of this repository.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, LANES = 4
     - 2810f19
     - synthesis
     - -1.48 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,623,147
     - 01_first_synthesis.rst
   * - first synthesis, LANES = 2
     - 2810f19 with LANES = 2
     - synthesis
     - +0.14 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,139,237
     - 01_first_synthesis.rst
   * - placement, partial scan
     - a4ac876
     - placement
     - +0.486
     - 0
     - +0.131
     - n/a
     - n/a
     - 5,478,315
     - 03_placement_clock_tree.rst
   * - placement, full scan, final outline
     - b6ed221
     - placement
     - +0.200
     - 0
     - +0.148
     - n/a
     - n/a
     - n/a
     - 03_placement_clock_tree.rst
   * - clock tree
     - b6ed221
     - clock tree
     - +0.238
     - 0
     - +0.100
     - n/a
     - n/a
     - n/a
     - 03_placement_clock_tree.rst
   * - global route 1 (channels at 60% fill)
     - a4ac876 + channel work
     - global route, stopped
     - -1.448
     - -310
     - -0.162
     - 47,025
     - n/a
     - n/a
     - 03_placement_clock_tree.rst
   * - global route 2 (channels at 30% fill)
     - b6ed221
     - global route
     - -1.858
     - -26.8
     - -0.172
     - 15,323
     - n/a
     - n/a
     - 03_placement_clock_tree.rst
   * - global route 8 (channels blocked, registers at pins)
     - 3d12dac
     - global route
     - -0.006
     - 0
     - +0.117
     - 21
     - n/a
     - n/a
     - 04_route_gds.rst
   * - route 8
     - 3d12dac
     - detailed route, GDS
     - +0.029
     - 0
     - +0.111
     - 0
     - 0
     - 5,605,318
     - 04_route_gds.rst
   * - first complete sign-off
     - 3d12dac
     - sign-off
     - -0.019
     - 0
     - -0.741
     - 21
     - 0
     - 1,563,100 (cells)
     - 05_signoff.rst
   * - ECO in both modes
     - this commit
     - ECO, partial sign-off
     - +0.096
     - 0
     - +0.119
     - n/a
     - 0
     - 1,568,270 (cells)
     - 05_signoff.rst
   * - ECO with the scan enable slew rounds, complete sign-off
     - da916f0
     - sign-off
     - +0.097
     - 0
     - +0.119
     - 21
     - 0
     - 1,568,490 (cells)
     - 06_scan_enable_slew.rst
   * - status snapshot fix, clock cells held, channel mouths thinned
     - f573931
     - sign-off slack group
     - -0.053
     - -0.053
     - +0.107
     - 16
     - 0
     - n/a
     - 07_status_snapshot_and_layout.rst
   * - scan port nets on met3 and met4, complete sign-off started
     - de4ffde
     - sign-off
     - +0.094
     - 0
     - +0.114
     - 14
     - 0
     - n/a
     - 07_status_snapshot_and_layout.rst
   * - port buffer ECO, partial sign-off runs
     - 09cb4f4
     - sign-off, partial
     - +0.095
     - 0
     - +0.114
     - 14
     - 0
     - 1,596,600 (cells)
     - 07_status_snapshot_and_layout.rst
   * - outline variant A, specified outline (6.47 mm2)
     - c74c840
     - global route, stopped
     - +0.035 (tree)
     - 0
     - +0.100 (tree)
     - 19,630 in the channels after five rounds
     - n/a
     - n/a
     - 08_outline_attempts.rst
   * - outline variant C, channels at 40% (7.16 mm2)
     - c74c840
     - global route
     - +0.003 (tree)
     - 0
     - +0.100 (tree)
     - 4,559 tracks on 2,274 edges
     - n/a
     - n/a
     - 08_outline_attempts.rst
   * - regional reset copies, routed tree balance (b2), complete sign-off
     - ef09c93
     - sign-off
     - +0.163
     - 0
     - +0.075
     - 13
     - 0
     - 1,592,400 (cells)
     - 10_closure.rst
   * - per-lane reset copies, select gates held (b3)
     - 42a1b1b
     - ECO
     - +0.026 (ECO)
     - 0
     - +0.093 (ECO)
     - 22
     - 0
     - n/a
     - 10_closure.rst
   * - release 1.0, make signoff from a clean checkout
     - bdb2f68
     - sign-off, complete
     - +0.068
     - 0
     - +0.086
     - 22
     - 0
     - 1,594,280 (cells)
     - 11_release.rst
   * - constant loads tied locally, partial sign-off
     - fba485c
     - sign-off, partial (13 checks)
     - +0.026 (ECO)
     - 0
     - +0.093 (ECO)
     - 22
     - n/a
     - n/a
     - 11_release.rst
   * - final layout, make signoff from a clean checkout
     - 53bf123
     - sign-off, complete
     - +0.066
     - 0
     - +0.086
     - 22
     - 0
     - 1,594,230 (cells)
     - 12_final_layout.rst
   * - release 1.0.1, make signoff from a clean checkout
     - becf93e
     - sign-off, complete
     - +0.066
     - 0
     - +0.086
     - n/a
     - 0
     - n/a
     - 13_release_1_0_1.rst
   * - power and clock work, make signoff from a clean checkout
     - 5fd0d99
     - sign-off, complete
     - +0.112
     - 0
     - +0.078
     - n/a
     - 0
     - n/a
     - 14_power_clock.rst
   * - release 1.1, make signoff from a clean checkout
     - 16889ce
     - sign-off, complete
     - +0.197
     - 0
     - +0.058
     - n/a
     - 0
     - n/a
     - 15_release_1_1.rst
   * - release 1.1 with the layout proof, make signoff from a clean checkout
     - 1271f38
     - sign-off, complete
     - +0.197
     - 0
     - +0.058
     - n/a
     - 0
     - n/a
     - 16_release_1_1_equiv.rst

   * - cell area by class, release 1.1 layout (read only)
     - 1271f38 (layout), 8d0e471 (report)
     - read of the final database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,539,121 (cells other than physical)
     - 17_cell_area_by_class.rst
   * - two tiers at the specified outline
     - 435699d (working copy)
     - global route, stopped
     - +0.164 (clock tree)
     - 0
     - +0.100 (clock tree)
     - 7,396 tracks on 2,647 edges
     - n/a
     - 6,319,159 (die)
     - 18_two_tiers.rst
   * - two tiers, channels at 50%, 40% and 35% fill
     - 435699d (working copies)
     - global route
     - -0.016, +0.179, +0.304
     - 0
     - +0.088, +0.086, +0.074
     - 3,406, 484 and 106 tracks
     - n/a
     - 6.61, 6.99 and 7.21 mm2 (die)
     - 18_two_tiers.rst
   * - two tiers at 35%, registers of both tiers left to the placer
     - 435699d
     - route
     - +0.120
     - 0
     - +0.090
     - 91 tracks on 103 edges (cleared by the router)
     - 0
     - 7,209,687 (die)
     - 18_two_tiers.rst
   * - read data clock delay with common path credit, without the routed tree balance
     - e2758bd, 2138f83 (working copies)
     - GDS, make skew
     - +0.157 (ECO)
     - 0
     - +0.078 (ECO)
     - 90 tracks on 95 edges (cleared by the router)
     - 0
     - 7,209,687 (die)
     - 18_two_tiers.rst
   * - release 1.2, make signoff from a clean checkout
     - 2138f83
     - sign-off, complete
     - +0.334
     - 0
     - +0.089
     - 90 tracks on 95 edges (cleared by the router)
     - 0
     - 1,556,356 (cells), 7,209,687 (die)
     - 19_release_1_2.rst
   * - two tiers at 40% and 37.5% fill, registers of both tiers left to the placer
     - b2871d1 (working copies)
     - global route
     - +0.040, +0.110
     - 0
     - +0.085, +0.082
     - 500 and 372 tracks
     - n/a
     - 6.99 and 7.08 mm2 (die)
     - 18_two_tiers.rst
   * - channel load of release 1.2 at global route (read only), and release 1.1 rebuilt to compare its clock tree
     - 2138f83 (layout), v1.1 (rebuilt), working copy (report)
     - read of the global route database; release 1.1 through the ECO rounds
     - +0.088 (release 1.1, ECO)
     - 0
     - +0.064 (release 1.1, ECO)
     - 5 tracks on 6 edges (release 1.1)
     - 0
     - 1,539,121 (release 1.1 cells)
     - 20_channel_load_clock_buffers.rst
   * - release 1.2 arrangement, kit slew limit (X4), release 1.2 outline
     - 2a75975 (working copy)
     - GDS; sign-off slack, electrical, clocks, power, ir
     - +0.357 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 59 tracks on 60 edges
     - 0
     - 1,376,274 (cells after layout)
     - 21_outline_at_55.rst
   * - channels without cells at 80% (M80)
     - d19b661 (working copy)
     - ECO round
     - -0.388 (ECO)
     - -3.2 (ECO)
     - n/a
     - 283 tracks on 263 edges
     - 0 (426 read data pins over their load limit)
     - 6,497,367 (die)
     - 21_outline_at_55.rst
   * - cells in the channels, fills 45 to 80% and the specified outline (A45 to A80, AU55)
     - 1cec31f (working copies)
     - ECO round, detailed route
     - +0.030 to +0.129 (ECO)
     - 0
     - +0.086 to +0.092 (ECO)
     - 530 to 2,821 edges over
     - 0
     - 6,289,100 (die at 55%)
     - 21_outline_at_55.rst
   * - specified outline with spares and closure fixes (I3 to I8)
     - 8c6c81f (working copies)
     - GDS, make skew; I3 sign-off electrical, slack, antenna and others
     - -0.017 (I8, ECO); +0.232 (I3, sign-off)
     - -0.0 (I8, ECO)
     - +0.093 (I8, ECO)
     - 4,496 tracks on 2,424 edges (I6)
     - 0
     - 6,289,100 (die)
     - 21_outline_at_55.rst
   * - release 1.3, specified outline, make signoff from a clean clone
     - 1e290cc
     - complete sign-off, SIGNOFF PASS
     - +0.166 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 5,782 tracks on 2,716 edges
     - 0
     - 6,289,100 (die)
     - 22_release_1_3.rst
   * - release 1.4, SRAM check derates, specified outline, make signoff from a clean clone
     - 5975b7e
     - complete sign-off, SIGNOFF OPEN (sdc derate, 'tool:' row)
     - +0.161 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 5,215 tracks on 1,831 edges
     - 0
     - 6,282,716 (die)
     - 23_release_1_4.rst
