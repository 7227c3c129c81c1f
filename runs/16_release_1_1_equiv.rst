Release 1.1: the complete run on 1271f38, with the layout proof closed
======================================================================

The run is ``make signoff`` in a clean clone of commit 1271f38, with ``build/`` an empty folder, started on
2026-12-22 at 22:59 UTC. It rebuilt every stage to GDS and the views, ran the project checks and the complete
sign-off with ``--record``, and took 5,324 s (88 min 44 s), with ``make check`` in a clean clone of c008378 running
beside it for 21 of those minutes. runs/signoff.csv came out byte for byte as committed with runs/15.

Against runs/15 (16889ce) the commit changes no logic and no layout step. It adds an assertion to the RTL and
rewrites another, the layout proof of ``make equiv``, a proof for surviving mutant 26, and checks that ``make
signoff`` runs. The synthesized netlist, the final DEF and the final netlist are the same as in runs/15 (same
SHA-256 with the generator lines left out), and so is the layout picture.

- ``make equiv`` with a layout now proves the RTL equal to the placement stage's netlist and the final netlist
  equal to the placement stage's, register by register, with copies of a clock gate taken to power up alike
  (tools/README.rst, Equivalence). In runs/15 the direct proof of the final netlist ended without an answer.
- The output reorder asserts that no pool macro takes a port-0 write and a port-1 read of one word in one cycle
  (review row R43). The diagonal buffer's assertion is written as an implication, since it failed on the unknown
  state before the first reset when the top-level bench ran in four states.
- ``make signoff`` now also runs ``test-equiv-layout``, ``sram-unit``, ``test-sram-unit``, ``bench-four-state``
  and ``test-port-check``.

Verdict
-------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 392 s
   PASS  electrical   19 of 19 items passed, 862 s
   PASS  slack        48 of 48 items passed, 873 s
   PASS  clocks       10 of 10 items passed, 1776 s
   PASS  rtl          7 of 7 items passed, 2219 s
   PASS  power        3 of 3 items passed, 2372 s
   PASS  mutants      2 of 2 items passed, 2836 s
   PASS  drc          3 of 3 items passed, 3467 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 7.7188e+06 (at most 6.5e+06) [open: 7,718,750 um2 against 6,500,000 ...]
   SIGNOFF OPEN angklung_edi (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Every sign-off group passed but the die area goal, which stands in signoff/pending as before. Every project check
of ``make signoff`` passed.

Project checks
--------------

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
     cloned_gates: allow (copies of a clock gate are taken to power up alike) ...
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, ...
   test-equiv-layout: PASS, the miswired gate copy was not proved equal
   func ss_100C_1v60: mean 4.719 ns, skew 0.509 ns (limit 0.600) port registers 106, farthest from the mean by 0.064 ns ...
   func ff_n40C_1v95: mean 1.857 ns, skew 0.215 ns (limit 0.600) port registers 106, farthest from the mean by 0.052 ns ...
   SCAN PASS: 16 chains shifted 256 bits each
   RATE PASS: 1862088 cycles a frame, limit 1866667
   COMPLIANCE PASS: 0 violations
   VIEW COMPARE PASS func ss_100C_1v60: 12 figures, constraints within 0.002 ns and clock to output within 0.010 ns
   VIEWS TOP PASS ss_100C_1v60: 109 nets routed with 0 router violations, every port path timed through the model
   SRAM UNIT PASS
   PASS +test=workload                 (bench-four-state: 12 of 12 runs pass)
   test-port-check: PASS, the same-word assertion failed as it must

The first two lines are ``make equiv``: the RTL against the placement stage's netlist, then the final netlist
against it. The third is ``test-equiv-layout``, whose final netlist has one gate copy on another gate's enable;
it is not proved, as it must not be.

Figures
-------

Every figure equals runs/15's, since the layout is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - before (release 1.0.1, runs/13, becf93e)
     - this run (1271f38)
   * - power on the workload, tt_025C_1v80 (goal at most 260 mW)
     - 371.7 mW
     - 252.1 mW (SRAM 90.0, clock network 55.4, sequential 47.7, combinational 58.9)
   * - mean clock insertion delay, func, slow / fast (make skew, target at most 5.0 ns)
     - 6.403 / 2.516 ns
     - 4.719 / 1.857 ns
   * - skew, registers and SRAM clock pins, slow / fast (make skew, limit 0.6 ns)
     - 0.389 / 0.189 ns
     - 0.509 / 0.215 ns
   * - stream port registers from the mean, slow / fast (make skew, limit 0.25 ns)
     - 0.120 / 0.077 ns
     - 0.064 / 0.052 ns
   * - clock pin slew at the typical corner (sign-off, limit 150 ps)
     - passed
     - 121.9 ps
   * - setup / hold slack, worst of both modes and all corners
     - +0.066 / +0.086 ns
     - +0.197 / +0.058 ns
   * - recovery / removal, func, slow and fast (ECO report)
     - n/a here
     - +0.591 and +3.613 / +0.481 and +0.143 ns
   * - static IR drop, VPWR / VGND (each SRAM at 6 mW)
     - n/a here
     - 1.18% / 1.14%
   * - coverage, lines / branches
     - n/a here
     - 98.8% / 98.1%
   * - starting utilization at the floorplan (make check-outline)
     - 34.5%
     - 32.0%

The starting utilization in the README and signoff/pending read 34.5% up to this record, which was the figure of
runs/12; runs/15 and this run both read 32.0%, since the clock gating of release 1.1 left 84,000 um2 fewer
synthesized cells.

Outside make signoff
--------------------

- ``make check`` in a clean clone of c008378 (the same design files as 1271f38), with an empty environment and a
  home folder that does not exist: 22 passed, 0 failed, in 1,259 s beside this run. In a clean clone of 71f20c2,
  which also runs the refuting mutant test, with an empty home folder: 23 passed, 0 failed, in 1,418 s.
- ``make mutant-equiv`` on the RTL of c008378 (4 threads, 990 s): 26, 91 and 106 proved EQUIVALENT from reset, 94
  (this draw's 93) INCONCLUSIVE, "no relation between the registers was found". The same job with the golden's
  unset registers chosen after the reset (``unset_registers: chosen_after_reset``, 6 threads) was also
  INCONCLUSIVE after 782 s. So were two runs with a hint file of the slot phase invariant that relates both
  designs' ``col_poly_c0`` (equal to the frame's value from phase 4 in the golden and from phase 2 in the mutant,
  and equal to each other outside phases 2 and 3), one without and one with the unset registers chosen after the
  reset (about 900 s and 984 s, 4 threads). That hint file was written by hand for these runs and is not
  committed.
- ``make test-mutant-equiv`` first stopped at the patch of mutant 2, which has not applied since the SRAM wrapper
  gained its ``scan_en`` port (423664c); no landing check ran it. That patch is a locked case file: rewriting it
  (b4f0735) failed sign-off's lock check in ``make check``, so it stands as locked (ab193eb), and the test now runs
  2r.patch, the same edit on the present RTL. It refuted 2r and the bad copy 26b in 118 s, and ``make check`` and
  ``make signoff`` now run it.

Misses and what did not run
---------------------------

- Mutant 94 (93 of this draw) has no proof and no test, as in runs/15.
- The layout proof takes the copies of one clock gate to power up alike. Before the first low phase of the clock
  after power-up they may hold different enables, so the claim covers the netlist from that phase on; the direct
  proof against the RTL, which would not need it, gave no answer (tools/README.rst, Equivalence).
- DRC did not check density, and the SRAM power and drop figures are estimates, as in earlier runs.
