Release 1.1
===========

Commit ``b4bcf9a`` was cloned into a new folder, with ``build/`` a new link to an empty folder under ``/var/cache``,
and three commands ran one after the other:

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff NUM_THREADS=8
   make ir-record IR_MAP_DIR=doc

The first built both levels from RTL to GDS, ran ``signoff run signoff/NAME.toml --release`` on the tile and on the
top, and then every own check. It took 6,673 s (1 h 51 min) and ended with ``signoff: 0 step(s) failed``. The routed DEF
of each level is byte for byte that of run 016 (same checksums), since the flow gives the same result on every run
at a fixed thread count, and the commits between the two change documents and pictures only. With ``--release`` the
``record`` check compared every figure with ``runs/signoff.csv`` as run 016 wrote it, and all lay within 2%. The
pending list was empty. ``make handoff`` took 199 s and passed, and ``make ir-record`` passed.

``runs/signoff.csv`` was not written again. Its 29 figures were compared with the ``figures`` of this run's two
``report.json`` files at the precision that the file holds, and all 29 are equal, so the file is this build's
record as well.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fex_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fex_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS
   CLOCK TREE PASS
   CELL MIX PASS
   CROSSTALK BOUND PASS
   shift simulation: PASS
   xcheck: PASS (rtl,synth)
   SHIFT IR PASS
   equivalence: equivalent (exit 0) after 4 s
   signoff: 0 step(s) failed

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top
   * - worst setup slack, every mode at SS
     - +57.0 ps
     - +37.0 ps
   * - worst hold slack, every mode at FF
     - +8.5 ps
     - +4.5 ps
   * - static drop at the workload's power, worst rail
     - 0.221% (1.54 mV, VDD) at 10.83 mW
     - 0.828% (5.79 mV, VDD) at 116.35 mW
   * - cell area
     - 4,204.5 um2
     - 4,269.5 um2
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
     - FLAT TIMING PASS. Setup at SS is +21.2 ps in func and capture and +135.6 ps in shift. Hold at FF is +7.2 ps in
       every mode
   * - ``clock-tree``
     - CLOCK TREE PASS. Insertion and skew in func and capture are 550.2 and 68.8 ps at SS, 415.5 and 51.3 ps at TT,
       and 339.0 and 42.7 ps at FF. The insertion at SS is 4.8 ps under the plan's aim of 555 ps
   * - ``cell-mix``
     - CELL MIX PASS. SLVT is 6.89% of 256,873 instances, hold buffers 2.30% of the cell area (870.4 of 37,905 um2),
       and the 32 chains hold 1,069 to 1,070 flops
   * - ``cell-breakdown``
     - passed its consistency checks. The tile has 29,139 cells and the top 37,898, and the block has 271,010 placed
       instances without fill
   * - ``crosstalk-bound``
     - CROSSTALK BOUND PASS. With the coupling of the spine's nets of 75 um or more counted twice, setup at SS is
       +23.9 ps in func and capture and +33.0 ps in shift
   * - ``shift-sim``
     - shift simulation: PASS. All 32 chains of the top and the 4 of the tile pass without delays and with the routed
       delays at SS and FF, with 0 timing-check violations. The top's annotated runs took 727 and 721 s
   * - ``xcheck``
     - xcheck: PASS on the RTL and the synthesized netlists, 0 unknown in 392 core and 43 APB samples
   * - ``shift-ir``
     - SHIFT IR PASS. Random-fill shift drops are 0.082% and 0.090% in the tile and 0.347% and 0.323% at the top
       (VDD, VSS)
   * - ``equiv-top``
     - equivalent (exit 0), the routed top against its RTL with the tile as a black box
   * - ``handoff``
     - HANDOFF READ PASS, 25 of 25 files read back, and MODEL COMPARE PASS. The cluster's SS model agrees with
       flat timing within 1.00 ps of setup (``sch_op[754]``) and 0.48 ps of hold (``sch_taken[2]``) at all 1,887
       ``dec_*``, ``sch_*`` and ``wb_*`` ports. The manifest names commit ``b4bcf9a`` (clean)
   * - ``ir-record``
     - IR RECORD PASS. Functional drop at 1x is 0.221% on both rails in the tile and 0.828% (VDD) and 0.746% (VSS)
       at the top, and the sums at 1.25 times the power are 1.310% and 1.208%. In shift the sums are 0.537% and
       0.516%

