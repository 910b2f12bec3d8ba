Recovery trials at the causes
=============================

Each trial below was built from the folded sources with one change or a set of changes that the trace of run 020
justifies, at 8 threads unless marked, and judged at placement, the tree and global route, then carried through
the routed ECO stage because the flow takes about four minutes a level. The figures are the flow's own (the
router's extracted timing at the ECO stage, cells without fillers, taps included). Sign-off figures of the chosen
flow are in the next run record. Experiments ran in copies of the checkout with the tile's built stages copied
in, and the flow's tracing (run 020) logged every repair step.

Top
---

.. list-table:: Top trials (the tile of the row named in brackets)
   :header-rows: 1

   * - trial
     - change
     - top cells
     - setup SS, hold FF (ECO stage)
     - what it showed
   * - E1
     - the flow of release 1.2 on the folded sources
     - 38,349
     - -299.6 ps, +7.4 ps
     - the stall counter's chain stretched between the spine and the APB corner (-1,866 ps at placement); the tree's
       repair added 5,174 and took out 2,568
   * - E3
     - E1 with the placer's register spreading off
     - 38,349
     - -299.6 ps
     - no change at all: spreading was not the cause
   * - E5
     - E1 with a false path from ``test_mode`` and ``scan_en`` in the flow's constraints
     - 33,945
     - +53.4 ps, +7.7 ps
     - the tree's setup repair added 44 cells instead of 5,174
   * - E2
     - E1 with hold repair of missed ends only
     - 37,914
     - -309.3 ps
     - global-route hold repair 273 buffers instead of 2,666; the routed repair then padded what the re-route moved
   * - E6
     - E5 and E2 on both levels (E6 tile)
     - 32,564
     - +66.3 ps, +5.8 ps
     - first top under 33,000
   * - E7
     - E6 with the APB register region
     - 33,870
     - +20.7 ps, +6.0 ps
     - APB mean arrival down, but the tree's repair took out 1,049 and added 2,393 against 56 ends
   * - E8
     - E7 with setup repair keeping the limit repair's buffers
     - 33,409
     - +25.4 ps, +5.6 ps
     - the tree's repair added 884
   * - E10
     - E7 on the T3 tile
     - 35,051
     - +9.3 ps (route), +6.2 ps
     - the tree's repair took out 1,836 and added 5,040 against 73 ends
   * - E11
     - E10 with setup repair keeping the limit repair's buffers
     - 32,239
     - +8.4 ps, +6.2 ps
     - the tree's repair added 5 cells; flat setup +7.7 ps and flat hold +6.2 ps, under release 1.2's margins
   * - C1
     - E11 with setup margins of 25 ps and hold margins of 9 ps (C1 tile)
     - 33,417
     - +52.8 ps, +9.0 ps
     - margins back, 2,705 hold buffers
   * - E13
     - C1 with hold repair on routed wires only
     - 33,465
     - +39.9 ps, +9.8 ps
     - no gain: the routed repair put 2,388 buffers where the earlier stages had put 2,211
   * - E14
     - C1 with ``INVxp33``, ``INVxp67``, ``INVx1`` and ``BUFx2`` barred from repair
     - 34,734
     - +39.9 ps, +9.8 ps
     - 1,317 more: the tree's repair added 3,079
   * - C2
     - C1 without end caps, on the C2 tile
     - 31,238
     - +41.3 ps, +10.0 ps
     - 3,274 taps in place of 1,905 taps and 3,248 end caps; flat setup +40.3 ps, flat hold +9.3 ps, but flat
       insertion 577.6 ps and skew 101.6 ps at SS, from the tile's clock change

C3 is C2 with the tile's clock back to its release 1.2 settings: the tile routes with 27,522 cells and the top with
32,471 (block 252,647 without fillers), flat setup at SS +24.9 ps, flat hold at FF +9.3 ps, the crosstalk bound
+17.9 ps setup and +11.0 ps hold, flat insertion at SS 572.9 ps with 86.3 ps of skew. The latest registers are the
issue registers behind their clock gates (``u_issue.g_lane[3].slot_op[90]``): the tree comes out of the tree
builder with its latest register at 541 ps and reads about 35 ps later on the global routes.

