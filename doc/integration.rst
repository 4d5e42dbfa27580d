Integration notes
=================

Waitara-SPS is delivered as one flat hard block, ``waitara_sps``, with its GDS, LEF,
Liberty views for each corner, the routed netlist, SPEF and the constraints of both
modes. This page lists what the chip's integration has to provide around it.

Outline and pins
----------------

The block is an L: a bounding box of 5,116.80 x 3,197.88 um whose upper-right quarter,
above and right of the inner corner at (2,558.40, 1,598.94), belongs to the MAC/PCS pair.
Path A's pins sit on the notch's bottom edge and path B's on its inner edge, each in the
MACs' bit order (``flow/pin_order.txt``), so the MAC outputs reach them without
crossing. The output stream and ``out_ready`` are on the left edge, toward the
decapsulator. ``clk_core``, ``rst_core_n`` and the scan pins are on the bottom edge.
Signal pins are on Metal2 (horizontal edges) and Metal3 (vertical edges).

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget the chip must meet
   * - ``rx_a_*``, ``rx_b_*``
     - ``clk_rx_a``, ``clk_rx_b`` (156.25 MHz, from the line)
     - data valid 2.3 ns after the clock at the pin, held to the next edge
   * - ``out_*`` and ``out_ready``
     - ``clk_core`` (87.5 MHz)
     - 5.7 ns of the period each way for the wire to the decapsulator
   * - ``scan_*``
     - any clock at 25 MHz
     - 8 ns each way, in shift mode only

Port budgets count from the mean arrival of the block's own clock tree, so the chip's
clock for the decapsulator should be balanced to that arrival, which the timing views
report. The three clocks are asynchronous to each other; the block holds every crossing
inside itself.

Resets and test
---------------

Each of ``rst_core_n``, ``rst_rx_a_n`` and ``rst_rx_b_n`` may be asserted at any time
and must then be held low for at least 32 core cycles (366 ns) with all three clocks
running. Their release is synchronized inside the block. For scan, drive ``scan_mode``
and ``scan_en`` high, clock all three clock pins at 25 MHz and shift eight chains from
``scan_in[i]`` to ``scan_out[i]`` (chains 0 to 5 on ``clk_core``, 6 on ``clk_rx_a``, 7
on ``clk_rx_b``). In functional mode both must be tied low.

Power
-----

The block's supplies are VDD and VSS. Its grid has Metal1 rails, Metal5 straps and
vertical TopMetal1 straps (2.2 um wide, 75.6 um apart for each net), with Metal5
stripes over the SRAMs. TopMetal2 holds nothing of the block and belongs to the chip's
grid. The chip is expected to run horizontal TopMetal2 straps across the block, VDD and
VSS alternating, each net every 150 um, and to join them to every TopMetal1 strap of the
same net that they cross. The block's static IR drop is analysed with its supply fed at
exactly those crossings (the feed points are in the ``[power]`` table of
``signoff/waitara_sps.common.toml``, written by ``scripts/power_sources.py``). The drop in the
chip's own TopMetal2 grid and bumps comes on top, so the chip must keep its share of the
3% per-rail budget to what the block's sign-off leaves.

Timing views
------------

Each corner's Liberty view is written in a session of its own, from constraints without
the driving cells, so that the fast view carries the fast corner's clock-to-output.
The models leave out path exceptions given with ``-through`` or ``-to`` (the crossing and
reset bounds), so they can be tighter than the block, never looser.

Sign-off state and DRC
----------------------

Both sets are signed off: ``signoff run signoff/waitara_sps.toml --release`` and
``signoff run signoff/waitara_sps_eco.toml --release`` each end in SIGNOFF PASS on the
layouts that ``make`` builds (runs/release_second.rst, the runs that ``make signoff``
made from a clean checkout).

The DRC of those release runs is the kit's main KLayout rule deck (its front-end,
back-end and well parts) on the whole GDS, with no marker. The SRAMs are the kit's black
boxes there: their pins and the spacing of other shapes to their metal are checked, not
their insides. A release of a block of over 10,000 cells leaves out the kit's extra rule
parts (among them NWell and the latch-up rule LU.c), and the block's density rules were
not run, since the block carries no metal fill; the chip's fill and density check cover
the block's area.

The extra rules ran in ``signoff run ... --only drc`` runs of their own, with the
patience raised eightfold, since two of their parts run flat on one thread for about four
hours each on this die:

- closed block's GDS: every extra part finished with no marker (runs/drc_patience.rst);
  the main rules' front part of that run was killed for memory, and passed in the
  release runs;
- ECO's GDS: extra parts 1, 2, 3 and 5 finished with no marker (runs/eco_first.rst); the
  NWell and latch-up parts have not yet finished on it, and a run of them is still to be
  made. Until then the chip's own DRC with the kit's extra rules is the only check of
  those two parts on the ECO's layout.

Views handed over
-----------------

``make handoff`` writes two sets, ``build/handoff/closed`` for the block as closed and
``build/handoff/eco`` for the block after the kit update (doc/eco.rst). A chip built
with the updated kit must take the ECO set, whose Liberty models were timed with the
updated cell Liberty and extraction rules. Both sets have the same outline, pins, SRAM
places and grid.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``waitara_sps.gds``
     - the block's layout, with the kit's cells and SRAMs
   * - ``waitara_sps.lef``
     - abstract: outline, pins, and every routing layer in use blocked over the die
   * - ``waitara_sps_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at the three corners
   * - ``waitara_sps.v``
     - the routed netlist, without fill
   * - ``waitara_sps.spef``
     - parasitics extracted from the routed layout at nominal RC
   * - ``*.sdc``
     - the constraints of both modes, as committed
   * - ``reports/``
     - the sign-off report, timing reports of every mode and corner, and the IR-drop
       results of the last whole sign-off run

