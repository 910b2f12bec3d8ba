Migmatite-FEX design review
===========================

Before any design work, the Migmatite-FEX plan was checked against the project's requirements alone. The method
was to work concrete cases through the plan step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards. A fault is listed only where
a failing case shows it. Findings R1 to R9 and the three minor ones came from the first pass, and S1 to S4 from a
second pass over the plan after the first fixes.

Every fix below is in the plan and in the Migmatite-FEX interface, and no target was relaxed. The last column names
the testbench run (``test=<name>``, listed in the Migmatite-FEX plan, section "Verification") or the run in ``runs/``
that covers each finding. Results marked "passes" are from the testbench and scripts at commit ``94baa83``. A later
change to the architecture is checked the same way, and its findings are added to this table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1. Write-back data overwritten before its accept
     - Port 0 carries x5 (tag 17) in cycle 0 and x9 (tag 40) in cycle 1. The tiles' write-back register holds
       x9's data by the time x5's accept arrives in cycle 3, so x5 is written with x9's value.
     - serious
     - The data waits one cycle in a second east register and crosses the spine in cycle 2, so it meets its
       accept in the tiles in cycle 3. The five-cycle bound is unchanged.
     - ``test=review``, back-to-back write-backs on all four ports, each register read at the earliest cycle
       allowed (passes)
   * - R2. A write-back releases a register that a new producer claims in the same cycle
     - x9 is pending on a load with tag 40. Its write-back is compared in the cycle in which a group passes a
       second load of x9 (tag 41). The release clears the new pending bit, a reader of x9 executes with the first
       load's value, and the second load's write-back is then dropped.
     - serious
     - The group's update wins, and such a write-back is dropped and counted.
     - ``test=review``, the compare in exactly that cycle, with readers of x9 before and after the second
       write-back (passes)
   * - R3. Identical tiles cannot resolve two writers of one register in a group
     - Slots 2 and 5 both execute and write x7. Each tile sees its own result and the other's on a remote port,
       and without a lane number one of them keeps the older value, so the copies differ.
     - serious
     - The scoreboard marks the youngest writer of each register in the group. The mark travels with the slot
       and its broadcast, and tiles write and bypass only marked results.
     - ``test=review`` and ``test=dependences``, two and three writers in different lanes, read from every lane one
       to four groups later (passes)
   * - R4. The stall froze write-back releases
     - x9's write-back reaches the scoreboard during a stall. The whole scoreboard is held, so the copy is
       written but the release is lost, and x9 stays pending from then on.
     - serious
     - The stall holds only the group's update. Compare and release run in every cycle.
     - ``test=review`` and ``test=stalls``, write-backs in each cycle of a stall, followed by readers that must
       execute (passes)
   * - R5. Moving the register-copy read earlier broke the bypass
     - With the read in cycle 2 and depth 2, a reader three groups after the producer reads the copy before it
       is written, and no kept stage still holds the value.
     - serious
     - An early read needs one more kept stage (about 1,500 cells a tile) and rules out depth 1. Every group's
       copy write must land by the end of cycle 6, or a held copy write could land on top of a write-back after
       a stall.
     - ``test=dependences`` with stalls, dependence distances of one to five groups on every lane pair (passes at
       depth 3 only, because the testbench does not override parameters)
   * - R6. Scan chains lost a bit from the top into a later pair
     - The top shifts on pair 0 (edge at 0 ns) and fed the first flop of a tile on pair 1 to 3, which sampled it
       after it had already shifted. The timer passes this, but 24 of the 32 chains were one bit short.
     - serious
     - Each chain runs from ``scan_in`` through its tile first and then through the top's share, so data only
       passes from a later edge to an earlier one.
     - shift simulation through all 32 chains with the staggered clocks on the final netlists, alternating and
       random patterns (passes on the first routed netlists, chains of 1,069 and 1,070 flops)
   * - R7. Settings after a reset of one domain alone depended on history
     - After two APB writes the settings toggle is back at 0. A core reset clears the core's settings and its
       copy of the toggle, so the core sees no change and runs with an empty lane mask while ``LANE_DISABLE``
       reads back lane 3 disabled.
     - serious
     - Settings are sent again after every write, after an APB reset and when the core asks after a core reset.
       An APB reset alone returns the core's settings to their reset values.
     - ``test=resets`` and ``test=review``, each reset alone after one and after two writes and in mid-traffic,
       checking the mask on the first group after the reset (passes)
   * - R8. A counter read during a core reset hung the bus
     - With ``rst_n`` held low the snapshot request is never acknowledged, and ``apb_pready`` stays low.
     - serious
     - The core's reset state is synchronized into the APB domain, and a counter read while the core is in reset
       ends at once with ``apb_pslverr``. ``rst_n`` lasts at least 48 core cycles so that the APB domain sees it.
     - ``test=review``, ``test=resets`` and ``test=reset_minimum``, reads during a core reset, in the first APB
       cycle after it, and during a reset in mid-traffic (passes)
   * - R9. The tile's cell area was too low for 54% utilization
     - The 12-source write select alone is about 1,400 um2 and 10,000 cells, so the tile is about 3,400 um2.
       The first outline of 72 x 78 um would have started near 60%.
     - serious
     - The outline is derived at 54% from the area (about 76 x 84 um, 312 rows) and fixed from the first
       synthesis. The die and wire lengths follow from it.
     - run 001, the bypass-depth sweep, with 3,390 um2 at depth 3 and a core outline of 78.408 x 86.400 um
       at 54%
   * - M1. Clock insertion estimate too low
     - The estimate was 450 ps. With the trunk forced up the west strip and along the spine, because M6 is
       closed over the tiles, it is 460 to 535 ps at SS with RVT clock cells.
     - minor
     - The clock tree uses LVT cells and a non-default rule, and the plan carries the new estimate against the
       595 ps cap.
     - run 003, the first routing, with flat insertion of 444.7 to 494.7 ps and skew of 50.0 ps at SS
   * - M2. The write-back release path has no spare cycle
     - The copy write has one spare cycle within the five-cycle bound, but the release reaches the scoreboard in
       exactly the cycle in which the next group is evaluated.
     - minor
     - None. Nothing on the release path can be pipelined without breaking the five-cycle bound, so the plan
       states it and the path is closed by timing alone.
     - ``test=review``, R1's earliest reads (passes), and the routed slack of the first routing (run 003), which
       covers the path but does not measure it alone
   * - M3. The top's cell estimate is borderline
     - 14,000 cells for the top's own logic leaves little room once the spine's repeaters are counted.
     - minor
     - None yet. The first synthesis and placement give the figure, and the plan marks it as an estimate.
     - runs 002 and 003, the first placement and routing, with 17,868 cells at synthesis and 44,991 after routing
   * - S1. Pipeline deadlock with a scheduler that waits for valid
     - The stall was registered from ``sch_ready`` low alone. A scheduler that raises ``sch_ready`` only after
       it sees ``sch_valid`` holds the pipeline while the output is empty, and no group ever arrives.
     - serious
     - The stall is loaded with ``sch_valid`` high and ``sch_ready`` low, so an empty output never stalls.
     - ``test=random +seed=2 +ready=wait``, a scheduler that waits for ``sch_valid`` (passes)
   * - S2. Wrong-path results stay in the register copies
     - After a mispredicted branch, younger groups in the cluster still execute and write the copies, and no
       port lets the core discard them. Later readers get wrong-path values.
     - serious
     - A new input ``sch_flush`` on the east edge discards every group in the cluster and marks x1 to x31
       pending and not known.
     - ``test=flush`` (passes)
   * - S3. Register readiness after a core reset was undefined
     - The usual choice of clearing every pending bit makes the copies' stale contents readable, because the
       copies are not reset, and drops the write-back of a load that was in flight.
     - serious
     - A core reset marks x1 to x31 pending and not known, so no copy is read until an operation has written
       it again.
     - ``test=resets`` (passes)
   * - S4. A disabled lane can execute after a core reset
     - After a core reset the core's lane mask is back at its reset value, so a lane that ``LANE_DISABLE``
       disables executes until the settings are sent again.
     - serious
     - After a core reset every operation passes unexecuted until the settings arrive. A core reset alone keeps
       the APB registers, so the settings that return are the ones written last. This replaces the earlier rule
       that an outcome never depends on earlier writes.
     - ``test=resets`` with a lane disabled, which passes for the mask after the settings return. The window
       before they return is not yet checked with executable operations.

