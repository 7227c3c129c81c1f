Channel load at global route, and the clock tree buffers of release 1.2
=======================================================================

``make channel-load`` (scripts/channel_load.py) counts, for every channel between macro columns and in each
tier, the nets whose vertical guides cross a cut through the channel, by kind, against the channel's vertical
tracks. We ran it on the global route stage of the release 1.2 run (runs/19). To find why the clock tree buffer
class of ``make cell-area`` grew from 25,915 um2 in release 1.1 to 40,916 um2 in release 1.2, we rebuilt release
1.1 (tag v1.1, with four threads in place of eight in its flow settings and synthesis script) from synthesis
through the ECO rounds and compared its databases with those of the release 1.2 run.

Channel load
------------

The channels are found from the macro placements: rows of macros whose heights overlap form a tier, and a gap
between neighbouring macros (or a macro and the core edge) that is wider than two halos (12 um) is a channel. Each tier has two cuts on
gcell edges, one at mid-height and one at the mouth, the last gcell edge inside the tier on the band's side. A net
counts once at a cut when one of its met2 or met4 guides crosses it inside the gap, halos included. The kinds, in
order of precedence:

- clock: nets marked USE CLOCK (trunks, region trees, gate copies, SRAM clock delay buffers);
- macro: nets with an SRAM pin;
- scan: the scan ports' nets, nets that load only SCD or SCE pins, and the scan enable tree;
- register: nets with a pin on a register placed in a channel (the SRAM interface registers);
- repair: nets driven by a buffer or inverter that repair named rebuffer, remap, load_slew, max_cap, wire, hold or
  antbuf followed by a number (28,770, 4,810, 1,601, 2, 1, 1,078 and 30 of them in release 1.2);
- other signals.

Raw tracks are the met2 tracks (0.46 um) and met4 tracks (0.92 um) in the gap, less the reserved met4 tracks
(routing blockages) and the met4 tracks that a supply strap takes. The report also lists each channel's straps,
the met2 tracks under their via stacks, the cells placed in the channel by kind, and an upper estimate of the met2
tracks that pin access takes at the cut. It read the 90 MB DEF and 76 MB guide file in 28 s.

Release 1.2, channels west to east as doc/plan.rst (Channel widths) lists them. Fill is nets over raw tracks. The
mouth's kinds are in the order repair, register, macro, scan, clock, other.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 18 18 28

   * - channel
     - width (um)
     - raw tracks
     - middle, nets (fill)
     - mouth, nets (fill)
     - mouth by kind
   * - 0, lower
     - 71.06
     - 210
     - 35 (16.7%)
     - 114 (54.3%)
     - 58, 31, 8, 10, 2, 5
   * - 1, lower
     - 48.06
     - 141
     - 0 (0.0%)
     - 0 (0.0%)
     - none
   * - 2, lower
     - 71.06
     - 212
     - 36 (17.0%)
     - 125 (59.0%)
     - 61, 32, 11, 15, 3, 3
   * - 3, lower
     - 71.06
     - 210
     - 22 (10.5%)
     - 76 (36.2%)
     - 27, 8, 27, 11, 2, 1
   * - 4, lower
     - 48.06
     - 142
     - 7 (4.9%)
     - 41 (28.9%)
     - 8, 0, 33, 0, 0, 0
   * - 5, lower
     - 107.86
     - 320
     - 54 (16.9%)
     - 88 (27.5%)
     - 70, 2, 0, 13, 3, 0
   * - 6, lower
     - 44.38
     - 130
     - 8 (6.2%)
     - 75 (57.7%)
     - 20, 0, 33, 7, 1, 14
   * - 0, upper
     - 71.06
     - 210
     - 34 (16.2%)
     - 119 (56.7%)
     - 60, 31, 15, 10, 3, 0
   * - 1, upper
     - 48.06
     - 141
     - 36 (25.5%)
     - 36 (25.5%)
     - 36, 0, 0, 0, 0, 0
   * - 2, upper
     - 71.06
     - 212
     - 36 (17.0%)
     - 123 (58.0%)
     - 49, 32, 16, 15, 2, 9
   * - 3, upper
     - 71.06
     - 210
     - 39 (18.6%)
     - 125 (59.5%)
     - 75, 3, 23, 14, 2, 8
   * - 4, upper
     - 48.06
     - 142
     - 7 (4.9%)
     - 41 (28.9%)
     - 7, 0, 34, 0, 0, 0
   * - 5, upper
     - 107.86
     - 320
     - 115 (35.9%)
     - 164 (51.2%)
     - 138, 3, 0, 16, 3, 4
   * - 6, upper
     - 44.38
     - 130
     - 12 (9.2%)
     - 65 (50.0%)
     - 15, 5, 34, 6, 1, 4

- At mid-height every channel stays under 20% but the input stream gap (25.5%, its 36 nets all driven by repair
  buffers on the way to the receiver) and the pool's read channel in the upper tier (35.9%).
