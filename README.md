# Migmatite-FEX

Migmatite-FEX is the front-end integer execution cluster of a server core. Each cycle it takes up to eight decoded
RV64I operations from decode, executes the ALU, immediate-move and branch-compare operations whose sources are ready,
and hands every operation on to the scheduler, the executed ones with their results. It is built in ASAP7 for 850 MHz
at the slow corner as eight identical lane tiles (`fex_lane`) under a top (`fex_cluster`), with full scan and
staggered shift clocks.

![Routed top: eight tiles in two rows about the spine, the clock trunk in red](doc/layout.png)

The picture is the routed top from `make picture`: tiles in grey-green with their names, the top's own cells in blue
in the spine and the two end strips, the channels white, and the clock trunk in red from the `clk` port up the west
strip and along the spine to the four pair muxes and the core mux. Metal and via layers are hidden.

**Status: release 1.0, both levels signed off.** From a clean checkout of commit `8d36b84`, one `make signoff` ran
the sign-off command with `--release` at both levels and gave SIGNOFF PASS for the tile (28 checks) and the top (30
checks), with every figure within 2% of `runs/signoff.csv`, and every own check passed. `make handoff` then built
and read back every hand-off view (run 012, see Release 1.0 below). The placed-instance estimate is still exceeded
(see Open items). The RTL is frozen at commit `7910df1`. The one change since, in commit `c289664`, renumbers the
scoreboard's vectors without changing the netlist.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). "Sign-off" figures are the sign-off
command's, and the others are the project's own checks in `scripts/`, run on the routed netlists of both levels.
Every figure below is from run 012, release 1.0, unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| tile, every mode, SS and FF | SIGNOFF PASS | PASS: setup +58.3 ps, hold +7.2 ps (sign-off) | 012 |
| top, every mode, SS and FF | SIGNOFF PASS | PASS: setup +72.3 ps, hold +9.2 ps (sign-off) | 012 |
| tile outline | 7,130 to 7,140 um2 | 7,135.1 um2 (sign-off goal) | 012 |
| top outline | at most 101,700 um2 | 101,638 um2 (sign-off goal) | 012 |
| flat timing, every mode, SS and FF | slack >= 0 | func and capture SS setup +47.4 ps, FF hold +7.4 ps; shift SS setup +144.8 ps, FF hold +7.4 ps | 012 |
| flat core-clock insertion at SS | at most 595 ps (plan's aim 555 ps) | 523.3 ps in func and capture, 314.6 ps at FF | 012 |
| flat core-clock skew | at most 100 ps | 58.2 ps at SS, 31.1 ps at FF | 012 |
| insertion between builds of different non-clock logic | within 15 ps | 5.6 ps at SS, 3.8 ps at FF | 008 |
| SLVT share of instances | at most 28% | 6.33% | 012 |
| hold buffers, all modes together | under 8% of cell area | 2.32% over the block (893 of 38,472 um2), 6.2% of the top's own cells | 012 |
| static drop, tile share | 0.6% at workload power | 0.232% functional (sign-off), 0.094% random-fill shift | 012, 013 |
| static drop, top share | 1.8% at workload power | 1.615% functional at 117.6 mW (sign-off), 0.590% random-fill shift at 53.1 mW | 012, 013 |
| static drop, sum at 1.25 x power | 3% per rail | functional 2.29% VDD and 2.31% VSS, shift 0.833% VDD and 0.849% VSS | 012, 013 |
| sustained throughput | 6.8 Gop/s | 6.803 Gop/s | bench `test=workload`, 012 |
| scan chains | 32, lengths within 5% | 1,069 to 1,070 flops (0.09%) | 012 |
| shift simulation through every chain | passes on the final netlists | passes with the staggered clocks, without delays and with the routed delays at SS and FF | 012 |
| no unknown control output after reset | four-state simulation | 0 unknown on RTL and synthesized netlists | 012 |
| routed top equal to RTL | proof | equivalent | 012 |
| cluster's Liberty model against flat timing | within 5 ps at every `dec_*`, `sch_*`, `wb_*` port | largest difference 0.99 ps (setup at `sch_op[643]`) | 012 |
| hand-off views | every view reads back | 25 of 25 files read back | 012 |
| tile size | about 24,000 cells | 21,969 at synthesis (BYPASS_DEPTH 3), 29,044 routed | 012 |
| top's own size | about 14,000 cells | 17,839 at synthesis, 42,013 routed | 012 |
| placed instances | about 206,000 | open: 274,365 without fillers (260,228 without taps and end caps) | 009, 012 |

## Release 1.0

Release 1.0 is commit `8d36b84`. A new clone of it, with `build/` linked to an empty folder, ran

```
make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release
make handoff NUM_THREADS=8
make ir-record IR_MAP_DIR=doc
```

The first command built both levels to GDS and ran `signoff run signoff/NAME.toml --release` on the tile and on the
top, then every own check. The release is recorded as run 012 and its drop as run 013, both in `runs/`.

Signed off: both levels in every mode at SS and FF (SIGNOFF PASS with `--release`, nothing pending), and every own
check (flat timing, clock tree, cell mix, cell breakdown, shift simulation with and without delays, reset check,
shift drop and the top's equivalence proof). `make handoff` built and read back every view of both levels, and the
cluster's model agrees with flat timing within 0.99 ps.

Open at the release: the placed-instance estimate (274,365 against about 206,000), and the weaknesses listed under
Open items below. The integration
notes (Migmatite-FEX integration notes) describe the views, the power and clock connections, the port budgets, and
scan and test for the core's integrator.

## Building

You need the installed `signoff` command, which is the project's sign-off, together with the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`, and Verilator, OpenROAD, Yosys (for the flat netlist), KLayout and Python
3 with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement of both levels |
| `make gds` | both levels through clock tree, routing and the ECO stage to GDS, with the tile's views |
| `make signoff` | `make gds`, then the sign-off command on the tile and the top, then the project's own checks below (`SIGNOFF_FLAGS=--release` for a release) |
| `make ci` | the test command: function checks with mutants and coverage, the tile through placement with its equivalence check, early sign-off of both levels, and the floorplan check |
| `make shift-sim`, `make xcheck` | scan shift simulation through all 32 chains without delays and with the routed delays at SS and FF, and the four-state reset check |
| `make flat-timing clock-tree cell-mix cell-breakdown shift-ir equiv-top` | flat timing, flat clock insertion and skew in func and capture, SLVT share with hold buffers and chains, the added cells by stage and cause, random-fill shift drop, and the top's equivalence proof |
| `make handoff` | every view for chip integration in `build/handoff/`, read back, with the cluster's model compared against flat timing and a manifest of checksums |
| `make cluster-model`, `make model-compare` | the cluster's LEF abstract and Liberty at SS, TT and FF, and the SS model against flat timing at every port |
| `make ir-record` | the drop of each rail at both levels, functional and shift, summed and at 1.25 times the power, with drop maps |
| `make own-check-faults shift-sim-fault handoff-read-fault model-compare-fault ir-record-fault` | the fault tests of the own checks, each of which must see its check fail on a damaged input |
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

- Placed instances: 274,365 without fillers against the plan's about 206,000. At synthesis the block is within it
  (193,591). The top's spine takes about 10,000 repeaters from the router's limit repair, which cuts every wire
  longer than about 75 um, where a repeater every 150 um would serve. No setting of the flow moved that rule
  (run 009), so the target stays open with this cause.
- Hold buffers are 2.32% of the block's cell area, under the 8% limit, but 6.2% of the top's own cells.
- Two mutants survive, each listed with its reason: the top's `executed_count[23]` stuck at 0 (reached after about a
  million cycles, and the counter is read-only) and the tile's reset term of `out_done` (run 004).
- Flat timing takes the top's port budgets from the top's own session, as its sign-off does. Read with budgets
  counted from the mean over every register, the tiles' included, the top's APB inputs miss shift hold at FF by up
  to 1.6 ps (`apb_pwdata[0]`, run 011). That reading is not repaired.
- The ECO stage's timer reads setup 10 to 26 ps below sign-off's and hold up to 2.1 ps above it, and the stage's
  margins allow for that. Its repair path was run on copies with faults made for the purpose, not on a real late
  change.
- The cell breakdown takes any unexplained difference in a step that rebuilt logic as rebuilt cells.
- The annotated shift simulation leaves out the scan flops' and clock gates' unconditioned checks, the full adders'
  arcs from an output, and the tile's pin loads in the top's SDF (Migmatite-FEX plan, section "Verification").
- The hand-off SDC gives port delays as numbers for setup at SS and hold at FF only, and they lose the reference
  register's common-path credit (up to 62.5 ps at the top at SS).
