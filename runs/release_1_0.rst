Release 1.0: make signoff from a clean checkout
================================================

``make signoff`` ran on a fresh clone of commit 780a4c1 with an empty ``build/``, alone on
the machine, from 17:17:51 to 20:11:08, and exited 0. This is release 1.0. Synthesis and
both layouts came out as in runs/release_second.rst (closed ``final.def`` SHA-256
ee24fb5a..., ECO 176992c9...), and every figure of both release reports equalled that
run's, but for the RTL simulation's own run time. What is new since that run is the
hand-off: the LEF of the L with its check, a SPEF and a Liberty model per RC corner, and
the release runs' reports in each set (runs/handoff_views.rst).

Verdicts
--------

Nothing failed, nothing was open, and ``signoff/pending`` was empty. The own checks
passed, and each failed on its planted fault. The ECO's reference netlist was proved
equivalent to the RTL by the equivalence tool.

Closed block (flow b8a4385, RTL 8e94823), ``signoff run signoff/waitara_sps.toml
--release -j 14``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 118 s
   PASS  placement    3 of 3 items passed, 169 s
   PASS  bench        17 of 17 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  grid         7 of 7 items passed, 300 s
   PASS  antenna      1 of 1 items passed, 439 s
   PASS  crossings    6 of 6 items passed, 549 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  macros       11 of 11 items passed, 582 s
   PASS  parasitics   3 of 3 items passed, 708 s
   PASS  electrical   19 of 19 items passed, 708 s
   PASS  slack        39 of 39 items passed, 732 s
   PASS  corners      12 of 12 items passed, 746 s
   PASS  gatesim      24 of 24 items passed, 1075 s
   PASS  exceptions   3 of 3 items passed, 1355 s
   PASS  constrained  19 of 19 items passed, 1357 s
   PASS  clocks       22 of 22 items passed, 1358 s
   PASS  sdc          22 of 22 items passed, 1360 s
   PASS  power        5 of 5 items passed, 1364 s
   PASS  routing      6 of 6 items passed, 1672 s
   PASS  mutants      2 of 2 items passed, 2478 s
   PASS  ir           2 of 2 items passed, 3122 s
   PASS  rtl          7 of 7 items passed, 3164 s
   PASS  lvs          11 of 11 items passed, 3916 s
   PASS  drc          3 of 3 items passed, 3996 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the kit-update ECO (flow 845b86a on that layout), ``signoff run
signoff/waitara_sps_eco.toml --release -j 14``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 128 s
   PASS  bench        17 of 17 items passed, 142 s
   PASS  placement    3 of 3 items passed, 168 s
   PASS  antenna      1 of 1 items passed, 230 s
   PASS  grid         7 of 7 items passed, 503 s
   PASS  coverage     3 of 3 items passed, 576 s
   PASS  crossings    6 of 6 items passed, 590 s
   PASS  macros       11 of 11 items passed, 596 s
   PASS  equiv        6 of 6 items passed, 610 s
   PASS  parasitics   3 of 3 items passed, 764 s
   PASS  electrical   19 of 19 items passed, 766 s
   PASS  slack        39 of 39 items passed, 786 s
   PASS  corners      17 of 17 items passed, 805 s
   PASS  gatesim      24 of 24 items passed, 986 s
   PASS  frozen       6 of 6 items passed, 1016 s
   PASS  exceptions   3 of 3 items passed, 1168 s
   PASS  clocks       22 of 22 items passed, 1169 s
   PASS  constrained  19 of 19 items passed, 1169 s
   PASS  sdc          22 of 22 items passed, 1170 s
   PASS  power        5 of 5 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  routing      6 of 6 items passed, 2574 s
   PASS  ir           2 of 2 items passed, 3541 s
   PASS  rtl          7 of 7 items passed, 3614 s
   PASS  lvs          11 of 11 items passed, 4383 s
   PASS  drc          3 of 3 items passed, 4502 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS waitara_sps_eco: 31 passed; not applicable: rebuilt, levels, faults

As in the earlier release runs, the ``drc`` check of each run is the kit's main rule deck
only. Its notes say that the SRAMs are black boxes, that the extra rules were not run
(a release of over 10,000 cells) and that density was not checked. The extra rules ran on
the same two layouts in runs/drc_extra.rst.

