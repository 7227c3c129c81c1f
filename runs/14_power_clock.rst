Power and clock work: the complete run on 5fd0d99
=================================================

The run is ``make signoff`` in a clean clone of commit 5fd0d99, with ``build/`` an empty folder, started on
2026-12-22. It rebuilt every stage to GDS and the views, ran the project checks and the complete sign-off with
``--record``, and took 4,170 s. It wrote runs/signoff.csv as committed with this record.

Verdict
-------

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 233 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  electrical   17 of 19 items passed, 538 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst clock_trunk_0/A 0.5016 ns (at most 0.5), u_clock_mux.u_mux/X 0.5012 ns
   FAIL  clocks       8 of 10 items passed, 1140 s
           fail slew/func/tt_025C_1v80: 260 ps (at most 150), u_solve_dispatch.terms_h_q[94]$_DFF_P_/CLK; 8590 of 23369 pins over
   PASS  power        3 of 3 items passed, 1598 s
   PASS  drc          3 of 3 items passed, 2840 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 7.7188e+06 (at most 6.5e+06) [open: listed in signoff/pending]
   SIGNOFF FAIL angklung_edi (not signed off): 26 passed; failed: rtl, clocks, electrical; open: goals; not applicable: frozen, rebuilt, levels, record

This is **not** release 1.1, and no v1.1 tag was made. The power goal passed; lock, design, bench, coverage,
mutants, equivalence of the final netlist, gate-level simulation, slack, LVS, DRC, IR drop and the rest passed.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs/13, becf93e)
     - after (this run, 5fd0d99)
   * - power on the workload, tt_025C_1v80
     - 371.7 mW
     - 240.0 mW (goal at most 260)
   * - SRAM macros
     - 170.9 mW
     - 90.0 mW
   * - clock network
     - 46.3 mW
     - 44.4 mW
   * - sequential cells
     - 91.4 mW
     - 47.8 mW
   * - mean clock insertion delay, func, slow / fast (make skew)
     - 6.403 / 2.516 ns
     - 4.867 / 1.890 ns (target at most 5.0 ns)
   * - skew, registers and SRAM clock pins, slow / fast (make skew)
     - 0.389 / 0.189 ns
     - **0.662** / 0.263 ns (limit 0.6 ns)
   * - stream port registers from the mean, slow (make skew)
     - 0.120 ns
     - 0.159 ns (limit 0.25 ns)
   * - setup / hold slack, worst of both modes and all corners
     - +0.066 / +0.086 ns
     - +0.112 / +0.078 ns

The SRAM figure rests on the macro's typical view, which books the same clock-pin energy at every edge whether the
chip select is active or not, and on the fixed 6.0 mW per macro of the sign-off configuration. Gating the port
clocks removes the idle edges from that count; on silicon the saving is likely smaller than the figure shows.

Misses of this run
------------------

- electrical: the root mux drove 450 um to the trunk driver and read 1.6 ps over the slew limit. Commit 5e5f0e8
  puts the driver 380 um from the mux; a partial sign-off run on its rebuilt layout (electrical and power only)
  passed electrical 19 of 19 and read 240.9 mW. The complete run was not repeated on it.
- clocks: 8,590 register clock pins read up to 260 ps of slew at the typical corner against 150 ps. The clock gate
  copies (sdlclkp_4) each drive up to 24 registers directly. Not fixed; smaller banks or a stronger gate cell are
  the candidates, and the earlier trial with banks of 12 raised the insertion delay by about 0.3 ns.
- rtl: sign-off's RTL reading cannot model arrays whose elements load on different gated clocks (the lanes' and
  blend's pipeline arrays after per-phase gating), so the RTL-to-netlist comparison did not run. The equivalence
  group passed on the final netlist. Not fixed; per-element registers in place of those arrays are the candidate.
  The same cells stop the mutant prover from trying survivors for equivalence (the mutant group still passed).
- make skew: 0.662 ns at the slow corner, over 0.6 ns. Within each quarter of the band the sinks spread from 4.55 to
  5.2 ns: the builder balances to the gate copies' clock pins and does not see each copy's delay into its bank.
  Three structures were tried (doc/plan.rst, Clock tree): one trunk net to both nodes (slew over the limit, routed
  skew 0.78 ns), the present one (0.66 ns), and the present one with a 0.15 ns builder bound (mean 5.08 ns at the
  clock tree stage, and its ECO left a trunk net with low wire).
- views: the model comparison failed on m_axis_tready setup by 0.044 to 0.087 ns in every model.
- The review of the new RTL and clock structure by one reviewer was not done.
