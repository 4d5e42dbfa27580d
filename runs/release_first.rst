Release runs of both levels, side by side, from a clean checkout
================================================================

``make signoff`` ran in a fresh clone of commit e3349df with an empty ``build/``: synthesis
and layout (flow b8a4385, RTL 8e94823), the own checks and their planted faults, the
kit-update ECO and its own checks, then ``signoff run signoff/NAME.toml --release -j 7``
for both levels side by side, each with its own ``--out``, then ``make handoff``. The
layouts it built are the same as those of the earlier runs: the final DEFs of both levels
and the ECO's reference netlist have the same SHA-256 as before, and the GDS files differ
only in their time stamps.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS waitara_sps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS waitara_sps_eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing failed and nothing was open: ``signoff/pending`` was empty. The DRC lines of both
runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4621 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked

A release of a block of over 10,000 cells runs the kit's main DRC rules (its front, back
and well parts) and leaves out the extra ones. Those ran in ``--only drc`` runs of their
own (runs/drc_patience.rst for the closed GDS; the ECO GDS's run is still to come).
Density was not checked: the block carries no metal fill, which the chip adds.

Figures
-------

Every figure kept in ``runs/signoff.csv`` came out within rounding of it, and the
``record`` check passed (20 of 20 items on each level). No row was renewed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed block
     - ECO
   * - setup slack, slow corner (ns)
     - +0.780
     - +0.533
   * - hold slack, fast corner (ns)
     - +0.043
     - +0.050
   * - power, typical corner (mW)
     - 79.94
     - 81.62
   * - static IR drop (%)
     - 0.089
     - 0.083
   * - synthesized cells (files.synth)
     - 70,795
     - 86,337
   * - cell area (um2)
     - 2,040,460
     - 2,237,471
   * - die area (um2)
     - 16,362,912
     - 16,362,912
   * - mutants, control mutants (%)
     - 86.7, 70.0
     - 86.7, 70.0
   * - lines, branches covered (%)
     - 99.54, 98.50
     - 99.54, 98.50
   * - cells added, removed, resized (against the closed DEF)
     -
     - 16,056, 0, 17,855

Time and memory
---------------

The whole ``make signoff`` took 1 h 50 min (6,596 s, from 07:28:39), 765% of one core
on average. The release runs started at 07:53:52; the closed block's ended after
79.5 minutes and the ECO's after 83.6 minutes.

Side by side they did not fit in the machine's memory. A log of ``free -m`` every
15 to 20 seconds shows the peak at 09:01:01: 47.7 GB of the 48.3 GB in use and 8.2 GB
in a swap file, while both runs were in DRC and LVS. The largest processes were each
run's own Python process (up to 16.5 GB), the KLayout rule parts (up to 7.3 GB each,
three at a time in one sample) and Magic's extraction for LVS (3.4 GB in one sample). Without the swap file, which was added to this machine by hand
when the log passed 38 GB, the kernel would have killed one of them.

Fix
---

``make signoff`` now runs the two release runs one after the other on 14 cores each
(``make release-runs``). The repeat of the whole target from a clean checkout is
runs/release_second.rst.
