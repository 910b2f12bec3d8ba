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
and make still rebuilt release 1.1's top byte for byte. At that commit the change was held in `eco/` as patches to
the RTL, the model and the testbench. `make eco-sources` applied them to a copy in `build/eco/src`, `make eco-synth`
synthesized the patched top with release 1.1's synthesis script, and the ECO (`make eco`, `scripts/eco_patch.py`
and `flow/functional_eco.tcl`) copied the changed registers' fan-in cones from that netlist into release 1.1's
routed top without moving any of its cells, routed the changed nets and repaired them. `signoff/fex_cluster_eco.toml`
signed the result off with the top's limits, a `[frozen]` table and the ECO's own goals, and the patched netlist as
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
| `make crosstalk-bound` | setup at SS with the coupling of the top's spine nets of 75 um or more counted twice, and hold at FF with it taken out, since sign-off times no crosstalk |
| `make tile-budgets` | the tile's minimum input delays against what the routed top gives, read flat at FF |
| `make release-goals` | the release's own goals on the own checks' figures and the drop record (`signoff/release_goals.toml`) |
| `make hold-trace`, `make power-groups`, `python3 scripts/repair_trace.py` | hold buffers traced to their paths, power by group from the sign-off runs, and the cells of each repair step (records, not checks) |
| `make repeater-survey` | the repair repeaters of both levels by spacing, input edge, slack and net group, at placement and after routing (a record, not a check) |
| `make own-check-faults shift-sim-fault handoff-read-fault model-compare-fault ir-record-fault eco-patch-fault` | the fault tests of the own checks (release goals and tile budgets among them), each of which must see its check fail on a damaged input, and of the ECO planner's refusals |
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

Release 1.3 (runs 020 to 022):

- The block's power at the workload is 116.48 mW against the goal of at most 112.8 mW (run 022), listed as pending
  in `signoff/pending` after four attempts, so the top's sign-off can be OPEN at best and a release run refuses it. The top's own power fell by 1.11 mW with 5,520 fewer cells, but the tiles' rose by 0.15 mW
  each: the sign-off counts a tile's output nets at the tile's load budget, now 50 fF against 15 fF before, and the
  top's own power leaves out the nets that tiles drive. The rest of the tile's power is as before, and the router's
  power recovery resized nothing (run 021). The spine's wires and the registers' clock pins carry most of the power.
- The summed drops at 1.25 times the power are 1.423% and 1.264% functional and 0.591% and 0.552% shift, above
  release 1.2's 1.310%, 1.208%, 0.537% and 0.516%: the tile's worst point moved to the output buffers at its pin
  edge's east corner (0.317% against 0.221%), which drive the heavier loads. No attempt at it has been made yet.
- Flat core-clock insertion and skew at SS are 572.9 ps and 86.3 ps against release 1.2's 550.8 and 69.4 ps, within
  the specification's 595 and 100 ps. The issue registers' gated branches read about 35 ps later on global routes
  than the tree builder estimated, and six attempts on the tree did not move them (run 021); the goals stand as
  pending in `signoff/release_goals.toml`.
- `make tile-budgets` passed on release 1.2's top and failed on each new top: the top pads the paths into the
  tiles only until they meet the tile's timing model, which allows the tile's own hold margin beyond its budget.
  The budgets were set from both tops (`in_*` 20 ps, `stall` and `flush` 25 ps, `scan_in` in shift -50 ps), and on
  the layouts rebuilt with them `scan_in` in shift still reads -101.0 ps. Flat hold passes at every input. The
  tile's timing model does not yet carry its budgets as hold requirements, which would make the top honour them.
- Those rebuilt layouts are not signed off, and release 1.3 has no `--record` run on its final layouts and no
  release run.
- The cell breakdown counts the repair steps from the logs. It failed on the layouts rebuilt in run 022, where the
  routed repair undid rounds that it had logged, and now follows the rounds; the flow's repair trace holds the exact
  counts.
- The tile's result outputs are budgeted at 50 fF. On run 022's top they carry 35.5 fF at the median, 64.0 fF at
  the 95th percentile and 76.2 fF at most; the top's sign-off times each through the tile's Liberty view.
- The flow's own results vary by placement: trials of the same flow on different tiles ranged from 31,238 to 35,051
  top cells until the setup repair kept the limit repair's buffers (run 021).

Carried over:

- Two mutants survive the first draw (run 004): the top's `executed_count[23]` stuck at 0 and the tile's reset term
  of `out_done`. Two more draws on the folded RTL (run 022) passed their bars; seed 2 left the core reset
  synchronizer's first stage stuck at 1 and the snapshot's load condition inverted (the interface lets a read return
  any value that the counter held within the read's window, so a zero-delay run can't tell it apart), and seed 3 a
  register-file write-back select term. None is in the counter clear's logic.
- The counter clear's rule that an event of the clear cycle is not counted can't be told at the pins from a clear
  one cycle earlier, so the bench holds it only at the edges of the clear's window.
- The ECO planner stops if a new netlist has a register that the routed top lacks; stitching a new register into a
  scan chain is not written. Release 1.2's ECO added 271 cells against the estimate of 150 to 250 (run 018).
- The sign-off command's frozen check does not compare fillers, so an ECO's `[frozen]` exceptions list only the
  removed cells (run 018).
- The block places about 252,600 instances without fillers against the plan's about 206,000, whose figure is kept
  as given (Migmatite-FEX plan, section "Size").
- The crosstalk bound takes every neighbour switching against the net for setup at SS and with it for hold at FF;
  timing windows and glitches are not checked.
- The flow's ECO stage's timer reads setup about 17 ps below sign-off's at the top and 24 ps below it on the tile's
  outputs, and its margins allow for that.
- The annotated shift simulation leaves out the scan flops' and clock gates' unconditioned checks, the full adders'
  arcs from an output, and the tile's pin loads in the top's SDF (Migmatite-FEX plan, section "Verification").
- The hand-off SDC numbers serve setup at SS and hold at FF only.
