Service-state cases on the released and the patched RTL
=======================================================

The bench patch in ``eco/`` checks reply byte 23 of every reply against the reference
model, and judges it for a flow counter read against that reply's own ``played`` counter.
Its new cases run at the start of ``resets_core``: reads of each flow in each cycle from
10 before to 13 after the flow's first decision (A's copy bad, B's good), the same around
failovers where the early path loses every other packet, the byte kept over an entry
write and cleared by a core reset, 0 for a global read and for bad requests, and sender
restarts on one path.

``make service-cases`` (``tests/review/service_state_cases.sh``) builds the patched bench
twice in Verilator, once on the released RTL and once on the patched copy, and ran at
commit 79c2203 in 561 s, beside the sign-off record runs:

.. code-block:: text

   released  +test=resets_core      expected FAIL  got FAIL             ok
   BENCH FAIL cycle 4806 (54926876): reply to command 31 (flow 6): service state 00 beside played 1, expected 03
   BENCH FAIL cycle 4907 (56081104): reply to command 32 (flow 7): service state 00 beside played 1, expected 03
   BENCH FAIL cycle 6792 (77622884): reply to command 41 (flow 0): service state 00 beside played 1, expected 03
   patched   +test=workload         expected PASS  got PASS             ok
   ...
   patched   +test=resets_core      expected PASS  got PASS             ok
   patched   +test=merge_findings   expected PASS  got PASS             ok
   0 not as expected, 561 s

Every one of the twelve runs passed on the patched copy. On the released RTL the run
stops at 25 failures, all on byte 23, so the restart checks later in the run are not
reached there.

Sign-off's function checks of the metal level, on the patched copy in its own folder,
gave before the release:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - bench
     - 17 of 17 items passed
     - every run
   * - coverage, lines and branches
     - 99.55% and 98.56%
     - 90%
   * - mutants, all modules
     - 26 of 30
     - 26
   * - mutants, control logic
     - 16 of 20
     - 14

The one mutant drawn in the new logic, the flow select of the last-path register, is
caught. The first mutant run left mutant 110 alive, which the bench then caught with a
sender restart on path A alone; the four survivors of the all-modules draw are those of
the released bench. The release run of the metal level repeats these checks.

Weaknesses, as seen: each sweep position is hit about once around the first decision and
twice around failovers, so jitter between the clocks can skip one; no read lands just
around a loss of synchronization, where bit 0 is left open; where a copy may have been
lost (``backpressure`` and the reset runs) bit 1 is accepted on either path; and no sweep
runs with ``out_ready`` low.
