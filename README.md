# Migmatite-FEX

Migmatite-FEX is the front-end integer execution cluster of a server core. Each cycle it takes up to eight decoded
RV64I operations from decode, executes the ALU, immediate-move and branch-compare operations whose sources are ready,
and hands every operation on to the scheduler, the executed ones with their results. It is built in ASAP7 for 850 MHz
at the slow corner as eight identical lane tiles (`fex_lane`) under a top (`fex_cluster`), with full scan and
staggered shift clocks.

![Routed top: eight tiles in two rows about the spine, the clock trunk in red](doc/layout.png)

The picture is the routed top of release 1.2 (run 018) from `make picture`: tiles in grey-green with their names,
the top's own cells in blue in the spine and the two end strips, the channels white, the clock trunk in red from the
`clk` port up the west strip and along the spine to the four pair muxes and the core mux, and the cells that
release 1.2's ECO copied in as orange dots, beside the counters at the south end of the west strip. Metal and via
layers are hidden.

**Status: release 1.2 is the signed-off release; release 1.3 is in progress and not signed off.** Release 1.2
(commit `dd69190`, runs 018 and 019) added the `COUNTER_CLEAR` register (0x00C) as a functional ECO on release 1.1's
routed top and is built from its own commit. Release 1.1 is commit `b4bcf9a` (run 017) and release 1.0 commit
`8d36b84` (run 012). The RTL in `rtl/` is frozen at commit `7910df1` apart from two changes: commit `c289664`, which
renumbers the scoreboard's vectors without changing the netlist, and commit `68050c5`, which folds release 1.2's
counter clear into `rtl/`, `model/` and `tb/` (its patches, applied as they stood); the folded top synthesizes byte
for byte to release 1.2's patched netlist.

Release 1.3 rebuilds both levels from the folded sources with the cells that layout adds recovered at their causes
(runs 020 to 022). Its candidate (run 022) meets the cell goals (the top 32,471 routed cells, the block 252,647
placed instances) and keeps release 1.2's flat setup and hold margins, and the tile signs off, but the top's
sign-off failed on the block's power (116.48 mW against the goal of 112.8 mW), the summed drops are above release
1.2's, the flat insertion and skew goals are pending, and the tile's budgets were set again from that layout, which
has not yet been rebuilt and signed off. See Release 1.3 and Open items.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). "Sign-off" figures are the sign-off
command's, and the others are the project's own checks in `scripts/`, run on the routed netlists of both levels.
The "release 1.2" column is the signed-off release (run 019, whose layouts are byte for byte those of run 018), and
the last figures are release 1.3's candidate (run 022), which is not signed off.

