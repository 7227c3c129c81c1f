Outline at 55% starting utilization
===================================

The limits now hold the die to 6.5 mm2, which is the outline at the specified 55% starting utilization. The built
layout is 3512.1 x 2197.8 um (7.72 mm2) at 34.5%, because the seven rotated macro columns and their channels set
its width. We laid out three variants on the flow of c74c840 with the RTL of 35530f1 and judged each at placement
and global route. The plan's section "Outline at 55% starting utilization" derives the figures; review rows R23
to R28 cover its faults.

.. list-table::
   :header-rows: 1

   * - variant
     - make settings
     - outline
     - stopped by
   * - A, seven rotated columns at the specified outline
     - OUTLINE_MODE=utilization PLACE_DENSITY=0.85
     - 3216.3 x 2012.8 um, 6.47 mm2, 54.8%
     - overflow in the channels and the band
   * - B, rows of unrotated macros
     - none; scripts/reserved_pin_access.py on the macro's LEF
     - as A
     - pin access against the reserved met4 tracks
   * - C, seven rotated columns, channels at 40% of raw tracks
     - CHANNEL_FILL=0.40 PLACE_DENSITY=0.70
     - 3383.3 x 2116.2 um, 7.16 mm2, 41.4%
     - overflow in the channels

Variant A
---------

The channels share 261.4 um, 59% of their raw vertical tracks (62, 62, 53, 39 and 23 um wide). Global placement
found no room:

.. code-block:: text

   [INFO GPL-1003] Available Free Area       1802352.2837
   [INFO GPL-1004] Minimum Feasible Density        1.0029 (cell_area / free_area)

Placement still met setup (+0.206 ns) and the tree's skew was 0.133 ns, but global routing did not converge. After
five rounds the congestion report gave, by region:

.. list-table::
   :header-rows: 1

   * - region
     - edges over
     - tracks over
   * - channels
     - 4,693
     - 19,630
   * - band
     - 2,235
     - 2,723
   * - seams, strips
     - 750
     - 1,081
   * - channel mouths
     - 207
     - 245

Every channel overflowed by about 20 tracks in each gcell row along its whole height. A 62 um channel has about
136 vertical tracks after the layer adjustments, so its 124 counted nets used about 156, 1.26 tracks a net. We
stopped the stage's 100 congestion rounds after seven.

Variant B
---------

Unrotated, the port-0 long edge carries 72 met4 pins, which only met4 from outside the footprint can reach.
A 0.3 um wire beside a reserved track needs 0.6 um between centres. Over all 460 offsets in the 4.6 um period:

.. code-block:: text

   port-0 edge: 72 met4 pins, at best 15 within 0.6 um of a reserved track (offset 0.77 um): din0[3] din0[6] ...
   port-1 edge: 35 met4 pins, at best 6 within 0.6 um of a reserved track (offset 0.17 um): dout1[4] ...

Rows cannot be wired without shapes on reserved tracks, which the specification forbids, so B was not placed.

Variant C
---------

From A's load of 1.26 tracks a counted net, 80% of the adjusted capacity needs channels sized at 40% of the raw
tracks (112, 112, 94, 71 and 38 um). The band was then 50% full and placement met setup by +0.374 ns. The global
route stage ended with:

.. code-block:: text

   global route: overflow 4559 tracks on 2274 gcell edges

After five rounds 4,602 tracks were over in the channels, 3,314 of them in the channel between ring columns 3 and
4 at y = 1000 to 1400 um, up to 67 tracks in one gcell row. The nets there are chains of repair buffers that carry
read data from the interface registers beside the upper macros to the window, and write data back down. That
channel needs about 160 um, more than its present 149 um, and the others little less than their present widths.

Result
------

No variant at the specified outline routes, and C shows that the present channel widths are near the least that
routes. We keep the present outline. The die area goal (7.72 against 6.5 mm2) and the starting utilization
(34.5% against 55%) stay open in signoff/pending.

Not done: variants A and C were not routed in detail, and their timing was read only at placement and the tree.
