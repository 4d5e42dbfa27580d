DRC of the closed layout with eight times the patience
======================================================

The whole sign-off run of the closed layout (flow b8a4385, ``runs/signoff_third.rst``)
stopped two of the kit's extra DRC parts at 180 minutes. With ``patience = 8`` we ran
``signoff run signoff/waitara_sps.toml --only drc -j 4`` on the same layout (out folder
``build/signoff-drc4``). It took 4 h 41 min and ended OPEN.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Markers
   * - main rules, front
     - killed at 1,130 s of its run (rule GFil.d)
     - none before it stopped
   * - main rules, back
     - 1,208
     - 0
   * - wells
     - 1,519
     - 0
   * - extra part 0 (NWell)
     - 14,619
     - 0
   * - extra part 1
     - 1,901
     - 0
   * - extra part 2
     - 3,297
     - 0
   * - extra part 3
     - 3,012
     - 0
   * - extra part 4 (latch-up, LU.c)
     - 13,812
     - 0
   * - extra part 5
     - 1,642
     - 0

.. code-block:: text

   OPEN  drc          2 of 3 items passed, 16829 s
           error run: klayout exited with -9: ... Executing rule GFil.d; see .../drc/front.log

The two slow parts finished with no marker after 3 h 50 min and 4 h 4 min. The main
rules' front part was killed by the kernel's out-of-memory killer. The ECO's DRC run and
another sign-off run were going on beside it on the 47 GB machine, and each rule part
is a KLayout process of 2 to 7 GB. In the earlier whole run the front part had finished
on this GDS with no marker.

Every part of the deck has now finished on this GDS without a marker, but not in one
run, so DRC stays open in ``signoff/pending``. The next run of it must be given the
machine alone, or nearly so, for about 4.5 hours. Density was not checked by this run
(sign-off's own note).
