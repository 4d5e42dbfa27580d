Sign-off: first whole run of the routed block
=============================================

``make signoff`` ran the own checks of the finished layout, their planted faults and
then the whole sign-off on the layout of ``route_first.rst`` with both directions of
ports buffered. Every check that finished passed except those that need the
top-level testbench, which could not run since ``design.json`` names no bench files yet.

The RTL changed after this layout was synthesized (the fix for frames of a disabled
flow, and further edits in progress), so this run signs off the layout of the earlier
RTL; ``make signoff`` rebuilds it from the current sources.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack (both modes, three corners)
     - pass
   * - electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - placement, macros, grid, antenna, routing
     - pass (no router marker; the 156 notch ports raise none here)
   * - lvs
     - pass
   * - drc
     - not finished when this was written: the main rules and two of the six parts of
       the extra rules had run, with no marker
   * - equiv, rtl, crossings, structure, size, lock
     - pass
   * - bench, gatesim, mutants, coverage, power, ir, design (its bench item)
     - error: the design's bench needs "top" and "files"

Timing at sign-off (extracted, 5% derates), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - +0.529 / +3.107 / +3.430
     - +0.127 / +0.095 / +0.047
   * - shift
     - +4.402 / +5.217 / +5.663
     - +0.219 / +0.114 / +0.058

The hold margin of 0.1 ns that repair keeps on estimates comes down to 0.047 ns after
extraction at the fast corner.

Own checks: ``check-clocks`` (insertion 2.94 / 1.91 / 1.31 ns for ``clk_core`` at the
slow, typical and fast corners against a bound of 4.57 ns, skew 0.286 / 0.201 /
0.140 ns against 0.457 ns, SRAMs within 0.171 ns of their read data registers),
``check-hold-buffers`` (3,697 hold buffers, 2.21% of the cell area) and
``check-gds-layers`` (no TopMetal2 or TopVia2 shape) passed, and each failed on its
planted fault in ``check-layout-fails``.

Supply feed points and IR drop
------------------------------

The block's TopMetal1 straps run upright, 2.2 um wide, 75.6 um apart for each net. We
take the chip's TopMetal2 straps as horizontal, 150 um apart for each net, VDD and VSS
alternating (VDD at 37.5 um from the die's lower edge, VSS 75 um above each VDD strap).
``make power-sources`` writes one feed point on TopMetal1 at every crossing of a strap
of the same net into the ``[power]`` table of the sign-off configuration: 1,056 points
for VDD on 66 straps and 1,044 for VSS on 67.

Sign-off's ir check could not run (no bench, so no workload activity). A probe outside
the flow, with the layout tool's grid analysis, the typical corner, a default input
activity of 0.1 per cycle (105 mW in all) and the same feed points, read a worst drop
of 3.8 mV on VDD (0.32%) and 2.8 mV on VSS (0.23%), against the limit of 3%. That is an
estimate with assumed activity and the tool's own resistances, not a sign-off figure.
