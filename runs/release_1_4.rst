Release 1.4: make signoff from a clean checkout
================================================

Release 1.4 is commit 3e05a9f. ``make signoff`` ran on a fresh clone of it in
``/work/rel14b``, with an empty ``build/`` and the locked files beside it for sign-off's
``lock`` check, from 23:27:05 on 28 December 2026. ``bash .ci/run`` ran on a second clone
of the same commit, with an empty ``HOME`` and at low priority, beside the first 17
minutes, and passed 10 of 10 steps. The run rebuilds all three levels from synthesis on
the mended RTL: the closed block with spare cells, the kit update ECO on it and the
metal-only ECO on that. Its closed, kit update ECO and metal ECO layouts equal those of
the main build and of the first run below (``final.def`` SHA-256 fdce29ba...,
9b19029c... and 99e099f8...).

This is the second ``make signoff`` of release 1.4. The first, at d2553d2 (last section),
failed ``record`` on all three levels; the record was renewed at 7c737a1. ``bash .ci/run``
on 19c650f then failed its ``patched`` step: d740fdf had changed the mutant text of
``tb/README.rst``, and two hunks of ``eco/service_state_bench.patch`` no longer applied.
Commit 3e05a9f takes that patch again with the same changes to the bench and model.
Commit 68e8ab8 then renews the mutant text of ``tb/README.rst`` and of the patch from
this run's survivors, and ``bash .ci/run`` on it passed 10 of 10 steps in 874 s.

State of the run
----------------

The builds, the own checks, the equivalence proofs, scan shift and the X checks of all
three levels ended at about 00:16 (49 minutes), and each own check failed on its planted
fault. Their result lines equal the first run's (Own checks, below). The three release runs,
``signoff run signoff/NAME.toml --release -j 14``, ran one after the other, each in
SIGNOFF PASS: the closed block's to 01:16 (3,595 s for its last check), the kit update
ECO's to 02:22 (3,938 s) and the metal ECO's to 03:27 (3,917 s). The hand-off sets of
all three levels followed, and ``make signoff`` ended at 04:16:52 on 29 December, after
4 h 49 min, with exit status 0. Memory peaked at 31.1 GB (``free -m`` once a minute).

Closed block, ``signoff run signoff/waitara_sps.toml --release -j 14``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  placement    3 of 3 items passed, 175 s
   PASS  antenna      1 of 1 items passed, 319 s
   PASS  grid         7 of 7 items passed, 338 s
   PASS  bench        17 of 17 items passed, 375 s
   PASS  crossings    6 of 6 items passed, 440 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 608 s
   PASS  electrical   19 of 19 items passed, 608 s
   PASS  slack        39 of 39 items passed, 630 s
   PASS  corners      12 of 12 items passed, 638 s
   PASS  macros       11 of 11 items passed, 837 s
   PASS  gatesim      24 of 24 items passed, 997 s
   PASS  exceptions   3 of 3 items passed, 1059 s
   PASS  constrained  19 of 19 items passed, 1060 s
   PASS  clocks       22 of 22 items passed, 1060 s
   PASS  sdc          22 of 22 items passed, 1063 s
   PASS  power        5 of 5 items passed, 1719 s
   PASS  routing      6 of 6 items passed, 1925 s
   PASS  mutants      2 of 2 items passed, 2339 s
   PASS  ir           2 of 2 items passed, 2792 s
   PASS  rtl          7 of 7 items passed, 2884 s
   PASS  lvs          11 of 11 items passed, 3494 s
   PASS  drc          3 of 3 items passed, 3595 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Closed block figures: setup +0.684 ns and hold +0.109 ns, IR drop 0.079% on VDD (0.945
mV) and 0.081% on VSS (0.977 mV) at 80.8 mW, 0 DRC markers with the kit's main rules,
LVS clean, mutants 26 of 30 and 15 of 20 in control logic, 70,700 cells in sign-off's
synthesis count, 17,162 excepted endpoints as recorded.

Kit update ECO, ``signoff run signoff/waitara_sps_eco.toml --release -j 14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 127 s
   PASS  bench        17 of 17 items passed, 225 s
   PASS  placement    3 of 3 items passed, 309 s
   PASS  antenna      1 of 1 items passed, 414 s
   PASS  grid         7 of 7 items passed, 416 s
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  crossings    6 of 6 items passed, 517 s
   PASS  macros       11 of 11 items passed, 690 s
   PASS  parasitics   3 of 3 items passed, 731 s
   PASS  electrical   19 of 19 items passed, 732 s
   PASS  slack        39 of 39 items passed, 757 s
   PASS  corners      17 of 17 items passed, 791 s
   PASS  frozen       6 of 6 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  power        5 of 5 items passed, 953 s
   PASS  exceptions   3 of 3 items passed, 1194 s
   PASS  constrained  19 of 19 items passed, 1194 s
   PASS  clocks       22 of 22 items passed, 1195 s
   PASS  sdc          22 of 22 items passed, 1198 s
   PASS  routing      6 of 6 items passed, 2174 s
   PASS  mutants      2 of 2 items passed, 2477 s
   PASS  ir           2 of 2 items passed, 3110 s
   PASS  rtl          7 of 7 items passed, 3147 s
   PASS  lvs          11 of 11 items passed, 3841 s
   PASS  drc          3 of 3 items passed, 3938 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps_eco: 31 passed; not applicable: rebuilt, levels, faults

Kit update ECO figures: setup +0.616 ns and hold +0.110 ns, IR drop 0.081% on VDD (0.968
mV) and 0.080% on VSS (0.963 mV) at 82.5 mW, 0 DRC markers with the kit's main rules,
LVS clean, mutants 26 of 30 and 15 of 20, 86,206 cells in its reference netlist. Its
``frozen`` check passed with 0 changes on pins, pin order, outline, clock trees and the
top metals.

