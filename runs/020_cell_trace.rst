Cells that layout adds, traced to their causes
==============================================

Release 1.2 (run 019) is the baseline: the top routes 37,991 cells (37,898 before the ECO) and the block places
271,103 instances without fillers, against the plan's aims of under 34,000 and about 206,000, and the block draws
116.36 mW at the workload. This run traces every class of cell that layout adds at both levels, and from the trace
sets release 1.3's goals (commit ``6bee812``), before any recovery run.

Method
------

Each repair call of the layout stages now runs through ``trace_step`` (``flow/common.tcl``, commit ``404e97c``),
which writes the cells it added, removed and resized, and the limit violations or failing ends that it started
from, to ``build/LEVEL/trace/STAGE.tsv``. ``scripts/repair_trace.py`` groups them by step, by end group, and by the
logic that drives each standing repeater's chain. Release 1.1's sources, which give release 1.2's layout before its
ECO, were rebuilt from a new checkout with tracing at 8 threads: both final DEFs are byte for byte those of release
1.2's build, so tracing changes nothing. ``scripts/hold_trace.py`` times the shortest path through each hold buffer
at FF in every mode on release 1.2's routed levels, and ``scripts/power_groups.py`` splits the sign-off command's
per-instance power by group (commit ``df9e298``).

.. code-block:: text

   make gds NUM_THREADS=8                           # release 1.1's sources, tracing on
   python3 scripts/repair_trace.py --build build
   TIMER=... python3 scripts/hold_trace.py ...      # release 1.2's build, FF, func, shift and capture
   python3 scripts/power_groups.py ...              # release 1.2's sign-off runs

Tile
----

