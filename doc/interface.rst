Waitara-SPS interface
=====================

This page says what is seen at the ports of ``waitara_sps`` and in its management
protocol, in enough detail to write a testbench from. The plan (doc/plan.rst) explains
how the block does it.

Conventions
-----------

Bytes are numbered in wire order from the first byte of the destination MAC address
(byte 0). On every data bus, byte *i* of a word or beat is bits ``[8i+7:8i]``, so lane 0
holds the earliest byte. Multi-byte protocol fields are big-endian, as on the wire.
``keep[i]`` is high when byte lane *i* holds a byte of the frame. Core cycles are
periods of ``clk_core`` (11.428 ns). Sequence numbers compare modulo 2^16: *a* is newer
than *b* when ``(a - b) mod 2^16`` lies in 1 to 32767.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 12 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 87.5 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``clk_rx_a``, ``clk_rx_b``
     - in
     - 1
     -
     - Receive clocks of MAC A and MAC B, 156.25 MHz, asynchronous to each other and to the core
   * - ``rst_rx_a_n``, ``rst_rx_b_n``
     - in
     - 1
     -
     - Receive resets, active low, asynchronous assertion
   * - ``rx_a_valid``
     - in
     - 1
     - ``clk_rx_a``
     - A word of a frame is on ``rx_a_data`` in this cycle
   * - ``rx_a_sop``, ``rx_a_eop``
     - in
     - 1
     - ``clk_rx_a``
     - First and last word of a frame (both high for a one-word frame)
   * - ``rx_a_fcs_err``
     - in
     - 1
     - ``clk_rx_a``
     - With ``rx_a_eop``: the MAC found a bad FCS
   * - ``rx_a_data``
     - in
     - 64
     - ``clk_rx_a``
     - Eight bytes of the frame, FCS removed
   * - ``rx_a_keep``
     - in
     - 8
     - ``clk_rx_a``
     - Byte valid; all ones except on the last word, where it is contiguous from lane 0
   * - ``rx_b_*``
     - in
     -
     - ``clk_rx_b``
     - Path B, as path A
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - A beat is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk_core``
     - The decapsulator takes the beat; a beat moves when both are high
   * - ``out_sop``, ``out_eop``
     - out
     - 1
     - ``clk_core``
     - First and last beat of a packet
   * - ``out_mgmt``
     - out
     - 1
     - ``clk_core``
     - The packet is a management reply
   * - ``out_data``
     - out
     - 128
     - ``clk_core``
     - Sixteen bytes of the packet
   * - ``out_keep``
     - out
     - 16
     - ``clk_core``
     - Byte valid; all ones except on the last beat, where it is contiguous from lane 0
   * - ``out_flow``
     - out
     - 5
     - ``clk_core``
     - Flow index of a media packet, or the flow field of the command for a reply
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - all three
     - Scan chains 0 to 5 on ``clk_core``, 6 on ``clk_rx_a``, 7 on ``clk_rx_b``.
       ``scan_out`` is 0 while ``scan_mode`` is low.

Receive ports
~~~~~~~~~~~~~

A frame is a run of valid words from ``sop`` to ``eop``. ``valid`` may be low between
frames and between the words of one frame. While ``valid`` is low the other inputs are
ignored, and ``fcs_err`` is read only with ``eop``. There is no back pressure: every valid
word is taken. Each path delivers at most 10 Gb/s on average (a 64-byte frame on the wire,
60 bytes here, every 67.2 ns), so the block never has to drop a word of a well-formed
stream. A frame longer than 1,518 bytes is discarded. A frame whose ``eop`` word carries
``fcs_err`` is discarded and counted. A receive clock may stop between frames, as at a
link loss; its path takes frames again from the next ``sop`` once the clock runs.

Output port
~~~~~~~~~~~

Every packet leaves as one burst of beats from ``out_sop`` to ``out_eop``, the first byte
of the stored frame in lane 0 of the first beat. A media packet is the received frame
without its FCS, byte for byte. Once ``out_valid`` is high it stays high, with every
output stable, until the beat is taken. ``out_valid`` may be low between the beats of a
packet. ``out_ready`` may change in any cycle.

