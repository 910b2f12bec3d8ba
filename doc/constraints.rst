Migmatite-FEX constraints
=========================

The cluster is timed at two levels, the lane tile ``fex_lane`` and the top ``fex_cluster``, in three modes each.
Every mode has its own SDC file in ``constraints/``, which sets the clocks and the case analysis and then reads the
parts that the modes share. Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``fex_cluster.func.sdc``, ``.capture.sdc``, ``.shift.sdc``
     - the top in each mode: clocks, case analysis, drivers and loads, exceptions
   * - ``fex_cluster.common.sdc``
     - derates, and the script that counts port delays from the mean clock arrival
   * - ``fex_cluster.ports_at_speed.sdc``
     - the top's port budgets on ``core_clk`` and ``apb_clk``
   * - ``fex_cluster.ports_shift.sdc``
     - the top's port budgets on the four shift clocks
   * - ``fex_lane.func.sdc``, ``.capture.sdc``, ``.shift.sdc``
     - the tile in each mode
   * - ``fex_lane.boundary.sdc``
     - derates and the tile's port budgets, on the clock that the mode file names
   * - ``fex_cluster.flow.sdc``, ``fex_lane.flow.sdc``
     - one set for the flow, with ``test_mode`` and ``scan_en`` left free

Read a mode file from the repository's root, because the shared parts are sourced by their paths from there. The
sign-off configurations in ``signoff/`` name the mode files, and the flow reads the flow files.

Clocks and modes
----------------

The clocks and the case analysis of each mode follow the Migmatite-FEX plan, section "Levels, clocks and modes".
Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cell and net delays are derated by 5% early and late.
Every input is driven by a ``BUFx4_ASAP7_75t_R``. A top output carries 5 fF. A tile's result output carries 50 fF,
the load that release 1.2's routed top puts on 95% of them (48.6 fF; median 21.3 fF, largest 69.3 fF at
``u_lane3/out_op[47]``), so that its drivers are sized for nearly every place in the top, and the top's own repair
buffers the few heavier nets. The other tile outputs carry 15 fF.

.. list-table::
   :header-rows: 1

   * - mode
     - top clocks
     - tile clock on ``clk``
     - ``test_mode``
     - ``scan_en``
   * - func
     - ``core_clk`` on ``clk`` (1,176 ps), ``apb_clk`` on ``apb_pclk`` (10 ns)
     - ``core_clk`` (1,176 ps)
     - 0
     - 0
   * - capture
     - ``core_clk``, ``apb_clk``
     - ``core_clk``
     - 1
     - 0
   * - shift
     - ``shift_clk0`` to ``shift_clk3`` on ``scan_clk0`` to ``scan_clk3`` (4 ns, rising at 0, 1, 2 and 3 ns)
     - ``shift_clk`` (4 ns)
     - 1
     - 1

Each port delay counts from the mean clock arrival at the level's own registers. Before the clock tree is built this
is the ideal clock edge. After it, the delay refers to the register nearest the mean, so the tree's insertion delay
is neither charged to the port nor given to it.

Top port budgets
----------------

