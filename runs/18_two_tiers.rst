Two tiers around the band, and the SRAM read data clocks
========================================================

Release 1.1 has seven rotated macro columns of two along the south edge and the logic band above them. Every
channel then carries both tiers' nets, and the lower tier's nets run the whole height of the upper tier. We moved
the upper tier under the north edge and the band between the tiers (doc/plan.rst, Floorplan), so that each
channel carries one tier's nets and no pin lies more than 530 um from the band. The halves of each ring slot face
each other across a channel, so their select stands in the channel. All layouts below were built from the
synthesized netlist of release 1.1 (1,072,469 um2 of cells) with the flow of commits 435699d and e2758bd or their
working copies, 8 threads each, and judged at global route. The figures are from the stage logs.

Outlines
--------

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 44

   * - Layout
     - Die
     - Start util.
     - Global route
   * - U55: two tiers at the specified outline, channels share the width (``OUTLINE_MODE=utilization``,
       density 0.85)
     - 3178.1 x 1988.3 um, 6.32 mm2
     - 54.9%
     - minimum feasible density 0.957 at placement; 7,396 tracks over on 2,647 edges, 144% at the worst gcell,
       after 231 rounds; stopped
   * - F50: channels at 50% of raw tracks
     - 3250.4 x 2034.6 um, 6.61 mm2
     - 47.7%
     - 3,406 tracks over on 1,788 edges, in every channel's first 150 to 250 um from the band
   * - F40: 40%
     - 3316.1 x 2075.4 um, 6.88 mm2
     - 42.6%
     - 826 tracks over on 691 edges, at the pool's two channel mouths and small spots at the others
   * - F35: 35%
     - 3366.3 x 2105.3 um, 7.09 mm2
     - 39.4%
     - 321 tracks over on 281 edges, nearly all in the upper tier of the pool's read channel
   * - R2: 40%, pool read buses counted in full
     - 3343.7 x 2091.7 um, 6.99 mm2
     - 40.8%
     - 484 tracks over on 460 edges, one track or two at most channel mouths
   * - R1: 35%, pool read buses counted in full
     - 3393.9 x 2124.3 um, 7.21 mm2
     - 37.8%
     - 106 tracks over on 111 edges; 37 at the mouth of the first pool channel's lower tier
   * - R3: R1 with registers that serve both tiers left to the placer
     - as R1
     - 37.8%
     - 91 tracks over on 103 edges, one track each, in the band where the ring's read buses meet the window;
       routed in detail with 0 rule and 0 antenna violations
   * - R4: R3 with routability-driven global placement
     - as R1
     - 37.8%
     - 188 tracks over on 193 edges; stopped

F35 showed that the pool's read channel was short: the count had taken its read buses at one half, as for a ring
slot's halves, but the pool selects among four macros in the band, so both buses leave the channel. R1 counts them
in full. R1's remaining overflow was at the mouth of the first pool channel, on 406 nets of repair buffers that
carried write data into the pool's write registers. Those registers, held beside the lower macro's pins, serve both
tiers, so the channel took their input from the band and their output back to the upper tier. R3 leaves such
registers to the placer:

.. code-block:: text

   place: 596 SRAM interface registers held beside their pins of 746 found
   global route: overflow 91 tracks on 103 gcell edges
   route: setup WNS 0.120 ns, TNS 0.0 ns at the slow corner
   route: hold WNS 0.090 ns, TNS 0.0 ns at the fast corner
   route: 0 router rule violations, 0 antenna violations

The global route stage had stopped above 30 edges over capacity. R3's 103 edges were one track over each and the
detailed router cleared them, so the stage now accepts up to 150. R4 spread the band's cells by congestion and
doubled the overflow, and was not kept.

At the specified outline the seven gaps keep 165 um of channel after the column phase and the halos, for 398 nets
in their busier tiers: 80% of the raw vertical tracks, where 35% is the least that routed here. Placement of U55
needed 95.7% of the free area that it was given. Together with variants A to C of runs/08, which judged the
earlier arrangement, the outline at 55% is left open, and release 1.2 takes R3's outline, 7.21 mm2 against the
7.72 mm2 of release 1.1.

SRAM read data clocks
---------------------

The clock tree stage now adds clkbuf_2 cells between each macro's port gate and clock pin until its latest read
data register comes no later than the pin (doc/plan.rst, Port clocks). The first measure took the register's late
arrival against the pin's early arrival with the 5% derates and no credit for the shared clock path. On R3 it added
48 buffers and met it (0.095 ns at the slow corner), but the macro pins' late arrivals then came 0.5 ns after the
latest registers:

