Metal ECO mapping on the fixed RTL's layout
===========================================

The metal-only ECO's first stage (``flow/metal_cells.tcl``) stopped on the first layout of
the fixed RTL, whose placement the later layouts keep up to the clock tree:

.. code-block:: text

   Error: metal_cells.tcl, 502 FLOW-ERROR: no free spare buffer within reach of 1610.88 1264.41 leads towards 1710.24 625.59

Cause
-----

The mapping of that run put the last-path logic into clusters 06 and 03, the nearest to
the registered decision and the synchronized bits. Each selection tree then took the
spares nearest the mean place of all eight synchronized bits, which were already used,
and spread over clusters 02, 03 and 05, 450 um apart. The flow index (``flow_1``), tapped
at the management unit near cluster 31, had loads in clusters 05 and 02, on both sides of
the way down. The repeater rule hangs every far group of loads on a buffer of its own at
the driver, and the two buffers did not fit in one 700 um tree with the driver, nor did
any spare buffer lie both within reach and nearer the loads.

Fix
---

Two changes to ``flow/metal_cells.tcl``:

- Each multiplexer of a selection tree takes the free spare nearest its own data inputs,
  so the first level sits by the bits it selects and the tree follows them.
- Where the far groups do not fit behind buffers at the driver, a single buffer toward
  the mean of all the net's loads takes the whole net, and its own net is repeated in
  turn. The earlier rules still come first, so a net that they served is repeated as
  before.

With the selection change alone the mapping passed on this layout. With both, it passes
on the first layout and on the layout of release 1.3 (``make metal`` in the main build):

.. code-block:: text

   spares connected: 62 gates and 14 buffers; nets to route: 142, 0 of them routed before
   metal_changes: 540823 cells before, 540823 after; 78 instances connected anew on 224 pins, 10 renamed
   metal_changes: 153 nets rewired, 10 of them renamed; masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   metal_changes: PASS: every cell as before

The 62 gates are 25 mux2, 10 scan flops, 11 NOR2, 9 NAND2 and 7 inverters, and the 14
buffers are drive-4 buffers. The 66 new nets are at most 679 um long. Sign-off's
``slack`` and ``electrical`` checks of the metal level passed on the first layout
(setup +0.446 ns, hold +0.110 ns). As in release 1.2, 14 tapped nets that ran partly on
Metal4 and Metal5 were routed again on Metal2 and Metal3, so those masks changed too: on
the rewired nets Metal4 went from 417 to 190 um, Metal5 from 1,316 to 25 um, Via3 from 48
to 19 and Via4 from 17 to 2.
