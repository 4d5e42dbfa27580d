Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given
only the requirements and the plan. Each worked concrete cases through it and reported
faults that they could show. The table keeps each finding, the fix that went into the
plan (or the reason for none), and the test or run that covers it. A second reading of
the plan added DR-10 to DR-15, and the model checking of the merge rules DR-16 to DR-19. Which of these runs pass today is in ``signoff/pending`` and
the README. ``make review-cases`` puts the behaviour that the plan first described for
DR-10 to DR-13 and DR-15 back into a copy of the RTL, one patch each (with variants), and
requires the covering run to fail on every copy.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - One flow at line rate, B 40 us behind A, delay 41 us; A loses packet *n*. Timed on
       its own arrival, B's lone copy falls due 81 us after A's, the flow stalls for
       40 us and A's ring (2,411 words at 64 bytes) overflows.
     - high
     - Signed per-flow path offset; every head is timed on the earlier path's base, so a
       lone copy falls due when its twin would have.
     - bench ``workload`` (early path fails mid-flow) and ``lone_copy`` (single drops, then the early path fails)
   * - DR-2
     - After reset the expected number is 0 while the sender starts at 40,000; every
       packet compares as older and is dropped uncounted.
     - high
     - Per-flow synchronized bit, cleared by reset and by a good head more than 1,024
       behind; while clear the expected number is loaded from the first due head.
     - bench ``seqnum`` (random starts, table write, backward jump, outage over 2^15 numbers)
   * - DR-3
     - 16 flows of 1,510-byte frames at line rate need 144-word fixed regions each, 2,304
       words against 2,048.
     - high
     - One data ring per path shared by all flows in arrival order, reclaimed behind the
       oldest stored packet; only descriptors keep per-flow regions.
     - bench ``long_frames`` (eight flows at ``FLOWS`` = 8)
   * - DR-4
     - A 4-beat reply between two back-to-back 64-byte packets puts the second packet's
       first beat 10 or 11 cycles after its decision; waiting for a gap starves replies.
     - medium
     - Replies request the output through the merge grant; a reply's grant issues no
       read and reserves its beats. Request queues of two frames per path; excess frames
       are dropped and counted, never stalling a parser; path A first on a tie.
     - bench ``mgmt_load`` (commands under load, ``out_ready`` toggling, latency check)
   * - DR-5
     - Commands sent on both paths at 40 us skew execute twice and out of order,
       re-enabling a disabled flow.
     - medium
     - 16-bit command number; a command newer than the last executed runs once, its twin
       is dropped and counted.
     - bench ``mgmt_skew``
   * - DR-6
     - ``rst_core_n`` alone while the MAC sends lets the core read frame tails after
       release; ``rst_rx_a_n`` alone moves a Gray pointer by three bits at once.
     - medium
     - Each FIFO restarts through a level handshake; neither reset clears the other
       domain's flops; a frame that lost a beat ends bad; minimum reset length 32 core
       cycles.
     - bench ``resets_rx`` and ``resets_core`` (each sweeps the reset edge across a crossing)
   * - DR-7
     - A management write moves part of a live flow's region to another flow, which
       overwrites stored packets that then play as good.
     - medium
     - A region changes only while the flow is disabled and idle on both paths; otherwise
       the write is refused with status 1. The sequence is disable, drain, rewrite,
       enable.
     - bench ``region`` (refused write, then the documented sequence)
   * - DR-8
     - At exactly 52% the quarter is 1,492.6 um tall against 1,493.4 um for two SRAM rows
       and a 240 um channel.
     - medium
     - The channel is the quarter's height less 1,253.4 um and at least 180 um; otherwise
       the floorplan is rearranged.
     - trial placement and global route, congestion at the channel mouths (runs/)
   * - DR-9
     - The locked ``cells = 62000`` lets up to 93,000 cells pass the size check.
     - medium
     - No change: the key is the sign-off ceiling at twice the estimate. ``FLOWS`` is set
       at trial synthesis to come nearest 31,000 cells, and the README reports the count
       against 31,000.
     - trial synthesis record in runs/
   * - DR-10
     - Delay 3,600, offset 3,000; packet *N* is bad on A at cycle 0 and good on B at 3,020.
       A's head is due at 3,600 and B's at 3,620, so the bad copy plays and the good one
       is then dropped as older.
     - high
     - Once a head holding the expected number is due, both heads holding it are taken,
       due or not, and the good one plays. A lone bad head with the expected number is
       dropped without advancing the expected number.
     - bench ``lone_copy`` (last flow, the jitter case)
   * - DR-11
     - 69-byte frames, B 40 us late, delay 42 us; after a core reset mid-traffic B's head
       falls due first and sets the expected number, so A holds every packet for 82 us,
       its ring fills at 48.6 us, and a later failure of B loses about 470 packets.
     - high
     - A signed nominal path offset in each flow entry is used until an offset is
       measured, so a late path is timed on the early base from its first packet.
     - bench ``resets_core`` (69-byte frames, B 40 us late, nominal offset, then B fails)
   * - DR-12
     - A bad copy whose sequence number was corrupted to 4,196 waits at A's head for
       4,096 packets; reclaim stalls and A's ring fills for every flow.
     - high
     - A due bad head that does not hold the expected number is dropped, and a bad copy
       never sets the expected number, the synchronized bit or the offset.
     - bench ``errors`` (bad copies with false sequence numbers)
   * - DR-13
     - A packet being read loses its ring space once its descriptor leaves the head; a
       20 us ``out_ready`` stall lets the writer overwrite the rest of it.
     - high
     - The reclaim limit includes the packet being read until its last word has left the
       SRAM, and holds while any head is being fetched.
     - bench ``backpressure`` (20 us stall while 1,510-byte frames fill the ring, every byte checked)
   * - DR-14
     - A receive reset asserted just before a core edge clears core-side FIFO flops
       asynchronously while the parser samples them; the open frame gets no bad ``eop``.
     - medium
     - Neither reset clears the other domain's flops. The core side sees the receive
       side's write enable drop through a synchronizer, stops reading, clears its
       pointer synchronously and ends the open frame with a bad ``eop``.
     - bench ``resets_rx`` (reset edge swept across a frame's crossing); ``make
       check-reset-domains`` on the synthesized and routed netlists, since zero-delay
       simulation cannot show an asynchronous clear racing a clock edge
   * - DR-15
     - After a processor reboot (numbers from 1) or a core reset alone (processor at
       40,000) every command compares as old, no reply is sent and management locks up.
     - medium
     - The remembered command number is forgotten at core reset and after 1 ms without
       a management frame; then any number executes. Twins arrive within 40 us, so they
       are still dropped.
     - bench ``mgmt_skew`` (processor restart, core reset at high numbers)
   * - DR-16
     - Packet *n* plays from A; B's bad copy of *n* carries the number *n* + 1, and A's copy
       of *n* + 1 is bad. Both bad heads hold the expected number, it advances, and B's
       good copy of *n* + 1 is dropped as a late twin.
     - high
     - Two bad heads holding the expected number are dropped and the number stays; a bad
       head never moves it.
     - bench ``merge_findings`` (flow 0)
   * - DR-17
     - After a sender restart B still holds an old copy with the number of A's first new
       packet. The pair measures an offset of thousands of cycles, and every lone copy is
       then timed on it.
     - medium
     - A measured offset larger than the flow's delay, or than 32,767 cycles, is ignored.
     - bench ``merge_findings`` (flow 1)
   * - DR-18
     - After a restart half the sequence space away, an old copy on B is neither behind
       nor nearest ahead while A holds the expected number. It holds B for up to 32,767
       packets, then resynchronizes the flow and repeats or reorders packets.
     - high
     - Far-head rule in rule 1: a good head more than 1,024 from the expected number is
       dropped while the other path's good head is near it and far from this one.
     - bench ``merge_findings`` (flows 2 to 4)
   * - DR-19
     - A live flow's entry is rewritten while B's copy of an already played packet waits
       behind a bad copy. The write cleared synchronization, so that copy set the
       expected number and played again.
     - high
     - An entry write returns the offset to ``nominal_offset`` and keeps the synchronized
       bit and the expected number.
     - bench ``merge_findings`` (flow 5)

Release 1.2
-----------

The spare cells and the metal-only change of release 1.2 were read the same way, by one
reader who had no part in them and was given the requirements and the plan with its
release 1.2 part. The reader's three findings are DR-20 to DR-22. DR-23 came from a
probe of the patched RTL against the merge decisions.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-20
     - Flow 5 is read (opcode 0x02) as its first packet falls due, A bad and B good. The
       counters are sampled in the execute cycle with ``played`` = 0, the flow plays
       from B in the next cycle, and a reply built from live state when it is granted,
       tens of cycles later under traffic, shows ``played`` = 0 beside synchronized and
       last from B.
     - high
     - The two bits are taken into a register of their own and held until the reply is
       built; byte 23 of every other reply is masked to 0.
     - bench ``resets_core``: reads of a flow in each cycle from 10 before to 13 after
       its first decision, A's copy bad, and around failovers; byte 23 judged against
       the reply's own ``played`` (``make service-cases``: fails on the released RTL)
   * - DR-21
     - Sampled in the counters' cycle, the synchronized bit is still a decision ahead:
       a first play decided in the issue cycle sets it at the end of that cycle, while
       ``played`` counts it a cycle later, after the counters were sampled.
     - medium
     - The synchronized bit is taken at the issue. The last path is written from the
       registered decision a cycle after the play, as the counters are, and is taken
       with them. Both then reflect the same decisions as the reply's counters, which
       the interface now states.
     - the DR-20 sweep, whose reads place decisions in the issue and in the execute
       cycle
   * - DR-22
     - The merge state sits at the inner corner and the reply is built toward the left
       edge. After the kit update a drive-1 spare reaches its load limit on about
       1.36 mm of Metal3 at the slow corner, and no repeater can be added in metal.
     - medium
     - The selections sit beside the synchronized bits. Every cluster carries drive-4
       buffers, and every new net is repeated through spares to stay under 700 um of
       spanning tree, below the flow's 800 um; a tap far from the loads takes a buffer.
     - the metal ECO level's ``electrical`` and ``slack`` checks at every corner, and
       its change list with each new net's length and layers
   * - DR-23
     - Flow 0 (delay 300, offset 0) gets A's 1000 alone at t0, B's 999 at t0 + 100 and
       B's 1000 at t0 + 200, and a write of its entry with the same fields executes in the
       cycle of the decision that plays A's 1000. That decision moves the expected number
       but leaves the flow unsynchronized, so rule 1 takes B's 999 and then B's 1000 as
       new: 999 plays after 1000, then 1000 plays again, and a read between the plays shows
       ``played`` 1 with byte 23 at 0. A decision that should clear the bit leaves it set
       in the same way.
     - high
     - A decision in the cycle of an entry write sets or clears the synchronized bit as
       any other decision does, and the write still returns the offset to
       ``nominal_offset``, dropping a measurement of that decision (interface, Requests
       that meet).
     - bench ``merge_findings``: an entry write swept across each flow's first decision,
       in three rounds; with the patched bench also byte 23 at 01
       (``make review-cases``: fails with the fault put back)


Release 1.4
-----------

Release 1.4 mends the fixed latency behind a backlog. DR-24 and DR-25 came from probes of
the RTL with the widened first-beat check. The read window that mends them was then read by
one reader who had no part in it and was given the requirements and the plan, and DR-26
and DR-27 are that reader's findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-24
     - Flows 0 to 7 take turns at line rate with 60-byte frames, and ``out_ready`` is low
       for 600 cycles under load. While the backlog drains, every play decided on the
       previous packet's last word offers its first beat 9 cycles after its decision,
       since the FIFO stays as full as it was at the rise.
     - high
     - The window counts the beats read and not yet offered, with those of the last word
       still to be read, and opens at eight, or seven while the output holds its beat.
     - bench ``backpressure``, stall phases of 600 and 601 cycles with 60-byte frames;
       ``mgmt_load`` for a held beat (``make review-cases``: latency/backlog and
       latency/held-beat)
   * - DR-25
     - The same stall with 66- or 72-byte frames, whose last word is one beat. At the rise
       the FIFO is full of words and no entry is free for the word ahead, so the play's
       first word misses its read slot and its first beat comes 9 cycles after its
       decision. Random traffic with short stalls shows 9 and 10.
     - high
     - The egress unpacker foresees its free entries one, two and three cycles ahead, and
       the window opens only when the play's first word finds an entry in its read slot.
       ``free_entries_foreseen`` checks the forecast.
     - bench ``backpressure``, stall phases with 66- and 72-byte frames and the random
       stall phase (``make review-cases``: latency/entries, latency/entry-slot,
       latency/foresight-held)
   * - DR-26
     - The plan's wording of the window left open whether the count includes a last word
       still to be read between read slots, whether the last word itself must find an
       entry, and that a grant waits for ``next_start`` to be free. Built from those words,
       a 60-byte backlog gives first beats 9 cycles after the decision, and grants in
       four successive cycles give 6, 9, 12 and 15. Its latency table and text also gave
       two different figures.
     - medium
     - The plan states the gate, both conditions and the pipeline's figures as the RTL
       builds them (Read pipeline and latency).
     - the plan; the bench cases of DR-24 and DR-25
   * - DR-27
     - The window reads ``out_ready`` in the grant cycle, which arrives 5.7 ns into the
       cycle at a pin 2.5 mm from the merge selector, and nothing budgets that path.
     - low
     - The window and the round-robin pick are worked out for both values of
       ``out_ready``, which only selects between them at the grant registers.
     - sign-off ``slack`` at every level