.. code-block:: text

   func ss_100C_1v60: mean 4.676 ns, skew 1.029 ns (limit 0.600) ... sram read data registers clocked up to
   0.095 ns after their macro's clock pin ... SKEW FAIL
   latest   5.512 ns at u_line_buffer.g_ring[2].g_half[1].u_sram.u_macro/clk0

Both the stage and ``make skew`` now credit the derates' spread on the clock path that the register and the macro
share, and the stage closes the loop at both corners. On R3's layout that measure reads -0.150 ns, so the 48
buffers were too many. R5 is R3 from the clock tree stage on with this measure:

.. code-block:: text

   cts: read data round 1, latest register 0.290 ns after its macro's clock pin, 14 buffers added
   cts: read data round 2, latest register 0.125 ns after its macro's clock pin, 7 buffers added
   cts: read data round 3, latest register 0.000 ns after its macro's clock pin, 1 buffers added
   cts: read data round 4, latest register -0.006 ns after its macro's clock pin, 0 buffers added
   global route: overflow 90 tracks on 95 gcell edges
   eco: 0 router rule violations, 0 antenna violations, 0 trunk nets with low wire, 0 unrouted nets

The functional ECO round first stopped on one clock trunk net with met2 wire beyond pin access, left by the
routed tree balance; the round now holds the trunk nets again and routes a stray one anew (commit 6c6b8b3). R5
then met the read data bound at both corners, but the skew failed:

.. code-block:: text

   func ss_100C_1v60: mean 4.743 ns, skew 0.846 ns (limit 0.600) ... sram read data registers clocked up to
   0.052 ns after their macro's clock pin ... SKEW FAIL
   func ff_n40C_1v95: mean 1.863 ns, skew 0.310 ns ... up to 0.034 ns ... SKEW PASS

The latest sink was a delayed macro clock pin, and the registers alone spread 0.697 ns, against 0.517 ns on the
route stage's own extraction. The routed tree balance of the functional ECO round (bound 0.3 ns) had chased the
delayed macro pins. R6 is R5 from the routed design on, without that balance:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner, func, make skew
     - R5, tree balance on
     - R6, tree balance off
   * - skew over the registers
     - 0.697 ns
     - 0.489 ns
   * - latest macro clock pin after the earliest register
     - 0.846 ns
     - 0.663 ns
   * - stream port registers from the mean (limit 0.25 ns)
     - 0.177 ns
     - 0.230 ns
   * - read data registers after their macro, slow and fast
     - 0.052 and 0.034 ns
     - 0.061 and 0.034 ns
   * - mean insertion delay
     - 4.743 ns
     - 4.814 ns
   * - setup and hold after the ECO rounds
     - +0.026 and +0.048 ns
     - +0.157 and +0.078 ns

The macro pins are delayed on purpose and their paths are timed at their pins, so ``make skew`` now judges the
skew over the registers and reports the latest macro pin against the earliest register (review row R51), and the
balance is left off (commit 2138f83). The stream port registers are then 0.230 ns from the mean, close to the
0.25 ns limit.

Narrower channels with the register fix
---------------------------------------

After the release 1.2 run, R3's register rule was tried at two narrower fills from the synthesized netlist on:

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Layout
     - Die, start util.
     - Global route
   * - R7: 40%
     - 6.99 mm2, 40.8%
     - 500 tracks over on 499 edges; setup +0.040 ns
   * - R8: 37.5%
     - 7.08 mm2, 39.5%
     - 372 tracks over on 317 edges (338 in the band, 25 and 9 in the upper and lower tiers' channels); setup +0.110 ns

Both exceed the 150 single-track edges that the detailed router has been seen to clear, and most of R8's overflow
lies in the band, which narrows with the outline. They were not routed in detail, and 35% stays.

Not done
--------

- The 55% outline was laid out in one arrangement only (two tiers); the earlier arrangement's three variants are
  those of runs/08. No arrangement was found that keeps the channels under 80% of their raw tracks at 55%.
- The large cell area classes of runs/17 were not reduced: the layouts here start from release 1.1's synthesized
  netlist, and a placement that priced area higher against slack and repaired only failing paths (laypnr's own
  settings, tried on the release 1.1 outline) missed setup by 1.08 ns at placement and was not kept. A global
  placement without timing on R3's outline left the same cell area after the clock tree stage (5,581,168 um2 with
  the macros, against 5,558,537), since the later repairs add the buffers instead.
- R3, R5 and R6 were not run through sign-off; the release 1.2 run is recorded in runs/19.