Counter clear (release 1.2)
---------------------------

The counter clear of release 1.2 (Migmatite-FEX plan, section "Counter clear (release 1.2)") was checked the same
way against the requirements, the interface and the APB and core-side RTL, with concrete cases across the APB
side, the crossing, the core side, the testbench and the ECO's sign-off configuration. Results marked "pass" are
from run 018.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - C1. No free sites in the routed top
     - The routing stage fills every gap, so each new gate displaces fillers. With ``placement`` kept and goals set
       before the first run, the removed fillers fail the keep and the goals on cells removed and added, and the
       router's rip-up of neighbours inflates the rerouted nets.
     - serious
     - The goals count the fillers taken out and put back and the neighbouring nets from the estimate. Fillers were
       to be excepted in ``[frozen]``, but the frozen check does not compare fillers and fails an exception that
       matches nothing, so only the removed cells are listed.
     - the ECO configuration's ``frozen`` check and goals at sign-off (pass, run 018: 0 cells moved, 178 removed
       and listed, 1,179 nets rerouted against at most 1,800)
   * - C2. The locked testbench tries 0x00C as unmapped
     - The bench writes and reads 0x00C and expects ``apb_pslverr``, so it fails on release 1.2, and a patched
       copy is not compared by the lock.
     - serious
     - ``tb/`` stays release 1.0's locked testbench and passes on the frozen top. The testbench patch is written
       from the interface before the RTL patch, takes 0x00C out of the unmapped addresses, adds the clear's cases
       and removes or weakens no other check. Its diff is listed in the ECO's run record.
     - the patched bench on the patched RTL and the ECO top's netlist (pass, run 018: 16 of 16 bench items, 24 of
       24 gate-level items). It found two faults on its first runs, fixed in the RTL and bench patches
   * - C3. A core reset during the wait can end the write without error
     - The APB side samples the core's reset and the acknowledge through one synchronizer. With the acknowledge
       seen one APB edge before the reset, the write completes with ``apb_pslverr`` low.
     - serious
     - The interface gives both outcomes and the window in APB cycles, and the bench accepts both only inside it.
     - ``test=reset_minimum`` with release 1.2's patch, a core reset started in each core cycle of a clear's
       handshake, with the counters read afterwards (passes, run 018)
   * - C4. Equivalence had no release 1.2 netlist
     - With netlist edits alone, ``files.synth`` stays release 1.1's netlist, so equivalence fails on the 160
       counter bits and the APB completion logic.
     - serious
     - make synthesizes the patched top. The ECO copies the changed registers' fan-in cones from it into the
       routed database, and that netlist is ``files.synth``.
     - ``equiv`` and ``rtl`` at the ECO top's sign-off and ``make equiv-top-eco`` (pass, run 018)
   * - C5. CI never ran the release 1.2 RTL or testbench
     - The patched copy exists only inside ``make signoff``.
     - serious
     - A cheap make target applies the patches, and CI runs the ECO configuration's ``lock``, ``design`` and
       ``bench`` with mutants and coverage.
     - CI on a new clone of ``dd69190`` with an empty HOME: 11 steps passed in 1,334 s, the ECO configuration's
       function checks with mutants and coverage in 474 s (run 019)

