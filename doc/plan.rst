Waitara-SPS plan
================

Waitara-SPS is the ST 2022-7 seamless protection merger of the gateway chip. The gateway
receives every ST 2110 flow twice, once over each of the facility's two network fabrics.
Each copy enters through its own receive front end, header parser and delay line, and a
merge selector plays each flow out after its configured delay, one good copy of each
packet, dropping the other. A path that fails is crossed at a packet boundary with no gap,
repeat or reorder. The block is one flat hard macro with ten SRAMs on IHP SG13G2, closed at
87.5 MHz. What is seen at the ports, the management protocol and the merge rules are in
doc/interface.rst; this page explains how the block does it.

Size. The requirements estimate about 31,000 cells. The frozen RTL at ``FLOWS`` = 8, the
smallest allowed value, synthesizes to 70,805 cells with 19,765 registers (the closed
layout's synthesis, runs/signoff_third.rst), and the floorplan adds 14,099 tie cells, one
for each tied pin. Each flow costs about 3,600 cells: its flow-table entry with the two
match comparators, its row of seven 32-bit counters and its state in the merge selector.
The rest does not depend on ``FLOWS``: the two receive FIFOs, the parsers with their stored
beats and checksum pipelines, the delay-line writers and ring control, the egress word
buffer and the management queues. The per-flow cost and the split come from the trial
synthesis at 8, 12 and 16 flows (runs/trial_synthesis.rst). The design is neither padded
nor cut to meet the estimate.

Data flow
---------

.. code-block:: text

   MAC A --64b @156.25--> rx_frontend A --128b beats--> header_parser A --> delay_line A --+
                                                              |  \                          |
                                                       flow_table  mgmt_unit          merge_selector --> egress_unpacker --> out_*
                                                              |  /                          |
   MAC B --64b @156.25--> rx_frontend B --128b beats--> header_parser B --> delay_line B --+
                                                    flow_counters (events from every unit)

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - Unit
     - Instances
     - Clock
     - Job
   * - ``rx_frontend``
     - ``u_rx_a``, ``u_rx_b``
     - rx, core
     - gears 64-bit words into 128-bit beats (packet start in lane 0) and passes them
       through an 8-entry asynchronous FIFO into the core
   * - ``header_parser``
     - ``u_parse_a``, ``u_parse_b``
     - core
     - parses Ethernet, one 802.1Q tag, IPv4 without options, UDP and RTP, looks the key up
       in the flow table, checks both checksums and diverts management frames
   * - ``flow_table``
     - ``u_flow_table``
     - core
     - ``FLOWS`` entries, two match ports, one write port, a clock gate on each entry
   * - ``delay_line``
     - ``u_dline_a``, ``u_dline_b``
     - core
     - per path: four 2048x64 SRAMs as one 256-bit ring, one 1024x64 descriptor SRAM in
       per-flow regions, write assembly, ring reclaim, and the read port for the merge
   * - ``merge_selector``
     - ``u_merge``
     - core
     - per-flow heads of both paths, merge state, due check, round-robin grant, the
       one-cycle decision, read sequencing and the path select
   * - ``egress_unpacker``
     - ``u_egress``
     - core
     - splits 256-bit words into 128-bit beats, skid buffer toward ``out_ready``, sends a
       management reply in the slot that the merge selector grants
   * - ``mgmt_unit``
     - ``u_mgmt``
     - core
     - request queues, command-number rule, flow-table writes, counter reads, the reply
   * - ``flow_counters``
     - ``u_counters``
     - core
     - seven counters for each flow and seven global ones, a clock gate on each flow's row

SRAMs, clock gates and synchronizers sit behind wrappers: ``sram_2048x64`` and
``sram_1024x64`` (the macro plus its read data register), ``clock_gate``
(``sg13g2_slgcp_1``, test enable on ``scan_en``), ``sync_cell`` and ``reset_sync``.

Rates
-----

The core clock is 10 Gb/s over 128 bits plus 12% for beat padding: 78.125 MHz x 1.12 =
87.5 MHz. A frame of L bytes on the wire (FCS included) takes (L + 20) x 0.8 ns of line
time, or (L + 20) x 0.07 core cycles, and stores L - 4 bytes. At 64 bytes that is one
frame every 5.88 core cycles on each path, four beats and two ring words.

Every SRAM of the ring is written in even core cycles and read in odd ones, so a path
writes one 256-bit word every two cycles, which matches one 128-bit beat a cycle. Write
slots needed per frame, 2 x ceil((L - 4)/32), never exceed the frame's time on the wire:
4 against 5.88 at 64 bytes, and 6 against 6.23 at 69 bytes, the tightest length.

Sizes
~~~~~

A ring holds 2,048 words of 32 bytes. Frames of 69 bytes fill it fastest, 3 words per
6.23 cycles (71.2 ns), so 40 us of them need 1,685 words, and the ring holds 48.6 us.
64-byte frames need 1,190 words and 595 descriptors in 40 us. Since the ring is shared
by every flow and freed behind the oldest packet, it needs the longest delay times the
total rate, with no slack per flow. Descriptor regions are set per flow by the management
processor: one entry for each packet that the flow holds at its own rate for its delay
plus the path offset.

Unit interfaces
---------------

All of these are in the core domain, except the MAC side of ``rx_frontend``. Per-flow
vectors are flattened, flow *f* in bits ``[f*W +: W]``. Flow indices are 5 bits wide.

Receive front end to parser
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Meaning
   * - ``beat_valid``
     - 1
     - one beat; at most one per core cycle, never held back
   * - ``beat_sop``, ``beat_eop``
     - 1
     - first and last beat of a frame
   * - ``beat_data``, ``beat_keep``
     - 128, 16
     - bytes 0 to 15 of the beat, lane 0 first; the frame's first byte is in lane 0
   * - ``beat_bad``
     - 1
     - with ``beat_eop``: discard the frame (``fcs_err``, a lost word, a FIFO flush)

After a receive reset the core side ends an open frame with one beat that has ``eop`` and
``bad`` high and ``keep`` zero.

Parser and flow table
~~~~~~~~~~~~~~~~~~~~~

The parser presents ``key_valid`` with ``key_vlan`` (12), ``key_src`` (32), ``key_dst``
(32) and ``key_port`` (16). Exactly two cycles later the flow table answers with
``match_hit`` and ``match_flow``, from the entries as they were in the cycle of
``key_valid``.

Parser to delay line
~~~~~~~~~~~~~~~~~~~~

The parser delays the beats by a fixed number of cycles, so that the frame's verdict
rides on its ``eop`` beat.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Meaning
   * - ``wr_valid``, ``wr_sop``, ``wr_eop``
     - 1
     - the beat stream of every frame, as received
   * - ``wr_data``
     - 128
     - as on the parser's input; the length gives the valid bytes
   * - ``wr_commit``
     - 1
     - with ``wr_eop``: store the frame; low means discard it (management, unmatched,
       malformed or errored frames)
   * - ``wr_flow``
     - 5
     - with ``wr_eop``: the matched flow
   * - ``wr_seq``
     - 16
     - with ``wr_eop``: RTP sequence number
   * - ``wr_good``
     - 1
     - with ``wr_eop``: checksum verdict
   * - ``wr_length``
     - 11
     - with ``wr_eop``: frame length in bytes, without FCS

Parser to management unit and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mgmt_valid`` pulses once for each complete, error-free management frame, with
``mgmt_frame`` (512 bits) holding bytes 0 to 63 of the frame, byte *i* in bits
``[8i+7:8i]``, zero beyond the frame's end. Event pulses: ``ev_unmatched`` and
``ev_errored``.

Flow table outputs
~~~~~~~~~~~~~~~~~~

``flow_enable`` (1 per flow), ``flow_delay`` (16), ``flow_offset`` (16, signed nominal
offset), ``flow_base`` (10), ``flow_size`` (11), and ``flow_written`` (1), a one-cycle
pulse in the cycle after an entry is written. The write port, from the management unit,
is ``tw_valid``, ``tw_flow`` and ``tw_entry``, whose packing ``flow_table`` defines.

Delay line to counters
~~~~~~~~~~~~~~~~~~~~~~

``ev_bad``: a matched frame stored with a bad verdict. ``ev_overflow``: a matched frame
of a live flow discarded because the ring or its region was full. Both come a cycle after
the frame's ``eop`` beat, with the frame's flow on ``ev_flow``. A frame that is not stored
is never counted as bad, so a bad copy discarded for space counts only as an overflow.

Merge selector, management unit and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Meaning
   * - ``reply_request``
     - 1
     - from the management unit: a reply is waiting, held until granted
   * - ``reply_grant``
     - 1
     - from the merge selector: one-cycle pulse; the egress unpacker takes
       ``reply_data`` (512) and ``reply_flow`` (5) in that cycle
   * - ``flow_idle``
     - 1 per flow
     - from the merge selector: the flow holds no packet on either path
   * - ``dec_valid``
     - 1
     - a decision was taken, for ``dec_flow``
   * - ``dec_played``
     - 1
     - it played a packet
   * - ``dec_duplicates``
     - 2
     - copies it dropped as duplicates (0 to 2)
   * - ``dec_lost``
     - 16
     - numbers it counted lost

Counter read port: ``cnt_read``, ``cnt_global`` and ``cnt_flow`` in one cycle; the next
cycle ``cnt_data`` (7 x 32, counter 0 in the low bits) holds the values from before
that cycle's increments.

Receive front end
-----------------

MAC inputs are registered on entry. Two words make a beat, the first word of a frame in
the low half; a frame's last beat may hold one word. Beats are written into an
eight-entry FIFO of 147-bit entries on the receive clock, and the core side reads one
beat whenever one is there. The FIFO's Gray pointers cross through three-stage
synchronizers, and the level handshake below through two-stage ones.

Each side is reset only by its own domain's synchronized reset. The core side holds a
core-ready bit, low in core reset. The receive side sees it through a synchronizer and
sets its write enable one cycle after it sees the core ready. While the core is not
ready, the receive side clears its write pointer, drops its write enable, stops writing
and discards the frame in progress; it starts again at the next ``sop``. The core side
sees the write enable through a synchronizer and reads only while it is high. When the
enable drops, the core side clears its read pointer and, if a frame is open toward the
parser, sends one beat with ``eop`` and ``bad`` high and ``keep`` zero. Beats still in
the FIFO are dropped without a count. Because pointers take one stage more than the
status bits, a pointer that a reset cleared is never seen before the status bit that
explains the jump. A clean restart relies on the minimum reset length of 32 core cycles.

Writing resumes about 5 receive cycles after a receive reset is released, and about
3 core cycles plus 3 or 4 receive cycles after a core reset is released, well within the
16 receive cycles that the interface promises.

A frame that loses a beat because the FIFO is full is ended at once with a close beat
(``eop`` and ``bad``, no bytes) as soon as there is room, and the rest of the frame is
dropped; if it had not written its first beat it is dropped whole. A ``sop`` inside an
open frame ends that frame the same way, and words outside a frame are ignored. Frames
that the front end drops whole never reach the parser and are not counted.

Header parser
-------------

The parser checks the fixed layout of doc/interface.rst beat by beat. It sends the key
to the flow table one cycle after beat 2 (bytes 32 to 47) enters and reads the match two
cycles later. Two checksum accumulators, one for the IPv4 header and one for the UDP
datagram, each add eight 16-bit words per beat over two adder stages. The beats are
delayed by exactly four cycles, so that ``wr_commit``, ``wr_flow``, ``wr_seq``,
``wr_good`` and ``wr_length`` ride on the ``eop`` beat. ``mgmt_valid`` comes one cycle
after the ``eop`` beat enters.

Each frame gives at most one of ``ev_errored``, ``ev_unmatched`` and ``wr_commit``,
errored first. A frame over 1,518 bytes without FCS is discarded and counted as unmatched,
management frames included. A management-tagged frame under 56 bytes is unmatched, and
one that ends bad is errored. The fragment check reads only MF and the offset, and the
RTP check only the version.

Delay line
----------

A descriptor is 64 bits: sequence number [15:0], ring word address [26:16], length in
bytes [37:27], arrival time [57:38], verdict [58], and the flow index in [63:59].

The writer assembles two beats into a word and writes it in the next even cycle; two
words can wait for a write slot. A frame is written as it arrives. At its last beat its
descriptor goes into the flow's region if the frame is committed and both the ring and
the region had room; otherwise the write pointer returns to the frame's start. The ring
holds at most 2,047 words, so a full ring is never taken for an empty one. A frame of one
beat is never stored (no media frame is that short), so descriptors are at least two
cycles apart.

A region entry stays taken from the frame's store until the merge selector takes or
drops its head (``release_valid`` with ``release_flow``), so a flow never holds more
undecided copies on a path than its region size, and a freed entry can take a frame two
cycles after the decision. The writer's spare register holds a whole word, since after a
frame that ends in half a word, a frame that follows at once completes its words in odd
cycles.

The merge selector fetches descriptors for its head queues; a fetch is taken in an even
cycle and the descriptor arrives four cycles later. A ring read is issued in an odd cycle
and its word reaches the transport register three cycles later.

Ring space is freed behind a reclaim limit: the oldest of every flow's head, the packet
being read and the packet decided next. While any head is being fetched the limit holds.
It moves at most once every ``FLOWS`` + 2 cycles, which is far faster than the ring
fills.

Merge selector
--------------

Each flow and path has a two-entry head queue (head and next), refilled from the
descriptor SRAM, so that one flow can be decided again two cycles after its last
decision. A flow is eligible when one of its heads is due or behind the expected number
and neither of its heads is being fetched. A round-robin grant over the eligible flows
and the reply requester is registered, and the decision on the granted flow's heads is
taken in the next cycle and registered with the read address.

Some points the merge rules leave open are settled so:

* A bad copy never clears the synchronized bit, however far behind it is. Rule 2 drops
  a copy 1 to 1,024 numbers behind whatever its verdict.
* A number exactly 32,768 behind counts as more than 1,024 behind.
* Rule 1 and rule 3 act in one decision: the first due good head sets the expected
  number, both heads holding it are taken, and A's copy is played when it is good, due
  or not, while the other is dropped as a duplicate.
* Rule 5 waits for the flow's next decision, two or three cycles later, if another head
  of the flow is dropped in the same decision.
* A lone bad head holding the expected number is dropped without being counted.
* A measured offset is loaded only when its magnitude is at most the flow's delay and
  fits in 16 bits, signed. A stale pair, such as an old copy held across a sender
  restart, can measure thousands of cycles, and loading it would shift every lone copy.
* The far-head drop of rule 1 comes first in a decision and does nothing else in it. It
  stops an old copy from holding its path for up to 32,767 packets after a restart,
  and from resynchronizing the flow later and repeating packets.
* Two bad heads holding the expected number leave it where it is. A garbled copy can
  carry the next packet's number while that packet's good copy is on the other path.
* ``dec_valid`` pulses for every decision, including one that only clears the
  synchronized bit.
* A decision in the cycle of a write of the flow's entry (``flow_written``) sets or
  clears the synchronized bit and moves the expected number as any other decision does.
  The write still returns the offset to ``nominal_offset``, so a measurement in that
  decision is dropped.
* ``flow_idle`` means no descriptor in either region and nothing in the head queues.

Read pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle after the decision register
     - Step
   * - 1, or 2 when it meets a write slot
     - read address at the SRAMs
   * - +1
     - DOUT register at the SRAM pins
   * - +1
     - transport register at the inner corner
   * - +1
     - path select
   * - +1
     - unpacker
   * - +1
     - output register

The output register takes the first beat in cycle 6 or 7, and the port offers it from the
next cycle, 7 or 8 cycles after the decision. The egress unpacker has a four-word FIFO
whose free entries are lent to the read sequencer as credits, so a word is read only when
it has room. An entry comes free when the last beat of its word leaves the FIFO, and a
read can take it in the next cycle.

A play or a reply is granted only in a window that keeps this timing for every packet.
The read sequencer must hold no packet waiting in ``next_start``, it must be idle or on a
packet's last word, and no earlier grant may be in its decision cycle. Beyond that, a
stall of the output leaves beats of earlier packets in the FIFO. While the backlog
drains, reads and beats run at full rate, so the FIFO stays as full as it was when
``out_ready`` rose, and a play decided then could find its first beat or its first word
held back. So two more things must hold in the grant cycle:

* The beats read but not yet offered at the output, with those of the last word still
  to be read, come to at most eight, or seven while the output holds its beat. The new
  packet's first beat then follows the last beat ahead of it in time.
* The new packet's first word finds a free FIFO entry in its read slot, which is two
  cycles after the grant when the grant falls in a read slot and three when it falls
  between them. A last word still to be read must first find an entry in the next read
  slot: in the grant cycle itself, or in the cycle after it.

The egress unpacker works out its free entries one, two and three cycles ahead, with no
new read and with ``out_ready`` high from the next cycle on. Beats leave the FIFO in
order, one a cycle while the skid buffer is empty, and a word can leave five cycles after
its read. The assertion ``free_entries_foreseen`` in the egress unpacker compares these
figures with the entries that then come free, the three-cycle figure only where
``out_ready`` was high as assumed. Requirement 3 counts from the decision, one cycle after
the grant, so a play whose first beat is held back by ``out_ready`` falling after the
grant is excused, and every later grant sees the state as it is.

For example, while a backlog of 60-byte packets (two words each) drains after a stall,
the beat count swings between eight and nine. A grant on a packet's last word comes in
the cycle in which that word is read, and the new packet's first word takes the next
read slot, so its first beat is offered 8 cycles after the decision and the output keeps
one beat per cycle. With 66-byte packets (words of two, two and one beat) the FIFO is
full of words when ``out_ready`` rises, and the beat count would allow a grant before an
entry is free for the word ahead. The window then stays closed until the entries come in
time, and the first word is still read in the first slot that has room for it, so the
backlog drains at the read rate of one word every other cycle.

Two assertions in the RTL check requirement 3 in every bench run. ``decision_in_one_cycle``
in the merge selector requires the read address of a play to be registered, in
``read_address`` or in ``next_start``, at the end of its decision cycle.
``first_beat_in_time`` in the top pairs every play with its own first beat. The merge
selector counts the plays decided and the egress unpacker the first beats of media packets
as they are offered. Plays leave in the order of their decisions, so the play counted k-th
must see the k-th first beat at most 8 cycles after its decision, unless ``out_ready`` is
low in the decision cycle or in the seven after it. Over the twelve bench runs every play
decided with ``out_ready`` high until its first beat offers that beat 7 or 8 cycles after
the decision, and the same check with a bound of 7 fails (``make review-cases``).

A reply's grant is a registered pulse one cycle after its decision, in which the egress
takes ``reply_data``. A new reply is not granted until the previous reply's words have
reached the egress FIFO.

Management unit
---------------

The two request queues hold two frames each, counting the command being executed; a
request leaves its queue when its reply is granted or when it is dropped as a twin. A
full queue drops the arriving frame even if a slot frees in the same cycle. Requests run
in arrival order across both paths, A first when both arrive in one cycle. Every
answered command is remembered, refused and bad ones too, so their twins are dropped.
Status 2 takes precedence over status 1. The flow check applies to opcodes 0x01 and 0x02
only, and an opcode with bit 7 set is unknown. A frame with 87,500 or more cycles of
silence before it finds the number forgotten, and any management frame restarts the
count, even one dropped for a full queue.

A command with the unit idle runs so: the frame arrives in cycle *t*, the rules are
checked in *t* + 1, the command is issued in *t* + 2, the table write or counter read
happens in *t* + 3, and the reply is requested from *t* + 4 until its grant.

The flow-table write port carries, most significant field first: enable 1, ``vlan_a``
12, ``src_a`` 32, ``dst_a`` 32, ``port_a`` 16, ``vlan_b`` 12, ``src_b`` 32, ``dst_b``
32, ``port_b`` 16, ``delay`` 16, ``region_base`` 10, ``region_size`` 11,
``nominal_offset`` 16, 238 bits in all. ``flow_written`` is one bit per flow.

Counters
--------

Each of the seven counter columns has one event source, so every counter takes at most
one increment a cycle. A read returns, in the next cycle, every event up to the cycle
before the read, and ``cnt_data`` holds until the next read. Clock gates sit on each
flow's row, the global counters, ``cnt_data`` and each management queue slot.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Registers
   * - ``clk_core``
     - 11.428 ns
     - 40 ns
     - everything after the receive FIFOs
   * - ``clk_rx_a``
     - 6.4 ns
     - 40 ns
     - path A's MAC input register, gearbox and FIFO write side
   * - ``clk_rx_b``
     - 6.4 ns
     - 40 ns
     - the same for path B

The three clocks are asynchronous in ``func``. The only crossings are the receive FIFOs
(Gray pointers, the two handshake levels and the FIFO words read behind the write
pointer) and the reset synchronizers. Every reset asserts at once and is released on the
second clock edge of its own domain by ``reset_sync``. In scan mode ``reset_sync`` is
bypassed by a kit mux, so the tester drives the flops' resets directly.

Reset lengths follow from the handshake. A core reset must be seen by the receive side
(two receive cycles) and its pointer clear returned (three core cycles) before the core
leaves reset, and a receive reset must be seen by the core side (two core cycles): 32
core cycles (366 ns) cover both with margin.

Floorplan
---------

The outline is an L: a bounding box of 1.6 : 1 with its upper-right quarter left to the
MAC/PCS pair. At ``FLOWS`` = 8 the scan-inserted cells of the frozen RTL, with one tie
cell for each tied pin, take 1.837 mm2 and the SRAMs 4.461 mm2, so 52% utilization gives
an L core of 12.092 mm2 in a die of 5,116.80 x 3,197.88 um (12.272 mm2), with the inner
corner at (2,558.40, 1,598.94). The core polygon is inset 10.08 um in x and 11.34 um in
y from the die's edges.

Each quarter is about 1,599 um tall. Two rows of 2048x64 SRAMs (626.70 um each) leave
a channel of 323 um between them, above the 180 um that its roughly 550 signals need on
Metal3 and Metal5.

.. list-table::
   :header-rows: 1

   * - Quarter
     - Contents
   * - lower right
     - path A's data SRAMs as a 2x2 block at the right end, flush with the bottom edge and
       the notch; bottom row MX (pins up), top row R0 (pins down); RX A, parser A and
       writer A between the block and the inner corner, under path A's pins
   * - upper left
     - path B's data SRAMs, the same block at the left end, channel opening right; RX B,
       parser B and writer B between the block and the notch
   * - lower left
     - both descriptor SRAMs on the bottom edge, MX, near the corner; merge selector, path
       select and flow table at the inner corner; counters, management and egress toward
       the left edge

Path A's pins are on the notch's bottom edge and path B's on its inner edge, each in
the MACs' bit order (clock, reset, valid, sop, eop, fcs_err, keep 0 to 7, data 0 to 63;
``flow/pin_order.txt``). The output stream and ``out_ready`` are on the left edge, and
``clk_core``, ``rst_core_n`` and the scan pins on the bottom edge left of the descriptor
SRAMs. Signals route on Metal1 to Metal5; TopMetal2 belongs to the chip.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location into eight
chains after the first global placement: chains 0 to 5 on ``clk_core`` (2,864 or 2,865
flops each, the 128 spare flops among them), chain 6 on ``clk_rx_a`` and chain 7 on
``clk_rx_b`` (1,354 each). No
chain ends on a synchronizer's first stage. In shift mode ``scan_en`` and ``scan_mode``
are 1, the reset synchronizers are bypassed, the SRAM enables are held off, and the
clock gates are open through their test enable. The scan ports are gated by
``scan_mode``, so in mission mode they carry no timing path across the die.

