Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack is at SS for setup and at
FF for hold, in the flow's own analysis unless the stage says sign-off. Overflow is global-route overflow on real
tracks, DRC is the router's marker count, and area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 001
     - ``cf7b3ad``
     - tile, depth 1 to 3
     - synthesis
     - +4 to +5 (estimate)
     - 0
     -
     -
     -
     - 2,804 to 3,390
   * - 002
     - ``dcaa744``
     - tile
     - placement
     - +40.9
     - 0
     - -10.7 (ideal clocks)
     -
     -
     - 4,007
   * - 002
     - ``dcaa744``
     - top
     - placement
     - +53.8
     - 0
     - -1,776.3 (mux gating check)
     -
     -
     - 5,007
   * - 003
     - ``01f41d5``
     - tile
     - GDS
     - +23.0
     - 0
     - +6.9
     - 0
     - 0
     - 4,209
   * - 003
     - ``01f41d5``
     - top
     - GDS
     - +67.6
     - 0
     - +6.7
     - 0
     - 0
     - 5,256
   * - 005
     - ``51c4b65``
     - tile
     - sign-off
     - +48.2
     - 0
     - +7.1
     - 0
     - 0
     - 4,176
   * - 006
     - ``39d0487``
     - top
     - sign-off, stopped
     - met
     - 0
     - -0.04
     - 0
     - 34,834
     - 4,991
   * - 007
     - ``8313f27``
     - tile
     - sign-off, PASS
     - +48.6
     - 0
     - +5.4
     - 0
     - 0
     - 4,228
   * - 007
     - ``68593b7``
     - top
     - sign-off, OPEN
     - +31.2
     - 0
     - +13.6
     - 0
     - 0
     - 4,945

   * - 008
     - ``c289664``
     - top
     - GDS, scripted clock trunk
     - +28.3
     - 0
     - +12.5
     - 0
     - 0
     - 5,103
   * - 010
     - ``1a73100``
     - tile
     - sign-off, PASS
     - +58.3
     - 0
     - +7.2
     - 0
     - 0
     - 4,211
   * - 010
     - ``1a73100``
     - top
     - sign-off, PASS
     - +22.0
     - 0
     - +13.8
     - 0
     - 0
     - 4,676
   * - 011
     - ``e7464f6``
     - top
     - sign-off, PASS, input buffers at their pins
     - +72.3
     - 0
     - +9.2
     - 0
     - 0
     - 4,781
   * - 012
     - ``8d36b84``
     - tile
     - release 1.0, sign-off PASS
     - +58.3
     - 0
     - +7.2
     - 0
     - 0
     - 4,211
   * - 012
     - ``8d36b84``
     - top
     - release 1.0, sign-off PASS
     - +72.3
     - 0
     - +9.2
     - 0
     - 0
     - 4,781
   * - 014
     - ``6f0c4cf`` with the flow changes of run 014
     - top
     - global route, no crosstalk cures, no repair inside global placement
     - +15.6
     - 0
     - -3.6
     -
     -
     - 4,279
   * - 015
     - ``00b2c62``
     - tile
     - sign-off PASS
     - +57.0
     - 0
     - +8.5
     - 0
     - 0
     - 4,204
   * - 015
     - ``00b2c62``
     - top
     - sign-off FAIL (drop, crossings)
     - +24.0
     - 0
     - +8.3
     - 0
     - 0
     - 4,329
   * - 016
     - ``97d7f36``
     - tile
     - candidate for release 1.1, sign-off PASS
     - +57.0
     - 0
     - +8.5
     - 0
     - 0
     - 4,204
   * - 016
     - ``97d7f36``
     - top
     - candidate for release 1.1, sign-off PASS
     - +37.0
     - 0
     - +4.5
     - 0
     - 0
     - 4,269
   * - 017
     - ``b4bcf9a``
     - tile
     - release 1.1, sign-off PASS
     - +57.0
     - 0
     - +8.5
     - 0
     - 0
     - 4,204
   * - 017
     - ``b4bcf9a``
     - top
     - release 1.1, sign-off PASS
     - +37.0
     - 0
     - +4.5
     - 0
     - 0
     - 4,269
   * - 018
     - ``dd69190``
     - top with the counter-clear ECO
     - ECO on release 1.1's routed top, sign-off PASS with ``--record``
     - +36.5
     - 0
     - +4.4
     - 0
     - 0
     - 4,279
   * - 019
     - ``dd69190``
     - tile
     - release 1.2, sign-off PASS
     - +57.0
     - 0
     - +8.5
     - 0
     - 0
     - 4,204
   * - 019
     - ``dd69190``
     - top with the counter-clear ECO
     - release 1.2, sign-off PASS
     - +36.5
     - 0
     - +4.4
     - 0
     - 0
     - 4,279
   * - 020
     - ``404e97c``
     - tile and top, release 1.1's sources traced
     - routed, DEFs equal to release 1.2's
     - as run 019
     -
     -
     -
     -
     -
   * - 021
     - ``cb5c258`` to ``e3d0bf0``
     - top (E1 to E14, C1 to C3, K1 to K7) and tile (T1 to T7)
     - ECO stage
     - -299.6 to +66.3
     -
     - +5.6 to +10.0
     -
     -
     -
   * - 022
     - ``65cf517``
     - tile
     - release 1.3 candidate, sign-off PASS
     - +48.8
     - 0
     - +8.0
     - 0
     - 0
     - 4,154
   * - 022
     - ``65cf517``
     - top
     - release 1.3 candidate, sign-off FAIL (power goal, crossing entry)
     - +26.7
     - 0
     - +5.5
     - 0
     - 0
     - 4,116
   * - 023
     - ``cf24597``
     - tile
     - release 1.3 second candidate, sign-off PASS
     - +50.6
     - 0
     - +8.1
     - 0
     - 0
     - 4,133
   * - 023
     - ``96fd4df``
     - top
     - release 1.3 second candidate, sign-off OPEN (power goal); equivalence undecided with copied clock gates
     - +30.4
     - 0
     - +2.8
     - 0
     - 0
     - 3,994
   * - 023
     - ``ffefa74``
     - top
     - without copied clock gates, GDS and quick checks (flat timing)
     - +28.8
     - 0
     - +9.0
     - 0
     -
     - 4,175 (flow)
   * - 024
     - ``7475389``
     - tile
     - release 1.3, sign-off PASS with ``--release`` (clean checkout)
     - +50.6
     - 0
     - +8.1
     - 0
     - 0
     - 4,133
   * - 024
     - ``7475389``
     - top
     - release 1.3, sign-off PASS with ``--release`` (clean checkout); equivalence proved in two links with copied clock gates
     - +30.4
     - 0
     - +2.8
     - 0
     - 0
     - 3,994
   * - 025
     - ``e381a09``
     - tile and top
     - testbench, coverage, mutants and gate-level runs with the bench that checks a reset's release at the third or
       fourth edge; layouts rebuilt byte for byte as run 024's, not signed off again
     -
     -
     -
     -
     -
     -
   * - 026
     - ``b4a09b3``
     - top
     - directed bench of counter reads across a core reset on the RTL, its planted fault, coverage and seed 2's
       mutants; no layout built
     -
     -
     -
     -
     -
     -

