One sign-off from a clean checkout
==================================

Commit ``1a73100`` was cloned into a new folder, with ``build/`` a new link to an empty folder under ``/var/cache``,
and one command ran both levels to GDS, the sign-off command at both levels, and the project's own checks:

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record

It took 6,127 s (1 h 42 min) and ended with ``signoff: 0 step(s) failed``. Both levels reached GDS in the first 10
minutes, and the top's sign-off run took about 55 minutes, most of it in ``drc``. ``--record`` has the sign-off
command write each level's figures to ``runs/signoff.csv`` in place of comparing them with the file, whose figures
were those of the build of commit ``68593b7``. This build's changes (the clock trunk, the ECO stage, the tiles'
output load and the held port nets) moved three figures beyond the 2% that the ``record`` check allows. These are the
top's cell area (4,945.2 to 4,676.3 um2), the top's wire length (990,017 to 969,426 um) and the tile's wire length
(309,195 to 325,903 um). A run that compared would fail that check by construction. The file written by this run is
committed beside this record. An earlier clean run of commit ``0631038`` compared with the old file and failed
``record`` at both levels, and ``electrical`` at both (a port meeting logic without a buffer, ``wb_accept[0]`` in the
tile and ``rst_n`` at the top), which led to commits ``3430e18`` and ``1a73100``.

The pending list (``signoff/pending``) was empty for the whole run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fex_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fex_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top
   * - worst setup slack, every mode at SS
     - +58.3 ps
     - +22.0 ps
   * - worst hold slack, every mode at FF
     - +7.2 ps
     - +13.8 ps
   * - static drop at the workload's power, worst rail
     - 0.232% (1.62 mV) at 10.85 mW
     - 1.675% (11.7 mV, VSS) at 116.37 mW, and 1.585% on VDD
   * - cell area
     - 4,211.3 um2
     - 4,676.3 um2
   * - die area
     - 7,135.1 um2
     - 101,638 um2

Summed rail by rail with the tile's, the functional drop is 1.90% (VSS) at the workload's power and 2.38% at 1.25
times it, against 3%.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - FLAT TIMING PASS, with setup at SS of +29.6 ps in func and capture and +168.7 ps in shift, and hold at FF of
       +7.4 ps in every mode
   * - ``clock-tree``
     - CLOCK TREE PASS, with insertion and skew alike in func and capture, 531.9 and 65.6 ps at SS, 397.4 and
       46.8 ps at TT, and 322.1 and 37.7 ps at FF
   * - ``cell-mix``
     - CELL MIX PASS, with SLVT at 6.85% of 261,951 instances, hold buffers at 2.76% of cell area (1,060 of
       38,367 um2), and 32 chains of 1,069 to 1,070 flops
   * - ``cell-breakdown``
     - passed its consistency checks: tile 29,044 cells, top 43,736, block 276,088 placed instances without fill
       (run 009)
   * - ``shift-sim``
     - shift simulation: PASS, through all 32 chains with the staggered clocks
   * - ``xcheck``
     - xcheck: PASS on the RTL and the synthesized netlists
   * - ``shift-ir``
     - SHIFT IR PASS. The random-fill shift drop is 0.094% (VDD) and 0.089% (VSS) in the tile and 0.571% and 0.590%
       at the top, which sum to 0.831% and 0.849% at 1.25 times the power
   * - ``equiv-top``
     - equivalent (exit 0), the routed top against its RTL with the tile as a black box

Worst paths
-----------

The flat paths are from the project's flat timing (``make flat-timing``) on both routed netlists with their
extracted wires, setup at SS and hold at FF, listed by ``scripts/worst_paths.py`` with one path an endpoint. The
tile's are from its sign-off run. The budget rows are those of the Migmatite-FEX plan, section "Timing budgets".

Flat, SS setup (func and capture give the same paths):

.. code-block:: text

   +29.6 ps  scan_in[26] -> u_lane6/stage2_data[345]
   +29.9 ps  scan_in[30] -> u_lane7/stage2_data[345]
   +31.6 ps  scan_in[31] -> u_lane7/slot_op[94]

These start at scan inputs, which carry nothing in func and capture and are timed with a token budget
(Migmatite-FEX constraints, section "Top port budgets"), so they fall under no budget row. The worst paths from a
register are:

.. code-block:: text

   +32.4 ps  u_decode_in.g_slot[3].decode_op[75] -> u_scoreboard.pending[16]
   +33.5 ps  u_decode_in.g_slot[3].decode_op[75] -> u_scoreboard.pending[6]
   +35.7 ps  u_decode_in.g_slot[3].decode_op[75] -> u_scoreboard.pending[22]

The decode register's fields feed the scoreboard's group update, under the row "scoreboard state to scoreboard
state".

Flat, shift at SS, all bounded by the shift constraints' limit on functional paths across tile pairs:

.. code-block:: text

   +168.7 ps  u_lane6/out_op[12] -> u_lane1/stage2_data[388]
   +176.1 ps  u_lane6/out_op[8]  -> u_lane1/stage2_data[384]
   +176.1 ps  u_lane6/out_op[12] -> u_lane0/stage2_data[388]

These are broadcast paths, under the row "broadcast, R1 to the farthest tile's kept stage".

Flat, FF hold, the same in every mode:

.. code-block:: text

   +7.4 ps  u_lane0/out_op[85] -> u_lane0/writeback_data[165]
   +7.4 ps  u_lane1/out_op[85] -> u_lane1/writeback_data[165]
   +7.4 ps  u_lane2/out_op[85] -> u_lane2/writeback_data[165]

These lie inside the tiles, from the output register to the write-back copy register, and fall under no budget row.

The tile alone (sign-off), SS setup in func and capture, then FF hold in every mode:

.. code-block:: text

   +58.3 ps  wb_accept[1] -> u_regfile.g_row[2].row_q[45]
   +59.3 ps  out_op[66] -> out_op[66]
   +59.5 ps  out_op[38] -> out_op[38]

   +7.2 ps   out_op[85] -> writeback_data[165]
   +7.4 ps   u_regfile.g_row[12].row_q[47] -> u_regfile.g_row[4].row_q[47]
   +8.1 ps   stage2_data[45] -> writeback_data[102]

The first setup path is the copy write of a write-back, on its accept, which the plan lays out in section
"Scoreboard and write-back" and which has no row of its own. The next two are the tile's side of the broadcast.
The tile's worst shift setup is +194.9 ps, into ``scan_out[0]``.

Two things were not checked in this run. The DRC deck ran on a random share of each die's windows, as the sign-off
command notes, so the windows left out were not checked. The top's figures were not compared with an earlier run,
because ``record`` wrote them.
