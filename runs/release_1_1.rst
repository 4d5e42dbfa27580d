Release 1.1: make signoff from a clean checkout
================================================

``make signoff`` ran on a fresh clone of commit 637c85e with an empty ``build/``, in a
folder where sign-off's ``lock`` check could compare the locked files, alone on the
machine but for the runs named under *Other runs* below, from 05:19:23 to 07:30:13 on 27
December 2026, and exited 0. This is release 1.1. It rebuilt both levels from synthesis
with the flow of commit 17721a7: the closed ``final.def`` has SHA-256 a0792ebf..., the
ECO's 5aa25a83..., the layouts of runs/routed_parasitics.rst. Its GDS files equal those
of an earlier build of the same flow (at commit 8a05ddb) but for their time stamps.

Verdicts
--------

Nothing failed, nothing was open, and ``signoff/pending`` was empty. The own checks
passed, and each failed on its planted fault: the clock check, the hold-buffer check,
the TopMetal2 check, the reset-domain check, scan shift (a swapped pair in chain 3), the
X check on the netlist, the ECO change check (a banned cell and a moved SRAM) and, in the
hand-off, the LEF, SDC and model checks. The equivalence tool found no difference
between the ECO's reference netlist and the RTL.

Closed block (flow 17721a7, RTL 8e94823), ``signoff run signoff/waitara_sps.toml
--release -j 14``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  placement    3 of 3 items passed, 104 s
   PASS  bench        17 of 17 items passed, 115 s
   PASS  antenna      1 of 1 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  crossings    6 of 6 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 333 s
   PASS  grid         7 of 7 items passed, 354 s
   PASS  electrical   19 of 19 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 452 s
   PASS  slack        39 of 39 items passed, 466 s
   PASS  macros       11 of 11 items passed, 466 s
   PASS  corners      12 of 12 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 896 s
   PASS  exceptions   3 of 3 items passed, 1056 s
   PASS  constrained  19 of 19 items passed, 1057 s
   PASS  clocks       22 of 22 items passed, 1057 s
   PASS  sdc          22 of 22 items passed, 1239 s
   PASS  power        5 of 5 items passed, 1242 s
   PASS  routing      6 of 6 items passed, 1361 s
   PASS  mutants      2 of 2 items passed, 1700 s
   PASS  rtl          6 of 6 items passed, 1802 s
   PASS  ir           2 of 2 items passed, 2092 s
   PASS  drc          3 of 3 items passed, 2499 s
   PASS  lvs          11 of 11 items passed, 2521 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the kit-update ECO (the ECO scripts of commit 17721a7 on that layout), ``signoff
run signoff/waitara_sps_eco.toml --release -j 14``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  bench        17 of 17 items passed, 114 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  coverage     3 of 3 items passed, 351 s
   PASS  crossings    6 of 6 items passed, 362 s
   PASS  grid         7 of 7 items passed, 367 s
   PASS  macros       11 of 11 items passed, 400 s
   PASS  parasitics   3 of 3 items passed, 470 s
   PASS  electrical   19 of 19 items passed, 472 s
   PASS  slack        39 of 39 items passed, 480 s
   PASS  corners      17 of 17 items passed, 486 s
   PASS  frozen       6 of 6 items passed, 599 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  exceptions   3 of 3 items passed, 805 s
   PASS  clocks       22 of 22 items passed, 806 s
   PASS  constrained  19 of 19 items passed, 806 s
   PASS  sdc          22 of 22 items passed, 807 s
   PASS  power        5 of 5 items passed, 1216 s
   PASS  mutants      2 of 2 items passed, 1470 s
   PASS  routing      6 of 6 items passed, 1593 s
   PASS  rtl          6 of 6 items passed, 1709 s
   PASS  ir           2 of 2 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  lvs          11 of 11 items passed, 2504 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps_eco: 31 passed; not applicable: rebuilt, levels, faults

