Migmatite-FEX integration notes
===============================

Migmatite-FEX is the front-end integer execution cluster, and you place one ``fex_cluster`` in each of the
processor's 96 cores. It takes up to eight decoded RV64I operations a cycle from decode, executes the ready ALU,
immediate-move and branch-compare operations in eight identical lane tiles (``fex_lane``), and hands every operation
on to the scheduler, at 850 MHz at the slow corner in ASAP7.

Each figure names its source. Run 024 is release 1.3, the sign-off of commit ``7475389`` from a clean checkout, and
the layout figures were read from that build's routed DEF, its LEF abstracts and its sign-off reports. Release 1.3
rebuilds both levels from their sources rather than changing a routed top, so the pin, grid, clock and chain figures
are release 1.3's own. What you see at the ports, cycle by cycle, is specified in the Migmatite-FEX interface.

Outline and pins
----------------

The die is 397.926 x 255.420 um (101,638 um2), and the core area inside a 1.08 um margin is 395.766 x 253.260 um
(100,232 um2), as the sign-off of run 024 reads them. The tiles stand in two rows of four on either side of a 70.2 um
spine, lane 2c north and lane 2c+1 south in column c, with the north tiles mirrored so that the pins of all eight
face the spine. Each tile is 80.568 x 88.560 um, the channels between columns are 10.73 to 10.87 um wide, and the
west and east end strips are 21.6 um (routed DEF of run 024). The floorplan is derived in the Migmatite-FEX plan,
section "Floorplan".

.. list-table:: Signal pins of ``fex_cluster`` (routed DEF of run 024)
   :header-rows: 1
   :widths: 10 42 16 32

   * - edge
     - ports
     - layers
     - position
   * - west
     - ``dec_valid[7:0]``, ``dec_op[767:0]``, ``dec_ready`` (777 pins)
     - M4 (446), M6 (331)
     - y = 89.9 to 167.5 um, level with the spine
   * - east
     - ``sch_valid``, ``sch_op``, ``sch_done``, ``sch_taken``, ``sch_ready``, ``sch_flush``, ``wb_valid``, ``wb_rd``,
       ``wb_tag``, ``wb_data`` (1,110 pins)
     - M4 (632), M6 (478)
     - y = 89.9 to 168.2 um
   * - south, corner
     - ``clk``, ``rst_n``
     - M7, 0.032 x 0.4 um
     - x = 4.0 and 5.0 um
   * - south
     - APB3 (83 pins)
     - M7
     - x = 1.0 to 103.3 um, with ``apb_pwdata[31:8]``, which no register reads, at the two ends of the edge
   * - south
     - ``test_mode``, ``scan_en``
     - M7
     - x = 45.8 and 194.1 um
   * - south
     - ``scan_clk0`` to ``scan_clk3``
     - M7
     - x = 62.0 um for ``scan_clk0``, 152.1 to 152.3 um for the others
   * - south
     - ``scan_in[31:0]``
     - M7
     - groups of eight at about x = 101, 193, 284 and 375 um, ``scan_in[8p+7:8p]`` for pair p
   * - south
     - ``scan_out[31:0]``
     - M7
     - x = 203.8 to 207.8 um
   * - north
     - none
     -
     -

The cluster has 2,042 signal pins, 1,183 inputs and 859 outputs. Pins on M4 are 0.084 x 0.024 um, on M6 0.069 x
0.032 um and on M7 0.032 x 0.069 um.

The tiles route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power only (Migmatite-FEX plan, section
"Levels, clocks and modes"). The top's signals cross the tiles on M7. The pitches below are those of the kit's
technology LEF, and the tile's pin counts are those of the tile LEF of run 024.

.. table:: Layers

   ======  =========  =====  ======================================  ================================================
   layer   direction  pitch  tile                                    top
   ======  =========  =====  ======================================  ================================================
   M1, M2  V, H       36 nm  rails and follow-pins, signals on M2    rails and follow-pins, signals on M2
   M3      V          36 nm  signals, 593 pins                       signals
   M4      H          48 nm  signals                                 signals, west and east pins
   M5      V          48 nm  signals, 389 pins with ``clk``, straps  signals, clock trunk
   M6      H          64 nm  signals, straps, supply pins            signals, west and east pins, clock trunk
   M7      V          64 nm  not used                                signals over the tiles, south pins, clock trunk,
                                                                     straps
   M8, M9  H, V       80 nm  not used                                supply mesh, bump pins on M9
   ======  =========  =====  ======================================  ================================================

