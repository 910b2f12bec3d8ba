Counter reads across a core reset
=================================

Commit ``b4a09b3`` adds a directed bench of counter reads that a core reset meets, runs it in the test command, and
plants the fault that it was written for in the top's sign-off configuration. No RTL, constraint, flow or layout
changed, so release 1.3's layouts and sign-off (run 024) stand.

Cause
-----

With the snapshot's load condition inverted (``fex_core_control.sv`` line 157, ``if (!(request_seen &&
!counter_ack))``) every test of the test command passed. The snapshot then loads in every core cycle except the one
that takes the request. Outside a reset it follows the counter until the APB domain samples it, which still gives a
value from the read's window. During a core reset it loads the cleared counter, and the request and acknowledge are
cleared too, so a read whose acknowledge the APB domain saw before the reset completes without ``apb_pslverr`` and
returns 0. The Migmatite-FEX interface (section "Where requests meet") allows only a value that the counter held
before the reset. The locked bench's reads around a core reset never complete in that window, and run 025 gave a
wrong reason for the survivor in seed 2's draw.

Fix
---

``tests/cases/counter_read_reset_tb.sv``, written from the interface, holds a group on the scheduler bus with
``sch_ready`` low, so ``STALL_CYCLES`` grows in every cycle, and keeps its own count from the ports. It reads the
counter three times alone and twice back to back, then drops ``rst_n`` at 176 offsets from 5 ns before a read's
setup phase to 59.75 ns after it, in steps of 0.37 ns. Each read must end as the interface's table gives, and at
least five must end without ``apb_pslverr`` after the reset has acted for four core cycles, so the sweep cannot
pass without reaching the case. Each trial also checks that ``STATUS`` shows the reset and that a read during it
ends in its first access cycle with ``apb_pslverr``.

``make counter-read-reset`` (``scripts/rtl_bench.sh``) runs it on the RTL with the simulator, and the test command
runs that and the sign-off command's faults check as two new steps. The top's sign-off configuration names the
bench as an ``[[extra_bench]]``, which its coverage and mutants checks count outside a release, and a ``[[fault]]``
that applies the inverted condition (``tests/cases/faults/snapshot_load_inverted.patch``) and expects the bench to
print ``read 0, outside``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make counter-read-reset`` on the RTL
     - ``BENCH PASS`` in 2.8 s: 176 trials, 67 ending with ``apb_pslverr``, 109 without, 69 of them after the reset
       had acted. Every read returned the bench's count at the start of its first access cycle.
   * - the same with the fault applied to a copy of ``rtl/``
     - ``BENCH FAIL: 48 failed checks``, for instance ``trial 67, reset at 19.790 ns from setup, 4 access cycles,
       count 119 at access, 127 at reset: read 0, outside 116 to 130``
   * - ``signoff run signoff/fex_cluster.toml --only coverage,faults``
     - coverage 3 of 3 (lines 437 of 437, branches 123 of 123); faults 1 of 1, ``the command exited with 2 and
       printed 'read 0, outside'``
   * - ``signoff run signoff/fex_cluster.toml --only mutants --seed 2``
     - 30 of 30 and 20 of 20 caught (384 s); mutant 105, the inverted condition, caught by
       ``fex_counter_read_reset_tb.default``. The command notes 95.0% in control by the locked bench alone, which is
       what binds at a release.

On copies of the bench with one bound or limit changed, each of its checks ended ``BENCH FAIL``: the upper bounds
of a read across the reset and after it, the lower bound of the window, the 12-cycle limit, 0 with
``apb_pslverr``, ``apb_pslverr`` for a reset before the setup phase and waiting for one in it, ``STATUS`` in its
first access cycle and showing the reset in time, a read in reset, and the required count of reads across the
reset. The checks of an unknown ``apb_pready`` and of no ``apb_pready`` in 40 access cycles never fired.

The test command
----------------

``.ci/run`` on a new clone of ``b4a09b3`` with an empty HOME passed its 13 steps in 1,276 s (function-top 628 s,
counter-read-reset 3 s, faults-top 6 s, function-lane 259 s). Its draws gave the survivors of run 025's test command
and no others: the top's ``executed_count[23]`` stuck at 0 (29 of 30, 20 of 20) and the tile's reset term of
``out_done`` (30 of 30, 19 of 20). The directed bench caught none of the test command's draw that the locked bench
missed.

Not run
-------

The bench runs on the RTL only, not on the synthesized or routed netlists, and the sign-off command's bench check
and release runs do not run it. No layout was built and no other sign-off check was run again.
