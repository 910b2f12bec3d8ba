First whole sign-off of the tile
================================

The sign-off command ran whole on the routed tile of commit ``51c4b65`` (run ``fex_lane_1``). 21 checks passed and six
failed. Timing passed in every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - func and capture
     - +48.2
     - +22.1
     - +121.8
     - +7.1
   * - shift
     - +229.8
     - +22.1
     - +351.6
     - +7.1

Clock latency was 201 ps at SS with 21 ps of skew and 25 ps of clock slew. Power on the sustained workload was 10.03 mW
at the typical corner, and the static drop 3.0 mV (0.43% of the rail, against the tile's 0.6%). DRC, LVS,
equivalence with the synthesized netlist and with the RTL, crossings, coverage (100% of lines and branches) and the
testbench passed.

The failures, each with its fix:

- ``structure``: ``test_mode`` was an unread input of the tile. Nothing in the tile depends on the mode beyond
  ``scan_en``, so the pin was removed (commit ``c9b2c89``).
- ``electrical``: ``10 ports meet logic with no buffer or pad between: flush, in_valid, remote_write[0] ...``. The
  flow now buffers every data port at placement (commit ``ba7ac49``).
- ``exceptions``: ``set_case_analysis at constraints/fex_lane.func.sdc:11`` had no reason, because the checker gave the
  comment between two case analyses to the first. The tile's files now hold one case analysis each, and blank lines
  separate the top's exceptions (commit ``0566c45``).
- ``mutants`` and ``gatesim``: the resets run failed, ``APB read 0x010 failed with pslverr``. The testbench had
  just gained counter reads right after an APB reset, and the APB slave answered them from its core-reset
  synchronizer's reset value. The slave now waits three cycles after its reset (commit ``66f8939``).
- ``record``: ``runs/signoff.csv`` had no row yet. A run with ``--record`` adds it.
