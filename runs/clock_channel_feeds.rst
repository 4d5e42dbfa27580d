Clock tree: channel feeds and SRAM clock buffers
================================================

The first layout of the fixed RTL (commit f8946bb's RTL, flow of release 1.2) met timing,
setup +0.660 ns and hold +0.108 ns in sign-off's ``slack`` check, but failed the own clock
check (``make check-clocks``) on the routed and extracted block:

.. code-block:: text

   clock      corner  sinks  insertion   bound    skew   bound  worst SRAM
   clk_core   slow    17185     3.103   4.571   0.711   0.457      0.281
   clk_core   typ     17185     2.109   4.571   0.599   0.457      0.185
   clk_core   fast    17185     1.506   4.571   0.485   0.457      0.130
   FAULT: u_dline_b.u_data_0's clock is -0.268 ns off its read data registers at slow
   FAULT: u_dline_b.u_data_2's clock is -0.281 ns off its read data registers at slow

The tree stage had reported 2.41 to 2.66 ns of latency, 249 ps of skew. The late sinks
were path B's write assembly, transport and read data registers (787 of them over
2.85 ns), all in the channel between the rows of path B's data SRAMs.

Cause
-----

The worst path's clock ran through ``clkbuf_2_1_0_clk_core``, below path B's block at
y = 1,550 um, to ``clkbuf_3_2_0_clk_core`` in the channel at y = 2,264 um, and on through
the transport gate's tree, which took the same way once more. The tree builder prices
such a wire at its straight length, 715 um. No clock wire can cross the block, though:
Metal1 to Metal4 are blocked over the macros and Metal5 runs along the rows. The routed
net went right along the block's lower edge on Metal5 to x = 1,600 um, up its end on
Metal4, and back left along the channel on Metal5, about 2.2 mm. Each of the two such
steps cost about 0.45 ns where the estimate had 0.15 ns. The layout of release 1.2 had
the same floorplan, and its tree happened to enter the channel from its mouth.

Fix
---

``flow/cts.tcl`` now finds each data SRAM block's channel by query, between the rows of
its four macros, and its mouth, on the side toward the notch. Before the tree is built,
the loads of ``clk_core`` and of every net behind a clock gate that lie inside a channel
move to a buffer of their own (``sg13g2_buf_8``) 10 um outside the mouth. The tree
builder then balances each feed's branch as it balances one behind a clock gate, and the
branch reaches the feed on the open side. Ten feeds were made:

.. code-block:: text

   channel feed channel_feed_a_0: 450 loads of clk_core in path a's channel
   channel feed channel_feed_b_1: 577 loads of clk_core in path b's channel
   channel feed channel_feed_a_2: 124 loads of _000720_ in path a's channel
   channel feed channel_feed_a_3: 253 loads of _000690_ in path a's channel
   channel feed channel_feed_a_4: 249 loads of _000719_ in path a's channel
   channel feed channel_feed_a_5: 4 loads of _000655_ in path a's channel
   channel feed channel_feed_b_6: 128 loads of _000718_ in path b's channel
   channel feed channel_feed_b_7: 256 loads of _000689_ in path b's channel
   channel feed channel_feed_b_8: 256 loads of _000717_ in path b's channel
   channel feed channel_feed_b_9: 16 loads of _000654_ in path b's channel

With the feeds alone (a trial from the same placement, routed and extracted), skew fell
to 0.363 ns at the slow corner, but every SRAM clock pin now came 0.07 to 0.22 ns ahead
of its read data registers, four of them past the check's 0.2 ns. The SRAM pins hang on
``clk_core``'s feed, and their read data registers behind a clock gate and its feed,
whose branch the tree builder balances only coarsely. So each SRAM clock pin also gets
a buffer (``sg13g2_buf_4``) after the tree is built.

Results
-------

Trials from the same placement (``detail_place.odb`` of the first layout), taken on
through routing, hold repair and finish, with the own check on the extracted final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Feeds
     - Feeds and SRAM buffers
   * - tree stage latency, ``clk_core`` slow (ns)
     - 2.41 to 2.66
     - 2.99 to 3.23
     - 2.99 to 3.23
   * - final insertion, slow (ns)
     - 3.103
     - 3.250
     - 3.284
   * - final skew, slow / typical / fast (ns)
     - 0.711 / 0.599 / 0.485
     - 0.363 / 0.230 / 0.147
     - 0.292 / 0.198 / 0.128
   * - worst SRAM against its read data registers, slow (ns)
     - 0.281
     - 0.218
     - 0.072
   * - flow's routed setup / hold (ns)
     - +0.622 / +0.109
     - +0.695 / +0.109
     - +0.587 / +0.107

The last column is the layout of release 1.3 (the main build repeats it from the same
inputs at ``THREADS=8``). Not tried: a tree built with ``-clk_nets`` on the feed nets,
since with that list the tree builder does not balance branches behind clock gates.
