Candidate for release 1.3, recorded
===================================

This run built release 1.3's candidate, the folded sources with the flow of runs 020 and 021, in one build folder at
8 threads (the layouts of trial C3 in run 021), signed off both levels with ``--record`` and ran every own check on
them, then the hand-off, two more mutant draws and the test command on a new clone. Commits ``65cf517`` (layouts
and the tile's sign-off) and ``4c27f64`` (the top's crossing entry, below).

.. code-block:: text

   make gds NUM_THREADS=8
   make signoff-lane NUM_THREADS=8 SIGNOFF_FLAGS=--record       # 19 min
   make signoff-top NUM_THREADS=8 SIGNOFF_FLAGS=--record        # 59 min
   make flat-timing tile-budgets clock-tree cell-mix cell-breakdown crosstalk-bound shift-sim xcheck shift-ir \
     equiv-top release-goals
   make handoff NUM_THREADS=4                                   # 5 min
   signoff run signoff/fex_cluster.toml --only mutants --seed 2 (and 3)
   .ci/run on a new clone of 65cf517 with an empty HOME          # 994 s

Sign-off
--------

The tile gave SIGNOFF PASS (27 passed), DRC included, with its rows' taps and no end caps. The top passed 27 checks
and failed two. Its crossings check failed on the entry for scan chains that end on an APB register: with the APB
registers held beside their pins, no chain ends on one, so the entry matched nothing. The entry was taken out
(``4c27f64``), and ``--only crossings`` then passed 10 of 10 items on the same layout. Its goals check failed on
the block's power, 116.48 mW against the goal of at most 112.8 mW. ``runs/signoff.csv`` holds this run's figures of
both levels.

.. code-block:: text

   SIGNOFF PASS fex_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  crossings    10 of 11 items passed, 406 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 116.48 (at most 112.8)
   SIGNOFF FAIL fex_cluster (not signed off): 27 passed; failed: crossings, goals

