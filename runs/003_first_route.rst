Clock trees, routing and GDS
============================

Both levels were taken from placement through clock tree, global and detailed routing to GDS at commit ``01f41d5``,
with the tile's views written from the routed tile, one corner a session. Figures are the flow's own, after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - cells, area without fill
     - 28,372, 4,209.0 um2
     - 44,991, 5,256.2 um2 (tiles 57,081 um2)
   * - SS setup, FF setup
     - +23.0, +107.0 ps
     - +67.6, +303.4 ps
   * - SS hold, FF hold
     - +22.3, +6.9 ps
     - +28.6, +6.7 ps
   * - router markers, slew and load faults
     - 0, 0
     - 0, 0
   * - SLVT share
     - 3.0%
     - 4.0%
   * - hold buffers, share of own cell area
     - 2.68%
     - 6.51%

Flat timing of both netlists with each tile copy's parasitics, in the router's timer, found 34,171 core-clock
registers with insertion of 444.7 to 494.7 ps at SS (skew 50.0 ps) and 270.8 to 314.3 ps at FF (skew 43.6 ps), setup
+70.0 ps at SS and hold +3.3 ps at FF.

Four faults were found and fixed on the way:

- After the tree the top showed -593 ps of hold, because the SDC's port delays use ``-add_delay`` and reading the SDC
  again kept the old delays without their reference pin. The flow now removes port delays before it reads the SDC
  again.
- Repair at global route added 31,669 buffers at the top against crosstalk, which no limit asks for, with one real
  slew fault. That repair is now off at the top.
- The first top tree reached 608 ps with 215 ps of skew. Larger clusters (32 sinks, 50 um) and clock layers M5 to M7
  brought it to the figures above.
- The GDS merge read the tile's files relative to the DEF's folder and brought 208 duplicate library cells. Paths are
  now absolute and the duplicates are folded back.

Sign-off's own extraction and timing, DRC, LVS and IR drop were not checked here.
