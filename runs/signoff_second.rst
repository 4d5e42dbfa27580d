Second layout and whole sign-off, RTL commit 5db0040
====================================================

The RTL after the three bench faults were fixed (commit 5db0040) was taken through
``make layout`` in about ten minutes and signed off with ``signoff run
signoff/waitara_sps.toml``, with the bench of commit 067b3d4. A second run,
``--only bench,power,ir``, followed the bench's region layout for eight flows.

Layout
------

Synthesis gave 70,270 cells (19,741 registers). The L core is 11.92 mm2 in a die of
5,080.32 x 3,175.20 um at 51.93% utilization; the SRAM channel is 311.5 um. Global route
left 5 gcell edges over the derated capacity and none short of real tracks; detailed
route ended with no violation other than the 156 notch ports, which sign-off's routing
check does not flag. The scan chains hold 2,838 or 2,839 flops on ``clk_core`` and
1,354 on each receive clock; chain 6 now ends on the reset synchronizer's second stage.

.. code-block:: text

   clock      corner  sinks  insertion   bound    skew   bound  worst SRAM
   clk_core   slow    17043     2.755   4.571   0.251   0.457      0.138
   clk_rx_a   slow     1354     0.718   2.560   0.024   0.256      0.000
   clk_rx_b   slow     1354     0.841   2.560   0.038   0.256      0.000
   hold buffers: 3547, 40026 um2 of 1936974 um2 cell area, 2.07% (limit 10%)

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, slack, corners, placement,
         antenna, grid, constrained, exceptions, clocks, macros, sdc, routing, rtl
   FAIL  bench        10 of 16 items passed
   ERROR mutants, coverage, power, ir   (the workload run failed)
   FAIL  gatesim      10 of 22 items passed (the same runs fail as on the RTL)

The six failing bench runs came from the bench's layout of regions for 16 flows: at
``FLOWS`` = 8 each flow carries twice the rate and its model predicted overflows. With
regions scaled to the flow count (commit after 067b3d4) the bench run gave 13 of 16
items, and the workload printed:

.. code-block:: text

   FIGURE output_beat_pct 100
   FIGURE lost_packets 0
   FIGURE repeated_packets 0
   FIGURE reordered_packets 0

Still failing: ``seqnum`` (a flow mask written for 16 flows, and two frames at the edge of
a full region that the model and the block judge in different cycles), ``region``
(configures flows 8 to 15) and ``errors`` (88 duplicates counted where the model
expects 87, not yet traced). The rtl check notes that 147 of 62,401 compare points, the
spare descriptor bits, rest on random cycles rather than a proof.

The second run then passed power (79.1 mW at the workload's activity) and ir (0.080%
worst rail, 0.96 mV, fed at the 150 um TopMetal2 crossings). The whole run later passed
lvs. Not reached before landing: drc, electrical and parasitics.
