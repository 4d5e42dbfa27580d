Release 1.3: make signoff from a clean checkout
================================================

``make signoff`` runs on a fresh clone of commit ce243a9 in ``/work/rel13``, with an empty
``build/`` and the locked files beside it for sign-off's ``lock`` check, from 02:49:45 on 28
December 2026. ``bash .ci/run`` ran on a second clone of the same commit, with an empty
``HOME`` and at low priority, beside the first 14 minutes. This is release 1.3. It rebuilds
all three levels from synthesis on the fixed RTL: the closed block with spare cells, the
kit update ECO on it and the metal-only ECO on that. Its closed, kit update ECO and metal
ECO layouts equal those of the main build from which the sign-off record was renewed
(``final.def`` SHA-256 95ea20b9..., 4ea1548e... and 7a636f48...).

State of the run
----------------

The builds, the own checks, the equivalence proofs, scan shift and the X checks of all
three levels ended by 03:41:40 (51.9 minutes), and each own check failed on its planted
fault. The closed block's release run ended in SIGNOFF PASS at 04:54 (4,072 s), and the
kit update ECO's at 06:04 (4,263 s), and the metal ECO's at 07:24 (about 4,800 s). The
hand-off sets follow; they and the exit status of ``make signoff`` had not been recorded
when this record was last written.

Own checks on the layouts, from the run's log:

.. code-block:: text

   closed:  check_clocks: every clock within its bounds (clk_core slow: insertion 3.284, skew 0.292, worst SRAM 0.072 ns)
            hold buffers: 6478, 70199 um2 of 2080453 um2 cell area, 3.37% (limit 10%)
            scan shift: 8 passed, 0 failed; xprop: passed, no bit X or Z
   ECO:     changed instances 34209: added 16195, removed 0, replaced 17807, resized 146, moved 7985
            spare instances changed 0; PASS: no banned instance, every SRAM where it was
            eqcheck: EQUIVALENT (exit 0)
            check_clocks: every clock within its bounds (clk_core slow: 3.376, 0.314, 0.077 ns)
            hold buffers: 7112, 76359 um2 of 2276704 um2 cell area, 3.35% (limit 10%)
   metal:   eqcheck: EQUIVALENT (exit 0)
            check_clocks: every clock within its bounds (clk_core slow: 3.376, 0.314, 0.077 ns)
            metal_changes: 540823 cells before, 540823 after; 78 instances connected anew on 224 pins, 10 renamed
            metal_changes: 153 nets rewired, 10 of them renamed; masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
            metal_changes: PASS: every cell as before

Closed block, ``signoff run signoff/waitara_sps.toml --release -j 14``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 114 s
   PASS  placement    3 of 3 items passed, 172 s
   PASS  bench        17 of 17 items passed, 185 s
   PASS  grid         7 of 7 items passed, 449 s
   PASS  antenna      1 of 1 items passed, 475 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  macros       11 of 11 items passed, 542 s
   PASS  equiv        6 of 6 items passed, 560 s
   PASS  crossings    6 of 6 items passed, 564 s
   PASS  parasitics   3 of 3 items passed, 735 s
   PASS  electrical   19 of 19 items passed, 738 s
   PASS  slack        39 of 39 items passed, 759 s
   PASS  corners      12 of 12 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 1081 s
   PASS  exceptions   3 of 3 items passed, 1178 s
   PASS  constrained  19 of 19 items passed, 1179 s
   PASS  clocks       22 of 22 items passed, 1179 s
   PASS  sdc          22 of 22 items passed, 1180 s
   PASS  power        5 of 5 items passed, 1972 s
   PASS  routing      6 of 6 items passed, 2486 s
   PASS  mutants      2 of 2 items passed, 2588 s
   PASS  ir           2 of 2 items passed, 3296 s
   PASS  rtl          7 of 7 items passed, 3358 s
   PASS  lvs          11 of 11 items passed, 3987 s
   PASS  drc          3 of 3 items passed, 4072 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of the closed block's release run: setup +0.588 ns and hold +0.107 ns, worst of
all modes and corners; 80.91 mW on the bench workload; static IR drop 0.084% on VDD
(1.01 mV) and 0.073% on VSS; 2,080,453 um2 of standard cells; 8.051 m of wire; mutants
26 of 30 and 15 of 20 in control logic; router violations 0, DRC markers (main deck) 0,
LVS clean. ``record`` passed all 20 figures against the renewed ``runs/signoff.csv``.

