DRC with the kit's extra rules, one run for each GDS
====================================================

This record holds two pairs of runs: on release 1.0's GDS first, then on release 1.1's
(last section).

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

Release 1.1's GDS
-----------------

The same check ran once on each GDS of release 1.1 (commit 637c85e), with ``-j 3`` this
time: ``signoff run signoff/waitara_sps_eco.toml --only drc -j 3 --out
build/signoff-eco-extra`` from 08:10:25 and ``signoff run signoff/waitara_sps.toml
--only drc -j 3 --out build/signoff-closed-extra`` from 08:10:45, without ``--release``,
in the main checkout at commit a43d41c, which differs from 637c85e only in documents and
run records. ``make layout eco`` found nothing to do: the layouts in ``build/`` are
release 1.1's, closed ``final.def`` SHA-256 a0792ebf..., ECO 5aa25a83..., the SHAs of the
release clone's builds (runs/release_1_1.rst). Nothing else ran on the machine. A log of
``free -m`` every 15 seconds gave a peak of 41.2 GB in use at 09:42, with six rule parts
running; no swap was present or needed.

Both runs ran the same 862 KLayout rules (41 main front, 540 main back, 9 main wells and
272 extra, counted as the marker databases' categories) and ended with no marker, the
closed block's in 8,272 s and the ECO's in 8,691 s:

.. code-block:: text

   signoff 1.6d: waitara_sps (block, ihp-sg13g2); logs in .../signoff-closed-extra
   PASS  drc          3 of 3 items passed, 8272 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL waitara_sps (not signed off): 1 passed; not run: lock, design, ...

   signoff 1.6d: waitara_sps_eco (block, ihp-sg13g2); logs in .../signoff-eco-extra
   PASS  drc          3 of 3 items passed, 8691 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL waitara_sps_eco (not signed off): 1 passed; not run: lock, design, ...

As at release 1.0, PARTIAL only says that the other checks were not run; the release runs
judge sign-off. The table gives each part's KLayout run time as its log states it, its
markers (items in its marker database) and its peak memory as its log states it.

.. list-table:: Rule parts on release 1.1's GDS
   :header-rows: 1

   * - Part
     - Rules
     - Closed: time (s)
     - Closed: markers
     - ECO: time (s)
     - ECO: markers
     - Peak memory, closed / ECO (GB)
   * - main, front
     - main deck, 41 rules
     - 814
     - 0
     - 866
     - 0
     - 5.5 / 5.8
   * - main, back
     - main deck, 540 rules
     - 798
     - 0
     - 843
     - 0
     - 4.3 / 4.5
   * - main, wells
     - main deck, 9 rules (NWell and NBuLay tables)
     - 651
     - 0
     - 673
     - 0
     - 2.5 / 2.6
   * - extra 0
     - 179 rules: NWell (NW.*), seal ring, pad, device and resistor rules
     - 7,158
     - 0
     - 7,560
     - 0
     - 6.7 / 7.2
   * - extra 1
     - LU.a
     - 939
     - 0
     - 967
     - 0
     - 2.3 / 2.3
   * - extra 2
     - LU.d
     - 1,517
     - 0
     - 1,628
     - 0
     - 2.5 / 2.6
   * - extra 3
     - LU.d1
     - 1,557
     - 0
     - 1,662
     - 0
     - 3.1 / 3.3
   * - extra 4
     - latch-up LU.c and LU.c1
     - 5,740
     - 0
     - 5,920
     - 0
     - 4.4 / 4.6
   * - extra 5
     - 88 rules: metal slits and fill
     - 942
     - 0
     - 1,021
     - 0
     - 5.0 / 5.2

The command started the two long parts, extra 0 and extra 4, first, 17 minutes into
each run after the GDS was written out, and the other parts one after another in the
third slot. Each run's time is set by extra 0. Each part took 27 to 54% less time than at
release 1.0 (whose table gives the time from a part's start to its marker file; in
these runs that time and KLayout's own figure differ by under a second). There, eight parts ran at once, swap was in use and the
hand-off runs shared the first hour, and the layouts were others; we did not measure which
of these made the difference. The rule counts
per part above are the marker databases' categories of these runs; the release 1.0 table
gave the deck's own descriptions (194 and 93 rules for extra 0 and 5), which were not
recounted.

With these runs every part of the deck has passed on each GDS of release 1.1. The SRAMs
are the kit's black boxes here too, and density was not checked.
