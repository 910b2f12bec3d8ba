Scripted clock trunk at the top
===============================

The top's clock tree came from the tree builder's settings alone, from the ``clk`` port through the five muxes to
every register. Its flat insertion at SS was 494, 587 and 525 ps over the last three builds, against the 595 ps
limit, because nothing in the flow fixed the path from the port to the muxes. ``flow/clock_trunk.tcl`` now builds
that path before the tree builder runs, as described in the Migmatite-FEX plan, section "Clock and power". The runs
below are on the top netlist of commit ``c289664`` with the tile of the same build, at 8 threads for the main build
and 4 for the others.

The first try handed the tree builder only the nets behind the trunk (``-clk_nets`` with the muxes' outputs and every
clock gate's output). It then built each of those nets as a tree of its own and did not balance the gated trees
against the ungated one, so the gated registers came about 100 ps late.

.. code-block:: text

   cts_tree: slow core_clk insertion 484.1 to 667.4 ps, skew 183.4 ps

The trunk's cells and nets are now held with ``set_dont_touch`` instead, and the tree builder runs on the whole
clock as before. It leaves the held nets alone and balances the trees
behind the core mux and the clock gates against the tiles' pins, whose insertion it takes from the tile's view. The
pair muxes' own AO22x2 drove their two tile pins with a 167 ps edge, so a clock buffer now stands beside each mux.

.. list-table:: At the tree stage (placement estimates, SS, without derates)
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
   * - tree builder alone (previous build)
     - 478.8 to 558.3
     - 79.4
   * - trunk with trees behind it left to ``-clk_nets``
     - 484.1 to 667.4
     - 183.4
   * - held trunk, repeaters every 81 um, no pair buffers
     - 501.6 to 555.1
     - 53.5
   * - held trunk, repeaters every 81 um, pair buffers
     - 476.7 to 538.2
     - 61.5
   * - held trunk, repeaters every 108 um, pair buffers (kept)
     - 458.3 to 535.0
     - 76.7

On the routed and extracted top, the project's flat script (``make clock-tree``) reads the whole block, tiles
included, one mode and corner a session.

.. list-table:: Flat, routed (``make clock-tree``), without derates
   :header-rows: 1

   * - mode and corner
     - insertion (ps)
     - skew (ps)
     - other build (ps)
   * - func SS
     - 521.4
     - 54.3
     - 527.0, 64.4
   * - capture SS
     - 521.4
     - 54.3
     - 527.0, 64.4
   * - func FF
     - 321.0
     - 35.2
     - 317.2, 35.1
   * - capture FF
     - 321.0
     - 35.2
     - 317.2, 35.1
   * - func TT
     - 392.8
     - 41.0
     -

The other build is the same flow on a top netlist that differs only in non-clock logic. It uses the RTL of commit
``66f8939``, whose reset synchronizer is built without the kit's cells (17,917 cells at synthesis against 17,927).
Its insertion differs by 5.6 ps at SS and 3.8 ps at FF, within the 15 ps that the plan allows between such builds.
The insertion meets the plan's aim of 555 ps by 33.6 ps at SS. The latest register is in the top
(``u_decode_in.g_slot[5].skid_slot_op[56]``), and the latest tile register arrives at 509.5 ps.

Arrival along the trunk on the routed top, at SS in func without derates:

.. code-block:: text

   clock_trunk_0/A     3.2 ps   (root, beside the port)
   clock_trunk_1/A    40.0 ps   (west strip)
   clock_trunk_2/A    89.7 ps   (spine, west end)
   clock_trunk_centre/A 139.5 ps
   clock_branch_west/A  189.9 ps
   u_pair_clock_mux/A1  232.7 ps
   clock_pair/A        256.0 ps
   u_lane0/clk         297.6 ps
   u_core_clock_mux/A1 182.9 ps

A second build from the same inputs at 4 threads gave the same routing-stage figures to 0.1 ps. Shift mode was not
measured here. Its clocks come through the muxes' other inputs and keep the tree builder's trees. The figures of
the signed-off build are in run 010.
