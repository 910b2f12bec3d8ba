Release 1.0
===========

Commit ``8d36b84`` was cloned into a new folder, with ``build/`` a new link to an empty folder under ``/var/cache``,
and three commands ran one after the other:

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff NUM_THREADS=8
   make ir-record IR_MAP_DIR=doc

The first built both levels from RTL to GDS, ran ``signoff run signoff/NAME.toml --release`` on the tile and on the
top, and then every own check. It took 6,925 s (1 h 55 min) and ended with ``signoff: 0 step(s) failed``. The
layouts are byte for byte those of run 011 (same DEF and GDS checksums), since the flow gives the same result on
every run at a fixed thread count. With ``--release`` the ``record`` check compared every figure with
``runs/signoff.csv`` as written by run 011, and all lay within 2%. The pending list was empty. ``make handoff`` took
200 s and passed, and ``make ir-record`` passed (run 013).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fex_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fex_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top
   * - worst setup slack, every mode at SS
     - +58.3 ps
     - +72.3 ps
   * - worst hold slack, every mode at FF
     - +7.2 ps
     - +9.2 ps
   * - static drop at the workload's power, worst rail
     - 0.232% (1.62 mV, VDD) at 10.85 mW
     - 1.615% (11.3 mV, VSS) at 117.64 mW
   * - cell area
     - 4,211.3 um2
     - 4,781.2 um2
   * - die area
     - 7,135.1 um2
     - 101,638 um2

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - FLAT TIMING PASS. Setup at SS is +47.4 ps in func and capture and +144.8 ps in shift. Hold at FF is +7.4 ps in
       every mode
   * - ``clock-tree``
     - CLOCK TREE PASS. Insertion and skew in func and capture are 523.3 and 58.2 ps at SS, 390.4 and 40.7 ps at TT,
       and 314.6 and 31.1 ps at FF
   * - ``cell-mix``
     - CELL MIX PASS. SLVT is 6.33% of 260,228 instances, hold buffers 2.32% of the cell area (893 of 38,472 um2), and
       the 32 chains hold 1,069 to 1,070 flops
   * - ``cell-breakdown``
     - passed its consistency checks. The tile has 29,044 cells and the top 42,013, and the block has 274,365 placed
       instances without fill
   * - ``shift-sim``
     - shift simulation: PASS. All 32 chains of the top and the 4 of the tile pass without delays and with the routed
       delays at SS and FF, with 0 timing-check violations. The top's annotated runs took 805 and 799 s side by side
   * - ``xcheck``
     - xcheck: PASS on the RTL and the synthesized netlists
   * - ``shift-ir``
     - SHIFT IR PASS. Random-fill shift drops are 0.094% and 0.089% in the tile and 0.573% and 0.590% at the top (VDD,
       VSS)
   * - ``equiv-top``
     - equivalent (exit 0), the routed top against its RTL with the tile as a black box

Hand-off
--------

``make handoff`` wrote 25 views and the manifest to ``build/handoff/``, and read every one back:

.. code-block:: text

   handoff_read: 25 of 25 files read back
   HANDOFF READ PASS
   # commit 8d36b8482579071445345cf86a6f9577f59a02eb clean

The shipped netlists are the files that the shift simulation ran on. Their checksums in the manifest equal those of
``build/fex_lane/final.v`` and ``build/fex_cluster/final.v`` (``f842f8dc...`` and ``6a97bbdf...``).

``make handoff`` also builds the layout first, so that it serves from a clean checkout. Run alone in a new clone of
commit ``8847ca5`` with an empty ``build/``, it built both levels and every view in 480 s, and the 25 files carry the
same checksums as the release's.

Each SDC was timed again on the shipped netlist and SPEF, for setup at SS and hold at FF, against the worst slack of
the original constraints. The numbers lose the reference register's common-path credit, which the check allows for.

.. list-table:: Worst slack with the written SDC, against the original constraints (ps)
   :header-rows: 1

   * - level and mode
     - SS setup
     - FF hold
     - credit allowed at SS
   * - tile, func and capture
     - +24.5 against +32.2
     - +7.4 against +7.4
     - 32.9
   * - tile, shift
     - +166.3 against +174.0
     - +7.4 against +7.4
     - 32.9
   * - top, func and capture
     - +62.3 against +62.3
     - +14.5 against +14.5
     - 62.5
   * - top, shift
     - +120.0 against +120.0
     - +11.3 against +11.3
     - 61.7

The original slacks here are the router's timer's, which reads the top's setup 10 ps below sign-off's.

The cluster's SS model was compared with flat timing of the same layout at every ``dec_*``, ``sch_*`` and ``wb_*``
port, under the same numeric port delays:

.. code-block:: text

   model_compare: dec: largest setup difference -0.90 ps at dec_ready
   model_compare: dec: largest hold difference -0.18 ps at dec_op[615]
   model_compare: sch: largest setup difference -0.99 ps at sch_op[643]
   model_compare: sch: largest hold difference -0.36 ps at sch_op[630]
   model_compare: wb: largest setup difference +0.10 ps at wb_tag[29]
   model_compare: wb: largest hold difference -0.17 ps at wb_tag[29]
   model_compare: 1887 of 1887 ports compared, table in build/model_compare/summary.txt
   MODEL COMPARE PASS

The largest difference between the model and flat timing is 0.99 ps, in setup at ``sch_op[643]``.

After the release, ``make handoff-read-fault model-compare-fault ir-record-fault`` ran on the same build. Every
damaged view failed the read-back, the comparison caught a setup arc 50 ps too slow and a missing port, and the drop
record caught each of its five faults.

Worst paths
-----------

Flat, SS setup in func and capture, and FF hold in every mode, all inside the tiles:

.. code-block:: text

   +47.4 ps  u_lane0/stage2_rd[21] -> u_lane0/out_op[23]
   +7.4 ps   u_lane0/out_op[85] -> u_lane0/writeback_data[165]

Flat, shift at SS, bounded by the shift constraints' limit on functional paths across tile pairs:

.. code-block:: text

   +144.8 ps  u_lane6/out_op[12] -> u_lane1/stage2_data[388]

Not checked in this run: the random draw of the DRC windows (the deck ran on a share of each die's windows, as the
sign-off command notes), a TT timing model against flat timing, and the placed-instance estimate, which stays open
(274,365 against about 206,000).
