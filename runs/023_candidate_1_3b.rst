Second candidate for release 1.3, recorded
==========================================

This run rebuilt both levels with the tile's budgets written into its views, the top's crosstalk rounds extended
to the paths into the tiles, two more M6 pairs under the tile's pin edge, a scan stitch that keeps APB registers
off the chains' ends and a top clock tree that copies clock gates near their register groups. Both levels were
signed off with ``--record`` in one build folder at 8 threads: the tile on commit ``cf24597`` and the top, after the
last two fixes, on ``96fd4df``, whose tile is byte for byte the one signed off (DEF SHA-256 ``4605a4a8d71c...``).

.. code-block:: text

   make gds views-lane NUM_THREADS=8
   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record      # cf24597: tile PASS, top FAIL (below), stopped in the own checks
   make gds views-lane NUM_THREADS=8                      # 96fd4df: the tile unchanged, the top rebuilt
   make signoff-top NUM_THREADS=8 SIGNOFF_FLAGS=--record  # 73 min
   make flat-timing tile-budgets clock-tree cell-mix cell-breakdown crosstalk-bound xcheck shift-ir equiv-top \
     shift-sim release-goals
   make power-groups
   .ci/run on a new clone of cf24597 with an empty HOME    # 932 s, 11 steps passed
   .ci/run on a new clone of 8b687ad with an empty HOME    # 996 s, 11 steps passed

Tile budgets
------------

The top pads its paths into the tiles only as far as the tile's Liberty view asks, and the view passed on the room
that the tile's own hold padding left beyond each budget. Each new top used that room, so budgets set from one top
were undercut by the next (``scan_in`` in shift at -101.0 ps against -50 ps on the layouts built after run 022).
Each corner's view now raises every input's hold tables by the tile's own hold slack at the input's minimum delay
plus 5 ps (``scripts/view_budgets.py``), measured with the budgets' driving cells. At FF the raises are 15.5 to
123.7 ps, median 36.7 ps. The first top built with these views still read 3.9 ps under the budget at
``u_lane4/scan_in[3]`` in shift, because the crosstalk rounds took the coupling out of the spine's long nets only,
while the check takes it out of every net, and 21 ps of that path's coupling lay outside the spine. The rounds now
take it out of every net on the paths into the tiles and of the clock nets when they time hold at FF.

An independent review of the change (findings V1 to V9 in the design review) found the clock nets missing from the
rounds (V1, major), the slack measured without the driving cells (V2) and gaps in the view script's refusals (V6).
All were fixed before the sign-off. The review also measured what a view cannot state, the other endpoints of an
input with many registers behind it and ``scan_in``'s budget of 0 in func and capture, which only ``make
tile-budgets`` guards. On the signed-off layouts every group is at least 9.6 ps over its budget:

.. code-block:: text

   group                                     mode   extracted  no coupling  budget  left
   in_valid, in_op*, in_execute, in_mark     func        44.5         35.4      20  10.4
   remote_write*, remote_rd*, remote_data*   func        68.1         60.8      45  10.8
   wb_rd*, wb_data*                          func        48.2         35.0      20  10.0
   wb_accept*                                func       103.0         76.1      55  16.1
   stall, flush                              func        58.2         46.3      25  16.3
   scan_in* (shift)                          shift      -25.1        -34.2     -50  10.8
   TILE BUDGETS PASS in 51 s

Drop under the pin edge
-----------------------

In run 022 the tile's worst drop sat in the top row at the east corner, among the output port buffers that drive
the 50 fF budget. By row, the two rows under the pin edge drew 0.33 and 0.24 mW against 0.034 mW for the mean row,
and the 8 um band under the edge drew 2 to 5 times the mean power with 2.4 times the mean share of scan flops. One
more M6 pair over the edge rows took the tile's functional drop from 0.297%/0.317% (VDD/VSS) to 0.203%/0.230%, and a
second pair halfway between the last two regular ones took it to 0.186%/0.201% and the shift drop from
0.108%/0.102% to 0.088%/0.086%. The summed drops at 1.25 times the power are now within release 1.2's.

Clock skew and crossings
------------------------