The cluster's LEF abstract blocks M1 to M9 over the whole die. You cannot route across the cluster on any metal
layer, and only the pad layer above M9 is left to you, for the bumps. The tile's abstract blocks M1 to M6 over the
tile, and the top keeps no cell rows in the channels, which carry wires only. The top's DEF holds no placement or
routing blockages of its own.

Power
-----

The cluster has one supply pair, VDD and VSS, with no switch or second domain. It is fed from 40 bumps on a 50 um
grid over the whole die, centred at x = 25 to 375 um and y = 25 to 225 um. The nets alternate in both directions,
and the bump at (25, 25) um is VDD. Each bump is a pin on M9 made of the straps of its net under a 16 um pad
(routed DEF of run 024).

Under the bumps the top has an M9 mesh and an M8 mesh, each of straps 2 um wide, a VDD and VSS pair every 6 um.
M7 straps 0.544 um wide, a VDD and VSS pair every 5.4 um, run over the tiles and join each tile's M6 supply pins,
18 of each net on a tile (tile LEF of run 024). These are the tile's M6 straps, a pair every 5.4 um and two more
pairs under the pin edge, where the tile's worst drop lies. Inside a tile the grid continues on M6 and M5 straps
down to the M2 follow-pins and M1 rails.

Your supply must reach each of the 40 bump sites, with the net given above, through the pad layer onto the M9 bump
pins. The cluster has no other supply pins. The sign-off's drop analysis takes the bumps as ideal sources, and the
figures under "IR drop" begin there. The functional workload draws 116.4 mW, of which 11.04 mW are a tile's, and
random-fill shift draws 54.7 mW (run 024).

Clock
-----

``clk`` enters on the south edge 4 um from the southwest corner. A held trunk of LVT ``BUFx12`` cells runs up the
west strip and along the spine to its centre, and balanced branches drive the four pair muxes, whose clock buffers
feed the tiles' clock pins, and the core mux that clocks the top's own registers (Migmatite-FEX plan, section
"Clock and power"). The plan derives the trunk's delay to a tile's clock pin, 291.5 to 295.8 ps at SS in run 010.
That delay was not measured for release 1.3.

Balance the core's clock spine against the insertion below, which is measured flat over all 34,171 core-clock
registers of the cluster, the tiles' included. Func and capture give the same figures. The limits are 595 ps of
insertion and 100 ps of skew, which match the core's other clusters.

If you stop ``clk`` in functional operation, keep it running from the start of an APB write to ``CTRL`` or
``LANE_DISABLE`` until 5 core cycles after the write completes. The core can miss a setting sent while ``clk`` is
stopped (Migmatite-FEX interface, section "Settings").

.. table:: Flat core-clock tree from the ``clk`` pin, without derates (run 024)

   ======  =================  ===========================  =======
   corner  earliest register  latest register (insertion)  skew
   ======  =================  ===========================  =======
   SS      462.5 ps           525.5 ps                     63.0 ps
   TT      346.8 ps           397.6 ps                     50.8 ps
   FF      281.2 ps           325.1 ps                     43.9 ps
   ======  =================  ===========================  =======

Both ends of the range are the top's registers, behind the core mux. The earliest is a scheduler output register
and the latest an issue register. The tiles' registers lie between them, at 470.6 to 512.0 ps at SS. A clock gate
of the top whose registers lie along the spine is copied near each group of them (173 copies, with 69 buffers on
their enables, routed DEF of run 024), because a single gate's far branch would reach its registers late.

Port budgets
------------

Each port delay counts from the mean clock arrival at the top's registers (Migmatite-FEX constraints, section
"Clocks and modes"). Sign-off reads that mean as 495.7 ps at SS, 371.9 ps at TT and 301.8 ps at FF for ``clk``,
and as 138.9 ps, 100.4 ps and 79.4 ps for ``apb_pclk`` (run 024). The budgets therefore assume that the registers on
your side of each interface see the same clock edge as the cluster's registers, that is, that your spine delivers
``clk`` to the pin earlier by that mean. Any skew between your registers and the cluster's comes out of your share
of the cycle, because the cluster's budgets hold none.

