Model check tolerance on the rebuilt layouts
============================================

The model check of ``make handoff`` (``scripts/model_compare.py``) held every port of
each Liberty model to the block within 0.06 ns. That tolerance had to hold the
difference between two extractions, since the models were timed on the layout tool's
own extraction and the block on sign-off's (run record *Standalone hand-off SDC and the
model check*). Since commit 17721a7 the hand-off SPEF is OpenROAD's extraction of the
final DEF, made as sign-off makes its own, so that difference is gone. We measured what
is left on the rebuilt layouts and set the tolerance from it.

What was run
------------

At commit 93c067e, on the layouts that ``make`` builds (closed ``final.def`` SHA-256
a0792ebf..., ECO 5aa25a83..., the layouts of release 1.1), ``make handoff-closed
handoff-eco HANDOFF=build/handoff-test`` ran whole. Both sets passed the LEF check and
the standalone SDC check (``func.sdc`` and ``shift.sdc`` read alone at all three
corners), and the SDC check failed on the committed ``func.sdc`` at its ``source``
line, as it must. The ``model_ports`` step of ``handoff-reports`` needs sign-off's
parasitics of the block, which came from the runs that renewed ``runs/signoff.csv``
(``signoff run signoff/NAME.toml --only placement,slack,power,routing --record -j 6``),
and ran alone from a make file that includes the Makefile, first with the tolerance of
0.06 ns and then, at commit 637c85e, with 0.015 ns (6 min 39 s for both sets).

Model against block
-------------------

Each set has 1,836 port checks: 612 at each corner, of which 306 are setup and hold
checks of ``rx_a_*``, ``rx_b_*`` and ``out_ready`` and 306 are the outputs' clock to
output, late and early.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed
     - ECO
   * - Largest model less block, any port, check and corner (ns)
     - +0.0063 (``out_data[96]``, clock to output, slow)
     - +0.0064 (``out_data[101]``, clock to output, slow)
   * - Same figure at release 1.0, layout tool's extraction (ns)
     - 0.045
     - 0.045
   * - Smallest move of a setup or hold check by sign-off's derates (ns)
     - 0.019 (``rx_a_fcs_err`` hold, fast)
     - 0.023 (``rx_a_eop`` hold, fast)
   * - Smallest move of an output's clock to output by a 5% derate (ns)
     - 0.087 (fast)
     - 0.090 (fast)
   * - Largest move of an output's clock to output by a 5% derate (ns)
     - 0.209 (slow)
     - 0.216 (slow)
   * - Model outputs with a 5% instance derate against the derated block, largest (ns)
     - 0.007 (slow)
     - 0.007 (slow)

The derates' move is the derated block less the plain block at each port. A model that
lost the derates on its setup and hold arcs is off by that much at each port, and a
model that carried them on its outputs is off by the outputs' move.

A planted model that lost the derates
-------------------------------------

``tests/cases/model_lost_derate.py`` writes, for each corner, a model side that is a
copy of the plain block's port timing: its outputs are right, and its setup and hold
checks carry no derate. The model check on it:

.. list-table::
   :header-rows: 1

   * - Tolerance
     - Closed: checks caught (slow, typical, fast)
     - ECO: checks caught
   * - 0.06 ns
     - 13 of 918 (9, 2, 2)
     - 295 of 918 (291, 2, 2)
   * - 0.015 ns
     - 918 of 918 (306, 306, 306)
     - 918 of 918 (306, 306, 306)

At 0.06 ns only ``out_ready`` and some slow-corner receive ports were caught: lost
derates on the receive checks passed at the typical and fast corners. At 0.015 ns every
setup and hold check is caught at every corner.

Decision
--------

``MODEL_TOLERANCE`` is 0.015 ns (commit 637c85e): more than twice the largest difference
measured (0.0064 ns) and below the smallest move of any check by the derates (0.019 ns).
``make handoff`` runs the planted model that lost its derates as a second planted fault
and must see the check fail at the fast corner on the ``rx_a_*`` ports, where the
derates move the checks least. The first planted fault, ``out_valid`` moved by twice the
tolerance (now 0.030 ns), was caught on both sets at 0.015 ns too. The figures of the
release's own hand-off are in runs/release_1_1.rst.

What this does not cover: the margin between 0.0064 and 0.015 ns was measured on these
two layouts only. A later layout whose model interpolates further from the block could
trip the check without a fault in the model; the check then names the port.