As in the earlier release runs, the ``drc`` check of each run is the kit's main rule deck
only (590 rules). Its notes say that the SRAMs are black boxes, that the extra rules were
not run (a release of over 10,000 cells) and that density was not checked. The extra
rules ran afterwards on these two GDS files, rebuilt in the main checkout with the same
``final.def`` SHAs, in ``--only drc`` runs of their own, and found no marker on either
(runs/drc_extra.rst, last section).

Main figures, from the two reports, beside release 1.0's (runs/release_1_0.rst; its
cell area and wire length as ``runs/signoff.csv`` then recorded them, to six digits):

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed, 1.0
     - Closed, 1.1
     - ECO, 1.0
     - ECO, 1.1
   * - setup slack, worst of all modes and corners (ns)
     - +0.780
     - +0.846
     - +0.533
     - +0.761
   * - hold slack, worst of all modes and corners (ns)
     - +0.043
     - +0.110
     - +0.050
     - +0.110
   * - power, bench workload (mW)
     - 79.94
     - 79.99
     - 81.62
     - 81.68
   * - static IR drop, VDD and VSS
     - 0.089%, 0.082%
     - 0.104% (1.25 mV), 0.076%
     - 0.074%, 0.083%
     - 0.087% (1.04 mV), 0.077%
   * - standard-cell area (um2)
     - 2,040,460
     - 2,047,177
     - 2,237,470
     - 2,244,603
   * - wire length (m)
     - 7.981
     - 7.966
     - 8.126
     - 8.109
   * - cells in the netlist that ``size`` counts
     - 70,795
     - 70,795
     - 86,337
     - 86,337
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
   * - router violations, DRC markers (main deck)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The ``record`` check compared each run with ``runs/signoff.csv`` as renewed at commit
93c067e from ``--only placement,slack,power,routing --record`` runs on the same layouts,
and every figure equalled the record. Against release 1.0's record the ECO's setup
slack had moved 0.228 ns, just under the check's bar of 2% of the period (0.229 ns).

The worst VDD drop of the closed block rose from 0.089% to 0.104%, at a cell near
(2194, 2525) um, and stays far under the 3% limit.

SRAM inputs
-----------

``scripts/sram_input_hold.tcl`` timed every SRAM input that has a hold path on each
release run's own layout and fast-corner SPEF (``build/signoff/NAME/layout/final.odb``
and ``parasitics/fast_1p32V_m40C.spef``), with the Liberty that sign-off used there (the
ECO with the updated cells) and ``MARGIN=0.1``:

.. code-block:: text

   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1106 ns at u_dline_a.u_data_3.u_macro/A_DIN[56], 0 below 0.100 ns
   fast_1p32V_m40C: 778 SRAM input pins, worst 0.1205 ns at u_dline_a.u_data_0.u_macro/A_DIN[36], 0 below 0.100 ns

The first line is the closed block's, the second the ECO's. Both exited 0. At release
1.0 these pins were the block's worst hold ends, at +0.043 and +0.050 ns.

Own checks on the layouts
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Closed block
     - After the ECO
   * - hold buffers, share of cell area
     - 4,674 buffers, 2.46%
     - 4,926, 2.37%
   * - ``clk_core`` at the slow corner: insertion, skew, worst SRAM clock pin against the mean of its read data registers
     - 3.246 ns, 0.301 ns, 0.115 ns
     - 3.337 ns, 0.320 ns, 0.115 ns
   * - ``clk_rx_a``, ``clk_rx_b`` insertion at the slow corner
     - 0.798 ns, 0.934 ns
     - 0.817 ns, 0.958 ns
   * - global route, gcell edges over the derated capacity
     - 5, all with free tracks
     - 1, with free tracks
   * - router violations
     - 0, and the 156 notch ports
     - 0, and the 156 notch ports
   * - scan shift, eight chains
     - passed
     - passed
   * - X check after reset
     - passed
     - passed
   * - changed instances
     -
     - 34,337: 16,057 added, 51 moved, 17,836 replaced, 393 resized; no banned cell
       left, every SRAM where it was

Hand-off
--------

