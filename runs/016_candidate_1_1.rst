Clean run of the candidate for release 1.1
==========================================

A new clone of commit ``1556713``, with ``build/`` linked to an empty folder, ran
``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in 6,373 s. It built both levels with the flow of run 014 and the top's
grid of run 015, and wrote ``runs/signoff.csv``. While the tile was still being built, the clone was moved forward
twice with ``git pull``, to commit ``dc59690`` (the sign-off configuration's entry for the APB reset
synchronizer at a chain's end) and to commit ``97d7f36`` (the cell breakdown's count of fillers). Neither touched an
input of a layout stage, so the layouts are those of a clean checkout of ``97d7f36``. The top's DEF is byte for
byte the one of the trial build of run 015 with both grid changes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fex_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fex_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCK TREE PASS
   CELL MIX PASS
   CROSSTALK BOUND PASS
   shift simulation: PASS
   xcheck: PASS (rtl,synth)
   SHIFT IR PASS
   equivalence: equivalent (exit 0) after 4 s
   signoff: 0 step(s) failed

With ``--record`` the ``record`` check writes the figures and compares nothing, so it counts as not applicable.

Before and after
----------------

Release 1.0 is run 012 (its drop in run 013). Both are clean runs of the whole flow at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - placed instances, tile, without fillers
     - 29,044
     - 29,139
   * - placed instances, top, without fillers
     - 42,013
     - 37,898
   * - placed instances, block, without fillers
     - 274,365
     - 271,010
   * - top: repeaters of the limit and timing repairs
     - 12,231
     - 8,699
   * - top: hold buffers
     - 4,580, 298.5 um2
     - 3,844, 268.3 um2
   * - hold buffers over the block's cell area
     - 2.32%
     - 2.30%
   * - cell area, tile and top (sign-off)
     - 4,211.3 and 4,781.2 um2
     - 4,204.5 and 4,269.5 um2
   * - power at the workload, tile (sign-off)
     - 10.85 mW
     - 10.83 mW
   * - power at the workload, block (sign-off), and the top's own cells
     - 117.64 mW, 30.84 mW
     - 116.35 mW, 29.68 mW
   * - functional drop, tile, VDD and VSS
     - 0.232%, 0.229%
     - 0.221%, 0.221%
   * - functional drop, top, VDD and VSS
     - 1.602%, 1.615%
     - 0.828%, 0.746%
   * - functional sum at 1.25 times the power, VDD and VSS
     - 2.29%, 2.31%
     - 1.310%, 1.208%
   * - shift drop, tile and top, worst rail
     - 0.094% and 0.590%
     - 0.090% and 0.347%
   * - shift sum at 1.25 times the power, VDD and VSS
     - 0.833%, 0.849%
     - 0.537%, 0.516%
   * - setup and hold, tile (sign-off)
     - +58.3 ps, +7.2 ps
     - +57.0 ps, +8.5 ps
   * - setup and hold, top (sign-off)
     - +72.3 ps, +9.2 ps
     - +37.0 ps, +4.5 ps
   * - flat setup at SS, func and capture, shift
     - +47.4 ps, +144.8 ps
     - +21.2 ps, +135.6 ps
   * - flat hold at FF, every mode
     - +7.4 ps
     - +7.2 ps
   * - flat insertion and skew at SS
     - 523.3 ps, 58.2 ps
     - 550.2 ps, 68.8 ps
   * - flat insertion and skew at FF
     - 314.6 ps, 31.1 ps
     - 339.0 ps, 42.7 ps
   * - SLVT share of the block's instances
     - 6.33%
     - 6.89%
   * - crosstalk bound, func and shift (not measured at release 1.0's run)
     - -65.8 ps, -18.2 ps (measured on its layout in run 014)
     - +23.9 ps, +33.0 ps

The top lost 4,115 cells, 3,532 of them repeaters and 736 hold buffers, and 10.7% of its cell area. Its share of
the drop fell by half, most of it from the grid. The block's power fell by 1.1%. The top's setup slack at sign-off
fell from +72.3 to +37.0 ps and its hold slack from +9.2 to +4.5 ps, because its hold margin is now 6 ps, and the
flat insertion at SS rose by 26.9 ps to 550.2 ps, within the 555 ps aim. Every target of the README still passes.

Not met
-------

The top's routed cells are 37,898 against the aim of under 34,000, and the block's 271,010 against under 266,000.
The cells by cause and the count of the spine's repeaters against the derivation are in the Migmatite-FEX plan,
section "Size". Three attempts that each removed a different cause are in run 014: the router's crosstalk cures off,
the repair inside the top's global placement off, and the crosstalk bound met by sizing alone. What is left is the
setup repair behind the clock tree, which doubles the spine's repeaters from 3 to about 6 a net though 97% of them
end with over 200 ps of slack, the hold padding at the top's input registers (3,844), and 5,153 taps and end caps.
After this run, one trial build (not a clean run, and not signed off) took the other variant of run 014 to
routing: the repair inside the top's global placement on again, and ``INVxp33``, ``INVxp67``, ``INVx1`` and
``BUFx2`` barred from every repair at the top. Its top had 37,475 cells (5,325 repeaters from the placement's
repair, 2,154 from setup repair, 1,025 from limit repair, 3,721 hold buffers), the ECO stage read setup at SS
+51.5 ps and hold at FF +10.0 ps, flat insertion at SS was 533.0 ps with 51.2 ps of skew, the crosstalk bound
+22.8 ps, and the top's drop 0.83% on both rails (``signoff run --only ir``). It is 423 cells below this run and
still over the aim. Power recovery behind the tree was not tried on this flow.

On the same build, ``make handoff NUM_THREADS=8`` then built and read back all 25 views (HANDOFF READ PASS), and
the cluster's SS model agreed with flat timing within 1.00 ps at every ``dec_*``, ``sch_*`` and ``wb_*`` port
(setup at ``sch_op[754]``). ``make ir-record`` passed and gave the drop figures above.

On the same build the fault tests of the own checks (``make own-check-faults``, ``ir-record-fault``,
``model-compare-fault`` and ``handoff-read-fault``) each saw their check fail on every damaged input. Two faults
of the cell breakdown's test had stopped being caught, because they picked lines that this flow no longer writes,
and were rewritten before this run (commit ``97d7f36``). The test command (``.ci/run``, with an empty ``HOME``)
passed on a new clone of commit ``1d90e96`` in about 14 minutes, 10 steps passed. Later commits change documents
and pictures only.

Not run here: the release run with ``--release`` from a clean checkout, which compares against the
``runs/signoff.csv`` that this run wrote, and the hand-off and drop record from that checkout. Release 1.1 still
needs them.
