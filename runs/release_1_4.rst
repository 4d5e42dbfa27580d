Release 1.4: make signoff from a clean checkout
================================================

``make signoff`` runs on a fresh clone of commit d2553d2 in ``/work/rel14``, with an empty
``build/`` and the locked files beside it for sign-off's ``lock`` check, from 17:47:13 on
28 December 2026. ``bash .ci/run`` ran on a second clone of the same commit, with an empty
``HOME`` and at low priority, beside the first 17 minutes, and passed 10 of 10 steps. The
run rebuilds all three levels from synthesis on the mended RTL: the closed block with
spare cells, the kit update ECO on it and the metal-only ECO on that. Its closed, kit
update ECO and metal ECO layouts equal those of the main build (``final.def`` SHA-256
fdce29ba..., 9b19029c... and 99e099f8...).

State of the run
----------------

The builds, the own checks, the equivalence proofs, scan shift and the X checks of all
three levels ended by 18:44 (57 minutes), and each own check failed on its planted fault.
The closed block's release run ended at 19:52 (4,055 s) in SIGNOFF FAIL, with 29 checks
passed and one failed: ``record``, on one figure.

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 17162, recorded as 17154 (within 0.02)
   SIGNOFF FAIL waitara_sps (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The mended RTL excepts eight endpoints more than the RTL of release 1.3, and
``runs/signoff.csv`` still held release 1.3's count. Sign-off holds that count exactly. The
file was renewed afterwards from the main build, whose layouts equal the clone's, by
``signoff run ... --only exceptions --record`` on each level (commit 7c737a1: 17,162 excepted endpoints on the closed block and the ECO, 17,182 on the metal ECO). So release 1.4
is not signed off by this run: the commit that carries the renewed record needs a
``make signoff`` of its own.

The kit update ECO's release run ended at 20:58 (3,942 s for its last check) and the
metal ECO's at 21:54 (about 3,390 s), each in SIGNOFF FAIL on the same figure alone, with
30 checks passed. The hand-off sets of all three levels followed, and ``make signoff``
ended at 22:44:43, after 4 h 57 min, with exit status 2 (make's status for a failed
recipe): its ``release-runs`` step failed on the three ``record`` failures, and every
other step passed. Memory peaked at 30.7 GB.

The hand-off sets, ``build/handoff/closed``, ``eco`` and ``metal``, each hold the GDS, the
LEF abstract of the L, the routed netlist, Liberty models and SPEF at the slow, typical
and fast corners, ``func.sdc`` and ``shift.sdc`` and the release run's reports; the ECO's
also holds its change list and the metal ECO's ``metal_changes.rst``. Their checks, from
the run's log:

.. code-block:: text

   check_lef: build/handoff/closed/waitara_sps.lef OK: 332 pins (465 shapes) checked
   check_handoff_sdc: closed OK: func.sdc, shift.sdc read alone at slow, typ, fast, with no source, unknown command, error or object not found, and check_setup clean
   model_compare: closed OK: 1836 port checks within 0.015 ns of the block (setup and hold derated, clock to output plain)
   check_lef: build/handoff/eco/waitara_sps.lef OK: 332 pins (465 shapes) checked
   check_handoff_sdc: eco OK: (the same)
   model_compare: eco OK: 1836 port checks within 0.015 ns of the block
   check_lef: build/handoff/metal/waitara_sps.lef OK: 332 pins (465 shapes) checked
   check_handoff_sdc: metal OK: (the same)
   model_compare: metal OK: 1836 port checks within 0.015 ns of the block

Each check also refused its planted faults (a bounding-box LEF, models off by a margin, a
moved cell in the metal ECO's layout), as the log shows.

Kit update ECO, ``signoff run signoff/waitara_sps_eco.toml --release -j 14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 122 s
   PASS  placement    3 of 3 items passed, 161 s
   PASS  bench        17 of 17 items passed, 220 s
   PASS  antenna      1 of 1 items passed, 450 s
   PASS  coverage     3 of 3 items passed, 539 s
   PASS  equiv        6 of 6 items passed, 544 s
   PASS  grid         7 of 7 items passed, 561 s
   PASS  crossings    6 of 6 items passed, 584 s
   PASS  macros       11 of 11 items passed, 677 s
   PASS  parasitics   3 of 3 items passed, 733 s
   PASS  electrical   19 of 19 items passed, 735 s
   PASS  slack        39 of 39 items passed, 751 s
   PASS  corners      17 of 17 items passed, 770 s
   PASS  frozen       6 of 6 items passed, 946 s
   PASS  gatesim      24 of 24 items passed, 1263 s
   PASS  exceptions   3 of 3 items passed, 1276 s
   PASS  constrained  19 of 19 items passed, 1278 s
   PASS  clocks       22 of 22 items passed, 1278 s
   PASS  sdc          22 of 22 items passed, 1280 s
   PASS  routing      6 of 6 items passed, 1963 s
   PASS  power        5 of 5 items passed, 2032 s
   PASS  mutants      2 of 2 items passed, 2628 s
   PASS  ir           2 of 2 items passed, 3204 s
   PASS  rtl          7 of 7 items passed, 3229 s
   PASS  lvs          11 of 11 items passed, 3838 s
   PASS  drc          3 of 3 items passed, 3942 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 17162, recorded as 17154 (within 0.02)
   SIGNOFF FAIL waitara_sps_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Kit update ECO figures: setup +0.616 ns and hold +0.110 ns, IR drop 0.081% on VDD (0.968
mV) and 0.080% on VSS at 82.5 mW, 0 DRC markers with the kit's main rules, LVS clean,
mutants 26 of 30 and 15 of 20, 86,206 cells in its reference netlist. Its ``frozen``
check passed with 0 changes on pins, pin order, outline, clock trees and the top
metals.

Own checks on the layouts, from the run's log:

.. code-block:: text

   closed:  check_clocks: every clock within its bounds (clk_core slow: insertion 2.760, skew 0.265, worst SRAM 0.102 ns)
            hold buffers: 3106, 37172 um2 of 2052700 um2 cell area, 1.81% (limit 10%)
            scan shift: 8 passed, 0 failed; xprop: passed, no bit X or Z
   ECO:     changed instances 33710: added 15822, removed 0, replaced 17443, resized 393, moved 8040
            spare instances changed 0; PASS: no banned instance, every SRAM where it was
            eqcheck: EQUIVALENT (exit 0)
            check_clocks: every clock within its bounds (clk_core slow: 2.833, 0.264, 0.101 ns)
            hold buffers: 3303, 39311 um2 of 2247131 um2 cell area, 1.75% (limit 10%)
   metal:   eqcheck: EQUIVALENT (exit 0)
            check_clocks: every clock within its bounds (clk_core slow: 2.834, 0.265, 0.101 ns)
            metal_changes: 538479 cells before, 538479 after; 78 instances connected anew on 224 pins, 10 renamed
            metal_changes: 160 nets rewired, 10 of them renamed; masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
            metal_changes: PASS: every cell as before

Closed block, ``signoff run signoff/waitara_sps.toml --release -j 14``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 120 s
   PASS  placement    3 of 3 items passed, 200 s
   PASS  grid         7 of 7 items passed, 445 s
   PASS  antenna      1 of 1 items passed, 538 s
   PASS  bench        17 of 17 items passed, 539 s
   PASS  coverage     3 of 3 items passed, 620 s
   PASS  crossings    6 of 6 items passed, 624 s
   PASS  equiv        6 of 6 items passed, 628 s
   PASS  macros       11 of 11 items passed, 704 s
   PASS  parasitics   3 of 3 items passed, 819 s
   PASS  electrical   19 of 19 items passed, 822 s
   PASS  slack        39 of 39 items passed, 845 s
   PASS  corners      12 of 12 items passed, 846 s
   PASS  exceptions   3 of 3 items passed, 1282 s
   PASS  constrained  19 of 19 items passed, 1282 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  clocks       22 of 22 items passed, 1282 s
   PASS  sdc          22 of 22 items passed, 1284 s
   PASS  routing      6 of 6 items passed, 1879 s
   PASS  power        5 of 5 items passed, 2439 s
   PASS  mutants      2 of 2 items passed, 2730 s
   PASS  rtl          7 of 7 items passed, 3343 s
   PASS  ir           2 of 2 items passed, 3395 s
   PASS  lvs          11 of 11 items passed, 3951 s
   PASS  drc          3 of 3 items passed, 4055 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 17162, recorded as 17154 (within 0.02)
   SIGNOFF FAIL waitara_sps (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Closed block figures: setup +0.684 ns and hold +0.109 ns, IR drop 0.079% on VDD (0.945
mV) and 0.081% on VSS (0.977 mV) at 80.8 mW, 0 DRC markers with the kit's main rules,
LVS clean, mutants 26 of 30 and 15 of 20 in control logic, 70,700 cells in sign-off's
synthesis count.

``scripts/sram_input_hold.tcl`` on each release run, fast corner, ``MARGIN=0.1``, with the
Liberty that sign-off used there (the kit update's for the ECOs):

.. code-block:: text

   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1105 ns at u_dline_a.u_desc.u_macro/A_ADDR[3], 0 below 0.100 ns
   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1118 ns at u_dline_b.u_data_1.u_macro/A_DIN[9], 0 below 0.100 ns
   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1118 ns at u_dline_b.u_data_1.u_macro/A_DIN[9], 0 below 0.100 ns

The lines are the closed block's, the kit update ECO's and the metal ECO's.

After the metal-only ECO, ``signoff run signoff/waitara_sps_metal_eco.toml --release -j 14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  placement    3 of 3 items passed, 319 s
   PASS  antenna      1 of 1 items passed, 370 s
   PASS  bench        17 of 17 items passed, 370 s
   PASS  grid         7 of 7 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  crossings    6 of 6 items passed, 495 s
   PASS  coverage     3 of 3 items passed, 598 s
   PASS  parasitics   3 of 3 items passed, 758 s
   PASS  electrical   19 of 19 items passed, 760 s
   PASS  slack        39 of 39 items passed, 772 s
   PASS  corners      17 of 17 items passed, 807 s
   PASS  frozen       10 of 10 items passed, 824 s
   PASS  macros       11 of 11 items passed, 840 s
   PASS  gatesim      24 of 24 items passed, 955 s
   PASS  exceptions   3 of 3 items passed, 1525 s
   PASS  constrained  19 of 19 items passed, 1525 s
   PASS  clocks       22 of 22 items passed, 1525 s
   PASS  sdc          22 of 22 items passed, 1637 s
   PASS  power        5 of 5 items passed, 1722 s
   PASS  routing      6 of 6 items passed, 2030 s
   PASS  mutants      2 of 2 items passed, 2264 s
   PASS  rtl          6 of 6 items passed, 2404 s
   PASS  ir           2 of 2 items passed, 2710 s
   PASS  lvs          11 of 11 items passed, 3285 s
   PASS  drc          3 of 3 items passed, 3372 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 17182, recorded as 17174 (within 0.02)
   SIGNOFF FAIL waitara_sps_metal_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Metal ECO figures: setup +0.614 ns and hold +0.110 ns, IR drop 0.081% on VDD (0.968 mV)
and 0.080% on VSS at 82.4 mW, 0 DRC markers with the kit's main rules, LVS clean,
mutants 26 of 30 and 16 of 20 on the patched copy, 87,359 cells in its reference netlist,
the patched bench's workload in 16,921 cycles. Its ``frozen`` check passed with 0 changes
on base layers, pins, pin order, outline, clock trees and the top metals, with the ten
renamed spare flops excepted.
