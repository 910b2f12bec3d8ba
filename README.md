# Migmatite-FEX

Migmatite-FEX is the front-end integer execution cluster of a server core. Each cycle it takes up to eight decoded
RV64I operations from decode, executes the ALU, immediate-move and branch-compare operations whose sources are ready,
and hands every operation on to the scheduler, the executed ones with their results. It is built in ASAP7 for 850 MHz
at the slow corner as eight identical lane tiles (`fex_lane`) under a top (`fex_cluster`), with full scan and
staggered shift clocks.

![Routed top: eight tiles in two rows about the spine](doc/layout.png)

The picture is the routed top, drawn by the GDS stage and copied by `make picture`.

**Status: not signed off.** Both levels are routed to GDS with positive slack in the flow's own analysis, and the
function checks pass, but no whole sign-off run has passed yet. What is closed and what is open is listed below.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). "Flow" means the layout flow's own timing
after routing, which is not sign-off.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS (tile) | 1.176 ns, slack >= 0 | +23.0 ps (flow) | run 003, `01f41d5` |
| core clock, setup at SS (top) | 1.176 ns, slack >= 0 | +67.6 ps (flow) | run 003, `01f41d5` |
| hold at FF (tile / top) | slack >= 0 | +6.9 / +6.7 ps (flow) | run 003, `01f41d5` |
| flat core-clock insertion at SS | at most 595 ps | 445 to 495 ps | run 003, `01f41d5` |
| flat core-clock skew at SS | at most 100 ps | 50 ps | run 003, `01f41d5` |
| SLVT share of instances | at most 28% | 3.0% tile, 4.0% top (flow) | run 003, `01f41d5` |
| hold buffers, all modes | under 8% of cell area | 3.2% over the block (flow) | run 003, `01f41d5` |
| sustained throughput | 6.8 Gop/s | 6.803 Gop/s | bench `test=workload`, `840716f` |
| scan chains | 32, lengths within 5% | 1,069 to 1,070 flops (0.1%) | floorplan check and shift simulation, `94baa83` |
| tile size | about 24,000 cells | 21,952 cells at synthesis (BYPASS_DEPTH 3) | run 001, `6f75263` |
| top's own size | about 14,000 cells | 17,868 cells at synthesis, 44,991 after routing | run 003, `01f41d5` |
| static IR drop, functional and shift | 3% per rail at 1.25 x power | not measured yet | |
| sign-off in every mode, both levels | SIGNOFF PASS | not run yet | |

## Building

You need the installed `signoff` command, which is the project's sign-off, together with the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`, and Verilator, OpenROAD, KLayout and Python
3 with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement of both levels |
| `make gds` | both levels through clock tree and routing to GDS, with the tile's views |
| `make ci` | the test command: function checks with mutants, the tile through placement with its equivalence check, early sign-off of both levels, and the floorplan check |
| `make shift-sim`, `make xcheck` | scan shift simulation through all 32 chains, and the four-state reset check |
| `make flat-timing clock-tree cell-mix` | flat timing, flat clock insertion and skew, SLVT share, hold buffers and chains |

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
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `scripts/`, `tests/` | the project's own checks and their fault tests |
| `doc/` | plan, interface, constraints and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- No whole sign-off run has passed at either level. The first runs and their misses are listed in `signoff/pending`
  once they have finished.
- Static IR drop is not yet measured, for the functional workload or for random-fill shift.
- RTL freeze is not declared.
- The top's own cell count is about 28% over its estimate at synthesis, and more than three times it after routing,
  because of the spine's repeaters.
