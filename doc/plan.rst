Waitara-SPS plan
================

Waitara-SPS is the ST 2022-7 seamless protection merger of the gateway chip. The gateway
receives every ST 2110 flow twice, once over each of the facility's two network fabrics.
Each copy enters through its own receive front end, header parser and delay line, and a
merge selector plays each flow out after its configured delay, one good copy of each
packet, dropping the other. A path that fails is crossed at a packet boundary with no gap,
repeat or reorder. The block is one flat hard macro of about 31,000 cells and ten SRAMs on
IHP SG13G2, closed at 87.5 MHz. What is seen at the ports, the management protocol and the
merge rules are in doc/interface.rst; this page explains how the block does it.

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
``[8i+7:8i]``, zero beyond the frame's end. Event pulses: ``ev_unmatched``,
``ev_errored``, and ``ev_bad`` with ``ev_flow`` for a matched frame stored with a bad
verdict.

Flow table outputs
~~~~~~~~~~~~~~~~~~

``flow_enable`` (1 per flow), ``flow_delay`` (16), ``flow_offset`` (16, signed nominal
offset), ``flow_base`` (10), ``flow_size`` (11), and ``flow_written`` (1), a one-cycle
pulse in the cycle after an entry is written. The write port, from the management unit,
is ``tw_valid``, ``tw_flow`` and ``tw_entry``, whose packing ``flow_table`` defines.

Delay line to counters
~~~~~~~~~~~~~~~~~~~~~~

``ev_overflow`` with ``ev_overflow_flow``: a frame discarded because the ring or its
region was full.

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
