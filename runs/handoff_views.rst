Hand-off views of the L, per RC corner
=====================================

``make handoff`` at commit 23c717d, on the layouts of runs/release_second.rst (closed
``final.def`` SHA-256 ee24fb5a..., ECO 176992c9...), with ``SIGNOFF_OUT`` set to that
run's release folders. Both sets were written in 11 min 13 s.

What was wrong
--------------

The earlier hand-off wrote its LEF with ``write_abstract_lef -bloat_occupied_layers``.
That puts one bounding-box rectangle on every occupied layer, so the notch was blocked
on Metal1 to TopMetal1, and TopMetal2 too, although the block draws nothing there and the
chip's grid needs it. Each corner's session also wrote the same nominal SPEF to one file
name and timed its model on nominal RC, while sign-off times the slow corner with maximum
RC and the fast corner with minimum RC.

While the new views were compared with sign-off, a third fault came up. The flow's layer
RC sets the vias to 2 ohms a cut (TopVia1 0.4, TopVia2 0.22), a tenth of the kit's values,
and the database keeps them, so every extraction from ``final.odb`` ran with a tenth of
the kit's via resistance. Sign-off extracts with the kit's. On ``out_data[28]`` the
extracted resistance was 9.2 ohms against sign-off's 45.2, and the block's port timing on
the hand-off's SPEF differed from its timing on sign-off's SPEF by up to 0.178 ns at the
slow corner and 0.166 ns at the fast corner. ``flow/kit_vias.tcl`` now sets the kit's via
resistance, from the technology LEF, before the hand-off's extraction and before the clock
arrival check. After that the two differ by at most 0.041 ns (slow, ``out_data[120]``)
and 0.015 ns (fast), 7 ps and 2 ps on average over the 612 port checks. These
comparisons were run by hand with ``scripts/model_compare.tcl`` on the closed set, once
on each SPEF.

The layout stages' own extraction after routing (``detail_route`` and ``eco_route``)
still uses the flow's via resistance. Changing it would change the layouts, which are
signed off as they are, so it is left. Sign-off's timing is unaffected.

LEF
---

``scripts/lef_outline.py`` rebuilds the abstract's obstructions over the L only, cuts
each pin out with its layer's widest spacing (0.60 um on Metal1 to Metal5, 1.64 um on
TopMetal1), leaves TopMetal2 free and adds the L as an ``OVERLAP`` polygon.
``scripts/check_lef.py`` passed both sets and failed on the bounding-box abstract with
478 faults, the notch among them:

.. code-block:: text

   check_lef: .../closed/waitara_sps.lef OK: 332 pins (465 shapes) checked; obstruction RECTs:
     LOCKED 2, LOCKED1 2, LOCKED2 2, GatPoly 2, Metal1 2, Metal2 102, Metal3 236, Metal4 2,
     Metal5 2, TopMetal1 176; OVERLAP polygon is the outline; covered: Metal1, Metal2, Metal3,
     Metal4, Metal5, TopMetal1; left free: TopMetal2
   check_lef: FAULT: obstruction on Metal2 enters the notch: 1 RECT(s), 4090728.10 um2 outside
     the outline (first: RECT 0 0 5116.8 3197.88, ...)

The planted faults tried on the check while it was written (a pin moved off its edge or
into the notch, an obstruction within a pin's clearance, a missing or rectangular
``OVERLAP``, a wrong ``SIZE``, a Metal3 hole, a TopMetal2 obstruction, a missing Metal4
layer) each failed with the fault named. The check cannot see whether an obstruction
matches the block's real metal inside a pin's clearance, and it checks reachability only
on the pin's own layer.

Models against the block
------------------------

``scripts/model_compare.tcl`` times every ``rx_a_*``, ``rx_b_*`` and ``out_*`` port three
ways under the same plain constraints (clocks at their ports, data at the clock edge, no
uncertainty): the routed netlist on the release run's SPEF of the corner with sign-off's
5% derates, the same without derates, and the corner's Liberty model alone. The tables
(generated, ``runs/handoff_model_ports_closed.rst`` and ``runs/handoff_model_ports_eco.rst``)
give the worst value of each group, and how much looser than the derated block the model
is at most.

.. list-table:: Model against the derated block, closed set, largest optimism (ns)
   :header-rows: 1

   * - Check
     - slow (max RC)
     - typ (nominal)
     - fast (min RC)
   * - ``rx_a_*``, ``rx_b_*`` setup
     - +0.025
     - +0.016
     - +0.008
   * - ``rx_a_*``, ``rx_b_*`` hold
     - +0.001
     - +0.001
     - +0.001
   * - ``out_ready`` setup
     - -0.040
     - -0.026
     - -0.015
   * - ``out_ready`` hold
     - +0.006
     - +0.003
     - +0.002
   * - ``out_*`` clock to output, max
     - +0.198
     - +0.129
     - +0.087
   * - ``out_*`` clock to output, min
     - +0.237
     - +0.147
     - +0.098

The input checks follow the derated block to within the extraction difference above.
The output arcs follow the block without derates (to within 0.045 ns at the slow corner),
so the model writer keeps the derates in its setup and hold checks but not in its delay
arcs. A chip that applies the same 5% cell derate to the block's instance as to its own
cells gets the block's sign-off timing at the outputs. One that does not sees the outputs
up to 0.24 ns too early at the slow corner. doc/integration.rst says so. The ECO set
gives the same picture (+0.027 ns on inputs, +0.005 ns on hold, +0.244 ns on outputs).

Clock arrival check
-------------------

With the kit's via resistance the own clock check reads ``clk_core`` at the slow corner
as 3.067 ns of insertion and 0.253 ns of skew, SRAMs within 0.108 ns (closed), and
3.132 ns, 0.252 ns and 0.118 ns after the ECO, against 2.93, 0.26 and 0.10 ns before.
Every clock stays within its bounds (``make check-clocks eco-own-checks``, same commit).
