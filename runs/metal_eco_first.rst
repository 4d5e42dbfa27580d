Metal-only ECO: first layouts
=============================

The service-state change was mapped onto the spares of the rebuilt kit update ECO's
database by ``flow/metal_cells.tcl`` and routed by ``flow/metal_route.tcl``, in five
rounds in the main build. Each round was judged by ``signoff run
signoff/waitara_sps_metal_eco.toml --only ...`` in a folder of its own, and by
``scripts/metal_changes.py`` on the two final DEFs. The equivalence, RTL, structure,
antenna and routing checks passed from the first complete layout on.

Mapping
-------

On the first cluster mix (4 multiplexers and 2 buffers a cluster, 36 clusters) the
mapping took the spares gate by gate, each nearest the gates it reads, and then repeated
every new net longer than 600 um of half-perimeter through the nearest free buffer. The
two selections, the eight last-path enables and the management side then scattered over
a dozen clusters, the repeaters chased each other across the die, and the stage stopped
with ``no free spare buf is left``. Three changes followed: each group of gates takes the
spares nearest one place, so that it fills a cluster before the next; a net's length is
its rectilinear spanning tree, held to 700 um, and repeaters go only where they bring the
far loads nearer; and the cluster mix became 6 multiplexers and 3 buffers (32 clusters,
runs/spare_cells.rst). An AND-OR with its AND inputs tied low passes B1 and stands in for a
buffer where none is in reach. The final mapping uses 62 spares for the logic and 26 as
repeaters or tap buffers (20 buffers, 6 AND-OR), in 8 clusters for the logic.

Fanout
------

The first complete layout failed ``electrical``:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 285 s
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst _067912_/Y 14 (at most 8), _072987_/Y 10 (at most 8)

The flow index bits, each read by eight selection multiplexers, had been joined to the
tapped nets directly, since their loads lay near enough for no tap buffer. A tap now takes
a buffer wherever its loads would pass the tapped net's fanout limit, and ``electrical``
passed in the next round (19 of 19).

Layers
------

The same layout changed far more than Metal1 to Metal3:

.. code-block:: text

   FAIL  frozen       8 of 12 items passed, 297 s
           fail layer/Metal4: 58 changes: _016983_ (Via3_XY new at 1443.84 1208.34), ...
           fail layer/Metal5: 49 changes: _016983_ (Via4_YX new at 1443.84 1211.7), ...

The router gave the new nets, some 600 um long, Metal4 and Metal5 as it would any net.
The changed nets were then held to Metal2 and Metal3 (``set_net_routing`` through the
tools' hook ``keep_nets_to_layers``), which left 18 nets on Metal4 and 5 on Metal5. Of
those, the tapped nets that ran on the upper layers had lost their shapes there, and a few
neighbours that the router moved had climbed to Metal4. In the last round every unchanged
net on Metal2 and Metal3 (100,251 of them) keeps to those layers where the router moves
it, and a tapped net on the upper layers counts as 1,000 um further away than one on the
lower layers.

.. list-table:: Shapes on the upper layers against the kit update ECO's DEF (``scripts/metal_changes.py``)
   :header-rows: 1

   * - Layer
     - Gone
     - New
   * - Via3
     - 50
     - 1
   * - Metal4
     - 89
     - 2
   * - Via4
     - 10
     - 0
   * - Metal5
     - 21
     - 0
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0
     - 0

What is left comes from 14 tapped nets that ran partly on Metal4 or Metal5: all eight
``u_merge.synced`` outputs, the three flow index bits, the opcode bit, ``next_path_b`` and
``next_valid``. No other net carries those values, and a net whose pins change is routed
again whole, now on Metal2 and Metal3. So the masks of Via3, Metal4, Via4 and Metal5
change as well, almost only by shapes that are gone. The sign-off configuration freezes
the top metals and says why the others are not frozen.

Result
------

.. list-table:: Last round, flow figures and ``--only`` runs
   :header-rows: 1

   * - What
     - Result
   * - routed timing of the flow, func
     - setup +0.413 ns at the slow corner (kit update ECO +0.435), hold +0.111 ns at the
       fast corner (+0.111)
   * - router violations
     - 0, and the 156 notch ports
   * - cells
     - 539,815, every one with its master, place and orientation
   * - new nets
     - 78, all on Metal1 to Metal3, the longest 723 um
   * - nets routed again
     - 176 in all: the 78 new, 80 whose pins changed (tapped nets, ties that lost loads,
       the ten renamed flop outputs) and 18 moved neighbours
   * - sign-off, ``--only`` with ``--record``
     - design, bench, size, placement, frozen (10 of 10) passed; see runs/README.rst for
       the rest of that run

What was not run in these rounds: DRC, LVS, gate simulation, coverage and mutants of the
level, which its release run makes.