Spare cells
-----------

A block that is in silicon takes its functional fixes in metal, so the closed block
carries spare cells from release 1.2 on. They are placed by their own stage right after
the first global placement, before the chains are stitched, and take 1% of the
standard-cell area placed by then (18,696 um2 in 1,152 cells). They go into the units that
a fix is most likely to touch, in proportion to each unit's cells: the merge selector
(10 clusters), the counters (6), the flow table and the egress unpacker (4 each), the two
header parsers (3 each) and the management unit (2). A unit's cells are its registers,
which keep the unit's name, and every gate whose output reaches them first. Each unit's
clusters sit at the centres of a k-means split of its placed cells, and none lies in an
SRAM block, the channel between its rows or an SRAM's halo. Outline, SRAM places, pins and
the grid are those of release 1.1.

Every cluster holds the same 36 cells, all of them cells that the kit update keeps:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 4
     - registers; clocked by ``clk_core`` through its tree, on a ``clk_core`` scan chain,
       D tied low and RESET_B tied high
   * - ``sg13g2_mux2_1``
     - 6
     - enables and selections
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 4 each
     - decodes and masks
   * - ``sg13g2_a21o_1``
     - 2
     - AND-OR
   * - ``sg13g2_xor2_1``
     - 1
     - compare and parity
   * - ``sg13g2_buf_4``
     - 3
     - repeaters for new nets and taps
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 7 and 1
     - the cluster's ties, each driving at most the cells' fanout limit of 8