The first top of this run failed two things. Its flat skew at SS was 105.4 ps, over the 100 ps limit: eleven
registers of issue lane 6 lay at x = 300 to 370 um behind their gate at x = 152 um, and the gate's far branch
reached them 20 to 40 ps after the rest of the top (latest 572.1 ps), since each issue lane's registers drive all
eight tiles and are placed along the whole spine. The tree builder now copies such gates near each group of their
registers (173 copies and 70 buffers on their enables); flat insertion and skew at SS came to 525.5 ps and 63.0 ps,
within the release's goals of 550.8 ps and 69.4 ps, which had been pending. Its crossings check failed because two
chains ended on APB registers (``u_apb.startup[1]`` and the core synchronizer's ``u_apb.u_core_sync.q[0]``), whose
outputs then reach ``scan_out`` pins timed on the core clock. Which registers end a chain follows the placement,
and an entry for them had matched nothing one build earlier (run 022), so the stitch now keeps APB registers off
the chains' ends.

.. code-block:: text

   first top (cf24597):
   FAIL  crossings    8 of 10 items passed, 622 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb.startup[1] (apb_clk) to scan_out[2] ...
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 116.79 (at most 112.8)
   func SS insertion 572.1 ps (limit 595), skew 105.4 ps (limit 100) | FAIL

Power
-----

The block draws 116.42 mW at the workload (tile 11.035 mW, the top's own 28.14 mW), against 116.48 mW in run 022
and the goal of at most 112.8 mW. Leakage is 0.02% of it at the power corner, so swapping threshold flavours saves
little: a session that read run 022's sign-off power inputs and swapped every LVT and SLVT cell for its RVT twin,
with no regard to timing, took the tile from 10.99 to about 10.7 mW and the top's own power from 28.58 to about 28.2 mW, which
bounds such a recovery at about 2.4 mW over the block, short of the 3.7 mW needed. This is the fifth attempt; the
goal stays open in ``signoff/pending`` with this figure. By group, the top's own power is repeaters 12.48 mW
(10.86 mW of it switching the spine's wires), registers 6.90 mW, logic 3.91 mW, clock 2.99 mW and port buffers
1.50 mW; the tile's is registers 4.10 mW, repeaters 2.41 mW, logic 1.88 mW, clock 1.45 mW and port buffers
1.14 mW. The registers' clock pins and the switching of the spine's wires follow from the RTL's activity and the
floorplan, which this release keeps.

Sign-off
--------

The tile gave SIGNOFF PASS (27 passed) on ``cf24597``. The top on ``96fd4df`` passed 28 checks, crossings
included, and is open only on the power goal. ``runs/signoff.csv`` holds both levels' figures from these two runs.

.. code-block:: text

   SIGNOFF PASS fex_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 116.42 (at most 112.8) [open: ...]
   SIGNOFF OPEN fex_cluster (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, ...

On the same layouts flat timing, the tile budgets, the clock tree, the cell mix and breakdown, the crosstalk bound,
the four-state reset check (RTL, synthesized and routed netlists: 0 unknown in 392 core and 43 APB samples), the
shift drop and the shift simulation passed, and ``make release-goals`` met all 15 goals. The routed top's
equivalence to the RTL did not: the equivalence checker found no relation between the registers behind the copied
clock gates and gave no answer after 7 minutes (exit 2), also with copies of gates allowed, with gates read as
enables, in its settled mode, and with both resets named (15 minutes). The same flow with the copies turned off,
built in a separate folder at 6 threads, proved equivalent in 3 s, with flat insertion and skew at SS of 546.7 ps
and 70.1 ps. A proof that fails to decide is no pass, so this layout cannot be released. The copies are turned off again after this run (below).

.. list-table:: Figures against release 1.2 (run 019) and run 022
   :header-rows: 1

   * - figure
     - release 1.2
     - run 022
     - this run
   * - tile setup and hold slack (sign-off)
     - +57.0 ps, +8.5 ps
     - +48.8 ps, +8.0 ps
     - +50.6 ps, +8.1 ps
   * - top setup and hold slack (sign-off)
     - +36.5 ps, +4.4 ps
     - +26.7 ps, +5.5 ps
     - +30.4 ps, +2.8 ps
   * - flat setup at SS, func and capture
     - +22.4 ps
     - +24.9 ps
     - +38.7 ps
   * - flat hold at FF, every mode
     - +7.2 ps
     - +9.3 ps
     - +9.1 ps
   * - flat core-clock insertion and skew at SS
     - 550.8 ps, 69.4 ps
     - 572.9 ps, 86.3 ps
     - 525.5 ps, 63.0 ps
   * - crosstalk bound, setup at SS and hold at FF
     - +25.1 ps, -3.3 ps
     - +17.9 ps, +10.8 ps
     - +18.1 ps, +5.9 ps
   * - tile cells, routed
     - 29,139
     - 27,522
     - 27,310
   * - top cells, routed
     - 37,991
     - 32,471
     - 30,600
   * - block's placed instances without fillers
     - 271,103
     - 252,647
     - 249,080
   * - hold buffers over the block
     - 2.30% of cell area
     - 0.90%
     - 0.93% (5,233 cells)
   * - SLVT share of instances
     - 6.89%
     - 4.25%
     - 7.74%
   * - block power at the workload
     - 116.36 mW
     - 116.48 mW
     - 116.42 mW
   * - tile drop, top drop (sign-off)
     - 0.221%, 0.828%
     - 0.317%, 0.842%
     - 0.201%, 0.821%
   * - summed drops at 1.25 x power, functional and shift (VDD, VSS)
     - 1.310%, 1.208%; 0.537%, 0.516%
     - 1.423%, 1.264%; 0.591%, 0.552%
     - 1.259%, 1.074%; 0.530%, 0.491%

The top without copies of clock gates
-------------------------------------

After this run the copies were turned off (``ffefa74``), and the top was built again from that commit in a separate
build folder with this run's tile, at 8 threads (a build at 6 threads gave the same clock figures), then given the
quick checks only. It is not signed off.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routed top equal to the RTL (``make equiv-top``)
     - equivalent, exit 0, in 4 s
   * - flat timing
     - PASS, setup at SS +28.8 ps, hold at FF +9.0 ps
   * - flat core clock at SS
     - insertion 546.7 ps, skew 70.1 ps (PASS against 595 and 100 ps; the skew misses release 1.2's 69.4 ps by 0.7 ps)
   * - tile budgets
     - PASS, every group at least 10 ps over its budget
   * - crosstalk bound
     - PASS
   * - crossings (``signoff run --only crossings``)
     - PASS
   * - top cells, routed; block's placed instances without fillers
     - 30,959; 249,439

The flat skew goal is listed as pending again in ``signoff/release_goals.toml``: six attempts on the tree in run
021 missed it, and the copies, which met it, cost the proof of equivalence.

Not done
--------

The top of this run is not releasable, because its equivalence to the RTL was not proved. The flow now builds the
top without the copies; that layout was built and given the quick checks above, and has not been signed off.
The block's power misses its goal, and the sign-off command's release mode refuses the open row. No release run was
made, and the hand-off and the drop record were not made on these layouts.
