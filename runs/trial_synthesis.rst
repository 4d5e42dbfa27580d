Trial synthesis and the choice of FLOWS
=======================================

The whole RTL at commit 33cd1c3 (and the same sources with ``FLOWS`` set to 8 and 12
in a scratch copy) was synthesized with the project's synthesis script at the slow
corner, 1.08 V and 125 C, against ``constraints/func.sdc``. Cells are counted from the
netlist, before scan, clock tree and repair. Area includes the ten SRAMs (4.461 mm2).

.. list-table::
   :header-rows: 1

   * - FLOWS
     - Cells
     - Registers
     - Area (mm2, SRAMs included)
     - Buffers
   * - 8
     - 67,989
     - 19,307
     - 5.866
     - about 5,300
   * - 12
     - 82,671
     - 22,587
     - 6.139
     -
   * - 16
     - 96,643
     - 25,867
     - 6.411
     - 5,342

Each flow costs about 3,600 cells: its entry in the flow table (238 bits and the two
match comparators), its row of seven 32-bit counters, and its state in the merge
selector (two two-entry head queues, the due checks and the sequence compares). The
rest, about 39,000 cells, does not depend on ``FLOWS``: the two receive FIFOs
(8 x 147 bits each), the parsers with their stored first four beats and checksum
pipelines, the egress word buffer and the management queues.

The estimate of 31,000 cells is below every allowed value, so ``FLOWS`` is set to 8,
the nearest. At 8 the block is 2.2 times the estimate, and well inside the
specification's ceiling (62,000 cells, of which files.synth may hold 1.5 times,
buffers aside). The register counts per unit at ``FLOWS`` = 8 were merge selector
2,774, counters 2,240, flow table 1,940, egress 1,909, each delay line 1,613, each
receive front end 1,526, management 1,520 and each parser 1,322.

Timing at this stage is only the synthesis estimate: every clock is met there. Placed
timing is in its own record.
