Slew on constant nets, tie cells per load
=========================================

The layout of the merge-rule RTL (commit 8e94823) was the first whose sign-off
``electrical`` check we read in full (``signoff run --only slack,electrical``). Slack
passed in every mode and corner, but slew failed at the slow corner in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 11 pins over; worst rebuffer2694/A 3.662 ns (at most 2.507)
     fail slew/shift/slow_1p08V_125C: 11 pins over; worst rebuffer2694/A 3.662 ns (at most 2.507)

Tracing the failing pins back to their drivers gave two nets, both constant:

* One ``sg13g2_tiehi`` from synthesis fed 11,857 reset pins of flops that have no reset
  in the RTL (every flop of the kit has one). Repair had turned it into a buffer and
  inverter tree across the die, and one single-drive buffer at (482.9, 1572.5) um drove
  seven inverters up to 680 um away.
* ``scan_mode`` reached the scan output gates through single-drive buffers 1.2 mm apart
  (2.85 ns at the gates).

Repair had passed both on placement estimates with its 25% margin. The routed wires
read 46% and 14% over the limit.

Fix
---

* The floorplan gives each tie load its own tie cell (``repair_tie_fanout`` with a 1 um
  separation, which also stops later repair from merging them): 12,496 tie-high and
  1,603 tie-low cells, about 0.1 mm2. The floorplan sizes the core after this, so the
  outline grew from 5,080.32 x 3,175.20 to 5,116.80 x 3,197.88 um at the same 52%.
* Repair splits wires over 800 um (was 1,500 um).
* ``repair_design`` runs once more after the timing repair on routed wires, since that
  repair adds buffers after the last design repair.

.. list-table::
   :header-rows: 1

   * - Layout
     - Electrical
     - Setup slack (ns)
     - Hold slack (ns)
   * - before (commit 8e94823)
     - 17 of 19, 11 pins over
     - +0.544
     - +0.059
   * - after (commit b8a4385)
     - 19 of 19
     - +0.780
     - +0.043

The whole sign-off of the new layout is in signoff_third.rst.
