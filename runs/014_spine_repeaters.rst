Spine repeaters, hold padding and a crosstalk bound
===================================================

Release 1.0 (run 012) had 42,013 routed cells in the top's own logic against an estimate of about 14,000, most of
them repeaters in the spine, and padded every hold end of the top by 12 ps. This record finds the cause of both,
gives the changes to the flow that followed, and bounds the crosstalk that the sign-off command does not time. The
figures of the clean runs that check the result are in runs 015 and 016.

Cause of the spine's repeaters
------------------------------

Run 009 found that the top's repair cut every wire longer than about 75 um and that no option of the limit repair
moved it. The router's repairs also cure nets that switching neighbours could slow, even where no timing aim asks for
it: resets, inputs of hardened blocks and wires over them. At the top every broadcast, write-back and slot net ends
on tile pins, so every one was cured. The placement log of release 1.0 counts 325 nets into or over the tiles that
the repair sharpened for this reason, and its routed logs name 5,556 such pins. The router's own setting for these cures is now
off at both levels (``tools/pnr_settings.tcl``, ``crosstalk_repair 0`` in the level settings).

The table shows the top's global placement from the same grid database (release 1.0's), once with the cures and once
without, read by ``scripts/repeater_survey.tcl``. A repeater is a cell that a repair put in. The spacing is the
distance from a repeater's input to the output that drives it, and the groups follow the first driver of the chain
that is not a repeater, or else its loads.

.. list-table:: Top, global placement of release 1.0's grid database
   :header-rows: 1

   * - figure
     - cures on (release 1.0)
     - cures off
   * - repair repeaters
     - 14,240
     - 7,356
   * - area added by the placement's repair
     - 1,358.9 um2 (+43.8%)
     - 562.0 um2 (+18.1%)
   * - spacing, median, all and of those 5 um or more apart
     - 19.7 um, broadcast 40.6 um
     - 8.8 um, broadcast 75.7 um
   * - within 5 um of their driver
     - 4,435
     - 3,270
   * - input edge, median
     - 48.7 ps
     - 69.0 ps
   * - in the spine
     - 97%
     - 98%
   * - with over 200 ps of setup slack
     - 96%
     - 98%
   * - worst setup slack at placement
     - -59.9 ps
     - +55.6 ps
   * - broadcast, write-back, decode slots, scheduler, other
     - 6,345, 3,419, 2,503, 511, 1,462
     - 3,460, 2,101, 1,071, 123, 601

Without the cures the broadcast and write-back repeaters stand about 76 to 82 um apart once the close pairs are left
out. Most of the close pairs are two inverters that together make one buffer.

The tile's 2,913 repeaters have another cause. A tile has no hardened block, and with the cures off its global
placement is the same (3,657 repair repeaters in both runs, 280.1 um2 added). They sit on nets inside the register
file's write and select logic: 3,402 have a first driver that is a logic gate, 242 are on the scan enable, the
median fanout of a repeater is 9 and the median spacing 14.3 um. 55% have over 200 ps of setup slack, against 96% at
the top. They serve the slew and fanout limits, so the tile keeps them.

Buffering without the cures
---------------------------

With the cures off, the top's global placement still buffered the spine with chains of small inverter pairs
(``INVx1`` to ``INVx4``) before the cells had settled. Setup then swung by 105 ps between the two global routes of the
global-route stage, from +44.4 ps after its repair to -61.6 ps after legalising and routing again. The worst path ran
from the east write-back register to lane 0 through six such inverters, 121 to 172 ps a stage. Three changes were
tried at global route, each on the same netlist (top of commit ``6f0c4cf``, the tile as in run 012).

.. list-table:: Top at global route
   :header-rows: 1

   * - flow
     - cells
     - setup at the first global route
     - setup after its repair and a second route
     - hold buffers
   * - release 1.0 (cures on)
     - 40,576
     - -5.5 ps
     - +46.7 ps
     - 214.7 um2
   * - cures off
     - 36,840
     - -43.1 ps
     - -61.6 ps
     - 216.5 um2
   * - cures off, no repair inside global placement
     - 37,023 (12.6% SLVT)
     - -95.5 ps
     - +15.6 ps
     - 289.0 um2
   * - cures off, ``INVxp33``, ``INVxp67``, ``INVx1`` and ``BUFx2`` barred from every repair
     - 37,379 (1.1% SLVT)
     - +18.3 ps
     - +21.0 ps
     - 315.5 um2

The flow now leaves the netlist alone while the top's cells spread (``global_place_resize 0``). The limit repair then
buffers the settled nets after placement, setup repair behind the tree buffers the late ones again, and the repair
on global routes holds after the second route. The choice was made on a misreading of the two logs, taken the wrong
way round, which credited the last row's figures to the row above it. The variant with the small inverters and
buffers barred met setup at both global routes with far fewer SLVT cells, and it was not carried to routing. The
flow of runs 015 and 016 is the one without repair inside global placement. The tile keeps
the repair inside its global placement, whose result is unchanged. Limit repair after global route, in the routed
repair and in the ECO stage had been off at the top only because it buffered against crosstalk. It is on again.

The plan's derivation gives a repeater every 153 um on the broadcast and write-back nets, two or three a net and
about 2,000 to 2,500 in all. In run 016 the limit repair after placement comes close to it (3.0 repeaters a
broadcast net, 82 um apart), and the setup repair behind the tree doubles that (5.8 a net after routing, 52 um
apart), often with buffers built from two inverters. The Migmatite-FEX plan, section "Size", gives the count by
group and stage.