After the metal-only ECO, ``signoff run signoff/waitara_sps_metal_eco.toml --release -j 14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 128 s
   PASS  placement    3 of 3 items passed, 204 s
   PASS  bench        17 of 17 items passed, 363 s
   PASS  antenna      1 of 1 items passed, 438 s
   PASS  grid         7 of 7 items passed, 525 s
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  crossings    6 of 6 items passed, 541 s
   PASS  coverage     3 of 3 items passed, 547 s
   PASS  macros       11 of 11 items passed, 661 s
   PASS  parasitics   3 of 3 items passed, 747 s
   PASS  electrical   19 of 19 items passed, 750 s
   PASS  slack        39 of 39 items passed, 768 s
   PASS  corners      17 of 17 items passed, 814 s
   PASS  frozen       10 of 10 items passed, 857 s
   PASS  gatesim      24 of 24 items passed, 997 s
   PASS  exceptions   3 of 3 items passed, 1159 s
   PASS  clocks       22 of 22 items passed, 1160 s
   PASS  constrained  19 of 19 items passed, 1161 s
   PASS  sdc          22 of 22 items passed, 1164 s
   PASS  power        5 of 5 items passed, 1898 s
   PASS  mutants      2 of 2 items passed, 2358 s
   PASS  routing      6 of 6 items passed, 2420 s
   PASS  ir           2 of 2 items passed, 3141 s
   PASS  rtl          7 of 7 items passed, 3190 s
   PASS  lvs          11 of 11 items passed, 3834 s
   PASS  drc          3 of 3 items passed, 3917 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

Metal ECO figures: setup +0.614 ns and hold +0.110 ns, IR drop 0.081% on VDD (0.968 mV)
and 0.080% on VSS (0.962 mV) at 82.4 mW, 0 DRC markers with the kit's main rules, LVS
clean, mutants 26 of 30 and 16 of 20 on the patched copy, 87,359 cells in its reference
netlist, the patched bench's workload in 16,921 cycles, 17,182 excepted endpoints as
recorded. Its ``frozen`` check passed with 0 changes on base layers, pins, pin order,
outline, clock trees and the top metals, with the ten renamed spare flops excepted.

The mutant survivors differ a little from the first run's, since a mutant that the check
sets aside, proves equivalent or sees hang is drawn again (tb/README.rst). The closed
block's and the ECO's first draws left the same four survivors (the flow table's falling
edge, ``grant_reply`` and ``u_rx_a.in_valid`` without a reset, bit 1 of a closing beat's
byte enables), where the first run's closed block drew bit 50 of a head entry in place of
``in_valid``; the metal ECO's left the flow table's, ``grant_reply``, the byte enable bit
and the head entry bit. The control draws left the same five (four on the metal ECO).

``scripts/sram_input_hold.tcl`` on each release run, fast corner, ``MARGIN=0.1``, with the
Liberty that sign-off used there (the kit update's for the ECOs):

.. code-block:: text

   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1105 ns at u_dline_a.u_desc.u_macro/A_ADDR[3], 0 below 0.100 ns
   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1118 ns at u_dline_b.u_data_1.u_macro/A_DIN[9], 0 below 0.100 ns
   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1118 ns at u_dline_b.u_data_1.u_macro/A_DIN[9], 0 below 0.100 ns

The lines are the closed block's, the kit update ECO's and the metal ECO's.

Hand-off
--------

The hand-off sets, ``build/handoff/closed``, ``eco`` and ``metal``, each hold the GDS, the
LEF abstract of the L, the routed netlist, Liberty models and SPEF at the slow, typical
and fast corners, ``func.sdc`` and ``shift.sdc`` and the release run's reports; the ECO's
also holds its change list and the metal ECO's ``metal_changes.rst``. Their checks, from
the run's log, print the same lines as in the first run:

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

Own checks
----------

Own checks on the layouts, from the run's log; both runs print these lines:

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

First make signoff, at commit d2553d2
-------------------------------------

``make signoff`` ran on a fresh clone of commit d2553d2 in ``/work/rel14`` from 17:47:13
on 28 December 2026, with ``bash .ci/run`` on a second clone beside it (10 of 10 steps
passed). It built the same three layouts. Builds and own checks ended by 18:44 (57
minutes). Each release run failed ``record`` alone, on one figure, with every other check
passed (29 on the closed block, 30 on each ECO):

.. code-block:: text

   closed: FAIL  record       19 of 20 items passed, 0 s
                   fail excepted_endpoints: 17162, recorded as 17154 (within 0.02)
           SIGNOFF FAIL waitara_sps (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   ECO:    fail excepted_endpoints: 17162, recorded as 17154 (within 0.02)
           SIGNOFF FAIL waitara_sps_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   metal:  fail excepted_endpoints: 17182, recorded as 17174 (within 0.02)
           SIGNOFF FAIL waitara_sps_metal_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The mended RTL excepts eight endpoints more than the RTL of release 1.3, and
``runs/signoff.csv`` still held release 1.3's count, which sign-off holds exactly. The
file was renewed afterwards from the main build, whose layouts equal the clone's, by
``signoff run ... --only exceptions --record`` on each level (commit 7c737a1). The
release runs ended at 19:52 (4,055 s), 20:58 (3,942 s) and 21:54 (about 3,390 s), with
the same figures as the run above. The hand-off sets of all three levels followed, and
``make signoff`` ended at 22:44:43, after 4 h 57 min, with exit status 2 (make's status
for a failed recipe): its ``release-runs`` step failed on the three ``record`` failures,
and every other step passed. Memory peaked at 30.7 GB.