.. list-table:: Figures against release 1.2 (run 019)
   :header-rows: 1

   * - figure
     - release 1.2
     - this run
   * - tile setup and hold slack (sign-off)
     - +57.0 ps, +8.5 ps
     - +48.8 ps, +8.0 ps
   * - top setup and hold slack (sign-off)
     - +36.5 ps, +4.4 ps
     - +26.7 ps, +5.5 ps
   * - flat setup at SS, func and capture
     - +22.4 ps
     - +24.9 ps
   * - flat hold at FF, every mode
     - +7.2 ps
     - +9.3 ps
   * - flat core-clock insertion and skew at SS
     - 550.8 ps, 69.4 ps
     - 572.9 ps, 86.3 ps
   * - APB clock's mean arrival at SS (sign-off)
     - 255.7 ps
     - 142.7 ps
   * - crosstalk bound, setup at SS (coupling twice) and hold at FF (coupling out)
     - +25.1 ps, -3.3 ps
     - +17.9 ps, +10.8 ps
   * - tile cells, routed
     - 29,139
     - 27,522
   * - top cells, routed
     - 37,991
     - 32,471
   * - block's placed instances without fillers
     - 271,103
     - 252,647
   * - hold buffers over the block
     - 2.30% of cell area
     - 0.90% (5,056 cells)
   * - SLVT share
     - 6.89%
     - 4.25%
   * - block power at the workload
     - 116.36 mW
     - 116.48 mW (tile 10.988 mW, top's own 28.576 mW)
   * - tile drop, top drop (sign-off)
     - 0.221%, 0.828%
     - 0.317%, 0.842%

Own checks: flat timing, clock tree (every limit), cell mix, cell breakdown, the crosstalk bound, the shift
simulation without delays and with the routed delays at SS and FF, the four-state reset check on the RTL and the
synthesized netlists, the shift drop and the routed top's equivalence to the RTL passed. The reset check on the
routed netlists, which ``make xcheck`` now includes, passed afterwards (0 unknown in 392 core and 43 APB samples).
``make tile-budgets`` failed: on this top the tile's inputs arrive earlier than on release 1.2's, since the top pads
fewer paths, so ``in_op`` (29.5 ps with the coupling taken out), ``flush`` (31.2 ps) and ``scan_in`` in shift
(-43.6 ps) are under their budgets plus 5 ps. The budgets were set from both layouts afterwards (``in_*`` 20 ps,
``stall`` and ``flush`` 25 ps, ``scan_in`` in shift -50 ps), and the layouts are to be built again with them.
The release goals' check judged 15 goals and failed: the cell and flat timing goals are met, flat insertion and
skew are missed and pending, and the four summed drops are missed.

.. code-block:: text

   release_goals: top routed cells: 32471 (<= 32999) met
   release_goals: block placed instances: 252647 (<= 255000) met
   release_goals: flat setup func SS (ps): 24.9 (>= 22.4) met
   release_goals: flat hold func FF (ps): 9.3 (>= 7.2) met
   release_goals: flat insertion func SS (ps): 572.9 (<= 550.8) MISSED, pending: ...
   release_goals: flat skew func SS (ps): 86.3 (<= 69.4) MISSED, pending: ...
   release_goals: summed drop functional VDD at 1.25x (%): 1.423 (<= 1.31) MISSED
   release_goals: summed drop functional VSS at 1.25x (%): 1.264 (<= 1.208) MISSED
   release_goals: summed drop shift VDD at 1.25x (%): 0.591 (<= 0.537) MISSED
   release_goals: summed drop shift VSS at 1.25x (%): 0.552 (<= 0.516) MISSED
   release_goals: 15 goals judged, 4 missed, 4 missed and pending, 0 pending rows wrong, 0 groups not judged

Power and drop
--------------

The top's own power fell from 29.686 to 28.576 mW with 5,520 fewer cells, but the tiles' rose from 10.834 to
10.988 mW. By group (``make power-groups``), the tile's output port buffers draw 0.530 mW against 0.192 mW with
15 fF, because the tile's result outputs are now budgeted at 50 fF, and the sign-off counts each tile output's net
at that budget: the top's own power leaves out nets that a tile drives. On this top those loads are 35.5 fF at the
median, 64.0 fF at the 95th percentile and 76.2 fF at most, heavier than on release 1.2's top (21.3, 48.6, 69.3 fF)
because the top has fewer repeaters near the tiles' pins. Release 1.2 counted them at 15 fF. The tile's registers,
repeaters, logic and clock draw together what they drew before (9.83 mW against 9.80 mW on trial E6), and the
router's power recovery resized nothing (run 021). So the block's power stays at release 1.2's, and the goal of 3%
under it is missed.

The tile's worst drop moved from an input buffer (0.221%) to the output buffers at the pin edge's east corner
(``output21833`` at 79.2, 87.5 um, 0.317%), which drive the heavier loads. The summed drops at 1.25 times the power
are above release 1.2's, so those goals are missed too (``make release-goals``).

Mutants, hand-off and the test command
--------------------------------------

Two more draws of mutants on the folded RTL passed their bars. Seed 2 left two control survivors: the core reset
synchronizer's first stage stuck at 1, and the snapshot's load condition inverted, which keeps the snapshot
following the counter through the handshake; the interface lets a read return any value that the counter held
within the read's window, and the bench reads it so, so a zero-delay run can't tell them apart. Seed 3 left one, a
register-file write-back select term in lane 5. None is in the clear's logic. ``make handoff`` built and read back
25 of 25 views, every hand-off SDC within 0.5 ps of flat timing at every port, and the cluster's model within
0.97 ps of flat timing (setup at ``sch_op[141]``). The test command passed on a new clone of ``65cf517`` with an
empty HOME in 994 s, 10 steps, and again on ``664de39``, with the budgets set from both tops, in 988 s.

Release 1.2 rebuilt
-------------------

A new clone of release 1.2's commit (``dd69190``), with ``build/`` linked to an empty folder, ran ``make gds eco-gds
NUM_THREADS=8``: release 1.1's top DEF and GDS (SHA-256 ``4824458041eb...`` and ``7f0fa321d2ff...``) and the ECO
top's DEF and GDS (``8acae566ead0...`` and ``dd8b9bd86b0b...``) are byte for byte those of run 019's build. Its
sign-off was not run again.

Layouts with the new budgets
----------------------------

After this run the tile's budgets were set from both tops (``3981773``) and both levels were built again in a
separate build folder at 6 threads, then given the quick checks only (not signed off). The tile routes with 27,639
cells and the top with 30,943 (block 252,055). Flat timing passed (setup at SS +29.7 ps, hold at FF +10.1 ps), the
clock tree passed its limits (581.9 ps and 87.9 ps at SS), and the crosstalk bound passed (+42.4 ps and +9.6 ps).
``make tile-budgets`` now passes for ``in_*`` (49.2 ps in func, 25.4 ps in shift against 20 ps) and ``stall`` and
``flush``, but fails on ``scan_in`` in shift at -101.0 ps against -50 ps: the top's hold repair pads the path from
the ``scan_in`` pins only until it meets the tile's timing model, which allows the tile's own hold margin beyond its
budget, so each budget set from one top is undercut by the next. Flat hold there passes. The cell breakdown failed
on that build: the top's routed repair logged 462 inserted hold buffers where 340 stand, since it undoes some of its
rounds, and the breakdown counted the log. It now follows the rounds (``2a8ac6d``) and accounts for both builds.

Not done
--------

The layouts with the tile's budgets set from both tops were built and checked, not signed off. The release run
from a clean checkout was not made. Power and the summed drops miss their goals, and flat insertion and skew miss
theirs (pending, run 021).