| target | limit | release 1.2 (run 019) | release 1.3 candidate (run 022) |
|---|---|---|---|
| tile, every mode, SS and FF | SIGNOFF PASS | PASS: setup +57.0 ps, hold +8.5 ps | PASS: setup +48.8 ps, hold +8.0 ps |
| top, every mode, SS and FF | SIGNOFF PASS | PASS (the ECO top): setup +36.5 ps, hold +4.4 ps | FAIL: every timing item passes, setup +26.7 ps, hold +5.5 ps; the power goal fails, and a stale crossing entry failed (since removed, crossings then pass) |
| tile outline | 7,130 to 7,140 um2 | 7,135.1 um2 | 7,135.1 um2 |
| top outline | at most 101,700 um2 | 101,638 um2 | 101,638 um2 |
| flat timing, every mode, SS and FF | slack >= 0 | func and capture SS setup +22.4 ps, FF hold +7.2 ps; shift SS setup +135.6 ps | func and capture SS setup +24.9 ps, FF hold +9.3 ps; shift SS setup +179.2 ps, FF hold +9.3 ps |
| flat core-clock insertion at SS | at most 595 ps (plan's aim 555 ps) | 550.8 ps, 339.1 ps at FF | 572.9 ps, 342.8 ps at FF |
| flat core-clock skew | at most 100 ps | 69.4 ps at SS, 42.8 ps at FF | 86.3 ps at SS, 42.5 ps at FF |
| insertion between builds of different non-clock logic | within 15 ps | 5.6 ps at SS, 3.8 ps at FF (run 008) | not measured again |
| SLVT share of instances | at most 28% | 6.89% | 4.25% |
| hold buffers, all modes together | under 8% of cell area | 2.30% of the block's cell area | 0.90% (5,056 buffers, 334.8 um2) |
| static drop, tile share | 0.6% at workload power | 0.221% functional, 0.090% random-fill shift | 0.317% functional, 0.136% random-fill shift |
| static drop, top share | 1.8% at workload power | 0.828% functional at 116.36 mW, 0.347% shift | 0.842% functional at 116.48 mW, 0.364% shift at 55.1 mW |
| static drop, sum at 1.25 x power | 3% per rail | functional 1.310% VDD and 1.208% VSS, shift 0.537% and 0.516% | functional 1.423% VDD and 1.264% VSS, shift 0.591% and 0.552% |
| crosstalk on the spine's nets of 75 um or more | setup at SS with the coupling twice, hold at FF with it taken out, slack >= 0 | setup +25.1 ps (func, capture), hold -3.3 ps (not checked then) | setup +17.9 ps, hold +11.0 ps (func, capture); shift +38.0 and +10.8 ps |
| sustained throughput | 6.8 Gop/s | 6.803 Gop/s | 6.803 Gop/s (bench `test=workload`) |
| scan chains | 32, lengths within 5% | 1,069 to 1,070 flops | 1,069 to 1,070 flops |
| shift simulation through every chain | passes on the final netlists | passes without delays and with the routed delays at SS and FF | passes without delays and with the routed delays at SS and FF |
| no unknown control output after reset | four-state simulation | 0 unknown on the RTL, its synthesized netlist and the ECO top's netlist | 0 unknown on the RTL, the synthesized netlists and the routed netlists |
| routed top equal to RTL | proof | the ECO top equivalent to the patched RTL | the routed top equivalent to the RTL (5 s) |
| cluster's Liberty model against flat timing | within 5 ps at every `dec_*`, `sch_*`, `wb_*` port | 0.99 ps | 0.97 ps (setup at `sch_op[141]`) |
| hand-off views | every view reads back | 25 of 25 | 25 of 25, every SDC within 0.5 ps of flat timing at every port |
| tile size | about 24,000 cells | 21,969 at synthesis (BYPASS_DEPTH 3), 29,139 routed | 21,979 at synthesis, 27,522 routed |
| top's own size | about 14,000 cells | 17,797 at synthesis, 37,991 routed | 17,783 at synthesis, 32,471 routed |
| placed instances | about 206,000 | open: 271,103 without fillers | open: 252,647 without fillers (245,509 without taps) |

Release 1.3's own goals (`make release-goals`, `signoff/release_goals.toml` and the top's `[[goal]]`) stand beside
these: the top's routed cells under 33,000 and the block's instances at most 255,000 are met; flat setup and hold
keep release 1.2's margins; flat insertion and skew are pending after six attempts (run 021); the block's power of
116.48 mW misses its goal of 112.8 mW, and the summed drops miss release 1.2's (run 022).

## Release 1.3 (in progress)

Release 1.3 is a full rebuild of both levels from the folded sources, with the function, outlines, floorplan
structure, pin edges, clock entry, `BYPASS_DEPTH` and every locked limit as they were. Run 020 traced every class of
cell that layout adds to the repair step and the ends or limits behind it, and set the release's goals before any
recovery run: the top under 33,000 routed cells, the block at most 255,000 placed instances without fillers, the
block's power at most 112.8 mW (`[[goal]]` of the top's sign-off configuration), and no margin given away against
release 1.2 in flat timing, flat insertion and skew, and the summed drops (`signoff/release_goals.toml`, judged by
`make release-goals` at the end of `make signoff`).

The trace found the causes, and run 021 the fixes:

- The flow's constraints timed `test_mode` and `scan_en` against a core period, though every sign-off mode holds
  them constant. Those paths set off the setup repair behind the clock tree and drew the APB registers away from
  their pins. They are false paths in the flow's constraints now.
- At the top the setup repair took out the limit repair's buffers on the broadcast and write-back nets and put in
  twice as many. It now keeps them, and the tree's repair adds a few cells.
