First placement of both levels
==============================

Both levels were synthesized, floorplanned, swapped to scan flops, given their power grids, placed, stitched and
legalized at commit ``dcaa744`` with the tile at BYPASS_DEPTH 3. Timing is at SS with ideal clocks, 5% derates and 35 ps
of uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - tile
     - 26,710
     - 59.1%
     - +40.9
     - 0
     - -10.7
   * - top
     - 42,191
     - 61.9% with tiles, 11.6% outside them
     - +53.8
     - 0
     - -1,776.3

The tile's utilization rose from the floorplan's 54% to 59.1% through the buffers and sizing of timing-driven
placement. The small hold miss is on inputs before any clock tree and was left to the tree's repair.

The top's hold miss sat on the clock-gating checks that the timer infers on the clock muxes' select pins, where the
flow's SDC leaves ``test_mode`` and ``scan_en`` free::

   0.00 2008.00   clock gating hold time
   -1776.31   slack (VIOLATED)

The tester never changes the select while clocks run, so the flow's SDC now disables the inferred gating check on the
six muxes (commit ``2af2ea5``). The sign-off modes fix both pins by case analysis and see no such check.

Placement added about 17,000 repeaters to the top's long spine wires, which takes its own cells from 17,868 at
synthesis to about 36,700 before taps. The plan's 14,000 did not count them.

The floorplan check passed on both levels, with four tile chains of 895 flops and 32 chains of 1,069 to 1,070 flops.
