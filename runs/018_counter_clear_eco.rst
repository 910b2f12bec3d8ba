Counter clear as a functional ECO
=================================

Release 1.2 adds ``COUNTER_CLEAR`` (0x00C) as a functional ECO on release 1.1's routed top (Migmatite-FEX plan,
section "Counter clear (release 1.2)"). This run built the ECO in release 1.1's build folder, whose top database
``build/fex_cluster/final.odb`` is run 017's (SHA-256 ``594406f8a645dcee...``, DEF ``4824458041ebb590...``),
signed it off with ``--record`` and ran every own check on it. Commits ``d130064`` to ``dd69190``:

.. code-block:: text

   make eco-sources eco-synth eco-patch eco eco-gds
   make signoff-eco SIGNOFF_FLAGS=--record        # 57 min
   make eco-own-checks NUM_THREADS=4              # 25 min
   make ci-function-eco                           # 8 min
   make handoff NUM_THREADS=4 && make ir-record

Patches
-------

The testbench and model patch was written from the interface's Counter clear section and committed (``33aad8f``)
before the RTL patch (``6387455``). On release 1.1's RTL the patched bench's ``apb`` and ``reset_minimum`` runs fail
at their first clear (``counter clear with the core running ended with pslverr after 0 wait cycles``), and the
other ten pass.

.. list-table::
   :header-rows: 1

   * - patch
     - file
     - lines added
     - lines removed
   * - ``eco/rtl.patch``
     - ``rtl/fex_apb.sv``
     - 13
     - 3
   * -
     - ``rtl/fex_core_control.sv``
     - 26
     - 7
   * - ``eco/model.patch``
     - ``model/fex_model.sv``
     - 72
     - 5
   * - ``eco/tb.patch``
     - ``tb/fex_tb.sv``
     - 52
     - 3
   * -
     - ``tb/fex_tb_tests.svh``
     - 493
     - 1

Every existing check that the bench patch touches:

- The unmapped addresses that ``apb`` writes and reads, each expecting ``apb_pslverr``, have 0x030 in place of
  0x00C, so there are still six.
- The expected read of 0x00C is 0 without ``apb_pslverr``, and a write to it with bit 0 low expects no
  ``apb_pslverr`` in the first access cycle. A write with bit 0 high through the plain write task fails the bench,
  since it must go through the clear task.
- The bench's copy of ``LANE_DISABLE`` is updated on a write to 0x004 only, where before any mapped address other
  than 0x000 updated it.
- A counter read's failure message prints the count since the last clear. The read's conditions are unchanged.
- The model's counter check is the same loop as before until a clear, and after one it compares each read with the
  count from the clear cycles that every later read agrees on. A core reset voids the clear.
- ``apb`` and ``reset_minimum`` go on with the clear's cases after their existing sequences, so the run list stays
  at twelve, the most that the sign-off command allows.

Two faults were found by running the patched bench on the patched RTL. The ``apb`` run first failed on a
``WB_DROPPED`` read after the second clear in traffic, which matched no clear cycle that the other four counters
agreed on. Write-backs reach their increment registers a cycle after the other events, because the scoreboard
registers its accept and drop, so the clear cut them a cycle apart. The RTL patch now empties those two increment
registers too. The run then failed at ``counter 0x010 reads 72 after a clear with the cluster idle``, because the
bench's ``drain()`` puts the earlier traffic setting back when it returns. The bench patch now holds traffic off for
that check (``12bea21``). All twelve runs then pass.

Synthesis and the patch
-----------------------

The patched top synthesizes with release 1.1's script to 17,676 cells and 5,593 registers, against 17,797 and
5,593, so no register is added. Synthesis rebuilds logic that the change does not touch, and 857 register inputs
differ in structure between the two netlists. ``scripts/eco_patch.py`` told 168 apart on 4,096 random patterns, and
of the other 689 the solver proved 682 equal and found the other seven different. Those are the APB handshake's,
whose difference shows only at address 0x00C, which random patterns seldom reach. The changed inputs are the 160 counter bits, the 8 write-back increment bits and
``apb_pready``, ``apb_pslverr``, ``counter_request``, ``counter_select[2:0]`` and ``read_waiting`` (175).

The change needs no constraint of its own. The clear travels on ``counter_request`` and ``counter_ack``, which the
configuration lists as synchronized, and ``counter_select``, which it lists as held data, and the crossings check
passed with them unchanged. No register is added, so no chain is stitched; the planner stops with an error if the
new netlist has a register that the routed top lacks, and stitching a new register is not written.

For these the planner reused every routed net with the same function and reconnected 136 inputs of routed gates
that feed a changed register alone, and copied 259 cells from the new netlist (84 inverters, 48 NAND2, 46 AND3, 26
OA211, 19 AOI211 and 36 others). 101 register inputs were reconnected to copied cells. 178 routed cells then drove
nothing and were removed, and 626 fillers made way. Against the plan's estimate of 150 to 250 added cells, the ECO
added 271 with repair, removed 178, and the top grew by 93 cells to 37,991.

The new cells stand at the south end of the west strip beside the counters (x = 7 to 111 um, y = 1 to 98 um). The
median cell is 0.47 um from the centre of its drivers and loads and 240 of the 259 are within 1 um. Six are over
2 um away, the farthest an inverter 42.3 um away whose drivers and loads centre over a tile, where no row lies.
The picture in the README dots them.

