Hand-off views from the final database
======================================

All figures here come from one database: ``build/final/angklung_edi.odb`` and its DEF, written at 18:58 on
21 December by ``make gds`` from the flow of commit 35530f1 (the layout of the port buffer ECO in
runs/07_status_snapshot_and_layout.rst, whose stage reported ``setup WNS 0.070 ns at the slow corner, hold WNS
0.126 ns at the fast corner``). The views were built with ``make views VIEWS_FROM=build/final/angklung_edi``
into a folder of their own, in 10 minutes with one session at a time.

Abstract
--------

The abstract used to be written with ``-bloat_occupied_layers``, which gives one obstruction over the whole die
on every layer, met4 included, so every reserved track was closed to the chip. The tool's abstract without bloat
follows the block's shapes, but on this database it came to 394 MB and still closed the tracks:

- its met4 obstructions included the block's own routing obstructions, which are the reserved tracks themselves
  (2,038 rectangles);
- 572 more met4 shapes, pin wires of the SRAMs, crossed a footprint edge and touched a reserved track inside the
  footprint only.

``flow/views.tcl`` now drops the routing obstructions, which hold no metal, before writing the abstract without
bloat. It then closes li1 to met3 over the whole die, keeps the met4 and met5 shapes, closes each SRAM footprint
on met4 and cuts the met4 shapes at its edges. The supply pins are the last 2 um of each strap where the chip's
straps meet the block (met5 on the west and east edges, met4 on the north and south edges). The file is 3.5 MB.

``scripts/check_abstract_tracks.tcl`` runs the compliance report's script on the routed design and judges every
met4 shape of an abstract with the report's own reserved tracks and footprints:

.. list-table::
   :header-rows: 1

   * - abstract
     - met4 shapes
     - on a reserved track outside the SRAMs
     - check
   * - written with ``-bloat_occupied_layers``
     - 1
     - 1
     - fail
   * - written by ``make views``
     - 71,209
     - 0
     - pass
   * - the same with one obstruction planted (``make test-abstract-check``)
     - 71,210
     - 1
     - fail

.. code-block:: text

   reserved_track: obstruction on the track at x = 41.86 um (1.0 to 3.0 um)
   TRACK CHECK FAIL: 1 met4 shapes of the abstract block reserved tracks

The compliance report on the same routed design passes (764 reserved tracks, 0 violations).

Parasitics
----------

The router's extraction from the kit's calibre rules read 10% more capacitance than OpenROAD's from the same rules
and contact resistances, which is how sign-off extracts (1,227 pF against 1,112 pF summed over all nets at the
maximum RC corner, median 1.09 on nets over 10 fF). On the ports of the table below that moved the routed figures
by up to 47 ps. The views therefore extract in OpenROAD from the final DEF, one RC corner for each timing corner.

Timing model against routed timing
----------------------------------

The slow model (``angklung_edi_func_ss_100C_1v60.lib``) was read at zero input and clock slew and 20 fF of load
and compared with routed timing in a session of the same database, SPEF and constraints. The routed figure of an
input is its setup or hold requirement against the edge at ``clk_core``, worst over the group's ports, and that of
an output its clock-to-output time.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - model (ns)
     - routed, 5% derates (ns)
     - routed, no derates (ns)
   * - ``s_axis_tdata``
     - setup / hold
     - -3.271 / 5.137
     - -3.271 / 5.137
     - -3.668 / 4.781
   * - ``s_axis_tuser``, ``tlast``, ``tvalid``
     - setup / hold
     - -3.577 / 4.840
     - -3.577 / 4.840
     - -3.950 / 4.468
   * - ``m_axis_tready``
     - setup / hold
     - -1.908 / 4.525
     - -1.908 / 4.525
     - -2.358 / 4.128
   * - ``m_axis_tdata``
     - clock to output, max / min
     - 8.312 / 7.384
     - 8.721 / 7.017
     - 8.306 / 7.386
   * - ``m_axis_tuser``, ``tlast``, ``tvalid``
     - clock to output, max / min
     - 8.239 / 7.393
     - 8.644 / 7.025
     - 8.233 / 7.395
   * - ``s_axis_tready``
     - clock to output, max / min
     - 7.282 / 7.221
     - 7.647 / 6.862
     - 7.283 / 7.223

The constraint arcs equal the routed figures with the block's derates to the picosecond. The clock-to-output
arcs carry no derate and lie within 6 ps of the routed figures without derates, and a chip's 5% cell derate on them
gives 8.728 and 7.015 ns for ``m_axis_tdata``, within 7 ps of the block's own. The negative setup times come from
the 6 ns clock insertion delay, which the model carries in its arcs.

Clock arrivals and hand-off constraints
---------------------------------------

Each timing session also measured the clock arrival at the registers (midway between early and late), and the
early and late arrival at the register nearest that mean, from whose clock pin the flow's port budgets count.
``scripts/clock_skew.tcl`` on the same DEF and SPEFs gave the skew.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - mean arrival (ns)
     - nearest register, early / late (ns)
     - skew (ns)
     - port registers from the mean (ns)
   * - func, ss_100C_1v60
     - 6.050
     - 5.747 / 6.352
     - 0.528
     - 0.164
   * - func, ff_n40C_1v95
     - 2.227
     - 2.116 / 2.339
     - 0.223
     - 0.052
   * - func, tt_025C_1v80
     - 3.349
     - 3.182 / 3.517
     - not run
     - not run
   * - shift, ss_100C_1v60
     - 6.015
     - 5.714 / 6.316
     - 0.528
     - 0.164
   * - shift, ff_n40C_1v95
     - 2.209
     - 2.098 / 2.319
     - 0.223
     - 0.052

The skew and port-register figures differ from those of ``make skew`` in runs/07_status_snapshot_and_layout.rst
(0.541, 0.220 and 0.239 ns), which reads the route stage's extraction instead of sign-off's.

The hand-off constraints name ports only. Their port delays add these arrivals as numbers: the late one of the
slow corner to an input's ``-max`` delay, the early one of the fast corner to its ``-min`` delay, and the reverse,
subtracted, to an output's. To see that they keep the flow's budgets, the port slacks were taken twice on the
routed design, once with ``constraints/func.sdc`` as sign-off reads it (SPEF first, then the constraints with the
helper's reference pin) and once with ``angklung_edi_func.sdc``:

.. list-table::
   :header-rows: 1

   * - check
     - inputs, hand-off against flow (ns)
     - outputs, hand-off against flow (ns)
     - worst port, flow / hand-off (ns)
   * - setup, ss_100C_1v60
     - within 0.001
     - 0.189 to 0.344 lower
     - +0.614 / +0.614 (``m_axis_tready``)
   * - hold, ff_n40C_1v95
     - within 0.001
     - 0.069 to 0.093 lower
     - +0.161 / +0.126 (``s_axis_tdata[12]`` / ``s_axis_tready``)

The inputs agree. At the outputs the flow's form shares the clock tree between the launching register and the
reference pin, so the timer gives back the derate on their common path, which a delay at a port cannot express.
The hand-off constraints are pessimistic there by that amount. A first version added the mean arrival instead.
Since the flow launches inputs at the reference pin's late arrival, that judged them up to 0.30 ns (6.352 less
6.050 ns at the slow corner) more leniently than the flow does.

Not checked
-----------

- No chip-level router or timer has read the views. The abstract was read back only by the track check, and the
  models and constraints only by the sessions above.
- The fast and typical models and the shift models were not compared with routed timing.
- The typical model holds timing only, so power analysis at the chip takes the block's power figure, not a model.
- The netlist with supply pins has not been through LVS.
