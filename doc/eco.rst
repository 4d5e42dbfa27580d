Kit update ECO
==============

After closure the foundry's late release changed the kit in two ways. It bans seven
standard cells (``sg13g2_mux4_1``, the weakest AND-OR-invert and OR-AND-invert cells
``sg13g2_a21oi_1``, ``sg13g2_a221oi_1``, ``sg13g2_a22oi_1`` and ``sg13g2_o21ai_1``, and
the two shortest delay cells ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``), and
it raises the capacitance of Metal2 to Metal5 by 8%. We take the update as an ECO on the
closed database. Outline, pins, SRAM placement and the power grid stay exactly as they
were, and only standard cells and their signal wiring change.

The update at build time
------------------------

``make kit-update`` writes the updated views into ``build/eco/kit`` from the installed
ones. Nothing of the kit is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Made from
   * - Cell Liberty, slow, typical and fast
     - the flow's copies of the kit's Liberty that the closed block was signed off with,
       less the seven banned cells
   * - ``rcx/IHP_rcx_patterns.rules``
     - the kit's OpenRCX rules, with the coupling and fringe columns of every table whose
       wire lies on Metal2, Metal3, Metal4 or Metal5 multiplied by 1.08. Resistance,
       Metal1 wires (their capacitance to Metal2 above included) and the top metals are
       unchanged. The file keeps the kit's name, because sign-off applies the kit's
       1.12 and 0.88 RC spread only to rules of that name.
   * - ``setRC.tcl``
     - the flow's layer RC, with the capacitance of Metal2 to Metal5 and of the averaged
       signal and clock wires times 1.08, for estimates during repair

The SRAMs' views are not touched by the update.

Replacing the banned cells
--------------------------

Three of the banned cells have no other drive strength in the library, so each instance
becomes two cells. The output cell keeps the instance's name and its output net, and the
first stage is new (``NAME_kit`` on net ``NAME_kit_net``).

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Banned cell
     - Function
     - Replacement
   * - ``sg13g2_a22oi_1``
     - !(A1 A2 + B1 B2)
     - ``sg13g2_and2_1`` on B1, B2 into B1 of ``sg13g2_a21oi_2``
   * - ``sg13g2_a221oi_1``
     - !(A1 A2 + B1 B2 + C1)
     - ``sg13g2_a21o_1`` on B1, B2, C1 into B1 of ``sg13g2_a21oi_2``
   * - ``sg13g2_o21ai_1``
     - !((A1 + A2) B1)
     - ``sg13g2_or2_1`` on A1, A2 into A of ``sg13g2_nand2_1``
   * - ``sg13g2_a21oi_1``
     - !(A1 A2 + B1)
     - ``sg13g2_a21oi_2``
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
     - delay
     - ``sg13g2_dlygate4sd3_1``

The closed layout holds no ``sg13g2_mux4_1``. The ECO stops if it meets a banned cell for
which it has no rule. The rules are kept once, in ``flow/eco_settings.tcl``, and
``scripts/eco_netlist.py`` applies the same rules to the synthesized netlist to give the
ECO's reference for equivalence. That reference is proved equal to the RTL by ``make
equivalence-eco``.

Changes by kind
---------------

``make eco`` lists every changed instance in ``build/eco/reports/eco_changes.tsv``, with
its old and new cell, its old and new place (x and y in um, and the orientation) and every
kind of change that applies to it, such as ``replaced,moved``. The ECO hand-off set carries
the list and its counts. Fill and decap cells are left out, as sign-off leaves out cells
without pins. The check fails on a banned cell left, a moved SRAM, and a spare cell
(``spare_*``) that was replaced, resized or removed, since the spares are kept for a later
metal-only change.

