Input buffers at their pins
===========================

The cluster's Liberty model is written from the routed top linked flat over its eight tiles (``make cluster-model``),
and ``make model-compare`` times every ``dec_*``, ``sch_*`` and ``wb_*`` port at SS with the model and with the flat
design under the same numeric port delays. On the build of commit ``1a73100`` (run 010) the model was 14.9 ps
pessimistic in setup and 12.6 ps optimistic in hold on ``dec_op[528]``, and 74 ports differed by more than the
check's 5 ps. Every one of them had a long wire between the pin and its only cell, a buffer that placement's repair
had put on the port and that global placement had pulled towards its loads, up to 90 um into the spine. The model
can show that wire only as a lumped load on the pin (up to 26.5 fF), so an outside driver is slower into it than into
the real RC wire, and the wire's own delay falls inside the model's arcs.

The placement stage now moves each input's buffer to its pin before legalizing (``flow/detail_place.tcl``). At the
top 241 buffers moved. The tile moves none, and its layout is byte for byte the same. The GDS is also written
without dates, so a rebuild gives the same file and the hand-off's checksums repeat.

Commit ``e7464f6`` was then built in a separate checkout and signed off with ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--record``, which wrote the figures to ``runs/signoff.csv`` (commit ``8d36b84``).

.. list-table:: Top, before and after
   :header-rows: 1

   * - figure
     - run 010
     - this run
   * - model against flat, largest difference at SS
     - 14.9 ps setup, 12.6 ps hold (``dec_op``), 74 ports over 5 ps
     - 0.99 ps setup (``sch_op[643]``), 0.36 ps hold, none over 5 ps
   * - sign-off setup slack, every mode at SS
     - +22.0 ps
     - +72.3 ps
   * - sign-off hold slack, every mode at FF
     - +13.8 ps
     - +9.2 ps
   * - sign-off cell area
     - 4,676.3 um2
     - 4,781.2 um2
   * - hold buffers of the top
     - 466.0 um2
     - 298.5 um2
   * - top's cells, routed without fill
     - 43,736
     - 42,013
   * - functional power
     - 116.37 mW
     - 117.64 mW

The ECO stage's timer read the top's setup at SS as 62.3 ps in every mode (15.5 ps before), and left the layout as
routed. The hold repair at the clock-tree stage added 142.1 um2, against 178.1 um2 in run 010.

Flat timing
-----------

The first flat timing of this build failed hold in shift at FF by 1.6 ps:

.. code-block:: text

   -1.6 ps  shift_clk0 apb_pwdata[0] -> u_apb.settings_lane_disable[0]$_SDFFE_PP0P_
   -0.2 ps  shift_clk0 apb_pwdata[0] -> u_apb.settings_enable$_SDFFE_PP1P_

The top's sign-off passed the same paths. Read flat, the top's constraints count each port budget from the mean
clock arrival over every register, the tiles' included, and a tile register at 272 ps became the reference in place
of the top register that the top's own session picks. The inputs were therefore timed against earlier budgets than
the ones the top is signed off and handed off with. The check now writes each mode's constraints from the routed top
with its tile views, where the budgets name the top's reference registers, and times the flat design with them
(commit ``b1f143f``). With them all six mode and corner pairs pass:

.. code-block:: text

   func SS setup WNS 47.4 ps TNS 0.0 ps | hold WNS 14.5 ps TNS 0.0 ps | PASS
   func FF setup WNS 290.7 ps TNS 0.0 ps | hold WNS 7.4 ps TNS 0.0 ps | PASS
   shift SS setup WNS 144.8 ps TNS 0.0 ps | hold WNS 14.5 ps TNS 0.0 ps | PASS
   shift FF setup WNS 632.7 ps TNS 0.0 ps | hold WNS 7.4 ps TNS 0.0 ps | PASS
   capture SS setup WNS 47.4 ps TNS 0.0 ps | hold WNS 14.5 ps TNS 0.0 ps | PASS
   capture FF setup WNS 290.7 ps TNS 0.0 ps | hold WNS 7.4 ps TNS 0.0 ps | PASS

Counted from the top's registers, the chain inputs of pairs 1 to 3 now have budgets from the ideal edge, because
the top has no register on those clocks. Their flat hold slack fell from 233 ps to 59 ps, as the top's sign-off
already read it.

Other checks of this run
------------------------

The clock tree met the plan's aim with 523.3 ps of insertion and 58.2 ps of skew at SS (390.4 and 40.7 ps at TT,
314.6 and 31.1 ps at FF). The cell mix gave 6.33% SLVT and hold buffers of 2.32% of the block's cell area, and the
32 chains kept 1,069 to 1,070 flops. The shift simulation, the reset check and the shift drop passed. This run used
the zero-delay shift simulation of commit ``e7464f6``. The annotated one came with the release run.

Not checked in this run: the flat reading with the old budgets was not repaired in the layout, because the top's
signed-off budgets are met. The hold margin that a flat reference register would need is recorded above.
