Routing: first global and detailed routes
=========================================

Routing starts from the clock tree checkpoint (``flow/global_route.tcl``, then
``flow/detail_route.tcl``), with signals on Metal2 to Metal5, tracks of 0.48 um across
and 0.42 um along the rows on Metal1 to Metal5, and capacity cut by 0.65 on Metal2, 0.5
on Metal3 and 0.15 on Metal4 and Metal5. Each step was judged at global route first:
a global route takes about 10 s, the stage with its repairs a minute and a half, and the
detailed route of the whole block about 30 s on 8 threads.

Ideal clocks behind the tree
----------------------------

The first global route stage read the constraints without ``::clock_tree_built``, so its
timing and its hold repair used ideal clocks and port budgets from the ideal edge. Every
stage after the tree now sets it before the constraints are read. The global route
report then shows propagated clocks, with setup +0.48 ns and hold +0.10 ns.

Congestion
----------

The global router stops once every gcell edge over its cut capacity still has free
tracks, and accepts that. Against the real tracks no edge is short at any point; against
the cut capacity a few edges stay over by one track, at the corners of path B's SRAM
columns (x = 1600 to 1690 um, y = 1584 to 2217 um), along the die's left edge beside
them and beside path A's lower left SRAM. We tried more congestion rounds, six other sets
of layer cuts (Metal2 0.55 to 0.7, Metal3 0.45 to 0.55, Metal4 and Metal5 0.1 to 0.2),
three seeds and lower cuts in the hot regions alone; none cleared them, and most moved
the count up (from 5 to between 4 and 341 edges). The stock cuts stay.

.. list-table::
   :header-rows: 1

   * - Global route
     - Edges over cut capacity (tracks)
     - Edges short of real tracks
   * - first route, stock cuts
     - 9 (9)
     - 0
   * - after repair and antenna diodes
     - 5 (5)
     - 0
   * - final, with port buffers and wider repair margins
     - 59 (61)
     - 0

The detailed router closes all of them: the last runs end with no violation after four
rounds. ``placement_density.png`` (drawn by ``make images``) shows the finished block's
cell density; the crowded edges lie where the read data of path B's SRAMs runs down
beside their columns to the lower half of the L.

Ports on the notch
------------------

The router takes the notch of the L as an obstruction, so each of the 156 ports on the
notch's two edges (path A on its lower edge, path B on its side) reads as a zero-width
short where the pin shape abuts the edge. No wire can mend these; the checker that
sign-off runs finds no marker in that region (a trial check of the box
2400..3200 x 1500..2400 um on the first route). ``flow/detail_route.tcl`` counts them
apart and fails on any other violation. Pulling the notch pins 0.22 um off the edge
would clear them, but the floorplan and its check want pins on the edge; that is left to
the floorplan's owner.

Electrical limits after extraction
----------------------------------

The first routed layout met setup and hold at sign-off but failed its electrical limits:

.. code-block:: text

   slew: 7 pins over; worst u_dline_b.u_data_1.read_data[31]$_DFFE_PP_/RESET_B 3.351 ns (at most 2.507)
   capacitance: 2 pins over; worst remap26134/Y 324.2 fF (at most 300)
   port_buffers: 94 ports meet logic with no buffer or pad between: out_data[100] ...

The slew and load faults are cells of size 1 that setup repair after the tree left on
wires of 1.4 to 3 mm (``rebuffer672``, a ``sg13g2_buf_1``, drove 3 mm of reset wire).
The outputs are flops whose Q also feeds the next flop's scan input. The global route
stage now buffers the ports and repairs slew, load and wire length (1,500 um) with a 25%
margin before the first route, and repairs with the same margin on the routed wires.
The next layout had six input ports left unbuffered (``out_ready``, the receive resets,
``rx_b_data[61]``, ``scan_in[0]`` and one more), so both directions are buffered now.

.. list-table::
   :header-rows: 1

   * - Sign-off, slack and electrical only
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Electrical
   * - first route
     - +0.555
     - +0.041
     - 4 items fail
   * - outputs buffered, margins 25%
     - +0.531
     - +0.031
     - port_buffers: 6 ports

Not done here: repair after detailed routing. The stage reports extracted timing (setup
+0.58 ns, hold +0.06 ns at the last run) but changes nothing, so a miss found there sends
the run back to global route.
