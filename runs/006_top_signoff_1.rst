First sign-off run of the top
=============================

The sign-off command ran on the routed top of commit ``39d0487`` (run ``fex_cluster``, stopped after the timing,
power and drop checks, because its GDS was found broken). These checks passed: lock, size, design, equiv, grid,
coverage, bench, power, electrical, corners, gatesim, routing, macros, placement, parasitics, clocks, constrained and
sdc. These failed, each with its fix:

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
   * - structure
     - ``26 unread inputs ... apb_paddr[0], apb_paddr[1], apb_pwdata[10] ...``
     - The register map reads word addresses and eight data bits. Listed under ``[[allow]]`` with that reason
       (commit ``7910df1``).
   * - lvs
     - ``fex_lane is not drawn as in its library``
     - The GDS merge deleted duplicate library cells after re-pointing copies of their instances, which emptied most
       of each tile. The instances themselves are now re-pointed (commit ``43ba878``).
   * - crossings
     - ``rst_n reaches u_lane0.rst_n, which is no flip-flop ... and 578 more``
     - Synthesis built the test-mode reset bypass as an OA222 with a consensus term that joins the raw pin to the
       reset in functional mode. The bypass is now kit cells instantiated by name (commit ``7910df1``).
   * - rtl
     - ``159 of 5593 registers' next states differ from the RTL: u_scoreboard.check_select[0][10] ...``
     - The registers are declared ``[31:1]``. The checker's reader numbers them from 0, so its ``check_select[0][10]``
       holds register 11 while the netlist's holds register 10 (seen by writing a small module through the reader).
       The testbench passes at gate level, and the equivalence tool proves the routed top equal to the RTL (commit
       ``8f13b94``). Listed as a tool fault in ``signoff/pending``.
   * - slack
     - ``hold/shift/FF: -4.2e-05 ns ... apb_pwdata[2] to u_apb.settings_lane_disable[2]``
     - The flow's hold margin at the top rose from 6 to 12 ps (commit ``8313f27``).
   * - exceptions
     - ``1 of 25 exceptions match no path in any mode: set_max_delay at constraints/fex_cluster.shift.sdc:56``
     - The bound into pair 3 was removed. Every other pair's edge is 1 to 3 ns earlier, and those paths meet that
       window with 228 ps to spare at SS (commit ``967499f``).
   * - ir
     - ``drop/VDD: 4.9037 % (at most 1.8), 34.3 mV at u_lane7``
     - M9 has 0.4 ohm a square, and each bump fed one 1.6 um strap every 25 um. The mesh now runs a strap pair
       every 8 um and each bump lands on every strap of its net under its pad (commit ``298e5ff``). The random-fill
       shift drop on a trial build fell from 2.34% to 0.57% with the same power.

DRC and mutants had not finished when the run was stopped.