- Hold repair pads only the ends that miss its margin.
- The tile's minimum input delays come from the routed tops, read flat at FF with the coupling of the top's wires
  taken out (Migmatite-FEX constraints, section "Tile budgets"), and `make tile-budgets` checks them on each new top.
  The tile's result outputs are budgeted at 50 fF.
- The tile's global placement keeps no repair, the rows carry taps without end caps, and the APB registers are held
  in a region beside their pins.
- The ECO stage also bounds hold at FF with the spine nets' coupling taken out, and `make crosstalk-bound` checks
  it.
- The hand-off constraints keep the common-path credit, and their read-back compares every port with flat timing.

What is not yet met is listed under Open items. A later functional change starts from release 1.3's routed top as
the Migmatite-FEX plan, section "Counter clear (release 1.2)", describes.

## Release 1.2

Release 1.2 adds `COUNTER_CLEAR` at 0x00C (Migmatite-FEX interface, section "Counter clear"). It is made as a
functional ECO on release 1.1's routed top, so that `rtl/`, `tb/`, `model/` and the flow scripts stay release 1.1's
and make still rebuilds release 1.1's top byte for byte. The change is held in `eco/` as patches to the RTL, the
model and the testbench. `make eco-sources` applies them to a copy in `build/eco/src`, `make eco-synth`
synthesizes the patched top with release 1.1's synthesis script, and the ECO (`make eco`, `scripts/eco_patch.py`
and `flow/functional_eco.tcl`) copies the changed registers' fan-in cones from that netlist into release 1.1's
routed top without moving any of its cells, routes the changed nets and repairs them. `signoff/fex_cluster_eco.toml`
signs the result off with the top's limits, a `[frozen]` table and the ECO's own goals, and the patched netlist as
the reference of its equivalence check.

Release 1.2 is commit `dd69190`. A new clone of it, with `build/` linked to an empty folder, ran the same three
commands as release 1.1 in 6,829 s, 174 s and a few seconds (run 019): `make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`, which builds the tile and release 1.1's top,
applies the ECO, signs off the tile and the ECO top and runs every own check on the ECO top, then `make handoff`
and `make ir-record IR_MAP_DIR=doc`. Both levels gave SIGNOFF PASS with `--release` and nothing pending, every own
check passed (`signoff: 0 step(s) failed`), and 25 of 25 hand-off files read back. The rebuilt release 1.1 top and
the ECO's DEF and GDS are byte for byte those of the `--record` run on the same layouts, run 018.

The ECO added 271 cells (259 copied, 12 by repair) against the plan's estimate of 150 to 250, reconnected 237 inputs,
removed 178 cells that then drove nothing, moved none and rerouted 1,179 nets, and the top grew from 37,898 to
37,991 cells. Every figure of the targets table is within a few picoseconds or a tenth of a percent of release
1.1's (run 018 sets them side by side). Release 1.2's commit still holds release 1.1's top configuration
(`make signoff-release-1.1` there).

## Release 1.1

Release 1.1 is commit `b4bcf9a`. A new clone of it, with `build/` linked to an empty folder, ran

```
make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release
make handoff NUM_THREADS=8
make ir-record IR_MAP_DIR=doc
```

The first command built both levels to GDS and ran `signoff run signoff/NAME.toml --release` on the tile and on the
top, then every own check. The release is recorded as run 017 in `runs/`. Its layouts are byte for byte those of
run 016, whose `--record` run wrote `runs/signoff.csv`, and the release's figures equal that file's.

