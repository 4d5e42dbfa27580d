Power grid: Metal5 straps in the core
=====================================

The specification asks for a grid of Metal1 rails, Metal5 and TopMetal1. The first grid
had Metal5 only over the SRAMs, because the grid builder stopped when Metal5 straps were
added to the core grid: it found channels of rails that it could not join to TopMetal1.

Cause
-----

Metal5 runs horizontally on this kit, along the Metal1 rails, while TopMetal1 runs
across them. Each rail is joined to TopMetal1 by a via stack through Metal2 to Metal5
where a TopMetal1 strap crosses it. We tried three layouts of the Metal5 straps (1.8 um
wide, 75.6 um pitch, VDD and VSS nine rows apart):

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - Connections
     - Result
   * - centred on a rail of their own net
     - Metal1 to TopMetal1, Metal5 to TopMetal1
     - stopped: 93 channels of rails without vias
   * - centred on a rail of their own net
     - as above, and Metal1 to Metal5
     - built, but with via stacks from Metal1 to Metal5 as long as the straps (899 um),
       which would close Metal2 to Metal4 under every strap
   * - midway between two rails
     - Metal1 to TopMetal1, Metal5 to TopMetal1
     - built, every rail reaches TopMetal1, both nets pass the grid check

A strap over or beside a rail leaves no room for that rail's via stack, and the builder
then gives up on the rails around it. Midway between two rails the strap clears both
stacks by 0.67 um.

Fix
---

``flow/pdn.tcl`` adds the core straps with the settings under "power grid" in
``flow/settings.tcl`` (``core_m5_*``): 1.8 um wide, first VDD strap 20.79 um above the
core's lower edge (midway between the rails at 30.24 and 34.02 um), VSS 34.02 um above
it, both repeating every 75.6 um, and joined to the TopMetal1 straps only. The rails
keep their own stacks to TopMetal1. The SRAM grids are unchanged.

Results
-------

The grid has 93 Metal5 core straps and 2,464 Metal5 to TopMetal1 vias besides those of
the SRAMs. The rails have 24,524 via stacks to TopMetal1. Placement, the tree and routing ran on it
unchanged; the straps take about 5% of the Metal5 tracks. The same 174 crossings at the
inner corner of the L (x = 2517 um, where a TopMetal1 strap runs along the notch) get no
via, as before.

The static IR drop of the grid is judged by sign-off with the feed points of
``scripts/power_sources.py``; see the sign-off record.
