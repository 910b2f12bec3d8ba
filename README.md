# Migmatite-FEX

Migmatite-FEX is the front-end integer execution cluster of a server core. Each cycle it takes up to eight decoded
RV64I operations from decode, executes the ALU, immediate-move and branch-compare operations whose sources are ready,
and hands every operation on to the scheduler, the executed ones with their results. It is built in ASAP7 for 850 MHz
at the slow corner as eight identical lane tiles (`fex_lane`) under a top (`fex_cluster`), with full scan and
staggered shift clocks.

![Routed top: eight tiles in two rows about the spine, the clock trunk in red](doc/layout.png)

The picture is the routed top of release 1.3 (run 024) from `make picture`: tiles in grey-green with their names,
the top's own cells in blue in the spine and the two end strips, the channels white, and the clock trunk in red from
the `clk` port up the west strip and along the spine to the four pair muxes and the core mux. Metal and via layers
are hidden.

**Status: release 1.3 is the signed-off release, with one goal of its own missed: the block's power.** Release 1.3
is commit `7475389`, signed off from a new clone (run 024): both levels give SIGNOFF PASS with `--release`
and an empty pending list, every own check passes, and the hand-off views read back. It rebuilds both levels from the
folded sources with the cells that layout adds recovered at their causes (runs 020 to 024). Its power goal, at
most 112.8 mW at the workload (3% under release 1.2's 116.36 mW), is missed: the block draws 116.42 mW, 3.62 mW
(3.2%) over the goal and 0.06 mW over release 1.2, after five attempts, because the spine's wires and the
registers' clock pins draw most of the power and both follow from the RTL's activity and the floorplan, which this
release keeps; leakage is 0.02% of it. The goal is listed as missed and pending in the release goals
(`signoff/release_goals.toml`); it is not a limit of the requirements, all of which pass. Release 1.2 (commit
`dd69190`, runs 018 and 019) added the `COUNTER_CLEAR` register (0x00C) as a functional ECO on release 1.1's routed
top. Release 1.1 is commit `b4bcf9a` (run 017) and release 1.0 commit `8d36b84` (run 012). The RTL in `rtl/` is
frozen at commit `7910df1` apart from two changes: commit `c289664`, which renumbers the scoreboard's vectors
without changing the netlist, and commit `68050c5`, which folds release 1.2's counter clear into `rtl/`, `model/`
and `tb/` (its patches, applied as they stood); the folded top synthesizes byte for byte to release 1.2's patched
netlist. After release 1.3 the locked testbench checks a reset's release at the third or fourth edge of its clock,
as the interface states. On release 1.3's RTL it passes at both levels with coverage and mutants, and on the
synthesized and routed netlists, which rebuild byte for byte (run 025); the rest of the sign-off was not run again
with it. A directed bench then added to the test command reads a counter while a core reset falls at 176
offsets across the read, and fails on a counter snapshot that loads while the read waits, which had passed every
other test (run 026). The interface and plan were corrected after release 1.3 where they left a reader to guess or said what the
design does not do, with no change to the design.

## Targets and results

Figures come from the runs named in the column heads (records in `runs/`). "Sign-off" figures are the sign-off
command's, and the others are the project's own checks in `scripts/`, run on the routed netlists of both levels.
The "release 1.2" column is run 019, whose layouts are byte for byte those of run 018, and the "release 1.3" column
is the release run 024, whose layouts are byte for byte those of run 023's `--record` runs.

| target | limit | release 1.2 (run 019) | release 1.3 (run 024) |
|---|---|---|---|
| tile, every mode, SS and FF | SIGNOFF PASS | PASS: setup +57.0 ps, hold +8.5 ps | PASS: setup +50.6 ps, hold +8.1 ps |
| top, every mode, SS and FF | SIGNOFF PASS | PASS (the ECO top): setup +36.5 ps, hold +4.4 ps | PASS: setup +30.4 ps, hold +2.8 ps |
| tile outline | 7,130 to 7,140 um2 | 7,135.1 um2 | 7,135.1 um2 |
| top outline | at most 101,700 um2 | 101,638 um2 | 101,638 um2 |
| flat timing, every mode, SS and FF | slack >= 0 | func and capture SS setup +22.4 ps, FF hold +7.2 ps; shift SS setup +135.6 ps | func and capture SS setup +38.7 ps, FF hold +9.1 ps; shift SS setup +251.6 ps |
| flat core-clock insertion at SS | at most 595 ps (plan's aim 555 ps) | 550.8 ps, 339.1 ps at FF | 525.5 ps, 325.1 ps at FF |
| flat core-clock skew | at most 100 ps | 69.4 ps at SS, 42.8 ps at FF | 63.0 ps at SS, 43.9 ps at FF |
| insertion between builds of different non-clock logic | within 15 ps | 5.6 ps at SS, 3.8 ps at FF (run 008) | not measured again |
| SLVT share of instances | at most 28% | 6.89% | 7.74% |
| hold buffers, all modes together | under 8% of cell area | 2.30% of the block's cell area | 0.93% (5,233 buffers, 343.3 um2) |
| static drop, tile share | 0.6% at workload power | 0.221% functional, 0.090% random-fill shift | 0.201% functional, 0.088% random-fill shift |
| static drop, top share | 1.8% at workload power | 0.828% functional at 116.36 mW, 0.347% shift | 0.821% functional at 116.42 mW, 0.336% shift at 54.7 mW |
| static drop, sum at 1.25 x power | 3% per rail | functional 1.310% VDD and 1.208% VSS, shift 0.537% and 0.516% | functional 1.259% VDD and 1.074% VSS, shift 0.530% and 0.491% |
| crosstalk on the spine's nets of 75 um or more | setup at SS with the coupling twice, hold at FF with it taken out, slack >= 0 | setup +25.1 ps (func, capture), hold -3.3 ps (not checked then) | setup +18.1 ps, hold +6.0 ps (func, capture); shift +82.7 and +5.9 ps |
| sustained throughput | 6.8 Gop/s | 6.803 Gop/s | 6.803 Gop/s (bench `test=workload`) |
| scan chains | 32, lengths within 5% | 1,069 to 1,070 flops | 1,069 to 1,070 flops |
| shift simulation through every chain | passes on the final netlists | passes without delays and with the routed delays at SS and FF | passes without delays and with the routed delays at SS and FF |
| no unknown control output after reset | four-state simulation | 0 unknown on the RTL, its synthesized netlist and the ECO top's netlist | 0 unknown on the RTL, the synthesized netlists and the routed netlists |
| routed top equal to RTL | proof | the ECO top equivalent to the patched RTL | equivalent in two links: the RTL to the placed netlist, and that to the routed netlist with registers paired and copied clock gates allowed |
| cluster's Liberty model against flat timing | within 5 ps at every `dec_*`, `sch_*`, `wb_*` port | 0.99 ps | 0.97 ps |
| hand-off views | every view reads back | 25 of 25 | 25 of 25 |
| tile size | about 24,000 cells | 21,969 at synthesis (BYPASS_DEPTH 3), 29,139 routed | 21,979 at synthesis, 27,310 routed |
| top's own size | about 14,000 cells | 17,797 at synthesis, 37,991 routed | 17,716 at synthesis, 30,600 routed |
| placed instances | about 206,000 (the plan's starting estimate, logic only) | open: 271,103 without fillers | 249,080 without fillers against about 250,000 expected by class (Migmatite-FEX plan, section "Size"); 43,080 over the starting estimate |

Release 1.3's own goals (`make release-goals`, `signoff/release_goals.toml`) stand beside these: the top under
33,000 routed cells, the block at most 255,000 placed instances, flat timing, flat insertion and skew and the
summed drops no worse than release 1.2, and the block's power at most 112.8 mW. On run 024 15 of the 16 goals are
met; the power, 116.42 mW, is missed and listed as pending with its cause.

## Release 1.3

Release 1.3 is a full rebuild of both levels from the folded sources, with the function, outlines, floorplan
structure, pin edges, clock entry, `BYPASS_DEPTH` and every locked limit as they were. Run 020 traced every class of
cell that layout adds to the repair step and the ends or limits behind it, and set the release's goals before any
recovery run: the top under 33,000 routed cells, the block at most 255,000 placed instances without fillers, the
block's power at most 112.8 mW, and no margin given away against release 1.2 in flat timing, flat insertion and
skew, and the summed drops (`signoff/release_goals.toml`, judged by `make release-goals` at the end of
`make signoff`).

Release 1.3 is commit `7475389`. A new clone of it, with `build/` linked to an empty folder, ran

```
make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release
make handoff NUM_THREADS=8
make ir-record IR_MAP_DIR=doc
```

in 6,310 s, 241 s and 5 s (run 024). Both levels gave SIGNOFF PASS with `--release`
and an empty pending list, every own check passed (`signoff: 0 step(s) failed`), and 25 of 25 hand-off files read
back. Its layouts are byte for byte those of run 023's `--record` runs, which wrote `runs/signoff.csv`.

**The power goal is missed.** The block draws 116.42 mW at the workload against the goal of at most 112.8 mW,
3.62 mW (3.2%) over it, after five attempts (runs 021 and 023: repeater recovery, the router's power recovery,
sparser tile clock leaves, double-spaced spine nets, and a bound on threshold-flavour swaps). By group, the top's
repeaters draw 12.48 mW, 10.86 mW of it in switching the spine's wires, the registers with their clock pins draw
6.90 mW at the top and 4.10 mW in each tile, and leakage is 0.02% of the power, so swapping every LVT and SLVT cell to RVT would save at most about
2.4 mW. Both the wires' switching and the registers' clock follow from the RTL's activity and the floorplan, which
this release keeps. The goal is the release's own (the requirements set no power limit), so it is judged with the
other release goals: the top's sign-off configuration records `power_mw` without a bound, and `make release-goals`
reads it from the top's sign-off report and prints it as missed and pending on every run that misses it.

The trace found the causes of the added cells, and runs 021 to 024 the fixes:

- The flow's constraints timed `test_mode` and `scan_en` against a core period, though every sign-off mode holds
  them constant. Those paths set off the setup repair behind the clock tree and drew the APB registers away from
  their pins. They are false paths in the flow's constraints now.
- At the top the setup repair took out the limit repair's buffers on the broadcast and write-back nets and put in
  twice as many. It now keeps them, and the tree's repair adds a few cells.
- Hold repair pads only the ends that miss its margin.
- The tile's minimum input delays come from the routed tops, read flat at FF with the coupling of the top's wires
  taken out (Migmatite-FEX constraints, section "Tile budgets"), and the tile's views state them as hold
  requirements, so the top pads its paths into the tiles to the budgets; `make tile-budgets` checks them on each
  new top. The tile's result outputs are budgeted at 50 fF.
- The tile's global placement keeps no repair, the rows carry taps without end caps, and the APB registers are held
  in a region beside their pins; the scan stitch keeps them off the chains' ends.
- The ECO stage also bounds hold at FF with the coupling taken out of the spine's nets, of the paths into the
  tiles and of the clock nets, and `make crosstalk-bound` checks it.
- Two more M6 pairs lie under the tile's pin edge, where the port buffers and registers draw 2 to 5 times the mean
  power, and the summed drops fell within release 1.2's.
- The tree builder copies a clock gate of the top whose registers lie along the spine near each group of them,
  which took the flat skew at SS from 70.1 to 63.0 ps. The routed top is proved equal to the RTL in two links,
  since one job with the copies gave no answer: the RTL against the placed netlist, and that netlist against the
  routed netlist with registers paired one to one and copies of clock gates allowed.
- The hand-off constraints keep the common-path credit, and their read-back compares every port with flat timing.

Against release 1.2 the top has 7,391 fewer routed cells (30,600), the block 22,023 fewer placed instances
(249,080), flat setup at SS is 16.3 ps better, flat hold at FF 1.9 ps better, flat insertion at SS 25.3 ps lower
and every summed drop lower; the top's hold slack at sign-off is +2.8 ps against +4.4 ps and the block's power
0.06 mW higher (run 024 sets them side by side, with cells by class and power by group). A later functional change
starts from release 1.3's routed top as the Migmatite-FEX plan, section "Counter clear (release 1.2)", describes.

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
| `make ci` | the test command: function checks with mutants and coverage of the top and of the tile, the directed counter-read bench and its planted fault, the tile through placement with its equivalence check, early sign-off of both levels, and the floorplan check |
| `make counter-read-reset` | the directed bench of counter reads across a core reset (`tests/cases/counter_read_reset_tb.sv`) on the RTL |
| `make shift-sim`, `make xcheck` | scan shift simulation through all 32 chains without delays and with the routed delays at SS and FF, and the four-state reset check |
| `make flat-timing clock-tree cell-mix cell-breakdown crosstalk-bound shift-ir equiv-top` | flat timing, flat clock insertion and skew in func and capture, SLVT share with hold buffers and chains, the added cells by stage and cause, the crosstalk bound, random-fill shift drop, and the top's equivalence proof in two links (the RTL to the placed netlist, that to the routed netlist) |
| `make handoff` | every view for chip integration in `build/handoff/`, read back, with the cluster's model compared against flat timing and a manifest of checksums |
| `make cluster-model`, `make model-compare` | the cluster's LEF abstract and Liberty at SS, TT and FF, and the SS model against flat timing at every port |
| `make ir-record` | the drop of each rail at both levels, functional and shift, summed and at 1.25 times the power, with drop maps |
| `make crosstalk-bound` | setup at SS with the coupling of the top's spine nets of 75 um or more counted twice, and hold at FF with it taken out, since sign-off times no crosstalk |
| `make tile-budgets` | the tile's minimum input delays against what the routed top gives, read flat at FF |
| `make release-goals` | the release's own goals on the own checks' figures, the drop record and the top's sign-off power (`signoff/release_goals.toml`) |
| `make hold-trace`, `make power-groups`, `python3 scripts/repair_trace.py` | hold buffers traced to their paths, power by group from the sign-off runs, and the cells of each repair step (records, not checks) |
| `make repeater-survey` | the repair repeaters of both levels by spacing, input edge, slack and net group, at placement and after routing (a record, not a check) |
| `make own-check-faults shift-sim-fault handoff-read-fault model-compare-fault ir-record-fault eco-patch-fault` | the fault tests of the own checks (release goals, tile budgets and the top's equivalence among them), each of which must see its check fail on a damaged input, and of the ECO planner's refusals |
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
| `scripts/`, `tests/` | the project's own checks, their fault tests and the directed counter-read bench |
| `doc/` | plan, interface, constraints, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

After release 1.3 (runs 025 and 026):

- The locked testbench changed after release 1.3's sign-off. Its bench, coverage, mutants and gate-level runs pass
  on the release's RTL and netlists; no whole sign-off has run with it.
- The directed counter-read bench runs on the RTL only, not on the netlists. The sign-off command counts it for
  coverage and mutants outside a release, and not in a release run, where the locked testbench alone binds; its
  bench check does not run it. The test command runs it on its own (`make counter-read-reset`) and runs the
  sign-off's faults check, which plants the inverted snapshot load and sees the bench fail.

Release 1.3 (runs 020 to 024):

- The block's power at the workload is 116.42 mW against the release's goal of at most 112.8 mW, missed after five
  attempts and pending in `signoff/release_goals.toml` (see Release 1.3). Closing it needs a change of the RTL's
  activity or of the floorplan's wires, which this release keeps.
- The top's hold slack at sign-off is +2.8 ps, against +4.4 ps in release 1.2; every mode and corner passes.
- The top's proof of equivalence runs without the checker's guard against pulses in both links, since the top has
  two clocks, so it does not look for glitches on clocks and resets; the fault of its second link (a copied gate's enable tied off)
  is planted in the netlist written from the routed database and ends that link without an answer, which fails the
  check, rather than with a difference (design review, E2 and E3).
- The tile's views cannot state what the other endpoints of an input with many registers behind it need, nor
  `scan_in`'s budget of 0 in func and capture; `make tile-budgets` guards those (design review, V2 and V4).
- The tile's result outputs are budgeted at 50 fF. On release 1.3's top 160 of the eight tiles' 800 result outputs carry more, up to 73.8 fF at SS; the top's
  sign-off times each through the tile's Liberty view.
- The top's synthesis reads the tile's timing view, so its netlist follows the view (17,716 cells in release 1.3
  against 17,783 in run 022); the fold's byte-for-byte match holds for the views of its own commit.

Carried over:

- Mutants that survive (run 025); every draw passes its bars, and seed 2's draw catches all 50 since the directed
  counter-read bench (run 026). Each reason is argued from the RTL, not proved:
  - the test command's draw, top: `executed_count[23]` stuck at 0. The bench's runs count far fewer than 2^23
    executed operations, so the bit never rises.
  - the test command's draw, tile: the reset term of `out_done` stuck at 0. The stage's clock runs during reset and
    the register loads `result_done`, which is 0 from the edge after the reset clears the slot's valid bit, so
    `out_done` is 0 at the end of any reset of two edges or more, and a core reset lasts at least 48.
  - seed 3: the priority of a group write over write-back port 2 in lane 5's copy of x25. A group's copy write and
    an accepted write-back never reach one register in the same cycle under the protocol: an executed writer's copy
    write lands before a younger passed producer of the register can be taken and written back (plan, section
    "Bypass depth"), and a younger writer makes the write-back drop.
- The counter clear's rule that an event of the clear cycle is not counted can't be told at the pins from a clear
  one cycle earlier, so the bench holds it only at the edges of the clear's window.
- The ECO planner stops if a new netlist has a register that the routed top lacks; stitching a new register into a
  scan chain is not written. Release 1.2's ECO added 271 cells against the estimate of 150 to 250 (run 018).
- The sign-off command's frozen check does not compare fillers, so an ECO's `[frozen]` exceptions list only the
  removed cells (run 018).
- The crosstalk bound takes every neighbour switching against the net for setup at SS and with it for hold at FF;
  timing windows and glitches are not checked.
- The flow's ECO stage's timer reads setup about 17 ps below sign-off's at the top and 24 ps below it on the tile's
  outputs, and its margins allow for that.
- The annotated shift simulation leaves out the scan flops' and clock gates' unconditioned checks, the full adders'
  arcs from an output, and the tile's pin loads in the top's SDF (Migmatite-FEX plan, section "Verification").
- The hand-off SDC numbers serve setup at SS and hold at FF only.