Flows and matching
------------------

The flow table has ``FLOWS`` entries (8 in this design, set at trial synthesis). An entry holds:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Meaning
   * - ``enable``
     - 1
     - The entry takes part in matching
   * - ``vlan_a``, ``vlan_b``
     - 12
     - VLAN ID of the flow on path A and on path B
   * - ``src_a``, ``src_b``
     - 32
     - IPv4 source address on each path
   * - ``dst_a``, ``dst_b``
     - 32
     - IPv4 destination address on each path
   * - ``port_a``, ``port_b``
     - 16
     - UDP destination port on each path
   * - ``delay``
     - 16
     - Playout delay in core cycles (up to 65,535, or 749 us)
   * - ``region_base``
     - 10
     - First entry of the flow's descriptor region, in each path's descriptor memory
   * - ``region_size``
     - 11
     - Entries in the region, 0 to 1,024; ``region_base + region_size`` at most 1,024.
       Regions of enabled flows must not overlap; the block does not check this.
   * - ``nominal_offset``
     - 16, signed
     - Expected arrival on B minus arrival on A, in core cycles, used until an offset is measured

A media frame on path A matches entry *f* when the entry is enabled and the frame has
this layout, with its VLAN ID, IPv4 source and destination and UDP destination port equal
to ``vlan_a``, ``src_a``, ``dst_a`` and ``port_a``. Path B uses the ``_b`` fields. When
several entries match, the lowest index wins.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bytes
     - Field
     - Required value
   * - 0 to 11
     - MAC addresses
     - any
   * - 12 to 15
     - 802.1Q tag
     - TPID 0x8100; the VLAN ID is the low 12 bits of bytes 14 and 15
   * - 16 to 17
     - EtherType
     - 0x0800
   * - 18 to 37
     - IPv4 header
     - version 4, IHL 5, no fragment (MF 0, offset 0), protocol 17
   * - 38 to 45
     - UDP header
     - length at least 20
   * - 46 to 57
     - RTP header
     - version 2; the sequence number is bytes 48 and 49
   * - 58 onward
     - payload, then any Ethernet padding
     -

A frame that matches no enabled entry, and is not a management frame, is discarded and
counted as unmatched. So is a frame too short to hold these headers.

Checksum verdict
~~~~~~~~~~~~~~~~

Every matched frame is stored with a verdict. It is good when all of these hold:

