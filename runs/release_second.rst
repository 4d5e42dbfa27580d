Release runs of both levels, one after the other, from a clean checkout
=======================================================================

``make signoff`` ran in a fresh clone of commit 316a8dc with an empty ``build/``. It
differs from runs/release_first.rst only in ``make release-runs``, which now runs
``signoff run signoff/NAME.toml --release -j 14 --out build/signoff/NAME`` for the closed
block and then for the ECO, each alone on the machine. The layouts are the same as in
the first run (same DEF and reference-netlist SHA-256), and every figure of both
reports came out the same as there, but for the RTL simulation's own run time.

Verdicts
--------

Nothing failed, nothing was open, and ``signoff/pending`` was empty. ``make signoff``
exited 0: the own checks passed, each own check failed on its planted fault, the ECO's
reference netlist was proved equivalent to the RTL by the equivalence tool, and the
hand-off views of both levels were written.

Closed block (flow b8a4385, RTL 8e94823):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  placement    3 of 3 items passed, 131 s
   PASS  bench        17 of 17 items passed, 140 s
   PASS  antenna      1 of 1 items passed, 394 s
   PASS  grid         7 of 7 items passed, 394 s
   PASS  coverage     3 of 3 items passed, 442 s
   PASS  crossings    6 of 6 items passed, 452 s
   PASS  equiv        6 of 6 items passed, 458 s
   PASS  macros       11 of 11 items passed, 498 s
   PASS  parasitics   3 of 3 items passed, 627 s
   PASS  electrical   19 of 19 items passed, 628 s
   PASS  slack        39 of 39 items passed, 646 s
   PASS  corners      12 of 12 items passed, 654 s
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  exceptions   3 of 3 items passed, 1164 s
   PASS  constrained  19 of 19 items passed, 1167 s
   PASS  clocks       22 of 22 items passed, 1168 s
   PASS  sdc          22 of 22 items passed, 1170 s
   PASS  routing      6 of 6 items passed, 1824 s
   PASS  power        5 of 5 items passed, 1879 s
   PASS  mutants      2 of 2 items passed, 2480 s
   PASS  ir           2 of 2 items passed, 3107 s
   PASS  rtl          7 of 7 items passed, 3232 s
   PASS  lvs          11 of 11 items passed, 3916 s
   PASS  drc          3 of 3 items passed, 4027 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the kit-update ECO (flow 845b86a on that layout):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 124 s
   PASS  bench        17 of 17 items passed, 168 s
   PASS  placement    3 of 3 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  antenna      1 of 1 items passed, 268 s
   PASS  grid         7 of 7 items passed, 382 s
   PASS  macros       11 of 11 items passed, 608 s
   PASS  crossings    6 of 6 items passed, 611 s
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  parasitics   3 of 3 items passed, 745 s
   PASS  electrical   19 of 19 items passed, 746 s
   PASS  slack        39 of 39 items passed, 771 s
   PASS  corners      17 of 17 items passed, 788 s
   PASS  gatesim      24 of 24 items passed, 985 s
   PASS  frozen       6 of 6 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  exceptions   3 of 3 items passed, 1156 s
   PASS  clocks       22 of 22 items passed, 1157 s
   PASS  constrained  19 of 19 items passed, 1157 s
   PASS  sdc          22 of 22 items passed, 1159 s
   PASS  power        5 of 5 items passed, 1169 s
   PASS  routing      6 of 6 items passed, 2220 s
   PASS  ir           2 of 2 items passed, 3066 s
   PASS  rtl          7 of 7 items passed, 3327 s
   PASS  lvs          11 of 11 items passed, 4013 s
   PASS  drc          3 of 3 items passed, 4095 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``drc`` check of each run is the kit's main rule deck only; its notes say so:

.. code-block:: text

   note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

Main figures (``runs/signoff.csv`` holds them; the ``record`` check found every one within
its 2%, so no row was renewed): setup slack +0.780 ns and +0.533 ns, hold slack +0.043 ns
and +0.050 ns, power 79.94 mW and 81.62 mW, static IR drop 0.089% and 0.083%, mutants
26 of 30 and control mutants 14 of 20 on both, lines 99.54% and branches 98.50% on both.
The worst paths of each mode and corner are in runs/worst_paths.rst.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis, layout, own checks, ECO and its checks, scan shift and X checks
     - 13.6 min (09:29:28 to 09:43)
   * - release run, closed block, 14 cores
     - about 67 min (to 10:50:11)
   * - release run, ECO, 14 cores
     - 68.3 min (10:50:21 to 11:58:38)
   * - hand-off views of both levels
     - 1.3 min
   * - whole ``make signoff``
     - 2 h 30 min 28 s (9,028 s), 504% of one core on average

A log of ``free -m`` every 15 seconds gave a peak of 30.7 GB in use (at 11:48:12, in the
ECO run's DRC: its own Python process at 13.6 GB and two KLayout rule parts of 7.8 and
3.6 GB), 27.9 GB in the closed block's run, and no swap used. The largest single process
of the whole target, by ``/usr/bin/time``, held 15.0 GB. So the target fits the 47 GB
machine with about 16 GB to spare, where the side-by-side runs did not.
