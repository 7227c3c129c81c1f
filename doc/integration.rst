Angklung-EDI integration notes
==============================

Angklung-EDI is delivered as one hard block with its own power grid, placed between the video input pipeline and
the panel path. These notes are for the chip team. The port list, registers and stream rules are in the interface
note. Every figure below names the run it comes from, and figures that rest on the typical-only SRAM view are
marked as estimates. Figures that follow from the block's outline are collected in one table at the end, since
the floorplan is being redone.

Views
-----

``make views`` builds every view from the final database (``build/final/angklung_edi.odb``, written by
``make gds`` with the GDS) into ``build/views/``. ``VIEWS_FROM`` names another database and ``VIEWS_DIR`` another
folder. Nothing built is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Notes
   * - layout
     - ``build/final/angklung_edi.gds``
     - kit cells and SRAMs merged
   * - abstract
     - ``angklung_edi.lef``
     - see below
   * - timing, func
     - ``angklung_edi_func_ss_100C_1v60.lib``, ``angklung_edi_func_ff_n40C_1v95.lib``,
       ``angklung_edi_func_tt_025C_1v80.lib``
     - the typical model is for power analysis and holds timing only
   * - timing, shift
     - ``angklung_edi_shift_ss_100C_1v60.lib``, ``angklung_edi_shift_ff_n40C_1v95.lib``
     -
   * - parasitics
     - ``angklung_edi_ss_100C_1v60.spef``, ``angklung_edi_ff_n40C_1v95.spef``, ``angklung_edi_tt_025C_1v80.spef``
     - maximum, minimum and nominal RC
   * - netlist
     - ``angklung_edi.v``, ``angklung_edi_power.v``
     - without and with supply pins, fill and tap cells included
   * - constraints
     - ``angklung_edi_func.sdc``, ``angklung_edi_shift.sdc``
     - ports, clocks and library cells only

Each timing model is written in a session of its own, with one corner loaded, because with several corners the
fast model takes the slow clock-to-output. The sessions read the mode's constraints without the driving cell,
which would count the slow library's buffer into every arc. The parasitics are extracted as sign-off extracts
them, by OpenROAD from the final DEF with the kit's calibre rules and contact resistances, at maximum RC for the
slow corner, minimum for the fast one and nominal for the typical one.

The setup and hold arcs of the models carry the block's own 5% derates, since a chip's cell-delay derate does
not reach constraint arcs. The clock-to-output arcs carry none, and the chip's own 5% cell derate then gives the
block's derated figure. ``make compare-views`` reads every model at zero slew and 20 fF and compares it with
routed timing of its own mode and corner at the stream and scan ports. On the release 1.1 layout every figure
agrees within 2 ps, at ss, ff and tt (runs/15_release_1_1.rst). The fast models therefore carry the fast
clock-to-output (2.110 ns at least on ``m_axis_tdata``, against 5.807 ns in the slow model), which the chip's hold
checks need. An output port's net drives nothing inside the block, since a model's input checks cannot depend on
the load at an output, and the views stage stops on a netlist where one does. ``make check-views-top`` reads the abstract and the functional models into a small top,
routes every signal pin from the die edge on met1 to met5 and times the ports through the model. The top has no
supply grid and no nets across the block.

The constraints of each mode are the block's own, read by ports alone. The block's port budgets count from the
clock pin of the register nearest the mean clock arrival, which its flow names through a helper script. In the
hand-off files that register's arrival is added to each port delay as a number, the slow corner's to the ``-max``
delays and the fast corner's to the ``-min`` delays, so each delay counts from the edge at the block's clock pin.
An output delay takes the arrival with a minus sign, and a negative output delay is expected. The inputs then
time as in the block's sign-off. The outputs come out up to 0.34 ns more pessimistic, because a delay at a port
cannot take the clock reconvergence credit that the flow's reference register gets.

Abstract
~~~~~~~~

