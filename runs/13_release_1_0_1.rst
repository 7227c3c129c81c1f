Release 1.0.1: the complete run on becf93e
===========================================

The run is ``make signoff`` in a clean clone of commit becf93e, with ``build/`` an empty folder, started on
2026-12-22. Its layout is the flow of runs/12_final_layout.rst; later commits up to becf93e changed documents,
checks and the tool layer only. The run took 3,631 s in all, on 8 threads a stage and sign-off with ``-j 6``.
The same command took 8,868 s for runs/12; this record does not say why.

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 679 s
   PASS  slack        48 of 48 items passed, 682 s
   PASS  power        3 of 3 items passed, 1091 s
   PASS  lvs          10 of 10 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 2537 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN angklung_edi (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

It reproduces runs/12: every check passed except the die area goal (7,718,753 um2 against 6,500,000 um2, listed
in signoff/pending), and every project check passed, each bad-input test failing as it must. ``--record`` wrote
runs/signoff.csv unchanged. This is release 1.0.1, tag v1.0.1 on becf93e. It replaces release 1.0, whose run
failed electrical (runs/11_release.rst).

Figures of this run
-------------------

These are the "before" column of the power and clock work that follows (runs/14_power_clock.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power on the workload, tt_025C_1v80
     - 371.7 mW
     - sign-off power
   * - SRAM macros
     - 170.9 mW (46%)
     - sign-off power, macro share
   * - clock network
     - 46.3 mW (12%)
     - sign-off power, clock share
   * - sequential and combinational cells
     - 91.4 mW and 63.1 mW
     - sign-off power
   * - mean clock insertion delay, func
     - 6.403 ns slow, 2.516 ns fast
     - make skew
   * - skew over registers and SRAM clock pins
     - 0.389 ns slow, 0.189 ns fast, both modes
     - make skew
   * - stream port registers from the mean arrival
     - 0.120 ns slow, 0.077 ns fast
     - make skew
   * - setup and hold slack, worst of both modes and all corners
     - +0.066 ns and +0.086 ns
     - sign-off slack

The SRAM share rests on the macro's typical view, which books the same clock-pin energy at every edge whether the
chip select is active or not, and 84.0 mW of it is the fixed 6.0 mW per macro that the sign-off configuration
assigns.