After the kit update ECO, ``signoff run signoff/waitara_sps_eco.toml --release -j 14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 110 s
   PASS  bench        17 of 17 items passed, 184 s
   PASS  placement    3 of 3 items passed, 226 s
   PASS  antenna      1 of 1 items passed, 292 s
   PASS  grid         7 of 7 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 536 s
   PASS  macros       11 of 11 items passed, 536 s
   PASS  equiv        6 of 6 items passed, 552 s
   PASS  crossings    6 of 6 items passed, 573 s
   PASS  parasitics   3 of 3 items passed, 699 s
   PASS  electrical   19 of 19 items passed, 700 s
   PASS  slack        39 of 39 items passed, 730 s
   PASS  corners      17 of 17 items passed, 748 s
   PASS  frozen       6 of 6 items passed, 943 s
   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 1104 s
   PASS  constrained  19 of 19 items passed, 1104 s
   PASS  clocks       22 of 22 items passed, 1104 s
   PASS  power        5 of 5 items passed, 1107 s
   PASS  sdc          22 of 22 items passed, 1107 s
   PASS  mutants      2 of 2 items passed, 1942 s
   PASS  routing      6 of 6 items passed, 2819 s
   PASS  ir           2 of 2 items passed, 3291 s
   PASS  rtl          7 of 7 items passed, 3340 s
   PASS  lvs          11 of 11 items passed, 4134 s
   PASS  drc          3 of 3 items passed, 4263 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures of the ECO's release run: setup +0.591 ns and hold +0.110 ns; 82.58 mW; static IR
drop 0.087% on VDD (1.05 mV) and 0.073% on VSS; 2,276,704 um2 of standard cells; 8.193 m
of wire; 85,929 cells in its reference netlist; mutants 26 of 30 and 15 of 20; router
violations 0, DRC markers 0, LVS clean. Its ``frozen`` check passed with 0 changes on
pins, pin order, outline, clock trees and the top metals, and counted 16,194 cells added,
0 removed, 17,953 resized and 7,985 moved, and 70,427 nets rerouted. The change list's
7,985 moved instances (7,863 also replaced, 61 also resized, 61 only moved) are that
``cells_moved`` figure, and the 17,807 replaced and 146 resized instances are its
``cells_resized``.

``scripts/sram_input_hold.tcl`` on each release run, fast corner, ``MARGIN=0.1``, with the
Liberty that sign-off used there (the kit update's for the ECO):

.. code-block:: text

   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1071 ns at u_dline_b.u_data_1.u_macro/A_DIN[30], 0 below 0.100 ns
   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1160 ns at u_dline_b.u_data_3.u_macro/A_DIN[31], 0 below 0.100 ns

   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1160 ns at u_dline_b.u_data_3.u_macro/A_DIN[31], 0 below 0.100 ns

The lines are the closed block's, the kit update ECO's and the metal ECO's.

After the metal-only ECO, ``signoff run signoff/waitara_sps_metal_eco.toml --release -j 14``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 161 s
   PASS  bench        17 of 17 items passed, 267 s
   PASS  antenna      1 of 1 items passed, 416 s
   PASS  placement    3 of 3 items passed, 580 s
   PASS  coverage     3 of 3 items passed, 771 s
   PASS  grid         7 of 7 items passed, 782 s
   PASS  equiv        6 of 6 items passed, 788 s
   PASS  crossings    6 of 6 items passed, 799 s
   PASS  macros       11 of 11 items passed, 821 s
   PASS  electrical   19 of 19 items passed, 933 s
   PASS  parasitics   3 of 3 items passed, 936 s
   PASS  slack        39 of 39 items passed, 962 s
   PASS  corners      17 of 17 items passed, 981 s
   PASS  gatesim      24 of 24 items passed, 1221 s
   PASS  frozen       10 of 10 items passed, 1231 s
   PASS  exceptions   3 of 3 items passed, 1410 s
   PASS  constrained  19 of 19 items passed, 1411 s
   PASS  clocks       22 of 22 items passed, 1411 s
   PASS  sdc          22 of 22 items passed, 1415 s
   PASS  mutants      2 of 2 items passed, 1426 s
   PASS  power        5 of 5 items passed, 1427 s
   PASS  routing      6 of 6 items passed, 3260 s
   PASS  ir           2 of 2 items passed, 3916 s
   PASS  rtl          7 of 7 items passed, 3939 s
   PASS  lvs          11 of 11 items passed, 4671 s
   PASS  drc          3 of 3 items passed, 4750 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures of the metal ECO's release run: setup +0.591 ns and hold +0.110 ns; 82.50 mW;
static IR drop 0.087% on VDD (1.05 mV) and 0.073% on VSS; 86,288 cells in its reference
netlist; mutants 26 of 30 and 16 of 20 on the patched copy; DRC markers 0, LVS clean. Its
``frozen`` check passed with 0 changes on base layers, pins, pin order, outline, clock
trees and the four top-metal layers, and counted 10 cells added and 10 removed, the ten
spare flops under their register names, which its ``except`` list names one by one.

Other runs
----------

- ``bash .ci/run`` on commit ce243a9 passed all ten steps in 827 s (``10 passed, 0
  failed``), the function checks with mutants and the metal level's patched copy among
  them.
- Before the release, on the main build: a ``--only frozen`` run of the metal level with
  no exception failed on exactly the 20 clock-tree changes (``spare_03_sdfrbpq_1_0
  (removed)`` and so on), and with the ten spare names and ten register names listed it
  passed (``frozen.except allows 20 changes``). The metal level's mutant check on the
  patched copy caught 26 of 30 and 16 of 20.
