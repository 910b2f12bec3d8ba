Static drop of both levels, functional and shift
================================================

This record gives the static drop of each rail at the tile and at the top, alone and summed, for the testbench's
sustained workload and for random-fill scan shift, as the integrator needs it to add the cluster's drop to the
core's own. The figures are those of release 1.0 (run 012, commit ``8d36b84`` from a clean checkout), from its
sign-off runs and from the shift drop script on the same layouts. They were collected in that checkout by

.. code-block:: text

   make ir-record IR_MAP_DIR=doc

which reads the sign-off reports and the shift drop logs, writes ``build/ir_record/summary.rst``, and draws the two
maps below. It fails on a missing or unreadable figure and on any figure over its limit, and
``tests/ir_record_fault.sh`` shows it failing on a removed report, a garbled power, a percent that disagrees with
its millivolts, and a drop over the tile's and over the top's share.

The functional drop is the sign-off command's own, from the testbench's ``workload`` run at TT. The top is solved
with every tile charged at the tile's power (8 x 10.85 = 86.80 mW) on its supply terminal. The shift drop comes from
``make shift-ir``, with every scan flop output changing in half of the 250 MHz shift cycles and the top's
functional inputs held, and with each tile charged at the tile's shift power of 5.86 mW. Both are solved at the
typical corner's 0.7 V with ideal supplies at each level's own pins (16 pin shapes a rail on M6 for the tile, 44 VDD
and 46 VSS pin shapes on M9 for the top). The shares are of 0.7 V, as in the sign-off command's report. The limits
are those of the Migmatite-FEX plan, section "Clock and power", and of the locked limits: 0.6% for the tile and 1.8%
for the top at the workload's power, and 3% per rail for their sum at 1.25 times the power, to which the drop is
scaled linearly.

Results
-------

The worst rail of each level in the tile's and the top's sign-off reports, and the top's worst rail in shift:

.. code-block:: text

   drop/VDD: 0.232 % (at most 0.6), 1.62 mV at input4672 (79.245, 86.67)
   drop/VSS: 1.6151 % (at most 1.8), 11.3 mV at rebuffer8601 (160.218, 95.58)
   shift_ir: fex_cluster VSS worst drop 4.130 mV, 0.590% of 0.7 V

.. list-table:: Static drop, share of 0.7 V
   :header-rows: 1

   * - workload
     - rail
     - tile
     - top
     - sum
     - sum at 1.25 x power
   * - functional (10.85 mW a tile, 117.64 mW the block)
     - VDD
     - 0.232% (1.62 mV)
     - 1.602% (11.21 mV)
     - 1.834% (12.84 mV)
     - 2.292% (16.05 mV)
   * - functional
     - VSS
     - 0.229% (1.60 mV)
     - 1.615% (11.31 mV)
     - 1.844% (12.91 mV)
     - 2.305% (16.13 mV)
   * - random-fill shift (5.86 mW a tile, 53.07 mW the block)
     - VDD
     - 0.094% (0.66 mV)
     - 0.573% (4.01 mV)
     - 0.667% (4.67 mV)
     - 0.833% (5.83 mV)
   * - random-fill shift
     - VSS
     - 0.089% (0.63 mV)
     - 0.590% (4.13 mV)
     - 0.679% (4.76 mV)
     - 0.849% (5.95 mV)
   * - limit
     -
     - 0.6%
     - 1.8%
     - 2.4%
     - 3%

Every figure is within its limit. The functional workload draws more than twice the shift power at the top, so it
sets the limit, and its VSS sum of 2.305% at 1.25 times the power leaves 0.70% of the 3%. The tightest share is the
top's functional VSS drop, 1.615% against 1.8%, which leaves 1.3 mV. With the input buffers at their pins (run 011)
the top's worst rail fell from 1.675% (run 010) to 1.615%, though the block's power rose from 116.37 to 117.64 mW.

.. list-table:: Worst rail, functional
   :header-rows: 1

   * - figure
     - run 010
     - run 012
   * - tile power and drop
     - 10.85 mW, 0.232%
     - 10.85 mW, 0.232%
   * - block power and top drop
     - 116.37 mW, 1.675% (VSS)
     - 117.64 mW, 1.615% (VSS)
   * - sum at 1.25 x power
     - 2.379% (VSS)
     - 2.305% (VSS)

Drop maps
---------

Each map shows both rails of one level for its worse workload, which is the functional one at both levels. Every
bin takes the worst drop of the cell supply pins inside it. At the top, the tiles are grey and each is one square at
its supply terminal, in the colour of the top's drop there. The tile's drop is highest along its pin edge (at the top
of its map), where the port buffers stand. The top's worst cells at both rails are buffers on the spine's south
edge (``rebuffer9083`` and ``rebuffer8601``, near x = 160 um).

The maps of release 1.0 were drawn into ``doc/`` by this run's ``make ir-record``. Release 1.1's record (run 017)
drew them again in the same files, so ``doc/ir_lane.png`` and ``doc/ir_cluster.png`` now show release 1.1, and
release 1.0's can be drawn again from its commit.

Not checked
-----------

The figures at 1.25 times the power are scaled, not solved. The supplies are ideal at each level's pins, so the
bumps, the package and the core's own grid are left out, and the integrator adds them. The functional activity comes
from a run without cell delays, so glitch power is left out, as the sign-off command notes. The shift activity is
assumed (half of the scan flops change in each shift cycle), not simulated, and the capture cycles and dynamic drop
were not analysed.

The drop is solved at the typical corner, so its shares are of 0.7 V. The same millivolts are a larger share of the
slow corner's 0.63 V: the top's functional VSS drop of 11.31 mV is 1.79% of it, and the sum at 1.25 times the power
(16.13 mV) is 2.56%.
