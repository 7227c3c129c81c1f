Release 1.1: the complete run on 16889ce
========================================

The run is ``make signoff`` in a clean clone of commit 16889ce, with ``build/`` an empty folder, started on
2026-12-22. It rebuilt every stage to GDS and the views, ran the project checks and the complete sign-off with
``--record``, and took 4,340 s. It wrote runs/signoff.csv as committed with this record.

The layout differs from runs/14 in four ways. Each clock gate copy drives a bank of at most 16 registers within
70 um, and the tree builder grows buffers behind the copies whose banks need them (doc/plan.rst, Clock tree). The
flow sizes the root mux to a mux2_8. The pipeline arrays that load on different gated clocks are per-element
registers, so sign-off's RTL reading can model them. The port ECO buffers an output port whose net also feeds
logic inside the block (m_axis_tvalid).

Verdict
-------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1768 s
   PASS  electrical   19 of 19 items passed, 847 s
   PASS  clocks       10 of 10 items passed, 1371 s
   PASS  mutants      2 of 2 items passed, 2541 s
           note: survivor 26 (all): rtl/edi_solver_lane.sv:38: u_solve_dispatch.g_lane[1].u_lane.g_multiplier[1].shifted[15] stuck at 1 in 'value > 40'sd524287' ...
   PASS  power        3 of 3 items passed, 2604 s
   PASS  drc          3 of 3 items passed, 2959 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 7.7188e+06 (at most 6.5e+06) [open: ...]
   SIGNOFF OPEN angklung_edi (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Every sign-off group passed but the die area goal, which stands in signoff/pending as before. The power goal
(at most 260 mW) passed. The project checks all passed except ``make equiv`` (below).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs/13, becf93e)
     - runs/14, 5fd0d99
     - after (this run, 16889ce)
   * - power on the workload, tt_025C_1v80 (goal at most 260 mW)
     - 371.7 mW
     - 240.0 mW
     - 252.1 mW
   * - SRAM macros
     - 170.9 mW
     - 90.0 mW
     - 90.0 mW
   * - clock network
     - 46.3 mW
     - 44.4 mW
     - 55.4 mW
   * - sequential cells
     - 91.4 mW
     - 47.8 mW
     - 47.7 mW
   * - combinational cells
     - 63.1 mW
     - 57.8 mW
     - 58.9 mW
   * - mean clock insertion delay, func, slow / fast (make skew, target at most 5.0 ns)
     - 6.403 / 2.516 ns
     - 4.867 / 1.890 ns
     - 4.719 / 1.857 ns
   * - skew, registers and SRAM clock pins, slow / fast (make skew, limit 0.6 ns)
     - 0.389 / 0.189 ns
     - 0.662 / 0.263 ns
     - 0.509 / 0.215 ns
   * - stream port registers from the mean, slow / fast (make skew, limit 0.25 ns)
     - 0.120 / 0.077 ns
     - 0.159 ns slow
     - 0.064 / 0.052 ns
   * - clock pin slew at the typical corner (sign-off, limit 150 ps)
     - passed
     - 260 ps, failed
     - 121.9 ps
   * - setup / hold slack, worst of both modes and all corners
     - +0.066 / +0.086 ns
     - +0.112 / +0.078 ns
     - +0.197 / +0.058 ns
   * - SRAM read data registers clocked after their macro, slow / fast (make skew, reported only)
     - not measured
     - not measured
     - 0.601 / 0.245 ns

The clock network share rose by 11 mW from runs/14 because the 2,913 gate copies (1,892 in runs/14) switch on
every cycle whether enabled or not. Banks of 8 without the builder below them held the slew with 4,691 copies and
read 260.3 mW in a partial run, at the goal.

The SRAM figure rests on the macro's typical view, which books the same clock-pin energy at every edge whether the
chip select is active or not, and on the fixed 6.0 mW per macro of the sign-off configuration. Gating the port
clocks removes the idle edges from that count, so on silicon the saving is likely smaller than the figure shows.

Misses and what did not run
---------------------------

- ``make equiv`` on the final netlist ended INCONCLUSIVE (exit 2), so the project's own proof of the final
  netlist did not pass. The tool found no relation between the registers of the blend's gated stages and 168
  copies of the blend's stage gates. On the layout of 2c1edbc (banks of 8, the same RTL and placement), the RTL
  proves equal to the placement stage's netlist (exit 0, written from that stage's database) and fails the same
  way from the clock tree stage on, which is where the copies are drawn. Naming the copies as cloned gates, reading
  the gates as enables, or the tool's settled mode did not change the verdict. Sign-off's own equivalence group passed on the final
  netlist (6 of 6), and CI's ``make equiv``, which runs on the synthesized netlist, passes. Whether the runs/14
  layout passed ``make equiv`` is not recorded there.
- Mutants: the group passed. The prover now reads the per-element arrays and proved two earlier survivors
  equivalent. The survivors are 15, 26, 91, 93 and 107 of this draw; 93 and 107 are the mutants that the project's
  patches 94 and 106 carry. Survivor 26, a stuck bit in a lane's saturation compare, is new and has neither a
  test nor a proof. ``make mutant-equiv`` on the RTL of 31e2cf1 proved 91 and 106 and ended INCONCLUSIVE on 94,
  as it did on the RTL before the per-element change. It is not part of ``make signoff`` and was not run here.
- DRC did not check density, and the SRAM power and drop figures are estimates, as in earlier runs.