.. list-table:: Tile repair steps (release 1.1's sources; standing = in the routed tile)
   :header-rows: 1

   * - stage
     - step
     - added
     - removed
     - resized
     - standing
     - failing ends before it
   * - global placement
     - timing-driven repair
     - 3,657
     - 21
     - 8,531
     - 2,808
     - not reported by the step
   * - placement
     - port buffers
     - 980
     - 0
     - 0
     - 980
     -
   * - clock tree
     - tree
     - 790
     - 0
     - 35
     - 790
     -
   * - clock tree
     - setup repair
     - 1,642
     - 2,278
     - 6,734
     - 1,502
     - 135 (96 on ``out_op``, worst -89.4 ps)
   * - clock tree
     - hold repair
     - 653
     - 0
     - 227
     - 652
     - 376
   * - global route
     - setup repair
     - 589
     - 413
     - 2,663
     - 589
     - 33 (32 on ``out_op``)
   * - global route
     - hold repair
     - 447
     - 0
     - 94
     - 447
     - 0

The 980 port buffers are a limit: the sign-off command's electrical check wants a buffer at every port that
switches. The tile's setup repair answers its outputs: ``out_op`` misses by up to 89 ps against the 941 ps output
budget with 15 fF of load, and the top loads those pins with 5 to 44 fF. Of the 1,139 routed hold buffers, 411
paths need theirs at FF, 383 of them from input ports (``remote_data``, ``wb_data``, ``in_op``) to the first
registers (``stage2_data``, ``writeback_data``, ``slot_op``). A minimum input delay of 0 from the reference
register's early clock arrival, against the capture register's late arrival (median 17.2 ps later, almost all of
it the 5% derates on about 110 ps of latency) and 12.5 ps of requirement, asks about 30 ps of path, where the
input buffer and its wire give about 17 ps. At the top, though, every tile input is driven from a register through
the spine's wires, so the tile's budgets are derived again from the top's routed wires. The global-route hold repair
added 447 buffers with no end under 0: it keeps padding in hand at ends that already met its 6 ps margin.

Top
---

.. list-table:: Top repair steps (release 1.1's sources; standing = in the routed top)
   :header-rows: 1

   * - stage
     - step
     - added
     - removed
     - resized
     - standing
     - failing ends or limit pins before it
   * - placement
     - port buffers
     - 2,010
     - 0
     - 0
     - 2,010
     -
   * - placement
     - limit repair
     - 4,763
     - 0
     - 980
     - 2,512
     - 22,547 slew pins on unbuffered nets
   * - clock tree
     - trunk and tree
     - 415
     - 0
     - 47
     - 415
     -
   * - clock tree
     - setup repair
     - 6,098
     - 2,602
     - 9,898
     - 6,098
     - 400
   * - clock tree
     - hold repair
     - 1,835
     - 0
     - 9
     - 1,835
     - 1,945
   * - global route
     - limit repair
     - 570
     - 0
     - 572
     - 570
     - 60 slew pins
   * - global route
     - hold repair
     - 1,852
     - 0
     - 52
     - 1,852
     - 27

The setup repair behind the tree started from 400 failing ends: 284 in the scoreboard (worst -262 ps), 32 APB
read-data registers (worst -805 ps), 11 counters and 8 APB settings. The APB paths start at ``test_mode``, through
the reset synchronizers' bypass muxes, and the scan-enable paths at ``scan_en``. The flow's constraints timed both
pins against a core period, although every sign-off mode holds them constant, so no sign-off mode has these paths.
The repair also took out 2,602 of the limit repair's buffers and put in 6,098 rebuffers. Of these, 2,862 stand on
the tiles' broadcast nets and 1,379 on the write-back data nets, where no end failed: probed on the routed top,
paths through them have 330 to 700 ps of slack. So the repair's own buffer removal gave it the reason to buffer
again, and the doubling of the spine's repeaters comes from there.

Of the top's 3,842 hold buffers, 1,381 paths need theirs, 1,299 of them from input ports (``dec_op`` to the decode
registers, ``wb_data`` to the write-back registers). The capture register is timed a median 49 ps after the
reference, 6 ps of it true skew and the rest the derates on about 300 ps of latency without common-path credit,
and the requirement is 12.5 ps. The global-route hold repair put 1,852 buffers on the top against 27 ends under 0,
by padding ends that met the margin. 962 buffers stand on paths with 8 ps or more to spare without them.

The APB registers drifted from beside their pins (release 1.0) to x = 19 to 165 um for the same ``scan_en``
constraint: since release 1.1 the global placement keeps no repair, its timing passes read the ``scan_en`` to APB
paths at -10.6 ns, and they draw the registers east under the south tiles, where no rows lie. Legalization put them
in the spine over lane 3 and the APB clock tree grew from 4 to 6 cells (mean arrival at SS 120.2 to 249.3 ps). With
a false path from ``scan_en``, none of four placement seeds drifts, and two of four do without it.

Power
-----

.. list-table:: Power by group at the workload, release 1.2 (mW)
   :header-rows: 1

   * - group
     - tile
     - top without tiles
   * - clock
     - 1.467
     - 3.017
   * - registers
     - 3.859
     - 7.050
   * - repair repeaters
     - 1.697
     - 14.640 (timing-repair rebuffers 8.186, limit-repair buffers 6.455)
   * - hold buffers
     - 0.142
     - 0.489
   * - port buffers
     - 0.890
     - 1.422
   * - logic
     - 2.779
     - 3.067
   * - total
     - 10.834
     - 29.686

The groups add up to the sign-off command's totals within 0.0001%. Half of the top's own power is in its repair
repeaters, whose wires switch with the broadcast, so the repeaters that serve no limit cost power too.

Goals
-----

From the trace, release 1.3's goals were committed before the first recovery run (``6bee812``): the block's power
at most 112.8 mW (``[[goal]]`` of the top's sign-off configuration), and, judged by ``make release-goals``, the top's
routed cells under 33,000 (1,000 under the plan's aim, since over 4,000 setup-repair repeaters stand on nets with
no failing end), the block's placed instances without fillers at most 255,000, flat setup at SS at least +22.4 ps
in func and capture, flat hold at FF at least +7.2 ps in every mode, flat insertion at SS at most 550.8 ps with skew
at most 69.4 ps, and the summed drops at 1.25 times the power no higher than release 1.2's.

Not checked
-----------

The hold trace reads FF only. The reasons logged for the hold steps are ends under 0, and those for setup ends
under 0; the flow now logs the ends under each step's margin. The placement's own repair inside global placement
logs no reasons. The broadcast paths' slack before the clock tree's repair was not logged by this trace.