The abstract has the signal pins as placed on the north and west edges. The supply pins are where the chip's
straps meet the block, the last 2 um of each met5 strap on the west and east edges and of each met4 strap on the
north and south edges. The chip's straps must run into the block's margin to reach them on their own layer, since
no layer lies above met5. Li1 to met3 are obstructed over the whole die. On met4 and met5 the obstructions are
the block's own shapes, and each SRAM footprint is obstructed whole on met4. The reserved tracks are therefore
open outside the SRAMs.

Each input pin other than ``clk_core`` and ``scan_clk`` has a diode beside it inside the block, which the abstract
states as diffusion area (0.4347 um2 on each), so the chip's wire to the pin is protected against the antenna
rule together with the block's own wire. Without it the small top of ``make check-views-top`` read 404 against the
ratio of 400 on met2 at ``s_axis_tdata[1]`` in the release 1.3 run on commit 12b4850.

``make check-abstract`` holds the abstract's met4 shapes to the reserved tracks and SRAM footprints of the
compliance report (``scripts/check_abstract_tracks.tcl``, which runs the report's own definition on the routed
design). ``make test-abstract-check`` plants one met4 obstruction on a reserved track and must see the check
fail. Both run in CI.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 26 26

   * - Ports
     - Dir
     - Edge
     - func (clk_core, 8.928 ns)
     - shift (scan_clk, 40 ns)
   * - ``s_axis_tdata[31:0]``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``m_axis_tready``
     - in
     - north
     - max 3.6 ns, min 0 ns
     - max 10 ns, min 0 ns
   * - ``m_axis_tdata[31:0]``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``s_axis_tready``
     - out
     - north
     - max 4.0 ns, min 0 ns
     - max 10 ns, min 0 ns
   * - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - in
     - west
     - max 3.6 ns, min 0 ns (held by case analysis)
     - max 10 ns, min 0 ns
   * - ``scan_out[15:0]``
     - out
     - west
     - max 4.0 ns, min 0 ns
     - max 10 ns, min 0 ns
   * - ``rst_n``
     - in
     - west
     - asynchronous, 4.464 ns at most to the synchronizer, no hold check
     - max 10 ns, min 0 ns
   * - ``clk_core``, ``scan_clk``
     - in
     - west
     - clock
     - clock

Budgets count from the mean clock arrival at the block's registers. An input may arrive up to the maximum after
it, and an output is needed by the maximum before the next one. The block assumes a ``sky130_fd_sc_hd__buf_2``
driving each input and 20 fF on each output (``constraints/func.sdc`` and ``constraints/shift.sdc``). Every
stream input goes into a register and every stream output comes from one, except ``m_axis_tready``. It drives the
load enable of the output register and its skid stage without a register of its own, because AXI4-Stream allows
neither a repeated beat nor a dropped tvalid, so its input budget is the tightest at the boundary.

The pin-order file ``flow/pin_order.txt`` is a hand-off item. It lists every pin with its edge in order of
increasing coordinate: on the north edge west to east, ``s_axis_tdata[0]`` to ``[31]``, tuser, tlast, tvalid,
tready, then the output stream in the same order, and on the west edge the clock, reset, test and scan pins from
south to north. The neighbour's pins must follow the same order. The input stream's pins sit over the channel
between the second and third SRAM columns, the output stream's over the output pool's read channel, and the west
pins at the middle of the band between the two tiers of SRAMs. Their coordinates are in ``angklung_edi.lef``, and
the die and pin pitches of the present layout under Figures that follow the outline.
``make check-floorplan``
(``scripts/check_floorplan.tcl``) holds the placed design to the file, and the routed design keeps the pins that
placement gave it.

Reserved tracks
---------------

One met4 track in five is left to the chip outside the SRAM footprints. The tracks lie at x = 0.46 um + k x 4.6 um
from the block's origin, are 0.3 um wide and run the whole height of the die. No block shape lies on them, power
included, and the block's met4 straps stand between them. The compliance report (``make compliance``) checks the
routed design and the abstract check above checks the LEF. Over an SRAM the tracks belong to the macro.

Power
-----

VPWR and VGND run on met4 straps north to south and met5 straps west to east over the whole block, and the SRAMs
take 1.8 V on the same nets. The chip's met5 straps must meet the block's met5 strap ends on the west and east
edges, and its met4 straps the met4 strap ends on the north and south edges, at the supply pins of the abstract.

