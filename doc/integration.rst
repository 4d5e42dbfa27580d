Integration notes
=================

Waitara-SPS is delivered as one flat hard block, ``waitara_sps``, in three sets: the
block as closed, the block after the kit-update ECO (doc/eco.rst), and the block after a
metal-only functional ECO on the kit-update ECO's layout. The three sets have the same
outline, pins, SRAM places and power grid, so the chip's floorplan does not depend on the
choice.

Hand-off sets
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Set
     - Folder
     - Take it for
   * - closed
     - ``build/handoff/closed``
     - a chip on the original kit
   * - kit-update ECO
     - ``build/handoff/eco``
     - a chip on the updated kit, with the function of the released RTL
   * - metal-only ECO
     - ``build/handoff/metal``
     - a chip on the updated kit that needs the flow's service state in reply byte 23 of
       a flow counter read (*Waitara-SPS interface* as patched for the metal ECO, Commands)

The metal set is the kit-update ECO's layout with spare cells connected to build the new
function. Every cell keeps its master, place and orientation (the spare flops that were
used take their registers' names), and only wiring changes: the new nets run on Metal1 to
Metal3, and 14 existing nets that the change taps, which ran partly on Metal4 and Metal5,
now run on Metal2 and Metal3 too (*Metal-only functional ECO*, Routing). TopMetal1 and the
grid are untouched. A chip that placed the ECO set can therefore take the metal set
without a change to its floorplan, but it must time the block again with the metal set's
models. These and the SDC are written and checked as for the other sets, on the metal
set's own layout, with the updated kit's Liberty.

Its list of changes (``metal_changes.rst``) names every pin that was connected anew, with
its spare cluster and its old and new net, every net whose wiring changed, with its routed
length per layer before and after, and every mask that changed. ``make handoff`` stops if
a cell was added, removed, resized or moved against the kit-update ECO's DEF, and the
check is seen to fail on a copy of the metal DEF with one cell moved. A changed mask above
Metal3 gives a warning in the list, and the release record must say why it changed.

Outline and pins
----------------

The block is an L. Its bounding box is 5,116.80 x 3,197.88 um, and the upper-right
quarter, above and right of the inner corner at (2,558.40, 1,598.94), is left free for
the MAC/PCS pair and for the wires from it to the block. The LEF abstract models the L:

- ``SIZE`` is the bounding box, and the L is given as a polygon on the ``OVERLAP`` layer.
- Metal1 to TopMetal1 are obstructed over the L only, never over the notch.
- Each signal pin and each TopMetal1 supply strap is cut out of its layer's obstruction
  with a clearance of 0.60 um on Metal1 to Metal5 and 1.64 um on TopMetal1 (the widest
  spacing in the kit's rules for those layers).
- TopMetal2 carries no obstruction. It belongs to the chip's grid.

``make handoff`` checks the written LEF (``scripts/check_lef.py``) and stops if an
obstruction enters the notch or lies on TopMetal2, if the outline is not the L, if a
layer from Metal1 to TopMetal1 is not obstructed over the rest of the L, or if a pin is
off its edge or has an obstruction within its clearance. The same check is run on the
router's own bounding-box abstract, which must fail.

Signal pins are on Metal2 on horizontal edges and on Metal3 on vertical edges, at the
edge itself.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pins
     - Edge
     - Order
   * - ``rx_a_*``, ``clk_rx_a``, ``rst_rx_a_n`` (78)
     - the notch's bottom edge, Metal2
     - path A's MAC bit order (``flow/pin_order.txt``)
   * - ``rx_b_*``, ``clk_rx_b``, ``rst_rx_b_n`` (78)
     - the notch's inner edge, Metal3
     - path B's MAC bit order
   * - ``out_*`` and ``out_ready``
     - left edge, Metal3
     - toward the decapsulator
   * - ``clk_core``, ``rst_core_n``, ``scan_*``
     - bottom edge, Metal2
     - left of the descriptor SRAMs

The chip's router must reach the 156 notch pins from the notch, with a wire on the pin's
own layer that ends on the pin's outer edge. The block's own router reads the notch as an
obstruction, so in its own checker each of these pins shows as a zero-width short where
the pin shape meets the edge of the L (``runs/route_first.rst``). No wire can be changed
to clear these 156 markers, and they are not DRC errors: the kit's DRC rules and
sign-off's routing check find nothing there. In the chip, where the notch is open, they
do not arise.

Clocks and port budgets
-----------------------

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

The three clocks are asynchronous to each other, and the block holds every crossing
inside itself. Port budgets count from the mean arrival of the block's own clock tree,
so the chip's clock for the decapsulator should be balanced to that arrival. The Liberty
models give it as part of their arcs. In the set's SDC each budget names one register
clock pin as its reference, which lies within 1 ps of that mean at every corner (see
Constraints below).

Resets and test
---------------

Each of ``rst_core_n``, ``rst_rx_a_n`` and ``rst_rx_b_n`` may be asserted at any time and
must then be held low for at least 32 core cycles (366 ns) with all three clocks running.
Their release is synchronized inside the block. For scan, drive ``scan_mode`` and
``scan_en`` high, clock all three clock pins at 25 MHz and shift eight chains from
``scan_in[i]`` to ``scan_out[i]`` (chains 0 to 5 on ``clk_core``, 6 on ``clk_rx_a``, 7 on
``clk_rx_b``). In mission mode both must be tied low.

Power
-----

The block's supplies are VDD and VSS. Its grid has Metal1 rails, Metal5 straps with
Metal5 stripes over the SRAMs, and vertical TopMetal1 straps, 2.2 um wide and 75.6 um
apart for each net, which are the supply pins of the LEF. The chip must run horizontal
TopMetal2 straps across the block, VDD and VSS alternating and each net every 150 um, and
join them to every TopMetal1 strap of the same net that they cross.

The block's static IR drop was analysed with its supply fed at exactly those crossings
(1,067 points on VDD and 1,054 on VSS, written by ``scripts/power_sources.py``). At
release 1.1 the worst drop is 0.104% on VDD and 0.076% on VSS for the closed block at
80.0 mW, and 0.087% on VDD and 0.077% on VSS for the ECO at 81.7 mW
(runs/release_1_1.rst). The drop in the chip's TopMetal2 grid, bumps and package adds to
the block's, so the chip may take at most 2.89% of the 3% per-rail budget for its own
share, measured at the crossing points. A coarser TopMetal2 pitch moves the feed points
apart and raises the block's share, which would then have to be analysed again.

Timing views
------------

Each corner's Liberty model is written in a session of its own and timed with that
corner's RC, as sign-off times the block. The extraction rules of the kit are nominal
only, so the slow corner uses their capacitance times 1.12 and the fast corner times
0.88, with the resistance as extracted. Each set has one SPEF for each RC corner.

.. list-table::
   :header-rows: 1

   * - Liberty corner
     - Model
     - RC corner and SPEF
   * - slow, 1.08 V, 125 C
     - ``waitara_sps_slow.lib``
     - maximum, ``waitara_sps_rc_max.spef``
   * - typical, 1.20 V, 25 C
     - ``waitara_sps_typ.lib``
     - nominal, ``waitara_sps_rc_nominal.spef``
   * - fast, 1.32 V, -40 C
     - ``waitara_sps_fast.lib``
     - minimum, ``waitara_sps_rc_min.spef``

The models are written from constraints without driving cells, so no driver is counted
into their arcs. Each SPEF is OpenROAD's extraction of the final DEF with the kit's via
resistance, made as sign-off makes its own (``scripts/extract_routed.tcl``).

``make handoff`` times every port of the routed block, on the release run's parasitics,
and of each model under the same plain constraints, and checks the models port by port
(``scripts/model_compare.py``, with its table in ``reports/model_ports.rst``). At every
port and corner a model's setup and hold checks must follow the block timed with
sign-off's 5% derates, and its clock-to-output delays the block timed without derates,
each to within 0.015 ns (``MODEL_TOLERANCE``). Otherwise the hand-off stops and lists
every port, check and corner that is off. The check is seen to fail on two planted
models: the slow model with ``out_valid`` moved by twice the tolerance, and models
whose setup and hold arcs lost the derates, which must be caught at the fast corner on
the ``rx_a_*`` ports.

The derates are split that way because a chip timer's ``set_timing_derate -cell_delay``
scales an instance's delay arcs but not its check arcs. The models therefore carry the
block's derates in their setup and hold arcs and none in their clock-to-output arcs. The
chip must apply its own 5% cell derate to the block's instance, as it does to its own
cells, to time the outputs as sign-off did. With 1.05 on the late arcs and 0.95 on the
early ones the model's outputs come within 0.007 ns of the derated block on the release
1.1 layouts, and without it they are up to 0.216 ns optimistic at the slow corner (0.209
ns closed; run record *Model check tolerance on the rebuilt layouts*).

The models and the block are timed on the same extraction, OpenROAD's of the final DEF
with the kit's rules, so what is left between them is the model's own approximation. On
the release 1.1 layouts the largest difference at any port, check and corner is 0.0064
ns (an output's clock to output at the slow corner), against 0.045 ns at release 1.0,
when the models were timed on the layout tool's own extraction. The derates move each
setup and hold check by at least 0.019 ns (a receive port's hold at the fast corner)
and each output by at least 0.087 ns. A tolerance of 0.015 ns lies between: at 0.06 ns a
model that lost its check derates passed on every receive port at the typical and fast
corners, and at 0.015 ns it fails on every setup and hold check at every corner (run
record *Model check tolerance on the rebuilt layouts*).

The models leave out path exceptions given with ``-through`` or ``-to`` (the crossing and
reset bounds), which can only make them tighter than the block.

Constraints
-----------

Each set's ``func.sdc`` and ``shift.sdc`` are written for that set from the committed
constraints, which stay the sign-off source (``scripts/handoff_sdc.py``). Every file
that they source is inlined, the clocks are propagated, and each port budget names its
clock's reference pin, so that a timer reads them with the set's netlist, the kit's
Liberty and the set's SPEF alone. The pin is the one that sign-off's SDC helper picks on
the set's own SPEF in a session of all three corners: the register clock pin nearest the
clock's mean arrival at every corner. The file's comments give the mean and the pin's
offset at each corner, and the pins that a session of one corner, as sign-off times,
takes instead. On the release layouts every offset is under 1 ps.

``make handoff`` then reads both modes in a plain OpenSTA session at each corner, on
copies of the set's files in a scratch folder (``scripts/check_handoff_sdc.py``). It
stops on a ``source``, an unknown command, a Tcl error, a warning while the SDC is read,
an object not found, or an unclean ``check_setup``. The committed ``func.sdc`` must fail
this check on its first ``source``.

Sign-off state and DRC
----------------------

All three sets are signed off: ``signoff run signoff/waitara_sps.toml --release``,
``signoff run signoff/waitara_sps_eco.toml --release`` and ``signoff run
signoff/waitara_sps_metal_eco.toml --release`` each end in SIGNOFF PASS on the layouts
that ``make`` builds, at release 1.3 (runs/release_1_3.rst). The metal set's sign-off
configuration also holds the cells' masters and places, the pins, the clock trees and
the top metals to the kit-update ECO's DEF.

The DRC of those release runs is the kit's main KLayout rule deck (its front-end,
back-end and well parts) on the whole GDS, with no marker. The SRAMs are the kit's black
boxes there, so their pins and the spacing of other shapes to their metal are checked,
not their insides. A release of a block of over 10,000 cells leaves out the kit's extra
rule parts (among them NWell and the latch-up rule LU.c). The block's density rules were
not run, since the block carries no metal fill, and the chip's fill and density check
cover the block's area.

The extra rules ran in ``signoff run ... --only drc`` runs of their own, one on each
GDS file of release 1.0 and again on each of release 1.1, with the patience raised
eightfold, since two of their parts run flat on one thread for one and a half to three
hours each on this die. Each run checked the whole deck, 862 rules with the NWell rules
and the latch-up rule LU.c, and ended with no marker, on all four GDS files
(runs/drc_extra.rst). They have not run on the GDS files of releases 1.2 and 1.3.

Views handed over
-----------------

``make handoff`` writes ``build/handoff/closed``, ``build/handoff/eco`` and
``build/handoff/metal``, one target a set (``handoff-closed``, ``handoff-eco``,
``handoff-metal``) and ``handoff-reports`` for the reports of the release runs. A set
holds only the files below. The scratch files of each set (extractions, timer sessions,
the router's bounding-box abstract and the planted faults) are kept in
``build/handoff-work``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``waitara_sps.gds``
     - the block's layout, with the kit's cells and SRAMs
   * - ``waitara_sps.lef``
     - abstract of the L: outline, pins and obstructions as described above
   * - ``waitara_sps_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at the three corners
   * - ``waitara_sps_rc_max.spef``, ``_rc_nominal.spef``, ``_rc_min.spef``
     - parasitics of the routed block at each RC corner
   * - ``waitara_sps.v``
     - the routed netlist, without fill
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of both modes, standalone and written for the set, with the port
       budgets' reference pins of its layout (see Constraints). They time the block alone.
       The chip times the block through the Liberty models.
   * - ``reports/summary.txt``
     - the level's release run: its verdict lines, and the DRC, LVS and IR-drop results
   * - ``reports/worst_paths.rst``, ``reports/timing/``
     - worst setup and hold path of each mode and corner, and the run's timing reports
   * - ``reports/ir/``, ``reports/report.json``
     - IR drop of each rail, and the run's whole report
   * - ``reports/model_ports.rst``
     - the models' port timing against the block's, as checked
   * - ``eco_changes.tsv``, ``eco_changes_counts.txt``
     - kit-update ECO set only: every changed instance with its old and new cell, its old
       and new place and every kind of change that applies (*Kit update ECO*, Changes by kind),
       and the counts by kind
   * - ``metal_changes.rst``
     - metal set only: pins connected anew, rewired nets and changed masks, as above