.. list-table:: Attempts at the top's flat insertion and skew (C3's placement, top only)
   :header-rows: 1

   * - trial
     - change
     - latest register at SS: tree, global route, routed
     - result
   * - K1
     - the tree builder's useful skew set to 0
     - 547.6, 575.5, 574.0 ps
     - no change
   * - K2
     - K1 with a skew limit of 20 ps
     - 547.6, 575.5, 574.0 ps
     - no change
   * - K3
     - C3 without the APB register region
     - 550.2, 584.4 ps
     - no better
   * - K5
     - the tree evened out behind the tree builder
     - 547.5, 579.5 ps
     - no better
   * - K6
     - leaf clusters of up to 48 registers within 70 um
     - 534.8, 580.5, 578.8 ps
     - earlier out of the tree builder, the same on routes
   * - K7
     - K6 with the tree evened out on the global routes
     - 571.7 before, 574.2 after
     - the evening kept slack, not skew

Of the trials, E11 (margins of 10 and 6 ps) came nearest, with 556.1 ps and 69.4 ps of skew, but it misses the
flat setup and hold margins. The goals of 550.8 ps and 69.4 ps stand as pending.

The power-recovery mode of the router's timing repair, tried behind the tree at setup margins of 40, 20, 10 and 5
ps, resized no cell: at 5 ps it took out 88 buffers and added 61, and with buffering and buffer removal barred it
changed nothing. It is not in the flow. A trial that gave the spine's long nets double spacing before global routing, to cut the
coupling that most of the top's switching power drives, found only 139 nets spanning 150 um or more once the limit
repair had buffered them, and the router dropped the rule on many of those for congestion; it was stopped at global
route.

Tile
----

.. list-table:: Tile trials
   :header-rows: 1

   * - trial
     - change
     - tile cells
     - setup SS, hold FF (ECO stage)
     - what it showed
   * - E6
     - false path from ``scan_en``, hold repair of missed ends only
     - 29,200
     - +36.1 ps, +5.8 ps
     - the placement's repair left 3,074 rebuffers
   * - T1
     - E6 without repair inside global placement
     - 28,713
     - +28.2 ps, +6.2 ps
     - 487 fewer
   * - T2
     - T1 with setup repair keeping the limit repair's buffers
     - 28,850
     - +27.6 ps, +8.1 ps
     - no gain at the tile
   * - T3
     - T1 with minimum input delays of 40, 45, 20, 55 and 40 ps and 70 fF on the result outputs
     - 28,301
     - +24.2 ps, +7.9 ps
     - hold buffers down; the budgets were later corrected by review
   * - T4
     - T3 with clock leaves of up to 32 registers at 50 ps of slew
     - 28,240
     - +24.3 ps, +6.3 ps
     - 579 clock buffers in place of 840; power at the workload 11.126 mW (E6 tile 10.739 mW): clock -0.218 mW,
       registers +0.184 mW, logic and wires +0.42 mW with the heavier outputs
   * - T5
     - C1 tile with a setup margin of 0 behind the tree
     - 28,448
     - 
     - 122 more than C1
   * - T6
     - C1 tile with the small cells barred from repair
     - 28,235
     - 
     - 91 fewer, SLVT share 9.3%; not taken
   * - T7
     - floorplan without end caps
     - 
     - 
     - early sign-off's tap rule passed with the same 483 taps
   * - C2
     - T4 without end caps, budgets as reviewed, 50 fF on the result outputs
     - 27,651
     - +28.4 ps, +9.3 ps
     - flat insertion and skew out of bounds with the top, so the clock change was taken out again

Causes and fixes
----------------

The flow's constraints timed ``test_mode`` and ``scan_en`` against a core period, although every sign-off mode holds
them constant. That path set off the setup repair behind the tree, which then also took out and rebuilt the limit
repair's buffers on the spine. Both fixes are in the flow: the false path (E5) and the setup repair keeping the limit
repair's buffers at the top (E11), which also made the result stable against placement (E7, E10). Hold repair now
pads only the ends that miss its margin. The tile's placement keeps no repair, and its minimum input delays come
from the routed top, which moved its hold padding from the input paths. The rows carry no end caps. The tile's
clock change met every slew limit but added skew across the levels, so it was taken out.