The specification allows 3% static drop per rail across both levels together, since their drops add. Sign-off
fed the block at 22 points on its edges and measured 1.47% (26.5 mV) on VPWR and 1.50% (27.1 mV) on VGND with
each SRAM at 6 mW, at the workload's activity (release 1.4 run, runs/23_release_1_4.rst), worst in the middle of
the band between the SRAM tiers. Since release 1.2 the band meets no north or south edge, so most of its
feed comes through the met5 strap ends on the west and east edges. The chip's grid must therefore hold its own
drop at the block's supply pins to 1.53% on VPWR and 1.50% on VGND, and feed at least those strap ends. The drop
figures rest on the SRAMs' typical view and the 6 mW assumption, so they are estimates.

The block takes 239.9 mW on the workload at tt_025C_1v80 (release 1.4 run, runs/23), of which 90.0 mW are the
SRAMs, 54.1 mW the clock network, 49.5 mW sequential and 46.4 mW combinational cells. Release 1.0
took 371.7 mW. The SRAMs' share comes from their typical view, which books the same clock-pin energy at every edge
whether the chip select is active or not. The port clocks are now gated to their accesses, which removes the idle
edges from that count, so on silicon the saving is likely smaller than the figure shows and the figure is an
estimate. The static drop analysis keeps 6 mW for each SRAM.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Port
     - Period
     - Mode
   * - clk_core
     - ``clk_core``
     - 8.928 ns
     - func (``test_mode`` = 0, ``scan_en`` = 0)
   * - scan_clk
     - ``scan_clk``
     - 40 ns
     - shift (``test_mode`` = 1, ``scan_en`` = 1), asynchronous to clk_core

Both clocks pass the mux at the block's clock root and one tree, whose upper levels are drawn (a trunk from
the west edge along the band, two branch drivers and four region drivers) and whose lower levels the tree builder
grows. Every clock gate is copied for each bank of up to 16 of its registers and stands beside them. For
chip-level balancing, the neighbours' port registers should be clocked at the block's mean arrival, that is the
edge at the block's clock pin plus the insertion delay in the table at the end. The timing models carry the
insertion delay in their arcs.

Each SRAM port is clocked through a clock gate only in the cycles that access it, and a port that the design
never uses (port 1 of the line ring and diagonal buffer) has its clock tied high, so that no word line of it can
open whatever its select flop powered up holding (doc/plan.rst, Port idle states). The read data registers beside
each macro are gated too and load at the rising edge after an access. In scan shift ``scan_en`` opens every gate,
so the macros see every edge of ``scan_clk`` and their contents are not kept across a scan test.

``scripts/clock_skew.tcl`` (``make skew``) reports the skew over the registers, the spread of the stream port
registers about the mean, how late the latest SRAM clock pin comes, and how far each read data register comes
after its macro's clock pin, in both modes and at both corners. Each SRAM clock pin is delayed on purpose by a few
clock buffers, so that no read data register takes ``dout`` after its macro's next edge. On the release 1.4 layout
the mean insertion delay is 4.453 ns at the slow corner and 1.754 ns at the fast one, the skew 0.549 ns and
0.228 ns against the specification's 0.6 ns, the port registers lie within 0.139 ns of the mean, and every read
data register comes before its macro's clock pin, by 0.103 ns at the least at the slow corner and 0.026 ns at the
fast one (runs/23_release_1_4.rst). Release 1.0 had 6.40 ns of insertion
delay.

Reset and test
--------------

``rst_n`` is active low. It asserts asynchronously and is released through a two-stage synchronizer on
clk_core and one register copy for each unit and each lane, so every control register leaves reset at the third
rising edge of clk_core after ``rst_n`` rises (the fourth if it rises within the recovery time of an edge), and
``s_axis_tready`` rises at the fourth. Until then ``s_axis_tready`` and ``m_axis_tvalid`` are 0. With
``test_mode`` at 1 the synchronizer and the copies are bypassed and ``rst_n`` acts on the flops directly, so it
must be held high while the chains shift. In functional use ``test_mode`` and ``scan_en`` are
tied to 0, and each ``scan_out[i]`` follows the last register of chain i through a buffer, so it toggles.

