Release 1.2: make signoff from a clean checkout
================================================

``make signoff`` ran on a fresh clone of commit 01829dc in ``/work/rel12``, with an empty
``build/`` and the locked files beside it for sign-off's ``lock`` check, from 13:08:08 on 27
December 2026, with ``bash .ci/run`` on a second clone of the same commit at low priority
for its first ten minutes. This is release 1.2. It rebuilt all three levels from
synthesis: the closed block with spare cells, the kit update ECO on it and the metal-only
ECO on that. The closed and kit update ECO layouts equal those of the main build from
which the sign-off record was renewed (``final.def`` SHA-256 20c511e9... and afa9edb8...).

Verdicts
--------

Nothing failed, nothing was open, and ``signoff/pending`` was empty. The own checks passed
on each level, and each failed on its planted fault: the clock check, the hold-buffer
check, the TopMetal2 check, the reset-domain check, scan shift (a swapped pair in chain
3), the X check on the netlist, the kit update's change list (a banned cell, a moved SRAM,
and a spare replaced, resized or removed) and the metal ECO's change list (a moved cell).
The equivalence tool found no difference between the kit update ECO's reference netlist
and the released RTL, nor between the metal ECO's routed netlist and the patched RTL.

Closed block, ``signoff run signoff/waitara_sps.toml --release -j 14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  placement    3 of 3 items passed, 107 s
   PASS  bench        17 of 17 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  antenna      1 of 1 items passed, 239 s
   PASS  crossings    6 of 6 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  grid         7 of 7 items passed, 370 s
   PASS  macros       11 of 11 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 464 s
   PASS  electrical   19 of 19 items passed, 465 s
   PASS  slack        39 of 39 items passed, 481 s
   PASS  corners      12 of 12 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 745 s
   PASS  exceptions   3 of 3 items passed, 1037 s
   PASS  clocks       22 of 22 items passed, 1037 s
   PASS  constrained  19 of 19 items passed, 1038 s
   PASS  sdc          22 of 22 items passed, 1127 s
   PASS  power        5 of 5 items passed, 1193 s
   PASS  routing      6 of 6 items passed, 1451 s
   PASS  mutants      2 of 2 items passed, 1625 s
   PASS  rtl          6 of 6 items passed, 1707 s
   PASS  ir           2 of 2 items passed, 1976 s
   PASS  drc          3 of 3 items passed, 2285 s
   PASS  lvs          11 of 11 items passed, 2306 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_output_beat_pct=100 bench_lost_packets=0 bench_repeated_packets=0
   SIGNOFF PASS waitara_sps: 30 passed; not applicable: frozen, rebuilt, levels, fa

After the kit update ECO, ``signoff run signoff/waitara_sps_eco.toml --release -j 14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  bench        17 of 17 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 158 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  crossings    6 of 6 items passed, 271 s
   PASS  macros       11 of 11 items passed, 275 s
   PASS  electrical   19 of 19 items passed, 343 s
   PASS  parasitics   3 of 3 items passed, 345 s
   PASS  slack        39 of 39 items passed, 353 s
   PASS  corners      17 of 17 items passed, 356 s
   PASS  frozen       6 of 6 items passed, 442 s
   PASS  gatesim      24 of 24 items passed, 622 s
   PASS  constrained  19 of 19 items passed, 628 s
   PASS  exceptions   3 of 3 items passed, 628 s
   PASS  clocks       22 of 22 items passed, 629 s
   PASS  sdc          22 of 22 items passed, 630 s
   PASS  power        5 of 5 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1245 s
   PASS  routing      6 of 6 items passed, 1332 s
   PASS  rtl          6 of 6 items passed, 1384 s
   PASS  ir           2 of 2 items passed, 1581 s
   PASS  drc          3 of 3 items passed, 1890 s
   PASS  lvs          11 of 11 items passed, 1905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_output_beat_pct=100 bench_lost_packets=0 bench_repeated_packets=0
   SIGNOFF PASS waitara_sps_eco: 31 passed; not applicable: rebuilt, levels, faults