.. table:: Top port budgets at SS, with the share of the cycle left inside the cluster

   ======================================================  ============  ======  ======  ============
   ports                                                   clock         input   output  inside
   ======================================================  ============  ======  ======  ============
   ``dec_valid``, ``dec_op``                               ``core_clk``  530 ps          about 580 ps
   ``dec_ready``                                           ``core_clk``          590 ps  about 550 ps
   ``sch_ready``, ``sch_flush``                            ``core_clk``  650 ps          about 460 ps
   ``sch_valid``, ``sch_op``, ``sch_done``, ``sch_taken``  ``core_clk``          590 ps  about 550 ps
   ``wb_valid``, ``wb_rd``, ``wb_tag``, ``wb_data``        ``core_clk``  650 ps          about 460 ps
   APB3 signals                                            ``apb_clk``   4 ns    4 ns
   ``scan_in``, ``scan_out`` in func and capture           ``core_clk``  100 ps  100 ps  not captured
   ======================================================  ============  ======  ======  ============

The delays are those of the Migmatite-FEX constraints, section "Top port budgets", and the shares inside are those of
the Migmatite-FEX plan, section "Timing budgets". The minimum delays are all 0. The cluster therefore closes hold
against inputs that change at its clock edge, and its outputs keep their value until that edge. Sign-off assumes a
``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output. With these budgets the top closed in all three modes,
with a worst setup slack of +30.4 ps at SS and a worst hold slack of +2.8 ps at FF, and flat timing gave +38.7 ps
and +9.1 ps (run 024).

The cluster's Liberty model, ``fex_cluster.ss.lib``, ``.tt.lib`` and ``.ff.lib``, lets you time the core with the
cluster as one cell. Use the SS model for setup and the FF model for hold. Each model is written from the routed
cluster linked flat over its eight tiles, each tile with its own extracted wires, under the functional constraints,
so it covers ``core_clk`` and ``apb_clk`` and not the test modes. Its arcs are measured from the ``clk`` and
``apb_pclk`` pins and include the cluster's clock tree. The models were written without driving cells on the
inputs, because a view would otherwise count the clock port's driver into each arc. The input arcs start at the
pins, and your timer adds your own drivers. Timed at SS under the same port delays, the SS model agrees with flat timing of the same layout within 0.97 ps of setup and 0.49 ps of hold at every ``dec_*``, ``sch_*`` and ``wb_*`` port (run 024). Its ``area`` is the sum of the cells' areas (37,057 um2), not the outline. The test-mode ports (``scan_*``, ``scan_en``, ``test_mode``) have no arcs, because the model is written in functional mode.

Scan and test
-------------

All registers are scanned, in 32 chains. Chain k starts at ``scan_in[k]``, runs through chain k mod 4 of tile k/4 and
then through its share of the top's registers, and ends at ``scan_out[k]`` (Migmatite-FEX plan, section "Test"). Each
tile chain holds 895 flops and each top share 174 or 175, which makes the chains 1,069 or 1,070 long (shift
simulation of run 024).

.. table:: Tile pairs in shift

   ====  ================================================  =============  ============  ========
   pair  tiles                                             shift clock    rising edge   chains
   ====  ================================================  =============  ============  ========
   0     ``u_lane0``, ``u_lane1`` and the top's registers  ``scan_clk0``  0 ns          0 to 7
   1     ``u_lane2``, ``u_lane3``                          ``scan_clk1``  1 ns          8 to 15
   2     ``u_lane4``, ``u_lane5``                          ``scan_clk2``  2 ns          16 to 23
   3     ``u_lane6``, ``u_lane7``                          ``scan_clk3``  3 ns          24 to 31
   ====  ================================================  =============  ============  ========

Chains 0, 4, 9, 13, 18, 22 and 27 are 1,069 flops long and give their data inverted at ``scan_out``. The other 25 are
1,070 long and not inverted (shift simulation of run 024). Each chain runs through its tile first, so the data only
passes from a later edge to an earlier one, and no lockup latch is needed.

The shift clocks run at 4 ns (250 MHz) with a 50% duty cycle. The tester drives ``scan_in[k]`` within 0 to 1 ns
after the rising edge of pair k/8, and ``scan_out`` is valid from 1 ns before the next rising edge of pair 0 until
that edge. The other ports are timed against ``scan_clk0`` with 1 ns either way. These delays count from the mean
arrival of each shift clock at the registers, which is 510.9 ps at SS at the top's registers for ``scan_clk0``
(sign-off of run 024).

Apply the modes in this order:

#. With all clocks stopped, raise ``test_mode`` and keep it high for the whole test. The reset pins then drive the
   resets directly, without their synchronizers.
