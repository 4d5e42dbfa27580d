Spare cells in the closed block
===============================

Release 1.2 adds a spare-cell stage (``flow/spares.tcl``) between the first global
placement and the scan stitch, and rebuilds the closed block and the kit update ECO on it
with the flow of release 1.1 otherwise unchanged. Figures are from the floorplan and
stage reports of the main build at commit df7e3dc (``build/flow/reports/spares.txt``,
``spares.tsv``, ``route_hold_slack.tsv`` and ``build/eco/reports/eco_route_hold_slack.tsv``),
unless a line says otherwise.

Clusters
--------

.. code-block:: text

   spare clusters 32 of 584.2 um2, 1152 cells, 18696 um2 (0.99% of 1887375 um2 of standard cells)
   utilization 0.5265 with spares, 0.5250 without, over 12092123 um2 of L core
   u_merge         16734 cells  10 clusters
   u_mgmt           2783 cells   2 clusters
   u_flow_table     6073 cells   4 clusters
   u_counters      10096 cells   6 clusters
   u_parse_a        5890 cells   3 clusters
   u_parse_b        5867 cells   3 clusters
   u_egress         7454 cells   4 clusters

A unit's cells are its registers and every gate that its registers reach first when the
netlist is searched backwards, level by level. Utilization here counts the placed netlist
with the floorplan's tie cells (the floorplan's own figure, 52.08%, is that of the scan
netlist before the ties). By cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Each cluster
     - In all
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - 128
   * - ``sg13g2_mux2_1``
     - 6
     - 192
   * - ``sg13g2_nand2_1``
     - 4
     - 128
   * - ``sg13g2_nor2_1``
     - 4
     - 128
   * - ``sg13g2_inv_1``
     - 4
     - 128
   * - ``sg13g2_a21o_1``
     - 2
     - 64
   * - ``sg13g2_xor2_1``
     - 1
     - 32
   * - ``sg13g2_buf_4``
     - 3
     - 96
   * - ``sg13g2_tielo``
     - 7
     - 224
   * - ``sg13g2_tiehi``
     - 1
     - 32
   * - all
     - 36
     - 1,152

.. image:: spare_clusters.png
   :width: 560

The picture (``make images``) shows the clusters in green over the routed block. They lie
in the lower left quarter and at the inner corner, where the merge selector, counters,
flow table, management unit and egress unpacker are, and three in parser A's logic to
the right; none is in an SRAM block, its channel or an SRAM's halo.

The first try had 36 clusters of 4 multiplexers and 2 buffers. Mapping the service-state
change onto it ran out of spare buffers near the merge selector, since the two 8:1
selections, the eight last-path enables and the taps all wanted the same few clusters.
The mix became 6 multiplexers and 3 buffers a cluster, at the same 1% of the area, which
gives 32 clusters.

The closed block and the kit update ECO again
---------------------------------------------

The spare flops are on the ``clk_core`` chains, which now hold 2,864 or 2,865 flops each.
The kit update replaced no spare: its change list has no ``spare_*`` instance.

.. list-table:: Routed timing of the flow, slow corner setup and fast corner hold, func
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2, with spares
   * - closed block
     - +0.846, +0.110 ns
     - +0.762, +0.110 ns
   * - kit update ECO
     - +0.761, +0.110 ns
     - +0.435, +0.111 ns

The ECO's setup slack moved by 0.33 ns, past the sign-off record's 2% of the period, so the
record was renewed on these layouts before the release (runs/README.rst). Its worst path
was not studied further; it meets with 0.435 ns to spare.

What was not run here: the layouts' DRC and LVS, which the release runs make.
