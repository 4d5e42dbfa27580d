Three RTL faults, their bench cases, and the fixed-latency checks
==================================================================

Three faults against the interface were found in the RTL of releases 1.0 to 1.2, so
every level laid out so far carried them. Each was fixed at its cause (commit b22eba0),
and each got a bench case written from the interface, which fails on the old RTL and
passes on the fixed one. Requirement 3, the fixed latency, had no check at all, and two
assertions in the RTL now hold it (commit f8946bb).

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Fault
     - Cause and fix
     - Bench case
   * - A write of a flow's entry in the cycle of the flow's first decision repeats and
       reorders packets: A's 1000 plays, then B's 999 and B's 1000 (interface, Merge
       behaviour, rule 1)
     - The merge selector updated the synchronized bit only when no entry write came in
       the same cycle, while the expected number still moved. The bit now follows every
       decision, and the write still returns the offset to nominal.
     - ``merge_findings``, last phase: on every flow the scenario of the fault (delay 300, A's
       1000 at t0, B's 999 at t0 + 100, B's 1000 at t0 + 200) with a write of the same
       fields on path B, its start stepped one receive period from flow to flow across
       the decision, in three rounds after core resets
   * - ``bad_a`` and ``bad_b`` counted bad frames that were discarded, not stored
       (interface, Counters and Storage, command 0x01)
     - The parser raised the event at its verdict, before the delay line decided to
       store the frame. The delay line now raises it where it stores a bad copy.
     - ``errors``: a region of size 0 (six packets, all A copies with a bad IPv4
       checksum, every other B copy with a bad UDP checksum), a full region of two
       entries (four bad packets after two good ones), and a 1,518-byte bad frame whose
       flow is disabled 60 cycles before its last word
   * - The length check wrapped at 2^16 (interface, Checksum verdict)
     - ``total_length == udp_length + 20`` was a 16-bit sum. It is now compared in 17
       bits.
     - ``errors``: total length 14 with UDP length 65,530, and 19 with 65,535, both with
       a right IPv4 checksum and a zero UDP checksum

Results on the old and the fixed RTL, all twelve runs with seeds 1 to 4:

.. code-block:: text

   old RTL (the released one):
   BENCH FAIL cycle 33923 (387675244): flow 3: unexpected packet 60 bytes, seq 999, id 560, path B copy
   BENCH FAIL cycle 34853 (398314712): write 301 cycles after A's 1000: flow 3 played is 3, expected 1
   BENCH FAIL cycle 19562 (223560364): region of size 0: flow 0 bad_a is 6, expected 0
   BENCH FAIL cycle 22224 (253981700): frame ending after its flow's disable: flow 0 bad_a is 1, expected 0
   BENCH FAIL cycle 21001 (239993828): flow 0: unexpected packet 60 bytes, seq 48903, id 814, path A copy

   fixed RTL: every run passes with seeds 1 to 4

On copies of the RTL with two of the three fixes, each run fails only in the phases of
the fault left in. In the patched bench of the metal level, the reads of the entry-write
phase also check byte 23: on the fixed RTL with the service state patch it is 01, with
the fault left in it reads 03 (``flow 3 service state 03, expected 01``).

The model needed one correction for the disable case: a frame looked up before a write
disables its flow, and ending after it, was counted as unmatched, where the interface
discards it without a count. The other outcomes the model already predicted.

``make review-cases`` now also builds a copy of the RTL for each fault put back alone
(``tests/cases/review/fault_*.patch``) and expects the run written for it to fail. Its run
at commit a4304ba gave every verdict as expected:

.. code-block:: text

   fault/write-decision     merge_findings expected FAIL                           got FAIL                           ok
   fault/bad-unstored       errors         expected FAIL                           got FAIL                           ok
   fault/length-wrap        errors         expected FAIL                           got FAIL                           ok
   latency/first-beat       lone_copy      expected ASSERT:first_beat_in_time      got ASSERT:first_beat_in_time      ok
   latency/decision         workload       expected ASSERT:decision_in_one_cycle   got ASSERT:decision_in_one_cycle   ok
   latency/bound-7          lone_copy      expected ASSERT:first_beat_in_time      got ASSERT:first_beat_in_time      ok
   0 not as expected, 2099 s

The nine design review patches failed their runs and the seven control runs passed, as
before.

Fixed latency
-------------

``decision_in_one_cycle`` (merge selector) requires the read address of every play to be
registered, in ``read_address`` or ``next_start``, at the end of its decision cycle.
``first_beat_in_time`` (top) requires a play decided while nothing of an earlier packet
is left in the sequencer, the memories or the egress unpacker to offer its first beat at
most 8 cycles after the decision, unless ``out_ready`` was low in between. The bench
cannot see the decision, so these are RTL assertions. Synthesis and sign-off's own RTL
readers leave them out, so they add no cell. Verilator, which sign-off's bench runs in,
evaluates them and fails a run on the first miss.

Runs of all twelve bench tests on copies of the RTL at commit f8946bb, built as sign-off
builds the bench (the bench then had none of the new phases):

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs failing
     - Assertion
   * - fixed RTL as committed
     - 0 of 12
     -
   * - every word visible in the egress FIFO a cycle after it is written
       (``latency_first_beat_late.patch``)
     - 12 of 12
     - ``first_beat_in_time``
   * - the decision reaching the read sequencer a cycle late
       (``latency_decision_late.patch``)
     - 12 of 12
     - ``decision_in_one_cycle``
   * - ``first_beat_in_time`` with a bound of 7 cycles (``latency_bound_7.patch``)
     - 11 of 12 (all but ``workload``)
     - ``first_beat_in_time``

So the first beat of a play decided on an idle output comes at most 8 cycles after its
decision, and exactly 8 in eleven of the runs, as the plan's pipeline gives (7 or 8). The
README's targets table takes this figure. ``make review-cases`` holds the three copies.

Not covered: the bound for a play decided while earlier beats are still on their way,
which the interface states from the moment they have left. The assertion skips those
decisions, so a delay that arises only behind earlier packets would pass it.
