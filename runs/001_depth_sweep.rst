Tile size against bypass depth
==============================

The tile was synthesized alone at SS over LVT, RVT and SLVT with BYPASS_DEPTH set to each value in its range, on the
tile RTL of commit ``cf7b3ad`` (the depth given to synthesis as a parameter). Each run met 1.176 ns by synthesis's own
layout estimate, with 4 to 5 ps to spare.

.. list-table::
   :header-rows: 1

   * - BYPASS_DEPTH
     - cells
     - registers
     - area (um2)
   * - 1
     - 17,607
     - 2,460
     - 2,803.8
   * - 2
     - 20,292
     - 3,020
     - 3,108.3
   * - 3
     - 21,952
     - 3,580
     - 3,390.3

A step of depth costs 560 registers (eight lanes of 70 bits) and 1,660 to 2,690 cells, against the 1,500 in the
Migmatite-FEX plan, section "Bypass depth". Depth 3 comes nearest the tile's estimate of 24,000 cells, so it was set
as the default in commit ``6f75263``. Its area with every flop counted as its scan twin is 3,651 um2, which at 54%
gives a core of 78.408 x 86.400 um (320 rows, aspect 1.10) and a die of 80.568 x 88.560 um. That is about 6% wider
and 5% taller than the plan's estimate of 76 x 84 um, because the plan counted 3,100 flops.

Timing after placement was not checked at depths 1 and 2, because those depths were not placed.