Hold padding at the top
-----------------------

The top padded every hold end by 12 ps, because a first sign-off had read about 6 ps less hold than the flow at an
APB input in shift at FF. The difference came from the port budgets, not from extraction. The constraints take each
budget's reference register from the clock arrivals when they are read (``at_mean_arrival``), and the clock-tree,
global-route and route stages read them before any wire was estimated or extracted. The route stage's repair took
a register whose clock arrives 7.6 ps after the one nearest the mean. Every APB input budgeted on ``shift_clk0`` then
launched 7.6 ps late in the repair's reading.

.. list-table:: Hold at ``apb_pwdata[0]`` to ``u_apb.settings_lane_disable[0]``, shift, FF, release 1.0's layout
   :header-rows: 1

   * - reading
     - slack
     - term
   * - sign-off
     - 9.18 ps
     -
   * - flow session with sign-off's parasitics
     - 10.01 ps
     - +0.83 ps, reference register 0.57 ps later and library hold
   * - flow session with its own extraction (the ECO stage)
     - 11.30 ps
     - +1.29 ps, extraction
   * - flow's own constraints read after the wires
     - 10.27 ps
     - -1.03 ps, test inputs free, so the APB clock mux is slower
   * - flow's own constraints read before the wires (route stage)
     - 17.88 ps
     - +7.61 ps, reference register

Over all 19,092 hold ends of the top at FF, only 13 read more than 6 ps above sign-off, all APB inputs, and with the
wires loaded first none reads more than 1.9 ps above it. The three stages now read the constraints again once the
wires are estimated or extracted (``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/route.tcl``), and the top's
hold margins are 6 ps, as at the tile. The top's hold buffers went from 4,580 (298.5 um2) to 3,844 (268.3 um2), run 016.

Crosstalk bound
---------------

The sign-off command times no crosstalk, so ``make crosstalk-bound`` (``scripts/crosstalk_bound.sh``) bounds it on
the routed top. It takes the spine's nets of 75 um of routed wire or more whose wire stays between the two rows of
tiles (widened by the tile halo to take in the pins), reads the flow's extraction, and counts those nets' coupling
capacitance twice at SS, as if every neighbour switched the other way at the same time. The check fails where a path
through them has less than zero setup slack. Each coupling is listed in both nets' sections of the SPEF, and the
reader grounds it on the net whose section it reads, so a neighbour outside the selection keeps its side once. The
check verifies that the capacitance added equals the coupling in the file.

.. list-table:: Worst setup slack at SS through the spine's long nets, coupling counted twice
   :header-rows: 1

   * - layout
     - nets selected
     - func and capture
     - shift
   * - release 1.0 (cures on)
     - 4,744
     - -65.8 ps (+95.3 ps with coupling once)
     - -18.2 ps
   * - cures off, no repair inside global placement, budgets read on wires, no bound
     - 5,664
     - -195.2 ps (+54.3 ps)
     - -111.3 ps
   * - ECO rounds on every net of the top with coupling twice
     - not checked
     - ECO reading +5.7 ps
     - ECO reading +104.5 ps
   * - ECO rounds on the spine's nets of 75 um or more, buffering and sizing
     - 5,033
     - +30.3 ps (+67.1 ps)
     - +71.2 ps
   * - ECO rounds on the spine's nets of 75 um or more, sizing only, aiming 15 ps past zero (the flow now)
     - 5,561
     - +18.5 ps (+188.0 ps)
     - +29.6 ps

The worst path before the bound ran from lane 0's ``out_op[14]`` across the spine to lane 7's ``remote_data[6]``
through six inverters, with 140 to 218 ps edges. The rule is now in the ECO stage of the top: after its normal repair,
up to three rounds of setup repair at SS with the coupling of the spine's nets of 75 um or more counted twice, then one
normal round for what those rounds left. The crosstalk rounds only resize cells. On the same routed top, three forms
were tried:

.. list-table:: ECO stage of the top, from one routed database of 39,036 cells
   :header-rows: 1

   * - crosstalk rounds
     - rounds
     - cells changed
     - cells after the ECO
     - SLVT share of the top
     - bound (func)
   * - every net of the top doubled, buffering and sizing
     - 2
     - 7,968
     - 43,557, with 6 slew misses left (before the normal round was added)
     - 15.4%
     - not run, ECO reading +5.7 ps
   * - spine nets of 75 um or more, buffering and sizing
     - 1
     - 4,560
     - 41,695
     - 10.2%
     - +30.3 ps
   * - spine nets of 75 um or more, sizing only, aiming 5 ps past zero
     - 1
     - 226
     - 39,036
     - 4.7%
     - +0.1 ps
   * - spine nets of 75 um or more, sizing only, aiming 15 ps past zero
     - 1
     - 279
     - 39,036
     - 4.7%
     - +18.5 ps

Stronger drivers meet the bound without new cells, so the flow sizes alone and aims 15 ps past zero.

Not checked here: hold with crosstalk (the early reading with coupling counted as zero), the FF corner, timing
windows and glitches. The bound assumes every neighbour switches against the net on the same edge, which is the
pessimistic end of a crosstalk analysis.

Figures
-------

The ECO and global-route figures above come from trial builds in working copies of the flow, and are not sign-off
figures. The first clean run of this flow is run 015, which failed the top's drop, and the clean run of the
candidate for release 1.1 is run 016, which gives the figures before and after.