Both sets were written in 24.2 minutes after the release runs. Each holds
``waitara_sps.gds``, ``waitara_sps.lef``, ``waitara_sps.v``, the Liberty models
``waitara_sps_slow.lib``, ``_typ.lib`` and ``_fast.lib``, the SPEF files
``waitara_sps_rc_max.spef``, ``_rc_nominal.spef`` and ``_rc_min.spef``, the standalone
``func.sdc`` and ``shift.sdc``, and ``reports/`` (``summary.txt``, ``worst_paths.rst``,
the timing reports, ``ir/``, ``report.json``, ``model_ports.rst``). The ECO's set adds
``eco_changes.tsv`` and ``eco_changes_counts.txt`` (16,057 added, 51 moved, 17,836
replaced, 393 resized). Both ``summary.txt`` files end in their run's SIGNOFF PASS line.

The LEF check passed on both sets and failed, as it must, on the bounding-box abstract.
The SDC check read both modes alone at every corner on each set, and failed on the
committed ``func.sdc``. The model check passed on both sets at 0.015 ns and failed on
both planted models (the lost-derate lines are the first of 918 on each set):

.. code-block:: text

   check_lef: build/handoff/closed/waitara_sps.lef OK: 332 pins (465 shapes) checked; obstruction RECTs: LOCKED 2, LOCKED1 2, LOCKED2 2, GatPoly 2, Metal1 2, Metal2 102, Metal3 236, Metal4 2, Metal5 2, TopMetal1 176; OVERLAP polygon is the outline; covered: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; left free: TopMetal2
   check_lef: build/handoff/closed/work/waitara_sps_bounding_box.lef: 478 fault(s)
   check_handoff_sdc: closed OK: func.sdc, shift.sdc read alone at slow, typ, fast, with no source, unknown command, error or object not found, and check_setup clean
   check_handoff_sdc: FAULT: slow: func.sdc: Error: func.sdc, 18 refused: source constraints/environment.sdc (the constraints must stand alone)
   model_compare: closed OK: 1836 port checks within 0.015 ns of the block (setup and hold derated, clock to output plain)
   model_compare: FAULT: slow: out_valid clock_to_output_max: model 3.765, plain block 3.734, +0.031 ns apart (tolerance 0.015)
   model_compare: FAULT: slow: rx_a_data[0] setup: model 6.424, derated block 6.376, +0.047 ns apart (tolerance 0.015)
   model_compare: closed: 918 of 1836 port checks beyond 0.015 ns
   check_lef: build/handoff/eco/waitara_sps.lef OK: 332 pins (465 shapes) checked; (same counts)
   check_lef: build/handoff/eco/work/waitara_sps_bounding_box.lef: 478 fault(s)
   check_handoff_sdc: eco OK: func.sdc, shift.sdc read alone at slow, typ, fast, with no source, unknown command, error or object not found, and check_setup clean
   check_handoff_sdc: FAULT: slow: func.sdc: Error: func.sdc, 18 refused: source constraints/environment.sdc (the constraints must stand alone)
   model_compare: eco OK: 1836 port checks within 0.015 ns of the block (setup and hold derated, clock to output plain)
   model_compare: FAULT: slow: out_valid clock_to_output_max: model 3.843, plain block 3.811, +0.032 ns apart (tolerance 0.015)
   model_compare: eco: 918 of 1836 port checks beyond 0.015 ns

The port budgets of each set's SDC name these reference pins, which lie within 0.64 ps
of their clock's mean arrival at every corner (from the files' comments):

.. list-table::
   :header-rows: 1

   * - Set
     - ``clk_core``
     - ``clk_rx_a``
     - ``clk_rx_b``
   * - closed
     - ``u_mgmt.g_queue[1].g_slot[0].stored[123]$_DFF_PN0_/CLK``
     - ``u_rx_a.entry[4][110]$_DFFE_PP_/CLK``
     - ``u_rx_b.entry[0][101]$_DFFE_PP_/CLK``
   * - ECO
     - ``u_egress.skid_eop$_DFF_P_/CLK``
     - ``u_rx_a.entry[3][64]$_DFFE_PP_/CLK``
     - ``u_rx_b.half_data[46]$_DFFE_PP_/CLK``

