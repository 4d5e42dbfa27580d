Runs
====

One row per run that decided something. WNS and TNS are setup at the slow corner in
``func`` mode; hold is the worst hold slack at the fast corner. Each row has a record
in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - trial synthesis, FLOWS 8, 12, 16
     - 33cd1c3
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 5.866 at 8
     - trial_synthesis.rst
