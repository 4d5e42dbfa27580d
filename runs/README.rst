Runs
====

One row per run that decided something. WNS and TNS are setup at the slow corner in
``func`` mode; hold is the worst hold slack at the fast corner. Each row has a record
in this folder. ``signoff.csv`` is not written by hand: ``signoff run
signoff/waitara_sps.toml --record`` writes the whole run's main figures there, and
later runs are held within 2% of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - trial synthesis, FLOWS 8, 12, 16
     - 33cd1c3
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 5.866 at 8
     - trial_synthesis.rst
   * - clock tree without a buffer distance limit
     - RTL 755e964
     - clock tree
     - +0.53 (estimate)
     - 0.00
     - +0.10 (estimate)
     -
     -
     - 6.339
     - cts_tree_depth.rst
   * - Metal5 core straps midway between rails
     - RTL 755e964
     - power grid
     -
     -
     -
     -
     -
     -
     - pdn_metal5_straps.rst
   * - first routes, output ports buffered
     - RTL 755e964
     - sign-off slack and electrical
     - +0.531
     - 0.00
     - +0.031
     - 95 edges over the cut capacity, none short of tracks
     - 0 router violations
     - 6.356
     - route_first.rst
   * - all ports buffered, whole sign-off
     - RTL 755e964
     - sign-off
     - +0.529
     - 0.00
     - +0.047
     - 59 edges over the cut capacity, none short of tracks
     - 0 router violations; main rules and two extra parts 0, the rest running
     - 6.356
     - signoff_first.rst
   * - second layout, bench faults fixed, whole sign-off
     - RTL 5db0040
     - sign-off
     - met (slack passes)
     - 0.00
     - met
     - 5 edges over the cut capacity, none short of tracks
     - 0 router violations; DRC not reached
     - 6.19 (cells and SRAMs)
     - signoff_second.rst
   * - merge-rule RTL, slack and electrical only
     - RTL 8e94823
     - sign-off slack and electrical
     - +0.544
     - 0.00
     - +0.059
     - not read
     - 0 router violations
     - not read
     - slew_tie_cells.rst
   * - tie cell per load, frozen RTL, whole sign-off
     - flow b8a4385, RTL 8e94823
     - sign-off
     - +0.780
     - 0.00
     - +0.043
     - 2 edges over the cut capacity, none short of tracks
     - 0 router violations; DRC 0 markers in the parts that finished, two parts timed out
     - 6.30 (cells and SRAMs at the floorplan)
     - signoff_third.rst
   * - kit update ECO on the closed layout, sign-off without DRC
     - ECO 845b86a and c6938a9 on flow b8a4385
     - ECO sign-off, --only runs
     - +0.533
     - 0.00
     - +0.050
     - 1 gcell edge over the derated capacity, free tracks
     - 0 router violations; DRC running
     - 6.70 (cells and SRAMs after routing)
     - eco_first.rst
   * - closed layout, DRC alone with patience 8
     - flow b8a4385, RTL 8e94823
     - sign-off DRC
     -
     -
     -
     -
     - 0 markers in every part that finished; the front part killed for memory
     -
     - drc_patience.rst
   * - make signoff from a clean checkout, release runs of both levels side by side
     - e3349df (flow b8a4385, ECO 845b86a)
     - SIGNOFF PASS on both levels, ``--release``
     - +0.780; ECO +0.533
     - 0.00
     - +0.043; ECO +0.050
     - not rerun
     - main rules 0 markers on both; extra rules not run (a release)
     - 6.50; ECO 6.70 (cells and SRAMs)
     - release_first.rst
   * - make signoff from a clean checkout, release runs one after the other
     - 316a8dc (flow b8a4385, ECO 845b86a)
     - SIGNOFF PASS on both levels, ``--release``
     - +0.780; ECO +0.533
     - 0.00
     - +0.043; ECO +0.050
     - not rerun
     - main rules 0 markers on both; extra rules not run (a release)
     - 6.50; ECO 6.70 (cells and SRAMs)
     - release_second.rst
   * - worst setup and hold paths of the release runs, each mode and corner
     - 316a8dc
     - analysis of the release runs' reports
     - as above
     -
     - as above
     -
     -
     -
     - worst_paths.rst
   * - hand-off views of both levels: LEF of the L, SPEF and models per RC corner, models against the block
     - 23c717d (flow b8a4385, ECO 845b86a)
     - ``make handoff`` on the release runs' layouts
     - as above
     -
     - models within 0.027 ns (setup) and 0.006 ns (hold) of the derated block at the inputs
     -
     -
     -
     - handoff_views.rst
   * - ``signoff run ... --only drc`` of the whole deck with the extra rules, each GDS
     - 293f69e (flow b8a4385, ECO 845b86a)
     - DRC only, PASS on both (862 rules)
     -
     -
     -
     -
     - 0 markers on both GDS
     -
     - drc_extra.rst
   * - release 1.0: ``make signoff`` from a clean checkout, with the new hand-off
     - 780a4c1 (flow b8a4385, ECO 845b86a)
     - SIGNOFF PASS on both levels, ``--release``; both hand-off sets, LEF check passing
     - +0.780; ECO +0.533
     - 0.00
     - +0.043; ECO +0.050
     - 2 gcell edges over the derated capacity (ECO 1), all with free tracks
     - main rules 0 markers on both; extra rules not run (a release)
     - 6.50; ECO 6.70 (cells and SRAMs)
     - release_1_0.rst
   * - standalone hand-off SDC with its check, and the models checked port by port against the block
     - f692531 (flow b8a4385, ECO 845b86a)
     - hand-off views of both levels on rebuilt release layouts; SDC read alone at every corner, models within 0.045 ns (tolerance 0.06)
     -
     -
     -
     -
     -
     -
     - handoff_sdc_models.rst
   * - layout timing on sign-off's parasitics: the kit's vias, OpenROAD's extraction per RC corner, a hold repair on the extracted routes
     - 17721a7
     - ``make layout eco``, then ``signoff run ... --only slack,electrical`` on both levels
     - +0.846; ECO +0.761 (flow and sign-off within 1 ps)
     - 0.00
     - +0.110; ECO +0.110; SRAM inputs +0.111 and +0.121
     - 5 gcell edges over the derated capacity (ECO 1), all with free tracks
     - 0 router violations
     - 6.51; ECO 6.71 (cells and SRAMs)
     - routed_parasitics.rst
   * - sign-off record renewed on the rebuilt layouts: ``--only placement,slack,power,routing --record`` on both levels
     - 8a05ddb (layouts of 17721a7)
     - PARTIAL by design (four groups), each group PASS; ``runs/signoff.csv`` written (commit 93c067e)
     - +0.846; ECO +0.761
     - 0.00
     - +0.110; ECO +0.110
     -
     - 0 opens and shorts (``routing``)
     - cell area 2.047; ECO 2.245 (standard cells only)
     - release_1_1.rst
   * - model check tolerance: hand-off views of both levels, models against the block, a planted model without check derates
     - 93c067e, tolerance set at 637c85e
     - ``make handoff-closed handoff-eco`` whole, then the model comparison; models within 0.0064 ns; 0.06 ns let the lost derates pass at typical and fast
     -
     -
     -
     -
     -
     -
     - model_check_tolerance.rst
   * - release 1.1: ``make signoff`` from a clean checkout, both levels re-closed on sign-off's parasitics
     - 637c85e (flow 17721a7)
     - SIGNOFF PASS on both levels, ``--release``; both hand-off sets, LEF, SDC and model checks passing and failing on their planted faults
     - +0.846; ECO +0.761
     - 0.00
     - +0.110; ECO +0.110; SRAM inputs +0.1106 and +0.1205
     - 5 gcell edges over the derated capacity (ECO 1), all with free tracks
     - main rules 0 markers on both; extra rules not run (a release), 0 markers in the next row
     - cell area 2.047; ECO 2.245 (standard cells only)
     - release_1_1.rst
   * - ``signoff run ... --only drc -j 3`` of the whole deck with the extra rules on release 1.1's GDS files
     - a43d41c (layouts of 637c85e, flow 17721a7)
     - DRC only, PASS on both (862 rules), 8,272 s and 8,691 s
     -
     -
     -
     -
     - 0 markers on both GDS
     -
     - drc_extra.rst
   * - spare cells after the first global placement; closed block and kit update ECO rebuilt on them
     - 9910baf (flow), cluster mix of f086dd0
     - ``make layout eco``; 32 clusters, 1,152 cells, 18,696 um2 (0.99%)
     - +0.762; ECO +0.435 (flow)
     - 0.00
     - +0.110; ECO +0.111 (flow)
     - not read
     - 0 router violations on both
     - utilization 52.65% with spares, 52.50% without (spare stage)
     - spare_cells.rst
   * - metal-only ECO, five rounds of mapping and routing on the kit update ECO's layout
     - 90ff416 to df7e3dc
     - ``make metal``, ``signoff run signoff/waitara_sps_metal_eco.toml --only ...``; out of spare buffers, then fanout 14 on the flow index, then Metal4 and Metal5 on 58 and 49 nets, at last 14 tapped nets off Metal4 and Metal5
     - +0.413 (flow)
     - 0.00
     - +0.111 (flow)
     - not read
     - 0 router violations
     - 88 spares used (62 logic, 26 repeaters)
     - metal_eco_first.rst
   * - sign-off record renewed on the rebuilt layouts, all three levels
     - df7e3dc
     - ``--only placement,slack,power,routing --record`` (closed, ECO); ``--only design,bench,size,placement,slack,sdc,exceptions,constrained,power,routing,frozen,electrical --record`` (metal ECO, 12 passed)
     - +0.763; ECO +0.435; metal +0.413
     - 0.00
     - +0.109; ECO +0.110; metal +0.111
     -
     -
     - cell area 2.069; ECO 2.268; metal 2.268 (standard cells)
     - spare_cells.rst, metal_eco_first.rst
   * - service-state bench cases on the released RTL and on the patched copy
     - 79c2203
     - ``make service-cases``: ``resets_core`` fails on the released RTL on byte 23, all twelve runs pass on the patched copy; function checks of the metal level: bench 17 of 17, mutants 26 of 30 and 16 of 20
     -
     -
     -
     -
     -
     -
     - service_state_cases.rst
   * - release 1.2: ``make signoff`` from a clean checkout, three levels (closed with spares, kit-update ECO, metal-only ECO)
     - 01829dc
     - SIGNOFF PASS on all three levels, ``--release``; three hand-off sets, LEF, SDC, model and change-list checks passing and failing on their planted faults
     - +0.763; ECO +0.435; metal +0.413
     - 0.00
     - +0.109; ECO +0.110; metal +0.111; SRAM inputs +0.1109, +0.1179, +0.1179
     - 2 gcell edges over the derated capacity (ECO 1, metal 3 in its incremental route), all with free tracks
     - main rules 0 markers on all three; extra rules not run (a release)
     - cell area 2.069; ECO 2.268; metal 2.268 (standard cells only)
     - release_1_2.rst
   * - bench cases of three RTL faults and the fixed-latency assertions, on the old, the fixed and deliberately broken copies of the RTL; ``make review-cases``
     - b22eba0, f8946bb, a4304ba
     - bench: new phases of ``errors`` and ``merge_findings`` fail on the old RTL and pass on the fixed one (seeds 1 to 4); assertions fail on a first beat a cycle late, a decision over two cycles, and at a bound of 7 cycles; review cases 0 not as expected
     -
     -
     -
     -
     -
     -
     - rtl_faults.rst
   * - first layout of the fixed RTL (flow of release 1.2)
     - f8946bb
     - final; own clock check failed (``clk_core`` skew 0.711 ns at slow against 0.457, two B SRAMs 0.27 ns off); the metal ECO's mapping stopped (no free spare buffer in reach)
     - +0.660 (sign-off ``slack``)
     - 0.00
     - +0.108
     -
     -
     -
     - clock_channel_feeds.rst, metal_mapping_repeaters.rst
   * - clock tree trials from the same placement: channel feeds, then channel feeds with SRAM clock buffers
     - 393b828
     - final, own clock check: skew 0.363 ns with four SRAMs 0.20 to 0.22 ns off, then 0.292 ns with every SRAM within 0.072 ns (pass)
     - +0.695; +0.587 (flow's routed figure)
     -
     - +0.109; +0.107
     -
     -
     -
     - clock_channel_feeds.rst
   * - release 1.3: ``make signoff`` from a clean checkout, three levels on the fixed RTL
     - ce243a9
     - SIGNOFF PASS on all three levels, ``--release`` (30, 31 and 31 passed); builds, own checks and equivalence of all three levels passed; the hand-off and the exit status not recorded
     - +0.588; ECO +0.591; metal +0.591
     - 0.00
     - +0.107; ECO +0.110; metal +0.110; SRAM inputs +0.1071, +0.1160, +0.1160
     - 27 gcell edges over the derated capacity (ECO 2, metal 3), all with free tracks
     - main rules 0 markers on all three; extra rules not run (a release)
     - cell area 2.080; ECO 2.277 (standard cells)
     - release_1_3.rst
   * - layouts of the fixed-latency mend: the entry foresight, then out_ready selecting two ready-made grants, then the metal ECO's group taps (``make layout eco metal``, ``--only slack,electrical`` on each level)
     - d2e5992; cf03f8e; a90e9e5
     - final on all three levels; on d2e5992 the ECO missed setup (out_ready to ``u_merge.grant_play``); on cf03f8e the metal ECO failed electrical (312.2 fF on one tapped buffer), passed after a90e9e5
     - +0.187, ECO -0.019; +0.684, ECO +0.616, metal +0.614
     -
     - +0.101, ECO +0.111; +0.109, ECO +0.110, metal +0.110
     -
     -
     -
     - latency_backlog.rst
   * - release 1.4, first run: ``make signoff`` from a clean checkout, three levels on the mended RTL
     - d2553d2
     - builds, own checks and equivalence of all three levels passed; closed block SIGNOFF FAIL (29 passed, ``record`` failed on excepted endpoints, renewed at 7c737a1), ECO and metal ECO the same (30 passed each); hand-off sets of all three levels written and checked; exit status 2 (release runs)
     - +0.684; ECO +0.616; metal +0.614
     - 0.00
     - +0.109; ECO +0.110; metal +0.110; SRAM inputs +0.1105, +0.1118, +0.1118
     - 4 gcell edges over the derated capacity (ECO 24), all with free tracks
     - main rules 0 markers on all three; extra rules not run (a release)
     - cell area 2.053; ECO 2.247 (standard cells)
     - release_1_4.rst
   * - release 1.4: ``make signoff`` from a clean checkout, three levels on the mended RTL
     - 3e05a9f
     - SIGNOFF PASS on all three levels, ``--release`` (30, 31 and 31 passed); builds, own checks and equivalence of all three levels passed; hand-off sets of all three levels written and checked; exit status 0; ``bash .ci/run`` 10 of 10 on 3e05a9f and on 68e8ab8
     - +0.684; ECO +0.616; metal +0.614
     - 0.00
     - +0.109; ECO +0.110; metal +0.110; SRAM inputs +0.1105, +0.1118, +0.1118
     - 4 gcell edges over the derated capacity (ECO 24), all with free tracks
     - main rules 0 markers on all three; extra rules not run (a release)
     - cell area 2.053; ECO 2.247 (standard cells)
     - release_1_4.rst
