Third layout and whole sign-off, frozen RTL 8e94823
===================================================

The RTL with the merge-model findings applied (commit 8e94823) was laid out with the
flow of commit b8a4385 (a tie cell per load, see slew_tie_cells.rst) in ``make layout``,
7 minutes 39 seconds on eight threads. ``signoff run signoff/waitara_sps.toml --record``
was started on it with the bench of commit 3deb8d0 and ran for 3 hours 46 minutes,
most of it in DRC. The bench's new mutant tests were
written while it ran, and were judged in two ``--only`` runs on the bench of commit
215bb23.

Layout
------

Synthesis gave 70,805 cells with 19,765 registers. The floorplan added 14,099 tie
cells, one per load, and sized the L core to 12.09 mm2 for 1.837 mm2 of scan-inserted
cells and 4.461 mm2 of SRAMs: 52.08% utilization, a die of 5,116.80 x 3,197.88 um with
the inner corner of the notch at (2,558.40, 1,598.94), and a channel of 322.86 um
between the data SRAM strips. Global route left 2 gcell edges over the derated
capacity, none short of real tracks. Detailed route ended with no violation other than
the 156 notch ports that the router's own checker marks, which sign-off's routing check
does not flag. Scan: chains of 2,842 or 2,843 flops on ``clk_core`` and 1,354 on each
receive clock.

.. code-block:: text

   clock      corner  sinks  insertion   bound    skew   bound  worst SRAM
   clk_core   slow    17067     2.934   4.571   0.263   0.457      0.102
   clk_rx_a   slow     1354     0.722   2.560   0.021   0.256      0.000
   clk_rx_b   slow     1354     0.849   2.560   0.031   0.256      0.000
   hold buffers: 4630, 48038 um2 of 2040460 um2 cell area, 2.35% (limit 10%)
   scan shift: 8 passed, 0 failed; xprop: passed, no bit X or Z (RTL and final netlist)

Whole sign-off
--------------

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, equiv, placement, coverage,
         antenna, grid, parasitics, electrical, slack, corners, macros, exceptions,
         constrained, clocks, sdc, power, routing, ir, rtl, lvs
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row waitara_sps:gatesim:*: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught
   OPEN  drc          2 of 3 items passed
           error run: klayout had not finished after 180 minutes (patience = 3 triples
           every time-out); see .../drc/extra4.log
   PASS  goals        4 of 4 items passed
   N/A   levels, faults, frozen, rebuilt; record wrote 18 figures to runs/signoff.csv
   SIGNOFF FAIL waitara_sps (not signed off): 26 passed; failed: gatesim; open: mutants, drc

Gate simulation passed all twelve runs on the synthesized and the final netlist; the
failing item was the row that still listed it as open, removed in commit b6178cd. Slack passed 39 of 39 items; the ``--only slack,electrical`` run on this same layout
read a worst setup slack of +0.780 ns and a worst hold slack of +0.043 ns over both
modes and the three corners. Power is 79.9 mW at the workload's activity, and the worst
IR drop 1.07 mV on VDD (0.09%) and 0.98 mV on VSS (0.08%), fed at the 150 um TopMetal2
crossings. The rtl check
notes that 147 of 62,473 compare points (the spare bits of the stored descriptors) rest
on 20,000 random cycles rather than a proof.

Mutants
-------

Of the seven survivors of the draw over all modules, three showed behaviour that the
specification fixes: a receive reset whose cut frame was never ended (15), a flow
decided twice on stale flags (17), and late B copies kept until due instead of dropped
at once (26). The bench gained a test for each (commit 215bb23). Then:

.. code-block:: text

   signoff run signoff/waitara_sps.toml --only lock,design,bench,coverage,mutants
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed      (all: 26 of 30, control passed)

   signoff run signoff/waitara_sps.toml --only gatesim
   PASS  gatesim      24 of 24 items passed

The four survivors left are listed with their reasons in tb/README.rst.

DRC
---

The kit's deck ran in parts. The main rules (front, back and the tiled distance
checks), the well rules and extra parts 1, 2, 3 and 5 finished with no marker. Extra
part 0 (the NWell rules) and part 4 (latch-up rule LU.c) run flat on one thread, and on
this 12.27 mm2 die they had not finished after 180 minutes, the limit that sign-off's
default patience gives. The configuration now sets ``patience = 8``. DRC stays open in
``signoff/pending`` until a whole run reaches its verdict.
