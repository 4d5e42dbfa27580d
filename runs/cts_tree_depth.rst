Clock tree: the core clock's chain of single buffers
=====================================================

The first complete clock tree stage gave ``clk_core`` 7.9 to 8.1 ns of insertion delay
at the slow corner, for 16,609 sinks, against a period of 11.428 ns. The SRAMs take
9.0 ns from clock to read data there, so a tree of that depth leaves the read path and
every port budget at the mercy of the 5% derates on the clock.

Cause
-----

We traced the tree from the ``clk_core`` pin down (net by net, with the placement of
each buffer). The root buffer at the pin, in the lower left corner, drives a chain of 21
buffers with one load each, about 110 um apart, running diagonally to the middle of the
die at (2085, 1255) um. Below it the branches kept splitting in twos, again with one
buffer every 100 um or so, until the leaves; the tree was 62 to 65 levels deep and
held 7,012 buffers. The limit on the distance between tree buffers (160 um, which the
tree builder raised to its own floor of 40 rows, 151 um) forced a buffer every
150 um of trunk on a die 5 mm wide, and every branch was then balanced to the longest
chain. The receive clocks, whose registers sit near their pins, were not hurt.

Fix
---

The distance limit is gone from ``flow/cts.tcl``; the root keeps ``sg13g2_buf_16``, the
leaves at most eight sinks (the cells' fanout limit binds the tree too) and the skew
bound of 0.2 ns. Two other settings were tried on the same placement: a limit of 600 um
with only the two strongest buffers gave 3.1 to 3.3 ns and 20 to 23 levels, and no
limit with only the two strongest buffers 2.7 to 3.0 ns; both were worse than all three
sizes without a limit (2.3 to 2.5 ns). The SRAMs stay on the register tree: in the
trial tree each SRAM's clock pin had a leaf buffer of its own beside the leaves of its
read data registers, and in the final layout each arrives within 0.17 ns of their mean
at every corner (``make check-clocks``).

Results
-------

Figures of the tree stage at the slow corner, on placement estimates, and of the own
check on the extracted final layout. The "after" tree was built on the placement with
the Metal5 core straps (see ``pdn_metal5_straps.rst``), so it differs a little from the
trial above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``clk_core`` latency (ns)
     - 7.89 to 8.10
     - 2.79 to 3.02
   * - levels
     - 62 to 65
     - 14 to 18
   * - tree buffers of ``clk_core``
     - 7,012
     - 3,159
   * - hold buffers added at the tree stage
     - 9,056
     - 2,422
   * - setup WNS after repair (ns)
     - +0.26
     - +0.53
   * - final insertion, slow / typical / fast (ns)
     - not routed
     - 2.94 / 1.91 / 1.31
   * - final skew of ``clk_core``, slow / typical / fast (ns)
     - not routed
     - 0.286 / 0.201 / 0.140

Bounds of the own check
-----------------------

``scripts/check_clocks.py`` fails a clock whose insertion delay exceeds 40% of its
functional period or whose skew exceeds 4% of it, and an SRAM whose clock pin is more
than 0.2 ns from the mean arrival at its read data registers. The 5% early and late
derates cost up to a tenth of the insertion delay on paths that share little of the
tree, and we allow that 4% of the period; the skew bound is as large as the setup
uncertainty (3%) with a quarter of it on top. The old tree (8.1 ns against 4.57 ns) fails
the first bound, and ``make check-layout-fails`` shows the check failing on such a table.

Not checked here: skew on purpose, which the tree builder offered and did not take,
and the shift mode, whose 40 ns period is met by the same tree.