Capture (``test_mode`` = 1, ``scan_en`` = 0) clocks the functional paths from scan_clk, at 40 ns against their
8.928 ns, and has no constraint set of its own.

Scan chains
-----------

Every register is on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold 1,461 flops
and chains 7 to 15 hold 1,460, 23,367 in all, as ``scripts/scan_chains.py`` counts them in the final netlist. The
chains shift on scan_clk at 25 MHz with ``test_mode`` and ``scan_en`` at 1, which also opens every clock gate.
There is one test clock and no lockup latch, and no chain ends on the reset synchronizer's first stage.
``make scan-sim`` shifts a pattern through every chain of the netlist.

Spare cells
-----------

The block holds 1,104 spare cells in 92 clusters over the logic band, named ``spare_<cluster>_<cell>_<n>``, each
cluster with its tie cell ``spare_<cluster>_tie`` and the nets ``spare_<cluster>_low`` (flop inputs) and
``spare_<cluster>_high`` (gate inputs). Every cluster has two inv_2, two nand2_2, two nor2_2, an and2_2, an or2_2,
a mux2_2, a buf_2, an sdfrtp_1 and an sdfxtp_1. Their outputs are open, and the flops are on no scan chain. To use
one in a metal-only change:

- Clear its dont_touch, move its inputs from the tie net to the fix's nets and connect its output.
- For a flop, connect CLK to the nearest clock tree leaf net and RESET_B to its unit's reset copy.
- To keep full scan, connect SCE to the nearest ``scan_en`` net and splice SCD and Q into the nearest chain. The
  chain lengths then differ by up to two.
- Route only the touched nets again (incremental global route, their wires destroyed, detailed route), and move no
  cell, so that the base layers stay as they are.

Estimates
---------

The SRAMs have a typical Liberty view only. These figures rest on it and are estimates:

- the timing of every path into or out of an SRAM, whose delays and setup and hold checks the constraints derate
  from typical by the kit's corner ratios, and with it the internal minimum period that the timing models state;
- the power on the workload;
- the static drop, which also takes each SRAM at 6 mW.

The stream port paths of the models touch no SRAM.

Figures that follow the outline
-------------------------------

These come from the release 1.4 layout (commit 5975b7e), from its release run (runs/23_release_1_4.rst) and from
the views and project checks made in that run.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Figure
     - Value
     - Record
   * - die, core
     - 3168.5 x 1982.9 um (6,282,716 um2), 3151.9 x 1972.0 um
     - release 1.4
   * - reserved met4 tracks
     - 689
     - release 1.4
   * - north and west signal pins
     - 36 input stream pins 0.92 um apart over the gap between the second and third ring columns, 36 output stream
       pins 0.92 um apart over the pool's read channel, 37 west pins, in the order of flow/pin_order.txt
     - release 1.4
   * - supply pins in the abstract
     - VPWR 43, VGND 43, at the ends of the met5 and met4 straps on the block's edges
     - release 1.4
   * - static drop, VGND and VPWR
     - 1.50% (27.1 mV) and 1.47% (26.5 mV) (estimate)
     - release 1.4
   * - power on the workload
     - 239.9 mW (estimate)
     - release 1.4
   * - mean clock arrival at the registers, func, without derates
     - 4.354 ns slow, 1.569 ns fast, 2.394 ns typical
     - release 1.4 views
   * - mean clock arrival at the registers, shift, without derates
     - 4.335 ns slow, 1.561 ns fast
     - release 1.4 views
   * - mean clock insertion delay, func, slow and fast corner, with 5% derates
     - 4.453 ns and 1.754 ns
     - make skew in the release 1.4 run
   * - skew over the registers, slow and fast corner, with 5% derates
     - 0.549 ns and 0.228 ns
     - make skew in the release 1.4 run
   * - stream port registers from the mean, slow and fast
     - 0.139 ns and 0.078 ns
     - make skew in the release 1.4 run
   * - spare cells
     - 1,104 in 92 clusters with 92 ties (section Spare cells)
     - release 1.4
