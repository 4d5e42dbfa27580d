diff --git a/doc/interface.rst b/doc/interface.rst
index ce3e3ec..fa4dfde 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -419,7 +419,7 @@ Commands
    stored for the flow still play under the merge rules after a flow is disabled, and a
    frame of the flow whose last beat arrives after the disable is discarded without a count.
 ``0x02`` read flow counters
-   Returns the seven counters of ``flow``.
+   Returns the seven counters of ``flow`` and, in reply byte 23, its service state.
 ``0x03`` read global counters
    Returns the seven global counters.
 
@@ -463,8 +463,8 @@ the low five bits of the request's flow field.
      - status
      - 0 done, 1 refused (region change on a live flow), 2 bad request
    * - 23
-     - reserved
-     - 0
+     - service state
+     - the flow's service state, below (opcode 0x02 with status 0), else 0
    * - 24 to 51
      - counters
      - seven 32-bit counters in the order of the tables below (opcodes 0x02 and 0x03), else 0
@@ -472,6 +472,24 @@ the low five bits of the request's flow field.
      - reserved
      - 0
 
+.. list-table:: Service state (reply byte 23)
+   :header-rows: 1
+   :widths: 8 22 70
+
+   * - Bit
+     - Name
+     - Value
+   * - 0
+     - ``synced``
+     - the flow's synchronized bit (merge rule 1)
+   * - 1
+     - ``last_b``
+     - path of the flow's last played packet, 0 for A and 1 for B; 0 after core reset,
+       kept by a write of the flow's entry
+   * - 2 to 7
+     - reserved
+     - 0
+
 Counters
 --------
 
@@ -563,6 +581,9 @@ Requests that meet
      - The arriving frame is discarded whole and counted; stored frames are untouched
    * - Several decisions that change one flow's counters with a read of them
      - Order is free between flows; within a flow, the read sees every decision before it
+   * - A flow counter read and decisions that change the flow's service state
+     - Byte 23 reflects exactly the decisions that the reply's counters count: every one
+       of them and none after
    * - A reset during a transfer between clocks
      - See Resets: the frame that was crossing is discarded whole, never passed in part
 