Signed off: both levels in every mode at SS and FF (SIGNOFF PASS with `--release`, nothing pending), and every own
check (flat timing, clock tree, cell mix, cell breakdown, crosstalk bound, shift simulation with and without
delays, reset check, shift drop and the top's equivalence proof). `make handoff` built and read back every view of
both levels, and the cluster's model agrees with flat timing within 1.00 ps.

Against release 1.0 the top has 4,115 fewer cells (37,898), 10.7% less cell area, half the drop (0.828% against
1.615% at the worst rail) and the block 1.1% less power, and the spine's crosstalk bound, which release 1.0's
layout misses by 65.8 ps, is met by 23.9 ps. The top's setup slack at sign-off is +37.0 ps against +72.3 ps, its
hold slack +4.5 ps against +9.2 ps, and the flat insertion at SS 550.2 ps against 523.3 ps (run 016 gives every
figure side by side). Open at the release: the placed-instance estimate (271,010 against about 206,000) and the
top's aim of under 34,000 routed cells, and the weaknesses listed under Open items below. The integration notes
(Migmatite-FEX integration notes) now describe release 1.2's views, the power and clock connections, the port
budgets, and scan and test for the core's integrator.

## Release 1.0

Release 1.0 is commit `8d36b84`, made with the same three commands from a new clone (run 012, drop record run 013).
A new clone of it still builds both levels with the DEF and GDS checksums of its release (run 017). Its
integration figures are those of run 012.

## Building

You need the installed `signoff` command, which is the project's sign-off, together with the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`, and Verilator, OpenROAD, Yosys (for the flat netlist), KLayout and Python
3 with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement of both levels |
| `make gds` | both levels through clock tree, routing and the ECO stage to GDS, with the tile's views |
| `make signoff` | `make gds`, then the sign-off command on both levels, then the project's own checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make eco-sources`, `make eco-synth` | a functional change's patches in `eco/` applied to a copy of the sources, and that copy's top synthesized |
| `make eco-patch`, `make eco`, `make eco-gds` | the ECO's plan, the ECO on the routed top, and its GDS, all in `build/eco/` |
| `make eco-own-checks` | every own check of the list below on an ECO top |
| `make ci` | the test command: function checks with mutants and coverage of the top and of the tile, the tile through placement with its equivalence check, early sign-off of both levels, and the floorplan check |
| `make shift-sim`, `make xcheck` | scan shift simulation through all 32 chains without delays and with the routed delays at SS and FF, and the four-state reset check |
| `make flat-timing clock-tree cell-mix cell-breakdown crosstalk-bound shift-ir equiv-top` | flat timing, flat clock insertion and skew in func and capture, SLVT share with hold buffers and chains, the added cells by stage and cause, the crosstalk bound, random-fill shift drop, and the top's equivalence proof |
| `make handoff` | every view for chip integration in `build/handoff/`, read back, with the cluster's model compared against flat timing and a manifest of checksums |
| `make cluster-model`, `make model-compare` | the cluster's LEF abstract and Liberty at SS, TT and FF, and the SS model against flat timing at every port |
| `make ir-record` | the drop of each rail at both levels, functional and shift, summed and at 1.25 times the power, with drop maps |
| `make crosstalk-bound` | setup at SS with the coupling of the top's spine nets of 75 um or more counted twice, since sign-off times no crosstalk |
| `make repeater-survey` | the repair repeaters of both levels by spacing, input edge, slack and net group, at placement and after routing (a record, not a check) |
| `make own-check-faults shift-sim-fault handoff-read-fault model-compare-fault ir-record-fault eco-patch-fault` | the fault tests of the own checks, each of which must see its check fail on a damaged input, and of the ECO planner's refusals |
| `make picture` | the layout pictures of the top (`doc/layout.png`) and of one tile (`doc/lane_layout.png`) |

The last stage of each level is the ECO stage (`flow/eco.tcl`). It times the routed layout as sign-off does, each
mode at SS and FF on extracted wires, repairs in place whatever misses, and writes the final database, DEF, netlists
and SPEF. It prints `eco: nothing to fix in any mode or corner` when it changes nothing, and it is the stage that a
later metal-only or functional change starts from.

Build outputs go under `build/`. `NUM_THREADS` (default 8) sets every tool's thread count, and a stage is redone only
when the content of its inputs changes. Continuous integration runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for func, shift and capture at both levels, and the flow's SDC |
| `flow/` | one script per layout stage and the settings of each level |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration of each level, the locked limits, and the pending list |
| `scripts/`, `tests/` | the project's own checks and their fault tests |
| `doc/` | plan, interface, constraints, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The ECO added 271 cells against the plan's estimate of 150 to 250 (run 018). Most of the excess is 84 inverters
  that the copied gates need on nets whose routed form has the other polarity.
- The ECO planner stops if the new netlist has a register that the routed top lacks. The counter clear adds none,
  so stitching a new register into a scan chain is not written.
- The draw of mutants on the patched RTL reached one mutant in the clear's logic, which the bench caught. The rule
  that an event of the clear cycle is not counted can't be told at the pins from a clear one cycle earlier, so the
  bench holds it only at the edges of the clear's window.
- The review's fix for C1 put fillers under the ECO's `[frozen]` exceptions, but the sign-off command's frozen check
  does not compare fillers, so such an entry matches nothing and fails. The configuration lists the removed cells
  only (run 018).
- CI now also runs the ECO configuration's function checks with mutants and coverage (474 s), and the whole test
  command took 1,334 s on a new clone of `dd69190` with an empty HOME, against the aim of about 20 minutes. Nothing
  was moved out of it.
- Placed instances: 271,103 without fillers against the plan's about 206,000 (run 019), and the top's 37,991 routed
  cells against the aim of under 34,000. Release 1.1 had 271,010 and 37,898, and the ECO added 93 at the top. At
  synthesis the block is within the estimate (193,549). The router's crosstalk cures, which had put about 14,000 repeaters into the spine, are off (run 014). Of what is left at the
  top, the setup repair behind the clock tree doubles the spine's repeaters from about 3 to about 6 a net though 97%
  of them end with over 200 ps of slack, 3,844 hold buffers (3,842 after the ECO) pad the short paths from the input pins, and 5,153
  taps and end caps follow the rows. The Migmatite-FEX plan, section "Size", gives the count by cause. A trial build
  with the small inverters and buffers barred from the repairs gave 37,475 cells, better setup and 533.0 ps of
  insertion, and is not yet the flow (run 016). One with the setup repair giving slack beyond its target back for
  area gave 38,169 cells and more SLVT, and was dropped (run 017). Power recovery behind the tree, which resizes
  cells but adds or removes none, was not tried on this flow.
- The crosstalk bound checks setup at SS alone, with every neighbour switching against the net at once. Hold with
  crosstalk, the FF corner, timing windows and glitches are not checked.
- Hold buffers are 2.30% of the block's cell area, under the 8% limit, but 6.3% of the top's own cells.
- The 60 APB registers stand from x = 18 to 165 um, no longer beside their pins as in release 1.0, and the APB
  clock's mean arrival at SS rose from 121.8 to 254.2 ps (255.7 ps with the ECO). Every APB path passes at
  sign-off, and why the placer moved them was not traced (runs 017 and 019).
- The top's sign-off hold slack is +4.4 ps with the ECO (+4.5 ps in release 1.1), since its repair margin is 6 ps,
  and its setup slack +36.5 ps.
- Two mutants survive, each listed with its reason: the top's `executed_count[23]` stuck at 0 (reached after about a
  million cycles, and the counter is read-only, which survives on the patched RTL too) and the tile's reset term of
  `out_done` (run 004).
