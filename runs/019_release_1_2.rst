Release 1.2
===========

Commit ``dd69190`` was cloned into a new folder, with ``build/`` a new link to an empty folder under ``/var/cache``,
and three commands ran one after the other:

.. code-block:: text

   make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff NUM_THREADS=8
   make ir-record IR_MAP_DIR=doc

The first built the tile and release 1.1's top from RTL to GDS, applied the release 1.2 patches, synthesized the
patched top, ran the counter-clear ECO on the routed top and wrote its GDS, then ran ``signoff run --release`` on the
tile and on ``signoff/fex_cluster_eco.toml`` and every own check on the ECO top. It took 6,829 s (1 h 54 min) and ended
with ``signoff: 0 step(s) failed``. ``make handoff`` took 174 s and passed, and ``make ir-record`` passed.

The rebuilt release 1.1 top is byte for byte run 017's: ``build/fex_cluster/final.odb`` has the SHA-256 that run 018
records for the ECO's start database (``594406f8a645dcee...``), and its DEF ``4824458041ebb590...``. The ECO's DEF,
GDS and the patched top's netlist are byte for byte run 018's (``8acae566ead058d3...``, ``dd8b9bd86b0b910e...``,
``0c9ee6d36997bd40...``), and so is the tile's DEF (``8580bad6575ee500...``). With ``--release`` the ``record`` check
compared every figure with ``runs/signoff.csv``, whose ``fex_cluster_eco`` rows run 018 wrote, and all lay within
2%. The pending list was empty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fex_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fex_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   FLAT TIMING PASS
   CLOCK TREE PASS
   CELL MIX PASS
   CROSSTALK BOUND PASS
   shift simulation: PASS
   xcheck: PASS (rtl,synth,final)
   SHIFT IR PASS
   equivalence: equivalent (exit 0) after 4 s
   signoff: 0 step(s) failed

The ECO top's sign-off figures (setup +36.5 ps, hold +4.4 ps, 116.36 mW, cells added 271, removed 178, resized
0, moved 0, 1,179 nets rerouted), the own checks' figures (flat timing +22.4 ps and +7.2 ps, insertion 550.8 ps at
SS, crosstalk bound +25.1 ps), the hand-off and the drop table equal run 018's, which gives them beside release
1.1's. The top's annotated shift simulation took 632 s at SS and 630 s at FF. ``make handoff`` read back 25 of 25 files and its manifest names commit ``dd69190`` (clean), and
the cluster's SS model agrees with flat timing within 0.99 ps of setup (``sch_op[754]``) and 0.48 ps of hold.
``make ir-record IR_MAP_DIR=doc`` redrew both levels' drop maps in ``doc/`` from this build. The tile's map is
unchanged, and the top's is redrawn from the ECO top's node voltages.

CI
--

``.ci/run`` with an empty HOME passed on a new clone of ``dd69190`` in 1,334 s (11 steps), of which 474 s were the
ECO configuration's function checks with mutants and coverage on the patched copy. The commits after ``dd69190``
add documents, the picture, the run records and the ECO planner's fault test (``make eco-patch-fault``, which
caught both of its faults). ``.ci/run`` passed again on a new clone of ``1a710b4``, which has all of them, in 1,236 s
(11 steps).

Release 1.1 and 1.0
-------------------

Release 1.1's commit ``b4bcf9a`` and release 1.0's ``8d36b84`` are unchanged, and this run's rebuild of release
1.1's top shows that its flow still gives the same database. ``make signoff-release-1.1`` keeps release 1.1's
configuration runnable on its own from this commit. Release 1.0's was last rebuilt in run 017.