Tile budgets (release 1.3)
--------------------------

Release 1.3 sets the tile's minimum input delays from the routed top and budgets its result outputs at a load
taken from the top (Migmatite-FEX constraints, section "Tile budgets"). The change was checked against the
requirements with concrete cases on release 1.2's routed top read flat at FF, with the tile built to the new
budgets placed in it as well: every mode, the staggered shift clocks, every tile placement including the mirrored
north tiles, inputs with no register behind them, and light and heavy output loads.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - T1. The count left out the clock's spread up to the tile's clock pin
     - Func, ``u_lane4/in_op[76]`` to ``slot_op[76]``: flat hold +69.05 ps, the tile alone at its 40 ps budget
       +69.30 ps, so the top gives the equivalent of 39.7 ps, where the count gave 45.9 ps. Flat hold compares
       against the capturing register's late arrival with common-path credit only up to the trunk's centre.
     - minor
     - Each bit is counted as the minimum delay at which the tile alone reads flat timing's hold slack at the same
       register, and the check fails where that, less 5 ps, is under the budget. ``in_*`` went to 30 ps and
       ``stall`` and ``flush`` to 35 ps.
     - ``make tile-budgets`` (fails on run 022's top, which gives less again: budgets set from both tops)
   * - T2. ``scan_in`` was left out though its budget was kinder than the top
     - Shift, ``u_lane7/scan_in[2]``: -7.8 ps with the coupling taken out against a minimum of 0.
     - minor
     - Every input is checked but ``scan_en``, which each mode holds. ``scan_in`` in shift is budgeted from the
       tops (-15 ps, then -50 ps after run 022's top gave -43.6 ps).
     - ``make tile-budgets``, and the crosstalk bound in shift at FF
   * - T3. The fault test never showed the budget comparison failing
     - Damaged views and missing files failed, but no case raised a budget above what the top gives.
     - minor
     - A case raises ``in_*`` to 47 ps and must fail, naming the ports.
     - ``make tile-budgets-fault`` (passes)
   * - T4. Documents and comments disagreed with the change
     - The constraints document still gave 15 fF and had no section "Tile budgets", and the sign-off
       configuration still named the plan as the source of every budget.
     - minor
     - The texts were brought in line.
     - read

Tile views and budgets (release 1.3)
------------------------------------

The tile budgets did not hold from one routed top to the next, because the top pads its paths into the tiles only
as far as the tile's view asks. Release 1.3 writes the budgets into the tile's views, times hold in the top's
crosstalk rounds on the paths into the tiles, and adds two M6 pairs under the tile's pin edge (Migmatite-FEX
constraints, section "Tile budgets"). The change was checked against the requirements on the views and the top
routed with them: each corner's view against the view as written, the slack behind every input with and without
the budgets' driving cells, the top's hold at all 7,016 tile input pins with the coupling taken out of several net
sets, the hold buffers of the crosstalk rounds traced to their endpoints, and the script's test with mutants.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - V1. The crosstalk rounds kept the coupling of the clock nets, which the budget check takes out
     - ``u_lane7/in_op[92]``: 51.5 ps of hold slack against the view in the rounds, 28.0 ps left in the check.
       With the clock nets' coupling taken out as well, the gap on ``in_*`` fell from 23 to 4.4 ps.
     - major
     - The rounds take the clock nets too.
     - ``make tile-budgets`` on the rebuilt top
   * - V2. The slack behind each input was measured without the budgets' driving cell
     - At FF the slack with the driver is 1.8 to 8.4 ps larger, so the view asked as little as 3.4 ps under the
       budget in the check's terms.
     - minor
     - The views measure with the driving cells of the flow's constraints. The documents say that the view covers
       each input's worst endpoint only.
     - the views' slack tables
   * - V3. The wider net set makes the top pad some of its own scan paths
     - 12 of the top's scan inputs (11 in ``u_issue``) fall under the repair margin with the fan-in nets' coupling
       taken out. Most of the 184 hold buffers of the rounds came from the spine nets, as before the change.
     - minor
     - None. The cost is a few buffers, and these paths would fail the same reading in the field.
     - cell breakdown
   * - V4. One view per corner cannot state both budgets of ``scan_in``
     - The view asks -45 ps in every mode, while the budget in func and capture is 0.
     - minor
     - None in the view. ``make tile-budgets`` judges func and capture against 0 (36.9 ps left on the rebuilt top).
     - ``make tile-budgets``
   * - V5. The views did not depend on the flow settings that hold the margin
     - Changing only the margin could leave old views beside a check with the new margin.
     - minor
     - The views' stamp includes the tile's settings and SPEF. The check keeps its own 5 ps, and the views stop
       if their margin is smaller.
     - read
   * - V6. The view script accepted some damaged inputs
     - A view in 1ns was shifted as if in ps, a one-line constraint group was left unshifted, and three mutants
       (duplicate port, negative shift, ``hold_falling`` dropped) passed the test.
     - minor
     - The script refuses other time units, groups it cannot follow and partly shifted inputs. The test has cases
       for each, and a ``hold_falling`` input.
     - ``tests/view_budgets_test.sh`` (passes, each refusal seen)
   * - V7. Only the worse transition's slack reaches the budget
     - ``wb_data[250]`` at FF: 53.48 ps rising and 37.23 ps falling, so the rising table ends 11.3 ps under the
       budget.
     - none
     - The budget check is slack-based and takes the worse transition as well.
     - 
   * - V8. The handed-off tile views carry the budgets
     - At SS the raised requirements are 14.5 to 177 ps over the tile's own.
     - none
     - Intended, and stated in the integration notes. The cluster model is written flat and does not read them.
     - ``make handoff``
   * - V9. The view script began with a long summary
     - 
     - minor
     - Shortened to a title.
     - read

Equivalence with copied clock gates and the power goal (release 1.3)
--------------------------------------------------------------------

The copies of clock gates brought the flat skew within its goal but left the routed top's proof against the RTL
without an answer, and the power goal, a bound of the top's sign-off configuration, kept the top's sign-off open.
Release 1.3 proves the top in two links and moves the power goal, unchanged, to the release goals. The change was
checked on the release's layouts with the fault tests named below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - E1. One job from the RTL to a routed top with copied clock gates gave no answer
     - Run 023: no answer, since the registers behind the copies could not be related, with registers matched by
       function from power-up or after a few cycles, copies of gates allowed, gates read as enables, and both
       resets named.
     - major
     - ``make equiv-top`` proves two links, each of which must decide: the RTL against the placed netlist that the
       tree builder reads (registers free, as before), and that netlist against the routed netlist with
       registers paired one to one and copies of clock gates allowed. Both pass in seconds.
     - ``make equiv-top``, run 024
   * - E2. A damaged copy ends link 2 without an answer, not with a difference
     - A copy's enable tied to 0 (or 1) in the routed netlist: no answer, because the damaged copy pairs with no
       gate, with the nine registers behind it listed as points that differ and the copy named as the suspect.
     - minor
     - None: an undecided link fails ``make equiv-top``. The fault test asks for link 1 to stay equivalent, link 2
       not to, and link 2's diagnosis to name the planted gate.
     - ``tests/equiv_copy_fault.sh`` (caught)
   * - E3. The fault of link 2 is planted in the netlist written from the routed database
     - The database itself is not edited, so the test does not cover the netlist writer's reading of a damaged
       database.
     - minor
     - None. The writer is the same for both links and for the tile's proof, whose faults are planted the same way.
     - read
   * - E4. Both links run without the checker's guard against pulses, because the top has two clocks
     - Glitches on clocks and resets and crossings between the clocks are not looked for by either link.
     - none
     - As before the change. The sign-off command's crossings check and the clock checks cover them.
     - sign-off, run 024
   * - E5. The power goal left the top's sign-off bar
     - With the bound in the top's configuration, the top was SIGNOFF OPEN and ``--release`` refused it.
     - none
     - The bound of 112.8 mW moved unchanged to the release goals, which read ``power_mw`` from the top's sign-off
       report of the layout in the build and list it as missed and pending with its cause. The top's configuration
       still records ``power_mw``. A report of another layout, a report without the figure, a missing report and
       a figure over the bound each fail the release goals.
     - ``tests/release_goals_fault.sh`` (each caught)