Records:

- ``001_depth_sweep.rst``: tile size against bypass depth, and the choice of depth 3.
- ``002_first_placement.rst``: first placement of both levels.
- ``003_first_route.rst``: clock trees, routing and GDS of both levels.
- ``004_bench_and_mutants.rst``: the testbench, mutants and coverage on the RTL.
- ``005_tile_signoff_1.rst``: the first whole sign-off of the tile.
- ``006_top_signoff_1.rst``: the first sign-off run of the top and its fixes.
- ``007_top_signoff_2.rst``: the tile's passing run and the top's run with only a tool fault open.
- ``008_clock_trunk.rst``: the scripted clock trunk at the top and its flat insertion and skew.
- ``009_cell_growth.rst``: where the added cells come from, and the attempts to cut the spine's repeaters.
- ``010_clean_signoff.rst``: one ``make signoff`` on a clean checkout, with both levels and the project's own checks.
- ``011_port_buffers.rst``: the input buffers moved to their pins for the cluster's timing model, and flat timing
  with the top's own port budgets.
- ``012_release_1_0.rst``: release 1.0, with the sign-off command's release run at both levels, every own check and
  the hand-off views.
- ``013_ir_results.rst``: the static drop of each rail at both levels, functional and shift, with drop maps.
- ``014_spine_repeaters.rst``: the cause of the spine's repeaters and of the top's hold padding, buffering without
  the router's crosstalk cures, and the crosstalk bound.
- ``015_clean_run_drop.rst``: the first clean run of that flow, which failed the top's drop, and the grid that
  followed.
- ``016_candidate_1_1.rst``: the clean run of the candidate for release 1.1, with release 1.0's figures beside its
  own, and the hand-off and drop record on its build.
- ``017_release_1_1.rst``: release 1.1, with the sign-off command's release run at both levels, every own check,
  the hand-off views and the drop record.

- ``018_counter_clear_eco.rst``: the counter clear as a functional ECO on release 1.1's routed top: the patches,
  the changed registers, the cells added, removed and reconnected, the ECO top's sign-off with ``--record``, every
  own check on it, and its figures against release 1.1's.
- ``019_release_1_2.rst``: release 1.2, with the sign-off command's release run on the tile and the ECO top, every
  own check on the ECO top, the hand-off views and the drop record.
- ``020_cell_trace.rst``: every class of cell that layout adds at both levels, traced to the repair step and the
  ends or limits behind it, the hold buffers to their paths, power by group, and release 1.3's goals.
- ``021_recovery_trials.rst``: the recovery trials at the causes on both levels, and the attempts on the top's flat
  insertion and skew.
- ``022_candidate_1_3.rst``: release 1.3's first candidate, signed off with ``--record`` at both levels, with every
  own check, the hand-off, two more mutant draws and the test command.
- ``023_candidate_1_3b.rst``: release 1.3's second candidate, with the tile's budgets in its views, the extra M6
  pairs under the tile's pin edge, the scan chains' ends and the clock gate copies, signed off with ``--record``, and
  the top built again without the copies.

- ``024_release_1_3.rst``: release 1.3, with the sign-off command's release run at both levels, every own check,
  the top's equivalence in two links, the hand-off views and the drop record, against release 1.2.
- ``025_reset_release_check.rst``: the testbench's check of a reset's release at the third or fourth edge, the bench
  before and after on RTL with the core reset synchronizer's first stage stuck at 1, the function checks with three
  draws of mutants, and the mutants that survive with their reasons.
- ``026_counter_read_reset.rst``: the directed bench of counter reads across a core reset, the inverted snapshot
  load that it catches, and the test command's two new steps.

``signoff.csv`` holds the main figures of run 023 for ``fex_lane`` and ``fex_cluster``, written by the sign-off
command with ``--record``; release 1.3 (run 024) has those layouts byte for byte. The ``fex_cluster_eco`` rows are run 018's, whose layouts release 1.2 (run 019) has; they
serve release 1.2's commit.