After the metal-only ECO, ``signoff run signoff/waitara_sps_metal_eco.toml --release -j
14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  bench        17 of 17 items passed, 75 s
   PASS  antenna      1 of 1 items passed, 161 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  crossings    6 of 6 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  macros       11 of 11 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 314 s
   PASS  electrical   19 of 19 items passed, 314 s
   PASS  slack        39 of 39 items passed, 321 s
   PASS  corners      17 of 17 items passed, 354 s
   PASS  frozen       10 of 10 items passed, 409 s
   PASS  gatesim      24 of 24 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 520 s
   PASS  clocks       22 of 22 items passed, 575 s
   PASS  exceptions   3 of 3 items passed, 575 s
   PASS  constrained  19 of 19 items passed, 576 s
   PASS  sdc          22 of 22 items passed, 577 s
   PASS  power        5 of 5 items passed, 893 s
   PASS  routing      6 of 6 items passed, 1250 s
   PASS  rtl          6 of 6 items passed, 1261 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  lvs          11 of 11 items passed, 1786 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_output_beat_pct=100 bench_lost_packets=0 bench_repeated_packets=0
   SIGNOFF PASS waitara_sps_metal_eco: 31 passed; not applicable: rebuilt, levels, 

As before, each ``drc`` check is the kit's main rule deck (590 rules); a release run of this
size leaves out the extra rules, which have not yet run on these three GDS files.

Main figures
------------

From the three reports, beside release 1.1's (runs/release_1_1.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed, 1.1
     - Closed, 1.2
     - ECO, 1.1
     - ECO, 1.2
     - Metal ECO, 1.2
   * - setup slack, worst of all modes and corners (ns)
     - +0.846
     - +0.763
     - +0.761
     - +0.435
     - +0.413
   * - hold slack, worst of all modes and corners (ns)
     - +0.110
     - +0.109
     - +0.110
     - +0.110
     - +0.111
   * - power, bench workload (mW)
     - 79.99
     - 80.95
     - 81.68
     - 82.69
     - 82.61
   * - static IR drop, VDD and VSS
     - 0.104%, 0.076%
     - 0.072%, 0.078% (0.93 mV)
     - 0.087%, 0.077%
     - 0.074%, 0.075% (0.90 mV)
     - 0.074%, 0.075% (0.90 mV)
   * - standard-cell area (um2)
     - 2,047,177
     - 2,068,750
     - 2,244,603
     - 2,268,341
     - 2,268,341
   * - wire length (m)
     - 7.966
     - 7.992
     - 8.109
     - 8.140
     - 8.175
   * - cells in the netlist that ``size`` counts
     - 70,795
     - 70,795
     - 86,337
     - 86,337
     - 86,913
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20
   * - router violations, DRC markers (main deck)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The standard-cell area of the closed block includes the 18,696 um2 of spare cells. The
metal ECO's ``size`` counts the patched RTL's synthesis with the kit update's replacements,
its reference netlist. Its mutants are drawn from the patched RTL, so its draw differs from
the other two. Every figure equalled the renewed record (runs/signoff.csv) within its 2%.

Frozen items of the two ECOs, from their reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Metal ECO
   * - cells added, removed, resized, moved
     - 16,274, 0, 18,095, 8,451
     - 10, 10, 0, 0 (the ten spare flops under their new register names; base layers 0
       changes)
   * - nets rerouted
     - 71,052
     - 186 (176 by the change list, with each renamed net counted under both names)

The kit update ECO's change list (``eco_changes.tsv``) counts 8,451 moved instances, 8,303
of them also replaced, 98 also resized and 50 only moved, which is sign-off's
``cells_moved``. Sign-off's ``cells_resized`` counts every instance whose master changed,
the 17,838 replaced and the 257 resized alike. No spare instance was changed by the kit update.

SRAM inputs
-----------

``scripts/sram_input_hold.tcl`` on each release run's layout and fast-corner SPEF, with the
Liberty that sign-off used there, ``MARGIN=0.1``:

.. code-block:: text

   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1109 ns at u_dline_a.u_data_1.u_macro/A_DIN[24], 0 below 0.100 ns
   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1179 ns at u_dline_a.u_desc.u_macro/A_ADDR[0], 0 below 0.100 ns
   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1179 ns at u_dline_a.u_desc.u_macro/A_ADDR[0], 0 below 0.100 ns

The lines are the closed block's, the kit update ECO's and the metal ECO's.

