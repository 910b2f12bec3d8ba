Clean run of the new flow: the top's drop over its share
========================================================

A new clone of commit ``00b2c62``, with ``build/`` linked to an empty folder, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in 5,993 s. It built both levels with the flow of run 014
(no crosstalk cures, no repair inside the top's global placement, budgets read on wires, the crosstalk rounds in
the ECO stage). The tile passed. The top failed two checks, and every own check passed.

::

   SIGNOFF PASS fex_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fex_cluster (not signed off): 27 passed; failed: crossings, ir; not applicable: frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 1.85 % (at most 1.8), 12.9 mV at load_slew40893 (129.87, 162.81)
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_reset_sync.u_sync.q (apb_clk) to scan_out[11] (core_clk)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 012)
     - this run
   * - top's routed cells, fillers left out
     - 42,013
     - 39,036
   * - top setup and hold (sign-off)
     - +72.3 ps, +9.2 ps
     - +24.0 ps, +8.3 ps
   * - block power at the workload (sign-off)
     - 117.64 mW
     - 116.19 mW
   * - top's drop, VDD and VSS
     - 1.602%, 1.615%
     - 1.85%, 1.46%
   * - flat insertion and skew at SS
     - 523.3 ps, 58.2 ps
     - 554.7 ps, 81.0 ps
   * - crosstalk bound, func
     - -65.8 ps
     - +18.5 ps

The VDD drop peaks in the spine's top row, next to the north tiles, at x of 120 to 140 um and 220 to 230 um. 37
supply pins read over 1.8%. A 25 x 10 um window there holds 408 cells, most of them the branch repeaters that drive
the tiles' pins (116 ``INVx3``, 55 ``INVx1``, 46 ``BUFx3``, 32 ``BUFx5``). Release 1.0 peaked in the same kind of
place, the spine's bottom row, at 1.602%. Every M2 follow-pin of those rows has its stack of vias up to each M7
strap of its net, so no via was missing. Three changes were tried on the top of this run, each checked with
``signoff run signoff/fex_cluster.toml --only ir``.

.. list-table:: Top's drop at 116 mW
   :header-rows: 1

   * - change
     - VDD
     - VSS
     - top's cells
   * - none (this run)
     - 1.85%
     - 1.46%
     - 39,036
   * - placement density 0.35 in place of 0.55
     - 1.95%, in the bottom row
     -
     - 38,328
   * - M8 and M9 straps 2.0 um wide, a pair every 6 um, in place of 1.6 um every 8 um
     - 1.65%
     - 1.57%
     - 38,345
   * - the same, and M7 straps a pair every 5.4 um in place of 10.8 um
     - 0.83%
     - 0.75%
     - 37,898

Spreading the cells does not help, because the repeaters stand at the tile pins wherever the density allows. The
M7 straps carried most of the drop. With both grid changes the top's flat insertion at SS was 550.2 ps with 68.8 ps
of skew, and the crosstalk bound +23.9 ps, on the same build. M8 and M9 carry power only, and 2 um is their
widest strap, with 1 um between straps of that width. The M7 straps take 20% of M7 in place of 10%. The flow now
has both changes (commit ``60f8222``).

Stitching by place ended chain 11 on the APB reset synchronizer's register, which is clocked by ``apb_clk``, so its
output reached ``scan_out[11]``, which the functional modes time on ``core_clk``. The sign-off configuration
already lists the APB registers at a chain's end, because ``scan_out`` carries nothing while ``scan_en`` is low,
and now names that register too (commit ``dc59690``). The chain ends move with the placement, which is why
release 1.0 did not meet it.

The run's ``runs/signoff.csv`` was not kept.
