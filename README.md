# Migmatite-FEX

Migmatite-FEX is the front-end integer execution cluster of a server core. Each cycle it takes up to eight decoded
RV64I operations from decode, executes the ALU, immediate-move and branch-compare operations whose sources are ready,
and hands every operation on to the scheduler, the executed ones with their results. It is built in ASAP7 for 850 MHz
at the slow corner as eight identical lane tiles (`fex_lane`) under a top (`fex_cluster`), with full scan and
staggered shift clocks.

![Routed top: eight tiles in two rows about the spine](doc/layout.png)

The picture is the routed top, drawn by the GDS stage and copied by `make picture`.

**Status: not signed off.** The tile gives SIGNOFF PASS in every mode at both corners. The top gives SIGNOFF OPEN:
every check passes but `rtl`, which `signoff/pending` lists as a fault of the command, with an equivalence proof
standing in. The RTL is frozen at commit `7910df1`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). "Sign-off" figures are the sign-off
command's; the others are the project's own checks in `scripts/`, run on the routed netlists of both levels.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile, every mode, SS and FF | SIGNOFF PASS | PASS: setup +48.6 ps, hold +5.4 ps (sign-off) | `fex_lane`, `8313f27` |
| top, every mode, SS and FF | SIGNOFF PASS | OPEN: 28 checks pass, `rtl` open as a tool fault; setup +31.2 ps, hold +13.6 ps (sign-off) | `fex_cluster`, `68593b7` |
| flat timing, every mode, SS and FF | slack >= 0 | func and capture SS setup +14.2 ps, FF hold +8.3 ps; shift SS setup +92.1 ps | flat-timing, `68593b7` |
| flat core-clock insertion at SS | at most 595 ps | 525.4 ps | clock-tree, `68593b7` |
| flat core-clock skew at SS | at most 100 ps | 68.7 ps | clock-tree, `68593b7` |
| SLVT share of instances | at most 28% | 3.3% | cell-mix, `68593b7` |
| hold buffers, all modes together | under 8% of cell area | 3.1% over the block (1,214 of 38,767 um2) | cell-mix, `68593b7` |
| static drop, tile share | 0.6% at workload power | 0.191% functional (sign-off), 0.095% random-fill shift | `fex_lane`, shift-ir, `298e5ff` |
| static drop, top share | 1.8% at workload power | 1.585% functional at 117.8 mW (sign-off), 0.57% random-fill shift | `fex_cluster`, shift-ir, `68593b7` |
| static drop, sum at 1.25 x power | 3% per rail | functional 2.22%, shift 0.83% VDD and 0.85% VSS | runs 007, `68593b7` |
| sustained throughput | 6.8 Gop/s | 6.803 Gop/s | bench `test=workload` |
| scan chains | 32, lengths within 5% | 1,069 to 1,070 flops (0.09%) | cell-mix and shift-sim |
| shift simulation through every chain | passes on the final netlists | passes, alternating and random patterns, staggered clocks | shift-sim, `68593b7` |
| no unknown control output after reset | four-state simulation | 0 unknown on RTL and synthesized netlists | xcheck, `68593b7` |
| routed top equal to RTL | proof | equivalent | equiv-top, `8f13b94` |
| tile size | about 24,000 cells | 21,973 at synthesis (BYPASS_DEPTH 3) | run 001, `6f75263` |
| top's own size | about 14,000 cells | 17,919 at synthesis, about 45,000 after routing | runs 002 and 003 |

The top's tree moves by up to 90 ps between builds (494, 587 and 525 ps at SS on the last three), so the insertion
cap has little margin. The flow does not yet bound the top tree's insertion.

## Building

You need the installed `signoff` command, which is the project's sign-off, together with the synthesis, place and
route, simulation and equivalence tools described in `tools/README.rst`, and Verilator, OpenROAD, KLayout and Python
3 with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan, power grid and placement of both levels |
| `make gds` | both levels through clock tree and routing to GDS, with the tile's views |
| `make signoff` | `make gds`, then the sign-off command on the tile and the top, then every own check below |
| `make ci` | the test command: function checks with mutants and coverage, the tile through placement with its equivalence check, early sign-off of both levels, and the floorplan check |
| `make shift-sim`, `make xcheck` | scan shift simulation through all 32 chains, and the four-state reset check |
| `make flat-timing clock-tree cell-mix shift-ir equiv-top` | flat timing, flat clock insertion and skew, SLVT share with hold buffers and chains, random-fill shift drop, and the top's equivalence proof |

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

- The top is not signed off. `signoff/pending` lists the `rtl` check as a fault of the command: its reader numbers
  vectors declared `[31:1]` from 0, so 159 scoreboard registers read as different. The equivalence tool proves the
  routed top equal to the RTL (`make equiv-top`), and that proof stands in.
- The top's own cell count is about 28% over its estimate at synthesis, and about three times it after routing,
  because of the spine's repeaters.
- Not done yet: the tile's views as committed hand-off files, and an ECO stage.