* the IPv4 header checksum is right (the one's complement sum of its ten words is 0xFFFF),
* the IPv4 total length equals 20 plus the UDP length, and the frame holds at least
  18 plus the IPv4 total length bytes (bytes beyond that are padding and are kept),
* the UDP checksum field is zero, or the one's complement sum of the pseudo-header
  (source, destination, protocol 17, UDP length) and the UDP length bytes from byte 38
  (an odd last byte padded with zero) is 0xFFFF.

Otherwise the copy is bad. A bad copy is never played, and never sets the merge state.

Merge behaviour
---------------

Each path keeps, per flow, the matched frames in arrival order. A packet's *arrival* is
the core cycle in which its last beat is stored. For each flow the block keeps the
expected sequence number, a synchronized bit, and the path offset *off*, arrival on B
minus arrival on A, which starts as ``nominal_offset`` and is replaced each time both
paths present the same good packet together. A measured difference larger than the
flow's ``delay`` or than 32,767 cycles, either way, cannot come from twins and is ignored. The oldest stored copy of a flow on a path
is its *head*. A head on A is due from cycle ``arrival + delay + min(off, 0)``, and a
head on B from ``arrival + delay - max(off, 0)``. So both copies of a packet fall due
together, on the earlier path's time base, and a lone copy falls due exactly when its
twin would have.

One decision is taken per core cycle, for one flow, in round-robin order over the flows
and the management reply. For that flow these rules apply, in order:

1. A flow that is not synchronized takes its expected number from the first due good head
   (the lower number when both are due, A on a tie) and becomes synchronized. Until then,
   rule 4 drops every due bad head that rule 3 does not take, and rules 2 and 5 do not
   apply. While it
   is synchronized, a good head more than 1,024 numbers from the expected number, either
   way, is dropped at once and counted as a duplicate when the other path's head is good,
   holds the expected number or is at most 1,024 ahead of it, and is more than 1,024
   numbers from this head. Otherwise a good head more than 1,024 numbers behind clears
   the synchronized bit, and one more than 1,024 ahead is left to rule 5. Reset clears
   the synchronized bit and returns *off* to ``nominal_offset``. A write of the flow's
   entry returns *off* to the new ``nominal_offset`` and keeps the synchronized bit and
   the expected number, so rewriting a live flow never repeats a packet.
2. A head 1 to 1,024 numbers behind the expected one is dropped at once, due or not, and
   counted as a duplicate.
3. Once a head holding the expected number is due, both heads that hold it, due or not,
   are taken: the good one is played (A when both are good) and the other dropped and
   counted as a duplicate; the expected number then advances by one. If the only head
   holding the expected number is bad, it is dropped without a count and the expected
   number stays, so a good copy arriving later on the other path still plays. If both hold it and both are
   bad, both are dropped without a count and the expected number stays too, because a garbled header can
   carry the number of a packet whose good copy is still on its way. A bad head never
   moves the expected number.
4. A due bad head that does not hold the expected number is dropped.
5. When no head holds the expected number and the good head nearest after it is due, the
   numbers in between are counted lost, the expected number moves to that head, and it is
   played, its twin on the other path being taken as in rule 3.

A sender restart, or an entry rewritten for another stream, is a discontinuity. Until
every copy sent before it has left the block (at most the flow's delay plus the path
skew), packets may be lost, played twice or out of order, but a bad copy is never played
and none of them plays after a packet sent later than that. Rule 1 then resynchronizes
the flow or rule 5 moves to the new numbers. A restart that lands 1 to 1,024 numbers
behind loses the new packets until their numbers pass the expected one, and so does a
gap of 64,512 to 65,535 numbers lost on both paths.

A played packet's first beat is offered at most 8 core cycles after its decision, unless
``out_ready`` is low in between. Both copies of every packet at up to 40 us of path skew,
at line rate with 64-byte frames, are held until played or dropped.

Storage
~~~~~~~

Each path stores frame data in a ring of 2,048 words of 32 bytes shared by all flows, in
arrival order, every frame starting on a word boundary, and one descriptor per frame in
the flow's region of its descriptor memory. A frame that finds the ring full, or its
flow's region full, is discarded whole and counted as an overflow of that path. Ring space
is freed behind the oldest frame still stored or still being read. A played frame is being
read until its last word has been read from the ring. The block holds at most 512 bytes
read from the ring that have not yet left the output port, however long ``out_ready``
stays low, so a played frame keeps its ring space while more than 512 bytes of it are
still to leave. One word of the ring always stays empty, so at most 2,047 words hold
frames. The free limit is moved by a scan of the flows' heads that takes ``FLOWS`` + 2
core cycles a round and waits while a head is being fetched, so words become free again
some cycles after the frame that held them has been read.

Management
----------

The management processor configures the block in-band. A management frame arrives on
either path. It carries an 802.1Q tag with VLAN ID ``MGMT_VLAN`` (4094) and EtherType
0x88B5, and is at least 56 bytes long before padding. It is never stored in a delay
line. The processor sends each command on both paths, and sends the next command only
after the reply to the last one.

Request frame
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bytes
     - Field
     - Meaning
   * - 0 to 5
     - destination MAC
     - copied to the reply's source MAC
   * - 6 to 11
     - source MAC
     - copied to the reply's destination MAC
   * - 12 to 15
     - 802.1Q tag
     - 0x8100, VLAN ID ``MGMT_VLAN``
   * - 16 to 17
     - EtherType
     - 0x88B5
   * - 18 to 19
     - command number
     - 16 bits, counting up by one per command
   * - 20
     - opcode
     - 0x01 write flow entry, 0x02 read flow counters, 0x03 read global counters
   * - 21
     - flow
     - flow index for opcodes 0x01 and 0x02
   * - 22
     - flags
     - bit 0: ``enable`` (opcode 0x01)
   * - 23
     - reserved
     - 0
   * - 24 to 25
     - ``vlan_a``
     - low 12 bits
   * - 26 to 29, 30 to 33
     - ``src_a``, ``dst_a``
     -
   * - 34 to 35
     - ``port_a``
     -
   * - 36 to 47
     - ``vlan_b``, ``src_b``, ``dst_b``, ``port_b``
     - as for path A
   * - 48 to 49
     - ``delay``
     -
   * - 50 to 51
     - ``region_base``
     - low 10 bits
   * - 52 to 53
     - ``region_size``
     - low 11 bits
   * - 54 to 55
     - ``nominal_offset``
     - signed

Fields after byte 21 matter only to opcode 0x01.

Command numbers
~~~~~~~~~~~~~~~

The block remembers the number of the last command it executed. A command is executed and
answered once when no number is remembered, or when its number is newer than the
remembered one. Otherwise it is the twin of a command already executed (or a stale one),
and is dropped and counted as a duplicate command, without a reply. The remembered number
is forgotten at core reset and after 87,500 core cycles (1 ms) without any management
frame on either path (one with ``fcs_err`` or over 1,518 bytes does not count), so a restarted processor can start again from any number. Twins
arrive within about 40 us of each other, so they are still dropped.

Each path has a request queue of two frames. A management frame that finds its queue full
is dropped and counted. When frames complete on both paths in the same cycle, path A's is
queued and executed first. A parser never waits for the management unit.

Commands
~~~~~~~~

``0x01`` write flow entry
   Writes every field of entry ``flow``. The write is refused, with status 1 and no
   effect, when it changes ``region_base`` or ``region_size`` while the flow is enabled
   or still holds packets on either path. To move a region, disable the flow with a write
   that keeps the region, wait until its packets have played (its delay plus the path
   offset), write the new region, then enable it. A write with ``region_base +
   region_size`` over 1,024 is refused with status 2. An accepted write takes effect for
   frames whose match is looked up from the cycle after the write and returns the flow's
   offset to the new ``nominal_offset``. It keeps the synchronized bit and the expected
   number (merge rule 1). When a write changes ``delay``, each copy already stored falls
   due by the old or the new delay. Packets already
   stored for the flow still play under the merge rules after a flow is disabled, and a
   frame of the flow whose last beat arrives after the disable is discarded without a count.
``0x02`` read flow counters
   Returns the seven counters of ``flow``.
``0x03`` read global counters
   Returns the seven global counters.

Any other opcode, or a flow index of ``FLOWS`` or more, gets status 2 and has no effect.

Reply frame
~~~~~~~~~~~

A reply is 64 bytes, four beats, with ``out_mgmt`` high on each and ``out_flow`` set to
the low five bits of the request's flow field.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - destination MAC
     - the request's source MAC
   * - 6 to 11
     - source MAC
     - the request's destination MAC
   * - 12 to 15
     - 802.1Q tag
     - 0x8100, 0x0FFE (VLAN ``MGMT_VLAN``, priority 0)
   * - 16 to 17
     - EtherType
     - 0x88B5
   * - 18 to 19
     - command number
     - the request's
   * - 20
     - opcode
     - the request's opcode with bit 7 set
   * - 21
     - flow
     - the request's flow field
   * - 22
     - status
     - 0 done, 1 refused (region change on a live flow), 2 bad request
   * - 23
     - reserved
     - 0
   * - 24 to 51
     - counters
     - seven 32-bit counters in the order of the tables below (opcodes 0x02 and 0x03), else 0
   * - 52 to 63
     - reserved
     - 0

Counters
--------

Every counter is 32 bits, starts at zero at core reset, wraps, and is never cleared by a
read.

.. list-table:: Flow counters (opcode 0x02)
   :header-rows: 1
   :widths: 8 22 70

   * - Index
     - Name
     - Counts
   * - 0
     - ``played``
     - packets played to the output
   * - 1
     - ``lost``
     - sequence numbers skipped by merge rule 5
   * - 2
     - ``duplicates``
     - copies dropped by merge rule 2, twins dropped beside a played copy by rule 3, and
       far heads dropped by rule 1
   * - 3
     - ``bad_a``
     - copies stored on path A with a bad verdict
   * - 4
     - ``bad_b``
     - the same on path B
   * - 5
     - ``overflow_a``
     - frames of the flow discarded on path A because the ring or the region was full
   * - 6
     - ``overflow_b``
     - the same on path B

.. list-table:: Global counters (opcode 0x03)
   :header-rows: 1
   :widths: 8 22 70

   * - Index
     - Name
     - Counts
   * - 0
     - ``unmatched_a``
     - frames discarded on path A as unmatched or malformed
   * - 1
     - ``unmatched_b``
     - the same on path B
   * - 2
     - ``errored_a``
     - frames discarded on path A for ``fcs_err``, a lost word or a reset
   * - 3
     - ``errored_b``
     - the same on path B
   * - 4
     - ``mgmt_dropped_a``
     - management frames dropped on path A because its queue was full
   * - 5
     - ``mgmt_dropped_b``
     - the same on path B
   * - 6
     - ``duplicate_commands``
     - management commands dropped by the command-number rule

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Flow-table write and a match of the same entry in the same cycle
     - The match uses the entry as it was before the write
   * - A flow-table write and a decision of that flow in the same cycle
     - The decision counts and changes the synchronized bit and the expected number as
       usual; the offset returns to the new ``nominal_offset``, and a measurement in that
       decision is dropped
   * - Counter read and an increment of that counter in the same cycle
     - The read returns the value before the increment; the increment is kept
   * - Management frames completing on both paths in the same cycle
     - Path A's is queued first and so executed first
   * - A reply and a decided packet
     - The reply takes its own grant, which issues no memory read; a packet already decided
       is never held behind a reply, and each keeps its beats together
   * - Ring or descriptor region full
     - The arriving frame is discarded whole and counted; stored frames are untouched
   * - Several decisions that change one flow's counters with a read of them
     - Order is free between flows; within a flow, the read sees every decision before it
   * - A reset during a transfer between clocks
     - See Resets: the frame that was crossing is discarded whole, never passed in part

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own
domain. Each must be held low for at least 32 core cycles (366 ns) with all three clocks
running. That covers the two-stage synchronizers of both sides of each receive FIFO and
the handshake that restarts it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does alone
   * - ``rst_core_n``
     - Clears the flow table (every flow disabled), the counters, both delay lines, the merge
       state, the management queues and the remembered command number. ``out_valid`` is low
       from the first cycle of the reset; a packet in the middle of its beats is cut off
       without ``out_eop``. Both receive front ends discard frames while the core is in
       reset, then restart at a frame start once it is out.
   * - ``rst_rx_a_n``
     - Clears path A's receive front end and its FIFO. A frame that path A was passing to
       its parser is ended as errored and discarded. Path B, the merge and stored packets
       go on, so the merger carries on from path B as after a path failure.
   * - ``rst_rx_b_n``
     - The same for path B.

A receive port takes frames whose ``sop`` comes 16 or more cycles of its receive clock
after its own reset and the core reset have both been released. A frame that starts
while either reset is asserted is discarded whole without a count. One that starts after
both releases but before those 16 cycles may be taken or discarded without a count, and
is never passed in part. The
port opens about 5 receive cycles after the later release, but the synchronizers of the
two resets leave that point uncertain by up to three receive cycles, so only the bound is
given. The output port offers nothing until 4 core
cycles after ``rst_core_n`` is released, and a management frame sent after the receive
port is ready again is executed as usual.
