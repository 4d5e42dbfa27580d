Layout timing on sign-off's parasitics
=======================================

Up to release 1.0 the layout stages timed the routed block on parasitics that sign-off
never uses. The platform's layer RC sets every via to about a tenth of the kit's
resistance (2 ohms a cut against 20 on Via1 to Via4), the routed stages extracted once at
nominal RC and timed every corner on it, and they used the layout tool's own extractor.
Their figures could not be compared with sign-off's, and the hold repair aimed at the
wrong target. We changed three things, rebuilt both levels and compared each with
sign-off on the same layout.

Before
------

We rebuilt the layouts of release 1.0 from commit e75ba73 (``final.def`` SHA-256
ee24fb5a... and 176992c9..., as in runs/release_1_0.rst) and timed each routed database
as the old flow did, with the platform's vias and one nominal extraction for all
corners. Sign-off's figures come from ``signoff run ... --only slack`` on the same
layouts. The closed block's worst setup path (an SRAM's clock to output) barely feels
the wires, so it agreed within 17 ps, but the ECO's worst path, a 32-bit counter's carry
chain after a long wire, came out 0.110 ns optimistic. Port timing on the same
extraction was up to 0.33 ns off at the slow corner, since that corner's 1.12 times the
capacitance was missing too.

.. include:: routed_parasitics_before.rst

The causes and what we changed
------------------------------

``flow/kit_vias.tcl`` now sets each cut layer to the technology LEF's resistance with
``set_layer_rc -via`` right after the platform's layer RC, in every stage and in the ECO.
The layout tool writes that value into the database's technology too, so estimates and
extraction both see it.

With the kit's vias and each corner's RC, the layout tool's own extraction was still
0.199 ns pessimistic on the ECO's counter path (+0.334 against sign-off's +0.533 ns).
Its SPEF held a median 4% more capacitance than OpenROAD's extraction of the same DEF
with the same rules, on the closed block and on the ECO alike (65,000 nets compared by
name). Both extractors raise every net by exactly 8% with the kit update's rules, so
the gap is the extractors' and not the update's. The routed stages therefore write a DEF
and have OpenROAD extract it as sign-off does (``scripts/extract_routed.tcl``), scale the
capacitance by 1.12 and 0.88 for the slow and fast corners, and read each corner's SPEF
into that corner's scenes. On the release 1.0 layouts this reproduced sign-off's 24
figures to within 4.8 ps.

The hold margin at the SRAM inputs was lost before routing. The 778 SRAM input pins that
have a hold path were timed on the release 1.0 closed layout with each estimate and with
the extraction, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Estimate, global routes
     - Worst pin (ns)
     - Estimate minus extraction, mean (ns)
     - Range (ns)
   * - platform layer RC, platform vias (release 1.0)
     - +0.100
     - +0.041
     - -0.114 to +0.288
   * - platform layer RC, kit's vias (now)
     - +0.103
     - +0.061
     - -0.077 to +0.332
   * - the layout tool's forecast from the extraction rules
     - +0.068
     - +0.038
     - -0.039 to +0.367
   * - extraction as sign-off's
     - +0.043
     -
     -

No estimate follows the extraction at these pins closely enough to hold a 0.1 ns margin.
The estimates load the flop's output net into a descriptor SRAM with 0.115 pF where the
routed wire has 0.076 pF. With the clock paths moved too, the estimate reads 0.135 ns
more hold than the routed block (``u_dline_b.u_desc.u_macro/A_DIN[3]``, +0.178 ns
estimated, +0.043 ns extracted). The
rules forecast is closer on average but not at the worst pins, and it is an option of
one tool only, so we kept the fitted layer RC with the kit's vias. Instead, a last stage
on each level (``route_hold``, ``eco_route_hold``) repairs hold on the extracted routes
to 0.11 ns, legalizes only the new cells and routes only their nets again.

After
-----