Main figures, from the two reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed block
     - After the ECO
   * - setup slack, worst of all modes and corners (ns)
     - +0.780
     - +0.533
   * - hold slack, worst of all modes and corners (ns)
     - +0.043
     - +0.050
   * - power, bench workload (mW)
     - 79.94
     - 81.62
   * - static IR drop, worst rail
     - 0.089% on VDD (1.07 mV)
     - 0.083% on VSS (0.99 mV)
   * - cells in the netlist that ``size`` counts
     - 70,795
     - 86,337
   * - router violations, DRC markers (main deck)
     - 0, 0
     - 0, 0

The own checks on the same layouts gave hold buffers of 2.35% and 2.33% of the cell area,
and a ``clk_core`` insertion of 3.067 ns and 3.132 ns at the slow corner with 0.253 ns and
0.252 ns of skew (kit's via resistance). The layout logs show 2 gcell edges (closed) and
1 (ECO) over the derated capacity at global route, all with free tracks.

Hand-off
--------

Both sets were written in 11.7 minutes after the release runs. Each holds
``waitara_sps.gds``, ``waitara_sps.lef``, ``waitara_sps.v``, the Liberty models
``waitara_sps_slow.lib``, ``_typ.lib`` and ``_fast.lib``, the SPEF files
``waitara_sps_rc_max.spef``, ``_rc_nominal.spef`` and ``_rc_min.spef``, the SDC files of
``func`` and ``shift`` with the files they source, and ``reports/`` (``summary.txt``,
``worst_paths.rst``, the timing reports, ``ir/``, ``report.json``, ``model_ports.rst``).
The ECO's set adds ``eco_changes.tsv`` and ``eco_changes_counts.txt`` (16,056 added,
36 moved, 17,818 replaced, 37 resized). The LEF check passed on both sets and failed, as it
must, on the bounding-box abstract:

.. code-block:: text

   check_lef: build/handoff/closed/waitara_sps.lef OK: 332 pins (465 shapes) checked; obstruction RECTs: LOCKED 2, LOCKED1 2, LOCKED2 2, GatPoly 2, Metal1 2, Metal2 102, Metal3 236, Metal4 2, Metal5 2, TopMetal1 176; OVERLAP polygon is the outline; covered: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; left free: TopMetal2
   check_lef: build/handoff/closed/work/waitara_sps_bounding_box.lef: 478 fault(s)
   check_lef: build/handoff/eco/waitara_sps.lef OK: 332 pins (465 shapes) checked; (same counts)
   check_lef: build/handoff/eco/work/waitara_sps_bounding_box.lef: 478 fault(s)

Both sets' ``model_ports.rst`` tables equal runs/handoff_model_ports_closed.rst and
runs/handoff_model_ports_eco.rst line for line, and both ``summary.txt`` files end in
their run's SIGNOFF PASS line.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis, layout, own checks, ECO and its checks, scan shift and X checks
     - 19.4 min (17:17:51 to 17:37:13)
   * - release run, closed block, 14 cores
     - 66.7 min (to 18:43:52)
   * - release run, ECO, 14 cores
     - 75.1 min (18:44:02 to 19:59:10)
   * - hand-off sets of both levels
     - 11.7 min (19:59:27 to 20:11:08)
   * - whole ``make signoff``
     - 2 h 53 min 17 s (10,397 s), 457% of one core on average

A log of ``free -m`` every 15 seconds gave a peak of 31.9 GB in use, 58 minutes into the
ECO's release run, 27.0 GB in the closed block's run, 6.8 GB before the release runs and
2.2 GB in the hand-off. No swap was present or needed.

Review cases
------------

After ``make signoff``, ``make review-cases`` ran in the same clone (22 min 56 s, four
threads a build). The bench passed on the unpatched RTL and failed on each of the nine
patches that put the plan's first behaviour back:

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
   0 not as expected, 1376 s

Not checked here
----------------

The run repeats the LEF check and the model comparison, but the comparison is a report
and does not fail the target. The hand-off extraction still differs from sign-off's by
up to 0.041 ns at a port, as measured in runs/handoff_views.rst, and was not measured again.
