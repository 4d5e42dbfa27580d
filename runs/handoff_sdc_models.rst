Standalone hand-off SDC and the model check
===========================================

The hand-off sets used to get a copy of ``constraints/*.sdc``. Those files reach their
port budgets through ``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival``, and the
rest through ``source constraints/...`` from the repository's root, so a chip team's
timer stops at the first line of ``ports.sdc``. The comparison of each Liberty model
with the block printed its figures but never failed. Both are now checks of
``make handoff``.

We ran the new steps on rebuilt copies of release 1.0's layouts (closed ``final.def``
SHA-256 ee24fb5a..., ECO 176992c9..., the same as the release). ``make handoff-closed
handoff-eco`` ran whole at commit 7285d1f (the layouts given to make as built, 19 min
53 s for both sets). The model check needs the block's parasitics from sign-off, which
came from ``signoff run signoff/NAME.toml --only parasitics -j 3`` on each layout
(parasitics PASS, 642 s and 654 s, verdict PARTIAL). ``handoff-reports`` needs the
release runs' folders, which the rebuild does not have, so its ``model_ports`` step was
run alone on the views of that run, from a make file that includes the Makefile.

Standalone SDC
--------------

``scripts/handoff_sdc.tcl`` reads the set's netlist, the kit's Liberty and the set's
SPEF in OpenSTA, one scene a corner, and then the committed SDC of one mode, with its
helper, as sign-off does. The reference pins are taken from what the port delays hold
once the SDC is read. ``scripts/handoff_sdc.py`` writes the file with everything
inlined and those pins in place. A session of all three corners picks the pins that
the files take:

.. list-table:: Reference pins, mean clock arrival and the pin's offset from it (func and shift alike)
   :header-rows: 1

   * - Set
     - Clock
     - Reference pin
     - Slow: mean (ns), offset (ps)
     - Typical
     - Fast
   * - closed
     - ``clk_core``
     - ``u_egress.out_data[99]$_DFF_P_/CLK``
     - 2.902, -0.19
     - 1.889, +0.49
     - 1.306, -0.60
   * - closed
     - ``clk_rx_a``
     - ``u_rx_a.entry[3][17]$_DFFE_PP_/CLK``
     - 0.726, +0.09
     - 0.466, -0.14
     - 0.319, -0.18
   * - closed
     - ``clk_rx_b``
     - ``u_rx_b.entry[3][38]$_DFFE_PP_/CLK``
     - 0.876, -0.02
     - 0.575, +0.27
     - 0.404, -0.16
   * - ECO
     - ``clk_core``
     - ``u_counters.g_row[1].row[1][27]$_DFF_PN0_/CLK``
     - 2.974, +0.53
     - 1.937, +0.87
     - 1.338, -0.04
   * - ECO
     - ``clk_rx_a``
     - ``u_rx_a.entry[2][67]$_DFFE_PP_/CLK``
     - 0.749, +0.28
     - 0.480, +0.01
     - 0.327, +0.02
   * - ECO
     - ``clk_rx_b``
     - ``u_rx_b.entry[7][78]$_DFFE_PP_/CLK``
     - 0.897, -0.20
     - 0.588, +0.16
     - 0.413, -0.05

Sign-off times one corner a session, and there the helper takes another pin for most
clocks and corners (8 of 9 on the closed set, 7 of 9 on the ECO), each within 0.04 ps
of that corner's mean. The SDC's single pin is never more than 0.87 ps from the mean, so
the choice moves no port budget by a picosecond. The files list those other pins too.

Read alone, in a plain OpenSTA session at each corner on a scratch copy of the set's
files, both sets passed:

.. code-block:: text

   check_handoff_sdc: eco OK: func.sdc, shift.sdc read alone at slow, typ, fast, with no
     source, unknown command, error or object not found, and check_setup clean

The committed ``func.sdc``, in a set folder of its own, failed as it must:

.. code-block:: text

   check_handoff_sdc: FAULT: slow: func.sdc: Error: func.sdc, 18 refused: source
     constraints/environment.sdc (the constraints must stand alone)
   check_handoff_sdc: committed_sdc: 1 fault(s)

While the check was written it also failed, each time with the fault named, on copies
of the closed set's ``func.sdc`` with a call of ``at_mean_arrival`` added (unknown
command), with an exception from a pin that does not exist (two warnings: pin not found,
no valid objects for ``-from``), with an input delay on a clock that does not exist
(clock not found, after which OpenSTA crashed, which the check counts as a fault too),
and with the output delays of ``out_*`` removed (``check_setup``: 153 output ports
missing ``set_output_delay``).

As a cross-check we read, at the slow corner of the closed set, the committed SDC of
each mode with the helper in one session and the written file in another, and compared
what ``write_sdc`` gave back. Both modes were the same, line for line, apart from the
reference pins, where the one-corner session had taken its own.

Models against the block
------------------------

Every figure of both sets' tables came out as in release 1.0. The generated tables of
the two sets in this folder are rewritten from this run, with the new columns. Taken
port by port, the largest differences were these (ns, model less block):

.. list-table:: Largest difference at any single port
   :header-rows: 1

   * - Check, against
     - Closed: slow
     - typical
     - fast
     - ECO: slow
     - typical
     - fast
   * - setup, derated block
     - -0.040 (``out_ready``)
     - -0.026
     - -0.015
     - +0.027 (``rx_b_fcs_err``)
     - +0.017
     - +0.009
   * - hold, derated block
     - -0.020 (``rx_b_fcs_err``)
     - -0.012
     - -0.006
     - -0.021 (``rx_b_fcs_err``)
     - -0.013
     - -0.007
   * - clock to output max, plain block
     - +0.045 (``out_data[120]``)
     - +0.023
     - +0.013
     - +0.045 (``out_data[120]``)
     - +0.024
     - +0.014
   * - clock to output min, plain block
     - +0.036 (``out_data[120]``)
     - +0.019
     - +0.011
     - +0.038 (``out_data[120]``)
     - +0.020
     - +0.012
   * - 1.05 x model max, derated block
     - +0.047
     - +0.024
     - +0.013
     - +0.048
     - +0.026
     - +0.014
   * - 0.95 x model min, derated block
     - +0.034
     - +0.018
     - +0.011
     - +0.036
     - +0.020
     - +0.011

The last two rows bear out the derate rule of the integration notes: with the chip's
5% derate on the instance the outputs time within 0.048 ns of sign-off's derated block,
and without it up to 0.237 ns (closed) and 0.244 ns (ECO) optimistic at the slow corner.

We set the tolerance to 0.06 ns. It has to hold the difference between the hand-off's
extraction and sign-off's, which is up to 0.041 ns at a port (run record *Hand-off views
of the L, per RC corner*) and which the largest measured difference, 0.045 ns, is close
to. It also has to catch a model whose derates are on the wrong arcs. Putting the
derates on the outputs moves every output by at least 0.077 ns (closed, fast corner; ECO
0.078 ns), and losing them on the checks moves ``out_ready``'s setup by at least
0.109 ns (closed, fast). 0.05 ns would leave 5 ps of room over today's figures, and
0.07 ns little below the smallest fault. On the ``rx_*`` ports alone a lost check derate
moves setup and hold by only 0.018 to 0.071 ns, which the check does not always see.

Both sets passed (``model_compare: closed OK: 1836 port checks within 0.060 ns``, and
the same for the ECO). With ``out_valid``'s slow clock-to-output moved by 0.12 ns in a
copy of the model's figures, each failed as it must:

.. code-block:: text

   model_compare: FAULT: slow: out_valid clock_to_output_max: model 3.706, plain block
     3.583, +0.123 ns apart (tolerance 0.060)
   model_compare: closed: 1 of 1836 port checks beyond 0.060 ns

What was not checked
--------------------

- ``make handoff`` was not run whole, since ``handoff-reports`` needs release runs. Its
  ``model_ports`` step ran alone, as above.
- In a plain OpenSTA session the helper counts the ten SRAM clock pins into
  ``clk_core``'s mean (17,067 pins in all), since it finds the macros only through the
  layout tool's database, and sign-off's own session leaves them out. With the SRAMs
  within 0.12 ns of the mean at the slow corner (the own clock check in the README's
  targets table) this moves the mean by at most 0.07 ps, but it can change which pin is
  nearest. We did not compare with a session that leaves them out.
- The written SDC was read by OpenSTA only. Its pin names keep the netlist's escaped
  forms (``$`` and brackets inside braces), which another timer may read otherwise.
- Each set's SDC step takes about 9 minutes with its check, most of it in the helper's
  sessions of three corners.
