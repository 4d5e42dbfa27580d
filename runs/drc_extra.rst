DRC with the kit's extra rules, one run for each GDS
===================================================

A release run of a block of this size runs only the kit's main rule deck. To check the
extra rules too, we ran ``signoff run signoff/NAME.toml --only drc -j 4`` without
``--release`` on both final GDS files (``patience = 8``), each with its own out folder
(``build/signoff-eco-extra`` and ``build/signoff-closed-extra``). The layouts are those of
runs/release_second.rst, rebuilt by ``make`` at commit 293f69e (closed ``final.def``
SHA-256 ee24fb5a..., ECO 176992c9...). The ECO's run started at 12:29 and the closed
block's 26 minutes later. In the first hour the hand-off runs (``make handoff``, under
3 GB) shared the machine with them, and nothing else did. The two runs together
peaked at 47.8 GB of memory with 0.7 GB of swap, since eight rule parts of 2 to 7 GB ran
at once for a while. A swap file, added by hand and not part of the project, took that.

Both runs ran 862 KLayout rules (the release runs: 590) and ended with no marker, the
closed block's in 13,466 s and the ECO's in 13,751 s. The ECO's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13751 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL waitara_sps_eco (not signed off): 1 passed; not run: lock, design, ...

The PARTIAL verdict only says that the other checks were not run: sign-off is judged by
the release runs.

.. list-table:: Rule parts, time from the part's start to its marker file, and markers
   :header-rows: 1

   * - Part
     - Rules
     - Closed: time (s)
     - Closed: markers
     - ECO: time (s)
     - ECO: markers
   * - main, front
     - main deck
     - 1,239
     - 0
     - 1,440
     - 0
   * - main, back
     - main deck
     - 1,436
     - 0
     - 1,841
     - 0
   * - main, wells
     - main deck
     - 897
     - 0
     - 986
     - 0
   * - extra 0
     - 194 rules: NWell (NW.*), seal ring, pad, device and resistor rules
     - 11,658
     - 0
     - 12,002
     - 0
   * - extra 1
     - LU.a
     - 1,745
     - 0
     - 1,737
     - 0
   * - extra 2
     - LU.d
     - 2,794
     - 0
     - 2,913
     - 0
   * - extra 3
     - LU.d1
     - 2,584
     - 0
     - 2,759
     - 0
   * - extra 4
     - latch-up LU.c and LU.c1
     - 10,401
     - 0
     - 10,370
     - 0
   * - extra 5
     - 93 rules: metal slits and fill
     - 1,651
     - 0
     - 1,748
     - 0

Each extra part runs flat on one thread. The NWell part peaked at 6.8 GB and the
latch-up part at 4.4 GB. The main front part peaked at 5.6 GB. Every part of the deck
has now passed on each GDS in one run, which closes the gap that runs/drc_patience.rst
(closed block, over two runs) and runs/eco_first.rst (ECO, NWell and latch-up
unfinished) had left.

The SRAMs are the kit's black boxes in this deck too, and density was not checked, since
the block carries no fill. Both are the chip's to check with its fill.