#. Raise ``scan_en`` with the clocks stopped. The pair and APB clock muxes then pass the shift clocks, the clock
   gates are open and each flop takes its scan input.
#. Shift with ``scan_clk0`` to ``scan_clk3``. Hold ``clk`` and ``apb_pclk`` still, as the shift simulation does.
#. Stop the shift clocks and lower ``scan_en``.
#. Capture at speed on ``clk`` (1.176 ns) and ``apb_pclk`` (10 ns), with the shift clocks still.
#. Stop ``clk`` and ``apb_pclk`` before ``scan_en`` rises again.

Because the muxes have no glitch protection, ``scan_en`` and ``test_mode`` must not change while a clock runs. In
test mode, ``rst_n`` and ``apb_presetn`` reach the registers' synchronous resets as data, and they must likewise be
changed only while the clocks are stopped. The testbench's capture run exercises both resets through this bypass.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are active low and asynchronous at the
pins. Each is synchronized in its own domain. Keep both clocks running while either reset is asserted, because the
synchronizers and the core reset's handshake with the APB domain need their edges.

.. list-table:: Resets (Migmatite-FEX plan, section "Resets")
   :header-rows: 1
   :widths: 14 24 62

   * - reset
     - minimum low time
     - after it ends
   * - ``rst_n``
     - 48 ``clk`` cycles (56.4 ns)
     - ``dec_ready`` rises. Operations pass unexecuted until the core has asked for and received the settings,
       and after that until their sources have been written again, because every register starts pending.
       ``CTRL`` and ``LANE_DISABLE`` keep the values last written.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles (40 ns)
     - ``apb_pready`` stays low for three more ``apb_pclk`` cycles. ``CTRL`` and ``LANE_DISABLE`` return to
       0x1 and 0x00, and the core receives them.

