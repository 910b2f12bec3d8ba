Testbench, coverage and mutants on the RTL
==========================================

The twelve runs of the testbench pass on the RTL under the sign-off command at both levels (commit ``840716f``), in
111 s at the top including the build. The workload run gives ``FIGURE sustained_gops 6.803``, 12,000 operations in
1,500 cycles at 1.176 ns.

Before that commit the ``resets`` run failed with an APB transfer that never completed. A transfer whose setup phase
fell in the cycles where ``apb_presetn`` had risen but the synchronized reset was still active was never answered,
because the slave registered its response only on a setup phase. The slave now answers any selected transfer that is
not yet answered.

.. list-table::
   :header-rows: 1

   * - level
     - coverage
     - mutants
     - survivors
   * - top
     - pass (lines and branches over 90%)
     - pass
     - 3
   * - tile
     - pass
     - pass
     - 1

The survivors and why no short test catches them:

- ``u_apb.send_after_reset`` inverted. The APB block then sends its settings in every cycle after the first, so the
  core receives the same values one APB cycle apart, within the interface's stated window.
- ``u_core_control.executed_count[23]`` stuck at 0. The counter reaches bit 23 only after 8 million executed
  operations.
- ``scan_en`` inverted in the clock muxes' select. The testbench runs in functional mode with ``test_mode`` low,
  where the select stays low either way. The scan shift simulation covers the muxes.
- In the tile, the reset term of ``out_done`` stuck at 0. The stage's clock runs during reset and loads a zero from the
  reset input stage, so the term changes no output.

Gate-level simulation was not run here. It runs in the whole sign-off.
