Fixed latency behind a backlog
==============================

Requirement 3 allows 8 cycles from a play's decision to its first output beat. Once
``first_beat_in_time`` paired every play with its own first beat (commit 35cbd45), it
failed behind a backlog, after an output stall and under load with short stalls. Two
causes were found in the read window of the merge selector, one after the other, and both
are mended in the RTL of release 1.4. This record gives the bench and proof results and the
layout rounds that followed.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Cause
     - Mend
   * - 60-byte frames at line rate, ``out_ready`` low for 600 cycles; every play decided
       on a last word while the backlog drains takes 9 cycles
     - The window let a play be decided on the previous packet's last word whatever the
       beats still ahead of it in the egress unpacker.
     - The window counts the beats read and not yet offered, with those of the word still
       to be read, and opens at eight, or seven while the output holds its beat (dd23ff9).
   * - 66- and 72-byte frames (last word of one beat) after the same stall; random
       traffic with short stalls; 9 and 10 cycles
     - At the rise the FIFO is full of words, an entry comes free only when both beats
       of its word have left, and the play's first word, or the last word ahead of it,
       missed its read slot.
     - The egress unpacker foresees its free entries one, two and three cycles ahead, and
       the window opens only when the first word finds one in its read slot (d2e5992).
   * - ``out_ready``, 5.7 ns into the cycle, reaches the grant registers through the
       window and the round robin
     - The kit-update ECO of the layout of d2e5992 missed setup there by 0.019 ns.
     - The window and the pick are worked out for both values of ``out_ready``, which
       only selects at the grant registers (cf03f8e). Same function, same bench figures.

Bench
-----

Scratch builds of the bench with a histogram of each play's latency, seed 1 unless the
line says otherwise. A latency of 1000 or more marks a play with ``out_ready`` low in
between, which requirement 3 excuses.

.. code-block:: text

   stall phases, 60, 66 and 72 bytes, 600 and 601 cycles each
     RTL of 25abc95:   LAT 7:282 8:3300 9:2 10:2 ...   first_beat_in_time fails 4 times
     RTL of d2e5992:   LAT 7:282 8:3304 ...            no assertion fails
   the same with a random stall phase ahead (mixed lengths, stalls of 1 to 300 cycles),
   seeds 1 to 4, RTL of 25abc95 / d2e5992
     first_beat_in_time fails 11, 8, 12, 9 / 0, 0, 0, 0 times
   all twelve runs, RTL of d2e5992 and of cf03f8e (identical histograms)
     every play with out_ready high until its first beat: 7 or 8 cycles
     workload: output_beat_pct 100, 16,880 cycles, as before

The bench's own phases, written for these cases (``backpressure``, tb/README.rst, Drain
rate), fail ``first_beat_in_time`` on the RTL of 25abc95 once in each 66- and 72-byte
stall phase and 2 or 3 times in the random phase (seeds 1 to 4), and pass on the mended
RTL with seeds 1 to 8. Their drain figures are the same on both: the 60-byte backlog
leaves at one beat per cycle (416 and 420 beats in as many cycles), the 66-byte one at
the read rate (490 beats in 586 or 587 cycles).

Bounded proof
-------------

``make formal-window`` (tests/formal/README.rst) checks the merge selector and the egress
unpacker with free inputs to 36 steps from reset. On the RTL of 25abc95 it fails at step
22 in 37 s: a reply and a 65-byte packet behind a stall, then a 241-byte play decided as
``out_ready`` rises, whose first word finds no entry in its slot and whose first beat is
offered 9 cycles after the decision. On the RTL of cf03f8e it passes in 12 min 28 s.

Review cases
------------

``make review-cases`` puts each weakened window into a copy of the RTL. At commit 038685d
(the RTL of the release) it gave 29 verdicts in 3,928 s, at low priority beside the
release run, 27 of them as expected. The latency lines:

.. code-block:: text

   latency/first-beat       lone_copy      expected ASSERT:first_beat_in_time      got ASSERT:free_entries_foreseen   MISSED
   latency/first-beat/alone lone_copy      expected ASSERT:first_beat_in_time      got ASSERT:first_beat_in_time      ok
   latency/decision         workload       expected ASSERT:decision_in_one_cycle   got ASSERT:decision_in_one_cycle   ok
   latency/bound-7          lone_copy      expected ASSERT:first_beat_in_time      got ASSERT:first_beat_in_time      ok
   latency/backlog          backpressure   expected ASSERT:first_beat_in_time      got ASSERT:first_beat_in_time      ok
   latency/held-beat        mgmt_load      expected ASSERT:first_beat_in_time      got ASSERT:first_beat_in_time      ok
   latency/entries          backpressure   expected ASSERT:first_beat_in_time      got ASSERT:first_beat_in_time      ok
   latency/entry-slot       backpressure   expected ASSERT:first_beat_in_time      got PASS                           MISSED
   latency/foresight-held   backpressure   expected ASSERT:free_entries_foreseen   got ASSERT:free_entries_foreseen   ok
   latency/entry-slot/proof formal-window  expected ASSERT:first_beat_in_time      got ASSERT:first_beat_in_time      ok

The two misses stay listed. The late first beat (each word visible in the FIFO a cycle
after it is written) now trips ``free_entries_foreseen`` first, at 957 ns; with that
assertion left out, ``first_beat_in_time`` fails on it alone. The read-slot case differs
from the RTL only in a read slot with a last word still to be read, where two entries
come free within three cycles but not within two: in scratch runs of backpressure with
its stall phases (seeds 1 and 2), workload and mgmt_load (seed 1) those cycles came only
in a grant's decision cycle or with ``out_ready`` low, so no bench run sees it. The
bounded proof fails on it at step 22, and the review cases now run the proof on it too.

Layout rounds
-------------

Each round is ``make layout``, ``make eco`` and ``make metal`` at THREADS=8 on the main
build, then ``signoff run ... --only slack,electrical`` on each level.

.. list-table::
   :header-rows: 1

   * - RTL
     - Closed block
     - Kit-update ECO
     - Metal ECO
   * - d2e5992
     - setup +0.187 ns, hold +0.101 ns
     - setup -0.019 ns (``out_ready`` to ``u_merge.grant_play``), hold +0.111 ns
     - not judged
   * - cf03f8e
     - setup +0.684 ns, hold +0.109 ns
     - setup +0.616 ns, hold +0.110 ns
     - electrical failed: ``rebuffer31720/X`` 312.2 fF (at most 300) at the slow corner;
       setup +0.611 ns
   * - cf03f8e, mapping of a90e9e5
     - as above
     - as above
     - setup +0.614 ns, hold +0.110 ns, electrical passed

The metal ECO's capacitance fault came from its mapping. One flow bit drives the four
first-level selection multiplexers of one kind, which the new layout put 700 um apart. It
was tapped on a drive-1 buffer's net 825 um from them, no spare buffer within the tap
distance brought them nearer, and so they joined that net directly, which the mapping
never repeats. A signal's new loads now tap it in groups, as the repeater step cuts a new
net, and a group that would still need more wire than the length limit is driven by a
repeater. The ten spare flops that the mapping renames changed with the layout, and the
metal ECO's sign-off exception names the new ten.

Not done
--------

- The proof is bounded: plays decided after cycle 26 from reset, a second reset and the
  8-bit counters' wrap are not covered.
- The random stall phase was tuned until it showed the fault on the RTL of 25abc95 with
  seed 1; with the wider mix first tried, seed 1 showed none.
- The 66- and 72-byte drains end 1 or 2 cycles inside their bound, so a fault that costs
  one read slot now and then passes the 601-cycle phases.
