Worst setup and hold paths of the release runs
==============================================

The table below is written by ``scripts/worst_paths.py`` from the timing reports of the
release runs that ``make signoff`` made from a clean checkout at commit 316a8dc
(runs/release_second.rst; the side-by-side runs of runs/release_first.rst gave the same paths):
``build/signoff/waitara_sps`` for the closed block and ``build/signoff/waitara_sps_eco``
for the kit-update ECO. For each level, mode (``func``, ``shift``) and corner it names
the path with the least setup slack and the one with the least hold slack, and what
bounds each. The excerpts under the table are the closing lines of each of those paths
in sign-off's own ``setup.rpt`` and ``hold.rpt``.

What bounds the worst paths
---------------------------

``func``, slow corner, setup. On the closed block the worst path (+0.780 ns) starts at
the clock pin of path B's first data SRAM (``u_dline_b.u_data_0.u_macro``) and ends in
the read-data register beside it: the SRAM's clock-to-output at 1.08 V and 125 C takes
most of the 11.428 ns period. After the ECO the worst path (+0.533 ns) runs from parser
B's event register (``u_parse_b.ev_flow[2]``) to a 32-bit counter of
``u_counters``: register-to-register logic, the incrementer's carry chain after a long
wire from the upper-left quarter to the counters in the lower-left one. The kit update
slowed it through the two-cell replacements of the banned AOI and OAI cells and the
8% more Metal2 to Metal5 capacitance.

``func``, typical and fast corners, setup. Both levels: the receive port budget of
``rx_b_eop`` or ``rx_b_data[2]``, with the specification's 2.3 ns outside the block on
the 6.4 ns receive clock, and more than 3.1 ns to spare.

``func``, all corners, hold. The worst hold endpoints are the write-data inputs
(``A_DIN``) of the two descriptor SRAMs, ``u_dline_a.u_desc.u_macro`` and
``u_dline_b.u_desc.u_macro``, which stand on the bottom edge of the lower-left quarter
at x = 1,763.84 um and x = 959.36 um. They are fed by the ``store_descriptor`` registers
behind the delay line's store clock gate. The bound is the SRAM's own input hold time,
0.390 ns in its fast-corner Liberty (1.0 ns at the slow corner on the data SRAMs),
against a flop's clock-to-output of about 0.24 ns and a clock that reaches the SRAM
0.07 to 0.08 ns after it reaches the launching flop. At the slow and typical corners the worst
hold endpoints are data SRAM inputs (``u_data_3``, ``u_data_1``) for the same reason.

``shift``. Setup is bound by the crossing limit of the receive FIFO words
(``set_max_delay`` of 6.4 ns, one receive period, from ``u_rx_a.entry`` to
``u_rx_a.beat_data``), with more than 4.3 ns to spare. Hold is a scan-capture path
between two delay-line registers (``u_dline_b.spare_data[73]`` to
``u_dline_b.lower_beat[65]``), +0.066 ns at the fast corner, on the tester's 50 ps
uncertainty.

More hold margin at the SRAM inputs
-----------------------------------

The hold margin at the descriptor SRAMs can be raised without touching the floorplan,
the SRAM places, the pins or the grid. These endpoints have setup slack to spare:
``scripts/endpoint_slack.tcl`` on the second release runs' layouts and parasitics
(the first runs' gave the same) was run on the five worst hold pins of the closed block
(``A_DIN`` 3 of ``u_dline_b``'s descriptor SRAM, 15, 36, 14 and 4 of ``u_dline_a``'s)
and on three of the ECO (``A_DIN[4]`` of ``u_dline_a.u_desc``, ``A_DIN[3]`` of
``u_dline_b.u_desc``, ``A_DIN[16]`` of ``u_dline_b.u_data_3``). At the slow corner the
worst hold pin of each level has a setup slack of +10.20 ns (closed) and +10.38 ns
(ECO), and every pin checked has more than 9.8 ns. The hold repair left short delays on these paths: the closed block's worst path has
one ``sg13g2_dlygate4sd2_1`` (``hold43712``), the ECO's worst path three
``sg13g2_buf_1`` cells. The ECO shows what a longer delay cell gives: among its other
changes it replaced ``hold43712`` by ``sg13g2_dlygate4sd3_1`` in place, and the pin it
drives, ``A_DIN[3]`` of ``u_dline_b.u_desc``, went from +0.043 ns to +0.174 ns at the
fast corner, with +9.86 ns of setup slack left at the slow corner.

A scripted ECO on the routed database could therefore swap the hold buffers of the 2 x 64
descriptor data pins (and the data SRAMs' inputs, where the same holds) for delay cells,
or run hold repair with a larger margin confined to SRAM input pins, and reroute only those
nets. It is not done: both levels now pass at release, and any change to the layout would
need every sign-off run and the extra DRC rules again. It is listed as an option in the
README's open items.

Commands
--------

.. code-block:: text

   python3 scripts/worst_paths.py waitara_sps=build/signoff/waitara_sps \
       waitara_sps_eco=build/signoff/waitara_sps_eco --rst runs/worst_paths_table.rst
   RUN=build/signoff/waitara_sps CORNER=slow_1p08V_125C LIBS="..." PINS="..." \
       openroad -no_splash -exit scripts/endpoint_slack.tcl

.. include:: worst_paths_table.rst
