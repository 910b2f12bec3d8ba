Sign-off of both levels after the fixes
=======================================

The tile was run again on its rebuilt GDS (run ``fex_lane``, commit ``8313f27``) and gave SIGNOFF PASS, 27 checks,
with setup +48.6 ps, hold +5.4 ps, a static drop of 0.191% at 10.78 mW, and clock latency 206 ps with 21 ps of skew.

The top was then run whole on the build of commit ``68593b7`` (run ``fex_cluster``), with that tile report in place.
It gave SIGNOFF OPEN, with 28 checks passed and only ``rtl`` open, as listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (006)
     - this run
   * - failed checks
     - structure, lvs, crossings, rtl, slack, exceptions, ir, drc, levels
     - rtl (open, tool fault)
   * - worst hold, every mode and corner
     - -0.04 ps (shift, FF)
     - +13.6 ps
   * - worst setup
     - met
     - +31.2 ps
   * - static drop, worst rail
     - 4.90%
     - 1.585% (11.1 mV) at 117.84 mW, each tile counted at 10.78 mW
   * - DRC
     - 34,834 V6 spacing faults
     - 0 beyond a stock block's

Summed with the tile's 0.191%, the functional drop is 1.78% at the workload's power and 2.22% at 1.25 times it,
against 3%. The random-fill shift drop on the same build is 0.83% (VDD) and 0.85% (VSS) at 1.25 times its power.

The project's own checks on the same build all passed: flat timing in every mode at SS and FF (worst setup +14.2 ps
in func at SS, worst hold +8.3 ps at FF), flat clock insertion 525.4 ps with 68.7 ps of skew at SS, 3.3% SLVT, hold
buffers at 3.1% of cell area, 32 chains of 1,069 to 1,070 flops, the shift simulation, the four-state reset check and
the top's equivalence proof.
