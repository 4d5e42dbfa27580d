Kit update ECO, first run
=========================

The ECO (``make eco``, commit 845b86a and the reference netlist of c6938a9) ran on the
closed layout of flow b8a4385 (RTL 8e94823). It is the first layout signed off against
the updated Liberty and extraction rules (``signoff/waitara_sps_eco.toml``).

What the ECO changed
--------------------

The closed layout held 17,818 banned instances: 12,196 ``sg13g2_a22oi_1``, 2,587
``sg13g2_o21ai_1``, 1,650 ``sg13g2_a21oi_1``, 677 ``sg13g2_a221oi_1``, 368
``sg13g2_dlygate4sd1_1`` and 340 ``sg13g2_dlygate4sd2_1``, and no ``sg13g2_mux4_1``.
15,460 of them became pairs and 2,358 took a larger twin. Repair under the raised
capacitance then added 192 buffers for slew and capacitance and 403 hold buffers, and
resized 37 cells.

.. code-block:: text

   banned cells replaced by a pair: 15460
   banned cells resized: 2358
   changed instances: 33947 added 16056 moved 36 replaced 17818 resized 37
   PASS: no banned instance, and every SRAM where it was

Only changed cells were legalized, with the rest locked: the pairs moved 0.7 um on
average and 33.8 um at most. Global routing left 2 gcell edges over the derated
capacity after the replacement and 1 after repair, each with free tracks, and antenna
repair put 74 jumpers on 71 of the new nets. The router rewired 32,326 nets and finished
with no violation other than the 156 notch-edge port markers that the closed route also
has. The ECO's three stages took about four minutes on eight threads.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup slack, slow (ns)
     - Hold slack (ns)
   * - closed block, sign-off (runs/signoff_third.rst)
     - +0.780
     - +0.043
   * - updated views, banned cells replaced, before repair (flow estimate)
     - +0.53
     - +0.06
   * - ECO routed, flow's extraction with the updated rules
     - +0.64
     - +0.07
   * - ECO, sign-off ``--only slack,electrical,frozen``
     - +0.533
     - +0.050

Each pair adds a gate to its path, and every Metal2 to Metal5 wire carries 8% more
capacitance, so setup lost 0.25 ns, and no path needed setup repair. Hold stayed met:
the longer delay cell took the place of the two short ones, and hold repair added 403
buffers where the raised capacitance and the new cells moved an endpoint under its
margin.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/waitara_sps_eco.toml --only gatesim,logic,layout,timing,lvs,goals``
(out folder ``build/signoff-eco-b``):

.. code-block:: text

   FAIL  size         fail mapped: 4 cell types with no Liberty and no [[macro]] entry: sg13g2_a21oi_1, ...
   ERROR equiv        error run: these cells are in no Liberty file and no [[macro]]: sg13g2_a21oi_1, ...
   PASS  structure, placement, crossings, grid, antenna, macros, parasitics, electrical,
         slack, corners, frozen (6 of 6), exceptions, clocks, constrained, sdc, power,
         routing, ir, rtl
   ERROR gatesim      error synth/build: the synth netlist's _051955_ is a sg13g2_a22oi_1, which is in no library

Size, equivalence and the synthesized netlist's gate simulation failed because the
configuration still named the closed block's synthesized netlist, which holds cells that
the updated Liberty lacks. The ECO's reference is now that netlist with the same
replacements (``scripts/eco_netlist.py``), proved equal to the RTL by ``make
equivalence-eco`` (EQUIVALENT in 38 s), and the configuration names it. The first
``frozen`` attempt could not read the closed database, whose schema is newer than
sign-off's, so ``[frozen]`` starts from the closed block's final DEF.

The own checks on the ECO database (``make eco-own-checks``, scan shift and four-state
reset simulation on its netlist) passed: ``clk_core`` at slow 2.99 ns insertion and
0.26 ns skew with the SRAMs within 0.11 ns, hold buffers 2.33% of cell area, no
TopMetal2, every reset from its own domain, all eight chains shifted, no X after reset.

A later ``--only size,equiv,gatesim`` run with the ECO's reference passed size and
equivalence. Its gate simulation ran while the bench's ``backpressure`` run was being
rewritten, and failed on that run with the reference netlist. Once the bench was
committed, ``--only lock,design,bench,coverage,mutants,gatesim,goals --record`` passed
every function check on the ECO configuration: all bench runs, coverage, 26 of 30
mutants, and all 24 gate simulations of both netlists. The goals on the ECO's frozen
figures had nothing to read in a run without ``frozen``.

The record run, ``--only logic,layout,timing,lvs --record`` (out folder
``build/signoff-eco-rec``, 68 minutes at four jobs), passed all 22 checks it ran and wrote
the ECO's figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  size, structure, placement, antenna, grid, crossings, macros, equiv, parasitics,
         electrical, slack, corners, frozen, constrained, exceptions, clocks, sdc, power,
         routing, ir, rtl, lvs
   figures: synth_cells=86337 cell_area_um2=2.2375e+06 power_mw=81.617
            setup_slack_ns=0.53297 hold_slack_ns=0.050337
   SIGNOFF PARTIAL waitara_sps_eco (not signed off): 22 passed

DRC
---

An ``--only drc`` run of the ECO layout was started beside the closed block's DRC run.
Each of the kit's rule parts runs as its own KLayout process of 2 to 7 GB. With both runs
and a sign-off run of the other checks on the 47 GB machine, the kernel's out-of-memory
killer ended the ECO's extra part 0, the closed block's main-rules front part
(runs/drc_patience.rst) and the other sign-off run. The ECO's extra parts 1, 2, 3 and 5
had finished with no marker. The ECO's DRC run was then stopped, and the other checks
were run again alone. The NWell and latch-up parts took about four hours each on the
closed layout, so the ECO's DRC needs a run of about 4.5 hours with the machine to
itself.