Drop maps
---------

``make ir-record IR_MAP_DIR=doc`` drew both levels' maps for the functional workload, the worse one at both levels.
The top's worst cells are on the spine's south edge near x = 233 um (``rebuffer44229`` on VDD, ``_19562_`` on VSS),
where the repeaters crowd at the tiles' pins, and the tile's worst are input buffers along its pin edge.

.. figure:: ../doc/ir_lane.png

   Tile (``fex_lane``), functional workload at 10.83 mW, VDD and VSS, in its own orientation. Drawn by
   ``scripts/draw_drop_map.py`` (``make ir-record``) from the sign-off command's node voltages.

.. figure:: ../doc/ir_cluster.png

   Top (``fex_cluster``), functional workload at 116.35 mW, VDD above and VSS below. Drawn by
   ``scripts/draw_drop_map.py`` (``make ir-record``) from the sign-off command's node voltages.

Flat timing with budgets over every register
--------------------------------------------

Flat timing takes the top's port budgets from the top's own session, as its sign-off does (run 011). On this build
the flat design was also timed with the top's constraints as written, whose budgets count from the mean clock
arrival over every register, the tiles' included. ``scripts/flat_timing.tcl`` ran with the constraints of
``constraints/`` in func and shift at SS and FF, one session each:

.. code-block:: text

   func SS setup WNS 21.2 ps TNS 0.0 ps | hold WNS 19.0 ps | PASS
   func FF setup WNS 278.1 ps TNS 0.0 ps | hold WNS 3.2 ps | PASS
   shift SS setup WNS 135.6 ps TNS 0.0 ps | hold WNS 19.0 ps | PASS
   shift FF setup WNS 575.1 ps TNS 0.0 ps | hold WNS 2.6 ps | PASS

The worst hold path in both modes runs from ``dec_op[475]`` to ``u_decode_in.g_slot[4].skid_slot_op[91]``, 4.0 and
4.6 ps below the +7.2 ps that the signed-off budgets give. Release 1.0 missed this reading by 1.6 ps at
``apb_pwdata[0]``. Capture was not timed this way, because its constraints match func.

APB clock
---------

Sign-off reads the mean arrival of ``apb_pclk`` at the APB registers as 254.2 ps at SS, against 121.8 ps in release
1.0. The 60 APB registers now stand from x = 18 to 165 um and up to y = 97 um, at the spine's edge, where release
1.0 had them within x = 11 to 19 um and y = 7 to 22 um beside their pins (routed DEF of both runs). Why the
placer moved them was not traced. The APB budgets are 4 ns of the 10 ns period and every APB path passes at sign-off, so the
placement was left as it is. The integration notes give the new means.

A further attempt on the top's cell count
-----------------------------------------

Before this run, one trial build of the top (not signed off) had the router's setup repair give slack beyond its
target back for area and power, on the tile of run 016. The top came out with 38,169 cells, 271 more than this run:
the setup repair behind the tree took out 1,092 of the limit repair's buffers and put in 5,006 (4,487 and 7,755 in
this run), SLVT rose from 5.2% to 8.9% of the top's cells and its cell area by 0.7%, and the ECO stage read
+23.3 ps of setup at SS and +2.2 ps of hold at FF (+21.2 and +7.2 ps in this run). The setting was dropped. In this run the setup repair behind the tree starts
from -805 ps at ``u_apb.apb_prdata[23]``, on a path from the APB reset's selector that runs through about 30 buffers
of the limit repair after placement, strung along the nets one after another. The setup repair takes out 2,251 of
that repair's 4,763 buffers and puts in 7,755 of its own (``make cell-breakdown``). Buffering the high-fanout nets
as trees in the first place is where the next attempt should start.

Release 1.0 still builds
------------------------

A new clone of release 1.0's commit ``8d36b84``, with ``build/`` linked to an empty folder, ran
``make gds NUM_THREADS=8`` after this run. It built both levels in 289 s, and the routed DEF and GDS of each level
have the checksums of release 1.0's own build (run 012). The sign-off of that commit was not run again.

Not checked in this run
-----------------------

The fault tests of the own checks were not run again on this build. They ran on run 016's build, whose layouts this
run repeats.

The test command (``.ci/run``, with an empty ``HOME``) passed on a new clone of commit ``146d571`` in 845 s, 10
steps passed. Later commits change this record only.