The budgets at the top's pins are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``dec_valid``, ``dec_op``, ``dec_ready``
     - ``core_clk``
     - 530 ps
     - 590 ps
   * - ``sch_ready``, ``sch_flush``, ``sch_valid``, ``sch_op``, ``sch_done``, ``sch_taken``
     - ``core_clk``
     - 650 ps
     - 590 ps
   * - ``wb_valid``, ``wb_rd``, ``wb_tag``, ``wb_data``
     - ``core_clk``
     - 650 ps
     -
   * - APB3 signals
     - ``apb_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` in func and capture
     - ``core_clk``
     - 100 ps
     - 100 ps
   * - ``scan_in[k]`` in shift
     - ``shift_clk`` of pair k/8, the pair of the tile that the chain enters
     - 1 ns
     -
   * - every other port in shift
     - ``shift_clk0``, the top's pair
     - 1 ns
     - 1 ns

In func and capture the scan ports carry nothing, because ``scan_en`` is low. A token budget of 100 ps keeps them
timed, so that no path is left unconstrained.

Tile port budgets
-----------------

The tile's budgets split each cycle between the tile and the top. They are derived from the Migmatite-FEX plan,
section "Timing budgets". Of the 1,176 ps cycle, 35 ps of uncertainty is taken first, and the input or output delay
goes to the top. The rest is left inside the tile.

.. list-table::
   :header-rows: 1

   * - ports
     - path
     - delay
     - inside the tile
   * - ``in_valid``, ``in_op``, ``in_execute``, ``in_mark``
     - issue register in the spine to the tile's input register, which lies along the pin edge
     - 550 ps in
     - 591 ps
   * - ``remote_write``, ``remote_rd``, ``remote_data``
     - another tile's R1, with 200 ps inside that tile and then about 500 ps for up to 420 um of spine
     - 700 ps in
     - 441 ps to the kept stage
   * - ``wb_rd``, ``wb_data``
     - second east register, across the whole spine to column 0
     - 700 ps in
     - 441 ps to the write-back register
   * - ``wb_accept``
     - the scoreboard's accept register at the west end, to column 3
     - 600 ps in
     - 541 ps for the row decode and the copy's clock-gate enables
   * - ``stall``, ``flush``, ``rst_n``
     - stall and flush registers at the east end (about 70 ps of clock-to-output and the planned 550 ps for
       420 um and the fanout tree), and the core reset synchronizer
     - 620 ps in
     - 521 ps for the enable term and the clock gates, which see the clock before the registers do
   * - ``out_valid``, ``out_op``, ``out_done``, ``out_taken``, ``out_write``
     - R1 to the other tiles' kept stage (500 ps of spine and the 441 ps left there) and to the east output
       register
     - 941 ps out
     - 200 ps for clock-to-output and the port buffer
   * - ``scan_in``, ``scan_out`` in func and capture
     - nothing is captured while ``scan_en`` is low, so the top pin's token 100 ps and about 300 ps of wire
     - 400 ps in and out
     - 741 ps
   * - ``scan_in`` in shift
     - the top pin's 1 ns and about 300 ps of wire from the south edge
     - 1,300 ps in
     - 2,665 ps
   * - ``scan_out`` in shift
     - to the top's registers on pair 0, which a tile on pair 3 reaches only 1 ns after its own edge
     - 3,500 ps out
     - 465 ps, and 535 ps for the top

A broadcast therefore adds up to the cycle: 200 ps in the source tile, 500 ps of spine, 441 ps in the receiving tile
and 35 ps of uncertainty. In shift the functional ports keep the same delays against the 4 ns shift clock. The
budgets hold no separate share for clock skew between the levels. Flat timing of the final layout checks the sum.

Tile budgets
~~~~~~~~~~~~

The minimum input delays come from the routed tops. Every tile data input is driven by a register of the top or of
another tile through the spine's wires and repeaters, so it changes well after the tile's clock edge. The top is
read flat with both levels' parasitics at FF in each mode, once as extracted and once with the coupling of the top's
wires taken out, as if every neighbour switched with the net. For each bit of all eight tiles the figure is the
minimum input delay at which the tile alone reads the same hold slack as flat timing at the first register behind
the pin, so it counts the late clock at that register and the common-path credit as flat timing does. Each budget
is the least figure over modes, tiles and bits with the coupling taken out, less 5 ps for the difference between the
router's extraction and sign-off's, rounded down to 5 ps. The 8 ps of hold uncertainty stays in the clock. The
budgets below are the least over release 1.2's top and the first candidate of release 1.3 (run 022).

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.2's top, coupling taken out
     - run 022's top, coupling taken out
     - minimum input delay
   * - ``in_valid``, ``in_op``, ``in_execute``, ``in_mark``
     - 39.7 ps
     - 29.5 ps (func and capture)
     - 20 ps
   * - ``remote_write``, ``remote_rd``, ``remote_data``
     - 56.6 ps
     - 50.3 ps
     - 45 ps
   * - ``wb_rd``, ``wb_data``
     - 27.2 ps
     - 31.8 ps (func and capture)
     - 20 ps
   * - ``wb_accept``
     - 60.1 ps
     - 61.4 ps (func and capture)
     - 55 ps
   * - ``stall``, ``flush``
     - 44.9 ps
     - 31.2 ps (func and capture)
     - 25 ps
   * - ``scan_in`` in shift
     - -7.8 ps
     - -43.6 ps
     - -50 ps

``rst_n`` keeps a minimum delay of 0, because in shift and capture it comes straight from its pin and has no hold
relation. ``scan_in`` keeps 0 in func and capture, where it carries nothing while ``scan_en`` is low.

A top that is routed against the tile's view pads its paths into the tiles only as far as the view asks. The
tile's own padding often gives an input more hold slack than its budget needs, and a view written straight from
the layout passes that room on, so each new top used it and arrived earlier than the budget (``scan_in`` in shift
at -101 ps on a top built after the budgets above). The tile's views therefore state the budgets. In each corner's
session the flow measures the tile's hold slack at every input at its own minimum delay, with the driving cell that
the budgets assume, and raises both hold tables of that input in the view by the slack plus 5 ps. A top that meets
the view then gives the input's worst endpoint its budget with 5 ps to spare. The top's ECO stage checks this at FF
in its crosstalk rounds, with the coupling taken out on every net of the paths into the tiles and on the clock
nets. A view is one table for each input and corner, so it cannot state what the other endpoints of an input with
many registers behind it need (``wb_accept`` reaches about 2,000), nor the budget of 0 that ``scan_in`` has in func
and capture, where the view asks for the shift budget. For those only the check below guards the budget.
``make tile-budgets`` (``scripts/tile_budgets.py``), one of the checks of ``make signoff``, measures the
figures again on every routed top and fails when a budget is kinder than the top gives with its coupling taken out,
less 5 ps.

Exceptions
----------

Every exception stands in the mode files with its reason in a comment right above it.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay 1176 -ignore_clock_latency`` and ``set_false_path -hold`` between ``apb_clk`` and
       ``core_clk``, both ways
     - func, capture
     - The settings, the counter select and the counter snapshot are held while a toggle or a four-phase
       handshake passes a two-flop synchronizer. The synchronizers choose the capturing edge, so only the skew of
       the held value is bounded, by one core period.
   * - ``set_max_delay 1176 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` and
       ``apb_presetn``
     - all
     - Both pins are asynchronous. In func they reach only their synchronizers, and in test mode they drive the
       resets directly.
   * - ``set_max_delay 1176 -ignore_clock_latency`` from the other pairs' clocks into the functional inputs of
       each pair's tiles (``rst_n`` included), and from pairs 1 to 3 into the D pins of ``u_sched_out``
     - shift
     - While ``scan_en`` is high every register takes its scan input, so functional data between pairs is never
       captured. Without the exception these paths would be timed against the 1 to 3 ns between the pairs'
       edges. They keep one core period as their bound, as in capture, and hold stays timed. No scan path is
       matched, because a chain only passes between pairs from a tile's ``scan_out`` to an SI pin of the top.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all
     - They select the mode. The tile has no ``test_mode`` pin, because nothing in it depends on the mode beyond
       ``scan_en``.

The exceptions name tile pins by instance (``u_lane2/in_op[5]``), because sign-off reads the layout with the
tiles as blocks. They pass through those pins and end on the capturing pair's clock, so they also hold when the
tiles are read flat, where a tile pin is no endpoint. A false path would leave these paths between the shift
clocks without any bound, which sign-off counts as an unconstrained crossing, so a maximum delay stands in its
place.

Flow constraints
----------------

The flow closes all three modes with one set of constraints. It defines the functional and the shift clocks
together, and puts them in logically exclusive groups, because the pair and APB clock muxes pass one set or the
other. ``test_mode`` and ``scan_en`` stay free, so that the flow repairs hold on the scan paths, and they are timed
from the south pins like any input. Both port budget sets apply, and so do the exceptions of every mode. In the
tile, ``core_clk`` covers shift as well, because shift has more than three times its period and the same edges for
hold, and ``scan_out`` keeps the 465 ps that shift leaves inside the tile (an output delay of 676 ps).

The views of the tile are written from the flow constraints without their driving cells, because a view would
otherwise count the clock port's driver into every arc.