.. code-block:: text

   functional_eco: 259 cells to add, 237 register inputs to reconnect, 178 cells to remove, 626 fillers to take out
   functional_eco: 601 nets to route
   functional_eco: func SS setup -234.2 ps, hold 21.0 ps, 187 slew and 1 capacitance violations
   functional_eco: shift FF setup 574.9 ps, hold -0.8 ps, 3 slew and 1 capacitance violations
   functional_eco: 37728 start cells kept from repair
   functional_eco: 772 fillers taken out near repair cells
   functional_eco: func SS setup 22.4 ps, hold 21.0 ps, 0 slew and 0 capacitance violations
   functional_eco: func FF setup 275.5 ps, hold 7.2 ps, 0 slew and 0 capacitance violations
   functional_eco: 0 router violations
   functional_eco: 0 antenna violations

The first route of the patch left 187 slews over the limit at SS on the copied high-fanout nets of the clear. Repair
buffered them with 11 buffers on 9 nets and added 1 hold buffer, with every start cell set dont-touch, and the ECO
stage took 35 s in all. The first trial of the repair legalized with the fillers in place and failed for want of
free sites. The stage now clears the fillers within 2 um of each repaired cell first.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fex_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       9 of 9 items passed
           ports, pins, pin_order, outline, placement, clock_tree, layer/M8, layer/M9: 0 changes
           listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 178 changes
   PASS  equiv        5593 of 5593 registers' next states proved equal to the synthesised netlist
   PASS  rtl          5593 of 5593 registers' next states proved equal to the RTL
   PASS  goals        cells_added 271 (at most 900), cells_removed 178 (at most 1450), cells_moved 0 (at most 0),
                      nets_rerouted 1179 (at most 1800)
   PASS  mutants      29 of 30 caught, control 20 of 20; survivor executed_count[23] stuck at 0
   figures: cells_resized 0

A first frozen check on a one-gate trial showed that the check does not compare fillers, so the exception for
fillers that the review's C1 asked for matched nothing and failed the ``listed`` item. It was taken out, and the
removed cells are listed instead. The draw of 30 and 20 mutants hit one mutant in the clear's logic
(``is_clear & apb_pwrite`` inverted), which ``apb`` caught. The survivor is release 1.1's.

.. list-table:: Release 1.1 (run 017) and the ECO top (this run)
   :header-rows: 1

   * - figure
     - release 1.1
     - with the ECO
   * - top setup, every mode at SS (sign-off)
     - +37.0 ps
     - +36.5 ps
   * - top hold, every mode at FF (sign-off)
     - +4.5 ps
     - +4.4 ps
   * - tile setup and hold (sign-off, same tile)
     - +57.0 ps, +8.5 ps
     - +57.0 ps, +8.5 ps
   * - flat setup at SS, func and capture / shift
     - +21.2 ps / +135.6 ps
     - +22.4 ps / +135.6 ps
   * - flat hold at FF, every mode
     - +7.2 ps
     - +7.2 ps
   * - flat insertion and skew at SS
     - 550.2 ps, 68.8 ps
     - 550.8 ps, 69.4 ps
   * - flat insertion and skew at FF
     - 339.0 ps, 42.7 ps
     - 339.1 ps, 42.8 ps
   * - block power at the workload
     - 116.35 mW
     - 116.36 mW
   * - functional drop, top VDD / VSS at 1x
     - 0.828% / 0.746%
     - 0.828% / 0.746%
   * - functional drop, sum VDD / VSS at 1.25x
     - 1.310% / 1.208%
     - 1.310% / 1.208%
   * - shift drop, top VDD / VSS at 1x
     - 0.347% / 0.323%
     - 0.347% / 0.323%
   * - shift drop, sum VDD / VSS at 1.25x
     - 0.537% / 0.516%
     - 0.537% / 0.516%
   * - scan chains
     - 32, 1,069 to 1,070 flops
     - 32, 1,069 to 1,070 flops
   * - SLVT share of instances
     - 6.89%
     - 6.89%
   * - hold buffers, block and top
     - 870.4 um2 (2.30%), 3,844 at the top
     - 870.3 um2 (2.30%), 3,842 at the top
   * - crosstalk bound, func and capture / shift
     - +23.9 ps / +33.0 ps
     - +25.1 ps / +33.0 ps
   * - top routed cells, block placed instances
     - 37,898, 271,010
     - 37,991, 271,103

The tile's drop is the tile's own and the same in both. The top's worst functional drop stays at the spine's south
edge near x = 233 um, far from the new cells.

Own checks
----------

``make eco-own-checks`` ran every own check on ``build/eco`` and ended ``eco-own-checks: 0 step(s) failed``: FLAT
TIMING PASS, CLOCK TREE PASS, CELL MIX PASS, the cell breakdown (271 added, 178 removed, 0 resized), CROSSTALK BOUND
PASS, shift simulation PASS through all 32 chains without delays and with the routed delays at SS and FF (0
timing-check violations), ``xcheck: PASS (rtl,synth,final)`` on the patched RTL and both netlists with 0 unknown in
392 core and 43 APB samples, SHIFT IR PASS, and the ECO top equivalent to the patched RTL (exit 0).
``make handoff`` read back 25 of 25 files, and the cluster model agrees with flat timing within 0.99 ps of setup
(``sch_op[754]``) and 0.48 ps of hold. ``make ir-record`` passed with the figures above.

Not checked
-----------

- The draw of mutants reached one mutant in the clear's logic. No further draw was made on it.
- An event of the clear cycle itself can't be told from a clear one cycle earlier at the pins, so the bench holds
  that rule only at the edges of the clear's window.
- The ECO's solver proof of unchanged registers covers the synthesized netlists, and the final layout's equivalence
  to the new netlist and to the patched RTL is the sign-off command's.
