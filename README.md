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

**Status: both levels signed off.** One `make signoff` on a clean checkout of commit `1a73100` gave SIGNOFF PASS for
the tile (27 checks) and the top (29 checks), and every own check passed (run 010). The placed-instance estimate is
still exceeded (see Open items). The RTL is frozen at commit `7910df1`; the one change since, in commit `c289664`,
renumbers the scoreboard's vectors without changing the netlist.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). "Sign-off" figures are the sign-off
command's; the others are the project's own checks in `scripts/`, run on the routed netlists of both levels. Every
figure below is from run 010, one `make signoff` on a clean checkout of commit `1a73100`, unless the row says
otherwise.

| target | limit | measured | run |
|---|---|---|---|
| tile, every mode, SS and FF | SIGNOFF PASS | PASS: setup +58.3 ps, hold +7.2 ps (sign-off) | 010 |
| top, every mode, SS and FF | SIGNOFF PASS | PASS: setup +22.0 ps, hold +13.8 ps (sign-off) | 010 |
| tile outline | 7,130 to 7,140 um2 | 7,135.1 um2 (sign-off goal) | 010 |
| top outline | at most 101,700 um2 | 101,638 um2 (sign-off goal) | 010 |
| flat timing, every mode, SS and FF | slack >= 0 | func and capture SS setup +29.6 ps, FF hold +7.4 ps; shift SS setup +168.7 ps, FF hold +7.4 ps | 010 |
| flat core-clock insertion at SS | at most 595 ps (plan's aim 555 ps) | 531.9 ps in func and capture; 322.1 ps at FF | 010 |
| flat core-clock skew | at most 100 ps | 65.6 ps at SS, 37.7 ps at FF | 010 |
| insertion between builds of different non-clock logic | within 15 ps | 5.6 ps at SS, 3.8 ps at FF | 008 |
| SLVT share of instances | at most 28% | 6.85% | 010 |
| hold buffers, all modes together | under 8% of cell area | 2.76% over the block (1,060 of 38,367 um2); 10.0% of the top's own cells | 010 |
| static drop, tile share | 0.6% at workload power | 0.232% functional (sign-off), 0.094% random-fill shift | 010 |
| static drop, top share | 1.8% at workload power | 1.675% functional at 116.4 mW (sign-off), 0.590% random-fill shift | 010 |
| static drop, sum at 1.25 x power | 3% per rail | functional 2.38%, shift 0.831% VDD and 0.852% VSS | 010 |
| sustained throughput | 6.8 Gop/s | 6.803 Gop/s | bench `test=workload`, 010 |
| scan chains | 32, lengths within 5% | 1,069 to 1,070 flops (0.09%) | 010 |
| shift simulation through every chain | passes on the final netlists | passes, staggered clocks | 010 |
| no unknown control output after reset | four-state simulation | 0 unknown on RTL and synthesized netlists | 010 |
| routed top equal to RTL | proof | equivalent | 010 |
| tile size | about 24,000 cells | 21,969 at synthesis (BYPASS_DEPTH 3), 29,044 routed | 010 |
| top's own size | about 14,000 cells | 17,839 at synthesis, 43,736 routed | 010 |
| placed instances | about 206,000 | open: 276,088 without fillers (261,951 without taps and end caps) | 009, 010 |

## Building

You need the installed `signoff` command, which is the project's sign-off, together with the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`, and Verilator, OpenROAD, KLayout and Python
3 with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement of both levels |
| `make gds` | both levels through clock tree, routing and the ECO stage to GDS, with the tile's views |
| `make signoff` | `make gds`, then the sign-off command on the tile and the top, then every own check below |
| `make ci` | the test command: function checks with mutants and coverage, the tile through placement with its equivalence check, early sign-off of both levels, and the floorplan check |
| `make shift-sim`, `make xcheck` | scan shift simulation through all 32 chains, and the four-state reset check |
| `make flat-timing clock-tree cell-mix cell-breakdown shift-ir equiv-top` | flat timing, flat clock insertion and skew in func and capture, SLVT share with hold buffers and chains, the added cells by stage and cause, random-fill shift drop, and the top's equivalence proof |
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
| `doc/` | plan, interface, constraints and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Placed instances: 276,088 without fillers against the plan's about 206,000. At synthesis the block is within it
  (193,591). The top's spine takes about 10,000 repeaters from the router's limit repair, which cuts every wire
  longer than about 75 um, where a repeater every 150 um would serve. No setting of the flow moved that rule
  (run 009), so the target stays open with this cause.
- Hold buffers are 2.76% of the block's cell area, under the 8% limit, but 10.0% of the top's own cells.
- Two mutants survive, each listed with its reason: the top's `executed_count[23]` stuck at 0 (reached after about a
  million cycles, and the counter is read-only) and the tile's reset term of `out_done` (run 004).
- `record` wrote the figures of run 010 to `runs/signoff.csv` rather than comparing them, because the build's changes
  had moved three figures beyond 2% of the previous file (run 010).
- The ECO stage's timer reads setup 17 to 24 ps below sign-off's and hold 1 to 2 ps above it, and the stage's margins
  allow for that. Its repair path was run on copies with faults made for the purpose, not on a real late change.
- The cell breakdown takes any unexplained difference in a step that rebuilt logic as rebuilt cells.
- The tile's views are built by the flow and not committed as hand-off files.