The core reset's minimum is long enough for the APB domain to see it, so that a counter read still waiting when the
APB domain sees the reset ends with ``apb_pslverr`` before the core leaves reset. A counter read or clear
(``COUNTER_CLEAR``, new in release 1.2) that is waiting when ``rst_n`` falls can end either way, and the counters
are 0 after the reset in both cases (Migmatite-FEX interface, sections "Counter clear" and "Where requests
meet"). Neither reset depends on the other. You can assert and release
them in any order, alone or together. While the core domain is in reset, ``dec_ready`` and ``sch_valid`` are low and
write-backs are ignored. While the APB domain is in reset, ``apb_pready`` is low. The full behaviour is in the
Migmatite-FEX interface, sections "Resets" and "Settings".

IR drop
-------

Add these drops to your grid's own drop from the supply to the bumps. They are static drops from the bumps, in
percent of the 0.7 V supply at which the analysis runs. The functional figures are the sign-off's, at the
testbench's sustained workload, and the shift figures are from the project's random-fill shift analysis at the same
split and scale (run 024).

.. table:: Worst static drop at the workload's power, and both levels' sum at 1.25 times it (run 024)

   ====  ================  ================  ================  ================  =========  ==========
   rail  tile, func        top, func         tile, shift       top, shift        sum, func  sum, shift
   ====  ================  ================  ================  ================  =========  ==========
   VDD   0.186% (1.31 mV)  0.821% (5.75 mV)  0.088% (0.62 mV)  0.336% (2.35 mV)  1.259%     0.530%
   VSS   0.201% (1.41 mV)  0.658% (4.60 mV)  0.086% (0.60 mV)  0.307% (2.15 mV)  1.074%     0.491%
   ====  ================  ================  ================  ================  =========  ==========

The limits are 0.6% in the tile and 1.8% at the top at the workload's power, and 3% per rail for the sum at 1.25
times the power (Migmatite-FEX plan, section "Clock and power"). The tile's drop adds to the top's because the
tiles are fed through the top's grid.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off layout to ``build/handoff/``, with one folder for each level,
``sdc/`` for the constraints and a ``MANIFEST`` that lists the commit and a checksum of each file.

.. table:: Views in ``build/handoff/``, LEVEL being ``fex_lane`` or ``fex_cluster``

   =============  ===================================================  ===============================================
   view           files                                                use
   =============  ===================================================  ===============================================
   LEF abstract   ``LEVEL/LEVEL.lef``                                  placing and routing the core around the cluster
   GDS            ``LEVEL/LEVEL.gds``                                  the core's GDS merge, DRC and LVS
   Liberty        ``LEVEL/LEVEL.ss.lib``, ``.tt.lib``, ``.ff.lib``     timing with the level as one cell
   final netlist  ``LEVEL/LEVEL.v``                                    timing, simulation and equivalence, the
                                                                       top with eight ``fex_lane`` instances
   flat netlist   ``fex_cluster/fex_cluster.flat.v``                   the top with the tiles' cells in place
   SPEF           ``LEVEL/LEVEL.ss.spef``, ``.tt.spef``, ``.ff.spef``  the level's own wires, the tile's read
                                                                       once for each instance
   SDC            ``sdc/LEVEL.MODE.sdc``                               MODE being ``func``, ``shift`` or ``capture``
   =============  ===================================================  ===============================================

The tile's Liberty views state its input budgets as hold requirements, raised above what the tile's own padding
would need (Migmatite-FEX constraints, section "Tile budgets"). A path into a tile that meets the view gives the
input's worst register its minimum input delay with 5 ps to spare. The views made before release 1.3 give the
padding alone.

The kit has a single RC rule set, so the three SPEF files of a level come from the same rules. Each is extracted in
a session of its own, and they differ only in the last digits of four or five values (run 024). Read the tile's
SPEF once for each of the eight instances (``read_spef -path u_laneN``).

The SDC files are written from the routed sessions. Each stands alone and sources no other file. The project's own
constraints count each port delay from the mean clock arrival at the registers, and the written files give that as a
number from the ideal clock edge at the pin instead. The ``-max`` delays take the arrival at SS, and the ``-min``
delays the arrival at FF. Use them for setup at SS and for hold at FF. A number has no clock path in common with the
register, so each output's number includes the common-path credit between the budget's reference register and the
register that drives the output, the smallest over its drivers. Inputs earn no such credit in the timer, as in
sign-off. Outputs under a bound that ignores clock latency get a bound of their own. Release 1.2's files, written
before this, lose the credit (up to 62.5 ps at the top at SS). From release 1.3 on, the read-back times both levels
flat with each file and with the level's own constraints, and fails any port whose slack differs by more than
0.5 ps. On release 1.3's layouts every port agreed within 0.0005 ps, and all 25 files read back (run 024).

``make handoff`` fails if any view does not read back, or if the cluster's SS model differs from flat timing by more
than 5 ps at any ``dec_*``, ``sch_*`` or ``wb_*`` port.

Open items
----------

- The block draws 116.42 mW at the workload (run 024), 3.62 mW over release 1.3's own goal of at most 112.8 mW,
  which five attempts missed. The spine's wires and the registers' clock pins draw most of the power, and both
  follow from the RTL's activity and the floorplan, which this release keeps. The goal is the release's, not a limit
  of the specification.
- The top's hold slack at sign-off is +2.8 ps at FF, against +4.4 ps in release 1.2. Every mode and corner passes,
  and hold buffers are 0.93% of the block's cell area (5,233 cells, run 024), under the 8% limit.
- Sign-off times no crosstalk. A separate check times the top's spine nets of 75 um or more at SS with their
  coupling counted twice, and at FF with it taken out. In func and capture they keep +18.1 ps of setup and +6.0 ps
  of hold slack, and in shift +82.7 ps and +5.9 ps (run 024). Glitches were not timed.
- The routed top's proof of equivalence runs without the equivalence checker's guard against pulses, because the
  top has two clocks, so it does not look for glitches on clocks and resets. The sign-off's crossings and clock
  checks cover them (Migmatite-FEX design review, finding E4).
- The tile's Liberty views cannot state what the other endpoints of an input with many registers behind it need,
  nor the budget of 0 on ``scan_in`` in func and capture. If you time a tile on its own views, note that only the
  project's tile-budget check on the flat top guards these (Migmatite-FEX design review, findings V2 and V4).
- The tile's result outputs are budgeted at 50 fF. On release 1.3's top 160 of their 800 nets carry more, up to
  73.8 fF at SS with the pins (tile-budget check of run 024). The top's sign-off times each of them through the
  tile's Liberty view.
- Three mutants survive the draws, each with a reason argued from the RTL (run 025): in the test command's draw the
  top's ``executed_count[23]`` stuck at 0, which the bench's short runs never reach, and the tile's reset term of
  ``out_done``, which a reset of two edges or more makes no difference to; in the draw of seed 3 the priority of a
  group write over write-back port 2 in lane 5's copy of x25, which traffic that keeps the protocol never reaches.
  Run 025 gives each reason. The draw of seed 2 catches all of its mutants with the directed counter-read bench
  (run 026).
