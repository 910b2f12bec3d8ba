Reset release in the testbench, and the mutants that survive
============================================================

Commit ``e381a09`` copies the locked testbench whose reference model checks the release of a reset at the third or
fourth edge of the domain's clock after the pin rises, as the Migmatite-FEX interface states in section "Resets". No
RTL, constraint, flow or layout changed, so release 1.3's layouts and sign-off (run 024) stand.

Cause
-----

The bench built its reset hypotheses with release depths 1 and 2, which the model applies on the second or third
edge after the pin. A release one edge early therefore passed. With the core reset synchronizer's first stage stuck
at 1, ``rst_n`` rising between edges e0 and e1 raises the synchronizer's output at e1, and the core registers leave
reset at e2, through a single flop. All 12 runs passed on that RTL, and the draw of seed 2 in run 022 left the
mutant as a survivor.

Fix
---

The locked bench tries release depths 2 and 3 (the third and fourth edges). The entry hypotheses stay at the second
and third edges after the pin falls, which the interface states. ``tb/fex_tb.sv`` is the locked copy, unchanged,
and ``signoff lock`` passes.

The bench on a faulty copy, before and after
--------------------------------------------

The fault: in a copy of the sources, ``u_core_reset_sync`` instantiates a copy of ``fex_reset_sync`` whose two-flop
synchronizer loads 1 into its first stage in every cycle, in reset and out of it. The APB reset synchronizer and
every other synchronizer are unchanged. On that copy:

.. code-block:: text

   signoff run signoff/fex_cluster.toml --only bench --out ...

.. list-table::
   :header-rows: 1

   * - bench
     - result
   * - before (``fd5d822``)
     - PASS, 16 of 16 items, 12 of 12 runs, 271 s
   * - after (``e381a09``)
     - FAIL, 5 of 16 items; 11 of 12 runs end ``BENCH FAIL`` with ``MISMATCH at cycle 63`` (cycle 51 in
       ``reset_minimum``), for instance ``dec_ready dut 1 model 0`` in ``resets``. The ``capture`` run passes,
       because test mode bypasses the synchronizer.

Function checks on the RTL as it stands
---------------------------------------

The test command's function steps (``make ci-function-top`` and ``make ci-function-lane``) and two more draws of the
top's mutants (``signoff run signoff/fex_cluster.toml --only mutants --seed 2``, and 3) on ``e381a09``'s sources:

.. list-table::
   :header-rows: 1

   * - level, draw
     - bench
     - coverage
     - mutants over all modules
     - mutants in control logic
     - survivors
   * - top, test command
     - 16 of 16 (271 s)
     - 3 of 3 (293 s)
     - 29 of 30 caught (bar 26)
     - 20 of 20 caught (bar 14)
     - 1
   * - tile, test command
     - 15 of 15 (266 s)
     - 3 of 3 (292 s)
     - 30 of 30 caught
     - 19 of 20 caught
     - 1
   * - top, seed 2
     -
     -
     - 30 of 30 caught
     - 19 of 20 caught
     - 1
   * - top, seed 3
     -
     -
     - 29 of 30 caught
     - 20 of 20 caught
     - 1

Seed 2's draw holds the fault above (its mutant 100, ``u_core_reset_sync.u_sync.first_stage`` stuck at 1); the
``dependences`` run now catches it. The sign-off command set aside 13, 14 and 0 mutants of the three top draws by its
rule for RAM pins and scan mode, and redrew them.

The survivors, and why the bench does not catch them. Each reason is argued from the RTL; none was proved:

- Top, test command: ``u_core_control.executed_count[23]`` stuck at 0 (``fex_core_control.sv`` line 97). The bench's
  runs count far fewer than 2^23 executed operations, so the bit never rises.
- Tile, test command: the reset term of ``out_done`` stuck at 0 in ``!rst_n || flush`` (``fex_lane.sv`` line 120).
  The result stage's clock enable includes ``~rst_n``, so the register loads ``result_done`` during reset. That is
  ``valid & execute``, 0 from the edge after the reset clears the slot's valid bit, so ``out_done`` is 0 at the end of
  any reset of two edges or more, and a core reset lasts at least 48 core cycles.
- Top, seed 2: the snapshot's load condition ``request_seen && !counter_ack`` inverted (``fex_core_control.sv`` line
  158). The snapshot then follows the selected counter in every core cycle but one until the APB block samples it.
  In a zero-delay run that sample is a whole value from the core cycle before the completion, inside the window that
  the interface allows for a read, so only a run with delays would see the bus change as it is sampled. This reason
  is wrong: during a core reset the snapshot loads the cleared counter, so a read that completes without
  ``apb_pslverr`` across the reset returns 0. Run 026 adds the bench that catches it.
- Top, seed 3: ``~group_any`` stuck at 1 in the select of write-back port 2 of lane 5's copy of x25
  (``fex_regfile.sv`` line 60), so a group write and a write-back to one row in one cycle would be merged. Under the
  protocol they never meet: an accepted write-back's producer was passed and is the register's youngest writer, so
  an executed writer of the register in the pipeline is older, and its copy write lands in the cycle after its last
  kept stage was loaded (Migmatite-FEX plan, section "Bypass depth"), before the producer can be taken and written
  back; a younger writer evaluated before the compare makes the write-back drop, and one evaluated after it writes
  the copies at least four cycles later.

Gate-level runs on release 1.3's netlists
-----------------------------------------

``make gds NUM_THREADS=8`` on ``e381a09``, with ``build/`` linked to an empty folder, rebuilt both levels byte for
byte as release 1.3's (SHA-256 of the top's DEF and GDS ``21d258e501f5...`` and ``9750482f7341...``, of the tile's
``4605a4a8d71c...`` and ``9b4cf3f3baf3...``, as in run 024). ``signoff run CONFIG --only gatesim -j 4`` then ran the
12 runs of the new bench on the synthesized and the final netlist of each level, from three random starts and from
all ones: top 24 of 24 items passed (599 s), tile 24 of 24 (954 s). No other sign-off check was run again, and
release 1.3's sign-off (run 024) ran the earlier bench.

The test command
----------------

``.ci/run`` on a new clone of ``e381a09`` with an empty HOME passed its 11 steps in 1,434 s (function-top 648 s,
function-lane 302 s; the build above ran beside it). Its draws gave the same survivors as the table above.