.. list-table:: Changes at release 1.1 (runs/release_1_1.rst)
   :header-rows: 1
   :widths: 20 15 65

   * - Kind
     - Instances
     - What it is
   * - replaced
     - 17,836
     - a banned cell swapped for its replacement under the same name: 12,290
       ``sg13g2_a22oi_1``, 2,582 ``sg13g2_o21ai_1``, 1,653 ``sg13g2_a21oi_1``, 670
       ``sg13g2_a221oi_1``, 435 ``sg13g2_dlygate4sd2_1`` and 206 ``sg13g2_dlygate4sd1_1``
   * - added
     - 16,057
     - 15,542 first stages of the two-cell replacements, and 515 buffers of the repairs
   * - resized
     - 393
     - repair of slew, capacitance, setup or hold on a cell that was not banned
   * - moved
     - 51
     - a cell that legalization pushed aside to make room for a new one
   * - all
     - 34,337
     -

The list of release 1.1 gave each instance one kind, and only a cell that kept its master
could count as moved. A cell now counts as moved as sign-off's ``cells_moved`` counts it:
present before and after, at another place or orientation. On the lists of release 1.1's
two final DEFs that gives 8,441 moved cells, the figure of sign-off's run, of which 8,293
were also replaced, 97 also resized and 51 only moved.

The ECO runs on the closed ``final.odb`` in four stages, each with its own checkpoint
under ``build/eco/results``. ``eco_cells`` replaces the banned cells, legalizes only the
changed cells with every other cell locked, and repairs slew, capacitance, setup and
hold on the routed wires with the banned cells out of reach. ``eco_route`` routes the
nets whose pins changed. ``eco_route_hold`` repairs hold once more on the extracted
routes, as the closed block's last routing stage does (see the plan, Layout timing), and
routes the nets of the cells it adds. ``eco_finish`` adds fill and checks that no banned
instance is left. The whole ECO takes about eight minutes on eight threads.

Sign-off
--------

``signoff/waitara_sps_eco.toml`` signs the ECO off with the same locked limits as the
closed block, the updated Liberty and extraction rules at each corner, and a ``[frozen]``
table that holds pins, pin order, outline, clock trees and the TopMetal1 grid to the
closed block's final DEF. ``signoff run signoff/waitara_sps_eco.toml --release`` ends in
SIGNOFF PASS, 31 checks passed, in the run that ``make signoff`` made from a clean
checkout at release 1.3 (runs/release_1_3.rst), as at releases 1.1 and 1.2. Its DRC is
the kit's main rule deck, with no marker. The kit's extra rules are left out of a release
of this size. A run of the whole deck on its own, 862 rules, ended with no marker on the
ECO GDS of release 1.0 and of release 1.1 (runs/drc_extra.rst). It has not run on the ECO
GDS of releases 1.2 and 1.3.

At release 1.2 the ECO runs on the closed block with spare cells, with the same scripts.
The spares are of cells that the update keeps and are held from repair, and the change
list shows that no spare was replaced, resized, removed or moved. The kit-update
database is in turn the start of the metal-only ECO (doc/metal_eco.rst).

.. list-table:: Figures of releases 1.1 and 1.2, both levels
   :header-rows: 1
   :widths: 32 13 13 13 13 16

   * - Figure
     - Closed, 1.1
     - ECO, 1.1
     - Closed, 1.2
     - ECO, 1.2
     - Source
   * - Banned instances
     - 17,836
     - 0
     - 17,838
     - 0
     - eco-changes
   * - Changed instances
     -
     - 34,337
     -
     - 34,419 (8,451 moved)
     - eco-changes
   * - Standard-cell area (um2)
     - 2,047,177
     - 2,244,603
     - 2,068,750
     - 2,268,341
     - release runs
   * - Setup slack, slow corner (ns)
     - +0.846
     - +0.761
     - +0.763
     - +0.435
     - release runs
   * - Hold slack (ns)
     - +0.110
     - +0.110
     - +0.109
     - +0.110
     - release runs
   * - Static IR drop, worst rail
     - 0.104%
     - 0.087%
     - 0.078%
     - 0.075%
     - release runs
   * - Hold buffers, share of cell area
     - 2.46%
     - 2.37%
     - 2.47%
     - 2.44%
     - own-checks, eco-own-checks

The ECO's setup slack fell from +0.761 to +0.435 ns at release 1.2. Its worst path was
not studied further; it meets with that margin at the slow corner.