The two ``model_ports.rst`` tables are runs/release_1_1_model_ports_closed.rst and
runs/release_1_1_model_ports_eco.rst. They equal line for line the tables of the run in
runs/model_check_tolerance.rst, which timed the block on the parasitics of the record
runs: the largest model difference is 0.0064 ns, and with a 5% instance derate the
models' outputs are within 0.007 ns of the derated block.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis, layout, own checks, ECO and its checks, scan shift and X checks
     - 22.7 min (05:19:23 to 05:42:03)
   * - release run, closed block, 14 cores
     - 42.1 min (to 06:24:07)
   * - release run, ECO, 14 cores
     - 41.8 min (06:24:16 to 07:06:02)
   * - hand-off sets of both levels, with their checks
     - 24.2 min (07:06:02 to 07:30:13)
   * - whole ``make signoff``
     - 2 h 10 min 50 s (7,850 s)

The synthesis and layout tools answered the unchanged stages from their own result
store, which is why synthesis and both layouts took minutes, against 19.4 min for the
whole first step at release 1.0. A log of ``free -m`` every 15 seconds gave a peak of
30.9 GB in use, 36 minutes into the ECO's release run, 28.3 GB in the closed block's
run, 6.7 GB before the release runs and 6.3 GB in the hand-off. No swap was present or
needed.

Other runs
----------

- During the closed block's release run, ``bash .ci/run`` ran on a separate clone of the
  same commit at low priority, twice: first with the machine's variables stripped
  (``FLOW_HOME`` missing, so synthesis stopped; not a valid test), then with an empty
  ``HOME`` only, which failed one step of eight. That step is sign-off's ``mutants``
  check in a ``--only`` run, which stopped with an error in its own compile of the first
  mutant (``Vbench__pch.h.fast: No such file or directory``); the release runs' mutant
  checks passed. Run again alone after ``make signoff``, on the same commit with an empty
  ``HOME``, it passed all eight steps in 8 min 34 s. The README lists the error as open,
  since nothing here shows whether it was the load or chance.
- Each ``scripts/sram_input_hold.tcl`` run above took about a minute beside the release
  runs.
- Two earlier starts of ``make signoff`` were stopped and decided nothing: one
  at commit 8a05ddb, in a folder where the lock check could not compare, stopped when its
  release runs began so that the record could be renewed first; and one at commit
  93c067e, stopped in its first step when the model tolerance changed. A start at commit
  186bb64 in the session before ended with that session, during the closed block's
  release run.

Review cases
------------

After ``make signoff``, ``make review-cases`` ran in the same clone (11 min 55 s). The
bench passed on the unpatched RTL and failed on each of the nine patches that put the
plan's first behaviour back, as at release 1.0:

.. code-block:: text

   control                  lone_copy      expected PASS  got PASS             ok
   control                  resets_core    expected PASS  got PASS             ok
   control                  errors         expected PASS  got PASS             ok
   control                  backpressure   expected PASS  got PASS             ok
   control                  mgmt_skew      expected PASS  got PASS             ok
   DR-10                    lone_copy      expected FAIL  got FAIL             ok
   DR-10/path-B             lone_copy      expected FAIL  got FAIL             ok
   DR-11                    resets_core    expected FAIL  got FAIL             ok
   DR-12                    errors         expected FAIL  got FAIL             ok
   DR-13                    backpressure   expected FAIL  got FAIL             ok
   DR-15                    mgmt_skew      expected FAIL  got FAIL             ok
   DR-15/timeout            mgmt_skew      expected FAIL  got FAIL             ok
   DR-15/reset-to-0         mgmt_skew      expected FAIL  got FAIL             ok
   DR-15/kept-at-reset      mgmt_skew      expected FAIL  got FAIL             ok
   0 not as expected, 715 s

What was not done
-----------------

- The kit's extra DRC rules did not run in this record's runs; they ran afterwards, in
  separate ``--only drc`` runs on the same layouts, with no marker
  (runs/drc_extra.rst, last section).
