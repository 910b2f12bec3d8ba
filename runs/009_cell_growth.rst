Where the added cells come from
===============================

The Migmatite-FEX plan, section "Size", counts about 206,000 placed instances, 24,000 a tile and 14,000 in the top.
At synthesis the block is within it, and the growth comes from placement, repair and taps. ``make cell-breakdown``
(``scripts/cell_breakdown.py``) splits the cells that each stage added or removed by cause, from the synthesis
netlist, the placed and routed DEFs and the stage logs, and checks every step's logged changes against the flow's
size lines. The figures below are from the build of commit ``1a73100`` (run 010). The earlier build of commit
``68593b7`` had the tile at 29,532 cells, the top at 45,327 and the block at 281,583, by the first version of the
same script.

.. list-table:: Placed instances, fillers left out
   :header-rows: 1

   * - level
     - synthesis
     - routed
     - routed, without taps and end caps
     - plan
   * - tile
     - 21,969
     - 29,044
     - 27,921
     - about 24,000
   * - top
     - 17,839
     - 43,736
     - 38,583
     - about 14,000
   * - block
     - 193,591
     - 276,088
     - 261,951
     - about 206,000

.. list-table:: Routed cells by cause
   :header-rows: 1

   * - cause
     - a tile
     - the top
     - block
   * - synthesis cells kept
     - 20,303
     - 17,751
     - 180,175
   * - repeaters from the placement's repair
     - 2,913
     - 10,509
     - 33,813
   * - hold buffers
     - 1,122
     - 7,263
     - 16,239
   * - taps and end caps
     - 1,123
     - 5,153
     - 14,137
   * - port buffers
     - 980
     - 1,769
     - 9,609
   * - rebuilt logic
     - 1,298
     - 26
     - 10,410
   * - clock tree and trunk
     - 790
     - 371
     - 6,691
   * - repeaters from timing repair
     - 511
     - 285
     - 4,373
   * - limit repair and scan output buffers
     - 4
     - 609
     - 641

Rebuilt logic replaces synthesis cells (1,640 taken out in a tile), so its net effect is about 340 fewer cells a
tile.

Repeaters of the placement's repair
-----------------------------------

The top's global placement adds 14,240 repeaters in its first repair pass, and the setup repair behind the tree
takes out 3,731 of them and still meets timing. On the earlier build, 93% stood in the spine and 59% sat on the
839 broadcast and write-back nets, about 10 on each, about 39 um apart along a chain and a fifth of them less than
5 um from the next. Their input edges were 51 ps at the median against the library's 320 ps, and 97% had over
200 ps of setup slack. No constraint or script of the project sets a fanout, slew or capacitance limit tighter
than the library's.

A repeater distance for these nets follows from the kit's ``BUFx4_ASAP7_75t_R`` at SS (drive resistance 1.43
kohm, intrinsic delay 41.3 ps, input 0.51 fF) and the M4 and M5 wire of the platform's settings (19.8 ohm/um,
0.18 fF/um). The delay per micron of a repeated wire is least at L = sqrt(2 (t0 + R Cin) / (r c)) = 153 um, with an
edge of about 145 ps at the far end. Each of the 839 nets spans up to about 420 um, so two or three repeaters and
short branches into the tiles would serve, about 2,000 to 2,500 in all.

The table lists three kinds of attempt to bring the count down, each on the top of commit ``c289664`` (the same
netlist) at placement. The limit repair's rows start from a placement without the placement's own repair.

.. list-table::
   :header-rows: 1

   * - change
     - repeaters or buffers added
     - long wires found
   * - placement without its own repair (``-keep_resize_below_overflow 0``), then the stock limit repair
     - 10,602 at placement, and 40,160 cells after the tree against 39,707
     - 2,132
   * - limit repair with ``-max_wire_length`` 150 or 300 um
     - 10,672 and 10,673
     - 2,160 and 2,161
   * - limit repair keeping the full slew limit where the cells' own is tighter, with every net planned anew (``-pre_placement``), or with ``set_max_transition 320``
     - 10,601, 10,640 and 10,633
     - 2,132 to 2,142
   * - limit repair with every buffer offered, or with buffers below ``BUFx4`` barred
     - 10,613 and 10,289
     - 2,132 and 2,133
   * - limit repair with wires priced on M5 to M7, or on M2 and M3
     - 10,832 and 10,448
     - 2,134 and 2,131
   * - placement's repair at two lower prices of speed against area
     - 44.96% and 44.94% more area, against 45.23%
     -
   * - power recovery behind the tree (``repair_timing -recover_power 100``)
     - 215 fewer cells
     -

The long-wire count stays at about 2,132 in every case, which is the number of nets whose bounding box spans more
than about 75 um (2,155). So the router's limit repair cuts every wire longer than about 75 um by a rule of its
own, and its repair pass during placement gives the same count. It is not a setting of the project, and no
command option moved it, so the top's cells stay about three times the plan's estimate after routing. The
placed-instances target stays open with this cause.

Buffering on both sides of the tile boundary
--------------------------------------------

A tile output carried a token 5 fF, so the tile sized its output drivers for no wire, and the top put a buffer
within 5 um of 366 of the 832 tile outputs. The tile's modes now load each output with 15 fF, the top's wire up to
its first repeater and that repeater (commit ``9e7880e``).

.. list-table::
   :header-rows: 1

   * - figure, builds of commits ``68593b7`` and ``9e7880e``
     - 5 fF
     - 15 fF
   * - tile outputs with a top buffer within 5 um
     - 366
     - 274
   * - tile cells, routed
     - 29,532
     - 29,098
   * - tile setup and hold in the ECO stage's timing (func SS, FF)
     - +24.4 ps, +7.2 ps
     - +30.0 ps, +7.3 ps
   * - tile cell area, routed
     - 4,260.5 um2
     - 4,248.9 um2
   * - top cells, routed
     - 44,854
     - 41,843

The top's count moves by about 2,500 cells between builds of nearly the same netlist (42,353 for a top whose reset
synchronizer differs), so its change here is within that spread. The tile's outline stays the one fixed at RTL
freeze.

Other contributors
------------------

The hold buffers are second at the top, with 2,458 after the tree, 2,935 on global routes and 1,870 in the routed
repair. They take 466 um2 or 10.0% of the top's own cell area (2.76% over the block, against the 8% limit). Their
count moves between builds (5,090 on the build of commit ``0631038``). The scan enable's tree took 534 repeaters on
the earlier build, because the flow times ``scan_en`` as a core-clock input so that the shift paths get hold repair.
The taps follow the rows. The top's rows cover the spine and both end strips, and each row piece has two end caps.

Cells that a stage adds and removes within itself are not counted, because the logs do not show them. In a step that
rebuilt logic, any difference is taken as rebuilt cells. The spacing figures are from the earlier build's placement,
not from this build.