- Flat timing takes the top's port budgets from the top's own session, as its sign-off does. Read with budgets
  counted from the mean over every register, the tiles' included, release 1.0's APB inputs missed shift hold at FF
  by up to 1.6 ps (`apb_pwdata[0]`, run 011). Repeated on release 1.1 in func and shift, that reading passes with
  hold at FF of +3.2 ps and +2.6 ps, against +7.2 ps with the top's own budgets (run 017).
- The flow's ECO stage's timer reads setup 10 to 26 ps below sign-off's and hold up to 2.1 ps above it, and the
  stage's margins allow for that. The functional ECO's own timing read +22.4 ps of setup and +7.2 ps of hold at the
  end, where sign-off reads +36.5 ps and +4.4 ps.
- A tile output is budgeted with 15 fF, the top's wire to its first repeater and that repeater, while on the worst
  paths of run 017's crosstalk check the top loads tile outputs with 5 to 44 fF. The top's sign-off times the real
  load through the tile's Liberty view, and the tile was not sized again for it.
- The cell breakdown takes any unexplained difference in a step that rebuilt logic as rebuilt cells.
- The annotated shift simulation leaves out the scan flops' and clock gates' unconditioned checks, the full adders'
  arcs from an output, and the tile's pin loads in the top's SDF (Migmatite-FEX plan, section "Verification").
- The hand-off SDC gives port delays as numbers for setup at SS and hold at FF only, and they lose the reference
  register's common-path credit (up to 62.5 ps at the top at SS).