Because the spare flops are on their chains from the start, a used spare stays where it is
in its chain, and a metal fix touches no clock net and no chain. The spare gates are held
from repair as soon as they are placed, and the flops once the tree reaches them. They add
0.15 points of utilization (52.50% to 52.65% over the L core at the spare stage, tie cells
included).

Clock trees
-----------

Each clock gets one tree from its pin, built after placement with ``sg13g2_buf_16`` at
the root, leaves of at most eight sinks (the cells' fanout limit) and a skew bound of
0.2 ns. The SRAMs' clock pins are sinks of the register tree, not of a tree of their own.
The tree builder prices a clock wire by its straight length, but no wire crosses a data
SRAM block, since Metal1 to Metal4 are blocked over the macros and Metal5 runs along
their rows. So before the tree is built, the loads of ``clk_core`` and of every gated
clock net inside an SRAM channel move to a buffer at the channel's mouth, and the tree
reaches the channel from its open side. After the tree, each SRAM clock pin gets one
buffer, which brings it to within about 0.07 ns of its read data registers, which sit
behind a clock gate. The own clock check holds each clock's insertion delay to 40% of
its period and its skew to 4%, and each SRAM's clock pin to within 0.2 ns of the mean
arrival at its read data registers (the run record "Clock tree: channel feeds and SRAM
clock buffers").

Layout timing
-------------

The layout stages estimate wires with the platform's fitted layer RC and the kit's via
resistance from the technology LEF (20 ohms a cut on Via1 to Via4, 4.0 on TopVia1 and
2.2 on TopVia2). Once the block is routed, each stage times the same parasitics as
sign-off: OpenROAD extracts the DEF at nominal RC, and the slow and fast corners take
that extraction with its capacitance times 1.12 and 0.88. The routed figures of the flow
then follow sign-off's to within a picosecond (the run record "Layout timing on
sign-off's parasitics").

Setup is repaired to 0.1 ns after placement and the tree and to 0.05 ns at global route.
Hold is repaired to 0.1 ns after the tree and at global route, on estimates. These read
the paths into the SRAMs' data inputs up to 0.3 ns slower than the extraction does, so
after routing the descriptor SRAMs' ``A_DIN`` pins held only about 0.04 ns. A last
hold repair on the extracted routes therefore brings every end to 0.11 ns, the margin
plus 10 ps for the rest of the difference to sign-off, and routes only the nets of the
changed cells again. The ECO ends with the same repair.
