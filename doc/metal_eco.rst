Metal-only functional ECO
=========================

The metal-only ECO makes one functional change on the kit update ECO's database with the
metal layers alone: a read of flow counters (opcode 0x02) returns the flow's service state in
reply byte 23 (the interface description, Reply frame, as patched). Bit 0 is the flow's
synchronized bit and bit 1 the path of its last played packet. No cell is added, removed,
resized or moved, fill included. The new logic is built from the spare cells that the
closed block carries (the plan, Spare cells), and only wiring changes.

The change as RTL
-----------------

The released RTL stays frozen. The change is written as patches in ``eco/`` that ``make
patched`` applies to a copy in ``build/patched``: the RTL (``service_state_rtl.patch``),
the bench and its reference model (``service_state_bench.patch``) and the interface
description (``service_state_interface.patch``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Behaviour
   * - ``u_merge.gen_state[f].last_b``, one a flow
     - takes the path of a played packet in the cycle after the play, from the registered
       decision (``dec_played``, ``dec_flow``) and the read sequencer's path registers,
       which hold it then (``next_path_b`` when ``next_valid`` is high, else
       ``read_path_b``); reset to 0, kept by an entry write
   * - ``u_mgmt.service[0]``
     - the requested flow's synchronized bit, taken in the command's issue cycle
   * - ``u_mgmt.service[1]``
     - the requested flow's ``last_b``, taken with the counters (``cnt_read``)

Reply bits 184 and 185 are ``service`` masked to zero unless the command is a status-0
read of flow counters. The synchronized bit changes at the end of a decision, and
``last_b`` and the counters a cycle later, so taking the first at the issue and the
second with the counters gives both the same decisions as the counters of the reply.

Mapping onto spares
-------------------

``flow/metal_cells.tcl`` holds the change as a netlist of spare functions over existing
signals, found by query: the Q of a named register (``u_merge.synced[f]``,
``u_merge.dec_flow``, ``u_mgmt.state``, ``u_mgmt.read_q`` and so on) or the net on the D
pin of a named register that loads the value (``u_egress.reply_held[168]`` for the
request's flow index). The two reply registers ``u_egress.reply_held[184]`` and
``[185]``, which the released netlist keeps with D tied low, take the new bits on D.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Logic
     - Spares
     - Where
   * - played path, flow decode of the decision, eight ``last_b`` flops with their enables
     - 9 mux2, 8 flops, 8 NOR2, 6 NAND2, 3 inverters
     - between the registered decision and the synchronized bits
   * - two 8:1 selections by the request's flow index
     - 14 mux2
     - each multiplexer by the bits it selects
   * - issue and counter-read decodes, the two ``service`` flops and their enables,
       the byte 23 mask
     - 2 mux2, 2 flops, 3 NOR2, 3 NAND2, 4 inverters
     - at the management unit's state registers and the reply registers
   * - repeaters and tap buffers
     - 13 drive-4 buffers, 1 AND-OR passing B1
     - along the new nets

Each group takes the free spares nearest one place, so it fills the clusters there in
turn, and a flop sits by its next-state mux. The multiplexers of the two selections each
take the spare nearest their own data inputs instead, so that a tree follows the bits it
selects and does not spread over clusters far apart. A tapped signal's new loads are cut
into groups of at most 350 um of span, and each group goes on the signal's own net or on
a buffered copy, whichever is nearest with room under the fanout limit of 8, preferring
nets that run on Metal1 to Metal3 alone. Loads far from the tapped net's driver, or more
than its fanout leaves room for, hang behind one spare buffer beside it. A group that would
still need more than 700 um of wire on the tapped net is driven by a repeater instead,
since loads joined to a tapped net directly are never repeated.
Every new net is then kept under 700 um of rectilinear spanning tree, which leaves room
below the flow's 800 um wire length for the route's detours: a net that is longer drives
its far loads through the spare buffer that keeps its tree within the limit and lies
nearest them, and that buffer's net is repeated in turn. Where the far groups lie on both
sides of the driver, so that their buffers do not fit in one tree with it, a single
buffer toward all the loads takes the net. Where no drive-4 buffer is in reach, an AND-OR
whose AND inputs stay tied low passes B1 through. Used spare flops keep
their clock, scan enable and chain, take the core reset from the nearest leaf of its tree
that has room, and are renamed to the register names of the patched netlist, so that
equivalence pairs them by name. The stage writes ``metal_mapping.tsv`` (each gate's spare
and cluster) and ``metal_connections.tsv`` (each changed pin with its old and new net).

Routing
-------

The changed nets are routed again by the same global and detailed routers as the ECO,
with only those nets touched. The new nets are held to Metal2 and Metal3, and so are the
existing nets that the change taps, since every net whose pins change is routed anew.
Every other net that lies on Metal2 and Metal3 keeps to them where the router moves it to
make room. On the layout of release 1.4 (runs/release_1_4.rst) that routed with no
violation, and:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - What
     - Result
   * - Cells
     - all 538,479 with their master, place and orientation (``metal_finish`` and
       ``scripts/metal_changes.py`` both check it)
   * - New nets
     - 66, on Metal1 to Metal3, the longest 679 um of routed wire
   * - Nets rewired
     - 160 in ``scripts/metal_changes.py``'s list: the new nets, the tapped nets, the ties
       that lost loads and the ten renamed flop outputs, and the neighbours that the router
       moved
   * - Masks changed
     - Metal1, Via1, Metal2, Via2 and Metal3 as planned, and Via3, Metal4, Via4 and
       Metal5, where 43 Metal4, 23 Via3, 15 Metal5 and 6 Via4 shapes are gone and 9
       Metal4 and 4 Via3 shapes are new
   * - Unchanged
     - TopMetal1, TopVia1, TopMetal2 and TopVia2, every cell and every pin

The upper layers change because some of the tapped nets ran partly on Metal4 or Metal5,
and a net whose pins change is routed again whole. They now run on Metal2 and Metal3, so
their upper shapes are gone, and the router moved a few wires on Metal4. Keeping those shapes would need the tapped nets' old wiring held while
only the new branches are routed, for example as special wiring in a scratch session
whose routes are then spliced into the DEF, which this flow does not do. A fix that taps
only nets on the lower layers would change Metal1 to Metal3 alone.

Checks
------

``signoff/waitara_sps_metal_eco.toml`` signs the level off with the same locked limits, the
kit update's Liberty and extraction rules, the patched design and bench, and the patched
RTL resynthesized (with the kit update's replacements) as its synthesis netlist. Its
``[frozen]`` table holds base layers, pins, pin order, outline, the clock trees and the top
metals to the kit update ECO's final DEF. The renamed spare flops are its listed
exceptions, each by its spare name and its register name, since the clock tree names
them anew on the same clock nets. Every other spare flop is compared. ``make
equivalence-metal`` proves the routed netlist equal to the patched RTL, and the level has
the own checks of the other two (clock arrivals, hold buffers, layers, reset domains, scan
shift on all eight chains, the X check and the change list).

``make handoff`` writes the level's hand-off set, with ``metal_changes.rst`` from
``scripts/metal_changes.py``: every instance connected anew, every net rewired with its
length per layer before and after, and the masks that changed.