Both levels were rebuilt from commit 17721a7 and timed by ``signoff run ... --only
slack,electrical``. The flow's routed figures now equal sign-off's to within 1 ps in
every mode and corner. Setup improved on both levels (closed +0.846 ns, ECO +0.761 ns),
since the repairs before routing no longer work against optimistic vias.

.. include:: routed_parasitics_after.rst

Port timing on the flow's routed SPEF against sign-off's, every ``rx_a_*``, ``rx_b_*``
and ``out_*`` port (``scripts/model_compare.tcl`` with ``SIDE=block`` on each SPEF,
``scripts/port_compare.py``):

.. list-table::
   :header-rows: 1

   * - Layout and parasitics
     - Largest difference, slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - release 1.0 closed, old flow's extraction
     - 0.326 (``out_data[64]`` clock to output)
     - 0.176 (``out_ready`` hold)
     - 0.145 (``out_ready`` setup)
   * - release 1.0 ECO, old flow's extraction
     - 0.346 (``out_data[64]`` clock to output)
     - 0.183 (``out_ready`` hold)
     - 0.146 (``out_ready`` setup)
   * - closed, routed hold stage
     - 0.0000
     - 0.0000
     - 0.0001
   * - ECO, routed hold stage
     - 0.0001
     - 0.0000
     - 0.0001

Hold at the SRAM inputs, from sign-off's parasitics at the fast corner
(``scripts/sram_input_hold.tcl`` with ``MARGIN=0.1``, which exits 1 when a pin is under
the margin):

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst SRAM input (ns)
     - Pins under 0.1 ns
   * - release 1.0 closed (the flow's new extraction, which equals sign-off's there)
     - +0.043, ``u_dline_b.u_desc.u_macro/A_DIN[3]``
     - 90 of 778
   * - release 1.0 ECO
     - +0.050, ``u_dline_a.u_desc.u_macro/A_DIN[4]`` (the script exits 1)
     - 19 of 778
   * - closed
     - +0.111, ``u_dline_a.u_data_3.u_macro/A_DIN[56]``
     - 0
   * - ECO
     - +0.121, ``u_dline_a.u_data_0.u_macro/A_DIN[36]``
     - 0

The routed hold repair found 501 ends under 0.11 ns on the closed block and added 389
buffers. On the ECO it found 17 and added 23. The layout tool's repair also pads every end that
meets the margin narrowly, for crosstalk that sign-off does not time: that first took
5,638 buffers on the closed block and 3,850 on the ECO, and is now switched off for this
stage (tools/README.rst). Hold buffers take 2.46% of the cell area on the closed block
and 2.37% on the ECO (``make own-checks``, ``make eco-own-checks``), against 2.35% and
2.33% at release 1.0. The own clock check passed on both, with ``clk_core`` at 3.25 ns
insertion and 0.30 ns skew at the slow corner (ECO 3.34 and 0.32), and the ECO kept
every SRAM in place with no banned cell (34,337 changed instances).

Not checked here
----------------

These runs judged slack and the electrical limits only. The whole sign-off of both
layouts is the release run of runs/release_1_1.rst. The estimate comparison covers the
SRAM inputs and the worst paths of one layout, not every end.

Commands
--------

.. code-block:: text

   make layout eco
   signoff run signoff/waitara_sps.toml --only slack,electrical -j 6 --out OUT/closed
   signoff run signoff/waitara_sps_eco.toml --only slack,electrical -j 6 --out OUT/eco
   python3 scripts/slack_compare.py "Closed=build/flow/reports/route_hold_slack.tsv=OUT/closed/report.json" \
       "ECO=build/eco/reports/eco_route_hold_slack.tsv=OUT/eco/report.json" --rst runs/routed_parasitics_after.rst
   RUN=OUT/closed CORNER=fast_1p32V_m40C LIBS="..." MARGIN=0.1 OUT=pins.tsv \
       openroad -no_splash -exit scripts/sram_input_hold.tcl