- At the mouths the ring channels and the upper diagonal buffer channel carry 114 to 125 nets, 54% to 60% of
  their raw tracks, where the widths were sized for 62 nets at 35%. Nets driven by repair buffers are about half
  of them, and in the ring channels the interface registers' own nets another quarter. All 95 gcell edges over
  capacity at global route lie in the band, none in a channel.
- Few macro nets cross either cut, since the interface registers stand beside the pins. The exceptions are the
  pool's write ports (channels 4 and 6, 33 and 34 nets at the mouth), whose registers serve both tiers and stand
  in the band since R3 of runs/18.
- Clock nets take 0 to 5 tracks at a cut, scan 0 to 16. Each channel holds two to four 1.6 um straps, which take
  4 to 8 met4 tracks, and 8 to 16 met2 tracks lie under their via stacks.
- A ring channel holds 92 interface registers a tier, 29 to 37 clock cells and 186 to 221 repair buffers.

For comparison, the same report on the rebuilt release 1.1 (band above both tiers) reads 37% to 51% at the
middle of the upper tier's channels, which carried both tiers' nets, and 30% to 34% at the lower tier's mouths.

``make test-channel-load`` cuts the guide file inside a rectangle of its 1,000th record, and the report must fail
and name the line:

.. code-block:: text

   CHANNEL LOAD FAIL: .../tests/guide_cut.guide:19555: unparsed guide of net _01000_: '234600 786600 248400 793500'
   test-channel-load: PASS, the report failed on guides cut short, as it must

Clock tree buffers
------------------

The rebuilt release 1.1 matched runs/17 in every class of ``make cell-area``, with 2,282 clock tree buffers of
25,915 um2 in the final database. The clock tree buffers by stage, from each stage's DEF:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - stage
     - release 1.1
     - release 1.2
   * - clock tree to route
     - 2,282 cells, 41,624 um2 (clkbuf_16 1,290, clkbuf_8 303, clkbuf_4 689)
     - 2,056 cells, 40,916 um2 (clkbuf_16 1,310, clkbuf_8 405, clkbuf_4 341)
   * - functional ECO round to final
     - 2,282 cells, 25,915 um2 (clkbuf_16 150, clkbuf_8 984, clkbuf_4 1,148)
     - unchanged, 40,916 um2

The clock tree stage builds about the same area in both releases, 1.7% less in release 1.2. The difference lies
in the functional ECO round. In release 1.1 that round ran the routed tree balance (``ECO_CLOCK_SKEW = 0.3``),
which changed 1,293, 464 and 19 clock cells and connections in its three rounds, and the tree came out of the round
with 1,140 clkbuf_16 sized down (705 to clkbuf_8, 435 to clkbuf_4), 31 clkbuf_8 down to clkbuf_4 and 7 clkbuf_4
up. Release 1.2 turned the balance off (runs/18, R6, commit 2138f83) because it chased the delayed macro clock
pins. The routed repair of the same round then resizes no tree buffer, nor does any later round, so the tree keeps
the sizes it was built with. No tree buffer was sized up in either release.

By level below its root, the buffers that changed are the single buffers that the builder put behind a clock gate
copy whose bank it could not drive alone:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - buffers
     - release 1.1, clock tree stage and final
     - release 1.2, all stages
   * - behind a gate copy (one level, fanout 10 to 11)
     - 1,126 clkbuf_16, 28,177 um2; then 690 clkbuf_8, 435 clkbuf_4, 1 clkbuf_16, 12,787 um2
     - 1,105 clkbuf_16, 27,652 um2
   * - below the region drivers
     - 1,156 in 7 levels, 13,447 um2; then 13,128 um2
     - 951 in 6 levels, 13,264 um2

The gate copy buffers account for 14,865 um2 of the 15,001 um2 rise. The floorplan changed the region trees and
not their area:

- builder's wire estimate 403,151 um against 394,937 um, final routed wire of the tree buffers' nets 302 mm
  against 287 mm, and of all clock nets 416 mm against 408 mm;
- loads of a region tree (registers and gate copies) up to 1,707 to 2,176 um from their region driver in release
  1.1 and up to 922 to 1,399 um in release 1.2, at a mean of 337 to 420 um and 398 to 439 um;
- tree depth up to 11 levels against 10 (builder's report), with 2,154 and 1,954 leaf buffers.

The larger buffers are consistent with the lower clock pin slew at the typical corner in release 1.2 (107.5 ps
against 121.9 ps, runs/19) and with part of its 4.6 mW more clock power, which was not split by cause.

Not done
--------

- No layout tried a resize of the gate copy buffers after routing without the balance, so the area it would give
  back at the registers' skew is not known.
- The pin access tracks in the report are an upper estimate, and a guide is only as exact as its 6.9 um gcell.
- ``make channel-load`` is not part of ``make check`` or ``make signoff``.
- The rebuilt release 1.1 was not run through sign-off. The level tables and wire lengths came from one-off reads
  of the DEFs that are not part of the project.