Own checks on the layouts
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Closed block
     - ECO
     - Metal ECO
   * - hold buffers, share of cell area
     - 4,839, 2.47%
     - 5,280, 2.44%
     - 5,280, 2.44%
   * - ``clk_core`` at the slow corner: insertion, skew, worst SRAM clock pin against its
       read data registers
     - 2.953, 0.261, 0.118 ns
     - 3.011, 0.255, 0.121 ns
     - 3.011, 0.255, 0.121 ns
   * - global route, gcell edges over the derated capacity
     - 2, all with free tracks
     - 1, with free tracks
     - 3, with free tracks (incremental)
   * - router violations
     - 0, and the 156 notch ports
     - 0, and the 156 notch ports
     - 0, and the 156 notch ports
   * - scan shift, eight chains (2,864 or 2,865 flops on the core chains)
     - passed
     - passed
     - passed
   * - X check after reset
     - passed
     - passed
     - passed
   * - changed instances
     -
     - 34,419 (16,274 added, 17,838 replaced, 257 resized, 8,451 moved); no banned cell,
       every SRAM and spare as it was
     - 90 instances connected anew on 248 pins, 10 renamed, no cell changed

Hand-off
--------

The three sets were written in 29.8 minutes after the release runs. Each holds
``waitara_sps.gds``, ``.lef``, ``.v``, the Liberty models and SPEF files at the three
corners, the standalone ``func.sdc`` and ``shift.sdc``, and ``reports/``. The kit-update
set adds ``eco_changes.tsv`` with its counts, the metal set ``metal_changes.rst``. Every
scratch file stays in ``build/handoff-work``. The checks passed on each set and failed on
their planted faults:

.. code-block:: text

   check_lef: build/handoff/closed/waitara_sps.lef OK: 332 pins (465 shapes) checked; ...
   check_lef: build/handoff-work/closed/waitara_sps_bounding_box.lef: 478 fault(s)
   check_handoff_sdc: closed OK: func.sdc, shift.sdc read alone at slow, typ, fast, with no source, unknown command, error or object not found, and check_setup clean
   check_handoff_sdc: FAULT: slow: func.sdc: Error: func.sdc, 18 refused: source constraints/environment.sdc (the constraints must stand alone)
   model_compare: closed OK: 1836 port checks within 0.015 ns of the block (setup and hold derated, clock to output plain)
   model_compare: closed: 1 of 1836 port checks beyond 0.015 ns
   model_compare: closed: 918 of 1836 port checks beyond 0.015 ns
   (the same for eco and metal)
   metal_changes: FAULT moved: ANTENNA_1 sg13g2_antennanp from 2464.800 2199.960 FS to 2465.280 2199.960 FS
   metal_changes: FAIL: 1 cells not as before: added 0, removed 0, resized 0, moved 1

The two planted model faults are the slow model with ``out_valid`` moved by twice the
tolerance and models that lost the derates; the last two lines are the metal change
list's check on a copy of the metal DEF with one cell moved.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis, layout, own checks, both ECOs and their checks, scan shift and X checks
     - 40.8 min (13:08:08 to 13:48:58)
   * - release run, closed block, 14 cores
     - 38.5 min (to 14:27:25)
   * - release run, kit-update ECO, 14 cores
     - 31.9 min (to 14:59:21)
   * - release run, metal ECO, 14 cores
     - 30.0 min (to 15:29:18)
   * - hand-off sets of the three levels, with their checks
     - 29.8 min (to 15:59:03)
   * - whole ``make signoff``
     - 2 h 50 min 55 s (10,255 s)

A log of ``free -m`` every 15 seconds gave a peak of 30.7 GB in use, during the kit-update
ECO's release run. No swap was present or needed.

Other runs
----------

- ``bash .ci/run`` ran on a second clone of commit 01829dc, with an empty ``HOME`` and at
  low priority, beside the first ten minutes of ``make signoff``, and passed all ten steps
  in 620 s (``10 passed, 0 failed``), the metal level's function step included.
- ``scripts/sram_input_hold.tcl`` ran once on each release run, about a minute each, beside
  the later release runs.
- After ``make signoff``, in the same clone: ``make service-cases`` (117 s) failed
  ``resets_core`` on the released RTL on byte 23 and passed all twelve runs on the patched
  copy (``0 not as expected``), and ``make review-cases`` (500 s) passed the five control
  runs and failed all nine review-case patches, as at releases 1.0 and 1.1
  (``0 not as expected``).

What was not done
-----------------

- The kit's extra DRC rules did not run on release 1.2's three GDS files. Two such runs
  side by side took 41 GB and about 2.3 hours at release 1.1, so they need a session of
  their own.
