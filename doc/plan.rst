Migmatite-FEX plan
==================

Migmatite-FEX is the front-end integer execution cluster of a 96-core server processor, with one cluster in each
core. In every cycle it takes a group of up to eight decoded RV64I operations from decode. It executes the ALU,
immediate-move and branch-compare operations whose sources are ready, and it hands every operation on to the
scheduler, the executed ones with their results. Loads, stores, multiplies and operations that must wait for a
source pass through unchanged, and the back-end returns their results on four write-back ports. The cluster
sustains eight operations a cycle, which is 6.8 Gop/s at 850 MHz.

The cluster is built in ASAP7 and closes at 850 MHz at the slow corner (SS, 0.63 V, 100 C). It has about 206,000
placed instances in eight identical lane tiles and a top, and no macros. This plan is the specification of its
structure, floorplan, clocking and budgets. What you see at the ports and registers, cycle by cycle, is specified
in the Migmatite-FEX interface, and this plan refers to it rather than repeating it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, with 5% OCV
   * - hold
     - closed at SS and at FF
   * - clock uncertainty
     - 35 ps for setup, 8 ps for hold
   * - APB clock
     - 100 MHz, asynchronous to the core clock
   * - shift clocks
     - 250 MHz, in shift mode only
   * - input delay
     - decode 530 ps, write-back and ``sch_ready`` 650 ps, APB 4 ns
   * - output delay
     - scheduler and ``dec_ready`` 590 ps, APB 4 ns
   * - core clock tree
     - at most 595 ps insertion and 100 ps skew over every core-clock register, measured flat
   * - threshold voltage mix
     - at most 28% of instances SLVT, LVT free
   * - hold buffers
     - under 8% of cell area, over all modes together
   * - static IR drop
     - within 3% per rail at 1.25 times the higher of the functional workload and random-fill shift
   * - throughput
     - 8 operations a cycle sustained, 6.8 Gop/s

Every mode closes setup and hold at both corners.

Levels, clocks and modes
------------------------

The design has two levels. The tile is hardened once and placed eight times. The top's RTL includes the tile's,
instantiated with no parameter override, and each level is signed off under its module name.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - signal layers
   * - lane tile
     - ``fex_lane``
     - ``u_lane0`` to ``u_lane7``
     - M1 to M6
   * - top
     - ``fex_cluster``
     - one
     - M1 to M7, with M8 and M9 for power only

.. list-table::
   :header-rows: 1

   * - SDC clock
     - port
     - period
     - modes
     - reaches
   * - ``core_clk``
     - ``clk``
     - 1.176 ns
     - func, capture
     - every core-domain register
   * - ``apb_clk``
     - ``apb_pclk``
     - 10 ns, asynchronous to ``core_clk``
     - func, capture
     - the APB registers
   * - ``shift_clk0`` to ``shift_clk3``
     - ``scan_clk0`` to ``scan_clk3``
     - 4 ns, rising edges at 0, 1, 2 and 3 ns
     - shift
     - tile pair 0 to 3, and the top on pair 0

In the tile's own constraints the clock on port ``clk`` is called ``core_clk`` in func and capture, and
``shift_clk`` in shift.

The three modes are set by case analysis on ``test_mode`` and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk`` and ``apb_clk``
   * - shift
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3`` only
   * - capture
     - 1
     - 0
     - ``core_clk`` and ``apb_clk``, at speed

Pipeline
--------

A group takes five cycles from the west pins to the east pins. Cycle 0 is the cycle in which the group is valid
at the west pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 0
     - west end
     - decode register, with one skid group behind ``dec_ready``
   * - 1
     - west end of the spine
     - the scoreboard finds the readiness of the 16 sources, decides which slots execute, marks the youngest
       writers and updates its state, and the issue register is loaded
   * - 2
     - spine to tile
     - issue register to the tile's input register
   * - 3
     - tile
     - register-copy read, bypass, ALU, shifter or compare, then result register R1
   * - 4
     - tile to east end
     - R1 leaves the tile as the scheduler slot and as the result broadcast, into the output register at the east
       edge, which has one skid group
   * - 5
     - east pins
     - ``sch_*`` valid

Every operation passes through its lane's tile, executed or not, and lane i always takes slot i. The slot that
leaves the tile also carries the broadcast result, so there is no separate result bus. Each tile keeps its own
32 x 64-bit copy of the register file. A copy has two read ports and is written by all eight lanes and all four
write-back ports.

A lane reads its own result in the next cycle from R1. Another lane reads it one cycle later, from a kept stage
in its own tile. The scoreboard enforces this, so an operation that needs another lane's result of the previous
cycle is passed to the scheduler. The exact readiness rules are in the Migmatite-FEX interface, section
"Scoreboard", and the bypass priority in section "Register values and bypass".

Two slots of one group can write the same register, and the tiles cannot tell which is younger because they are
identical and do not know their lane number. The scoreboard therefore marks the youngest writer of each
register in the group. The mark travels with the slot and its broadcast, and a tile writes its copy and bypasses
only from marked results.

Scoreboard and write-back
-------------------------

The scoreboard sits at the west end of the spine, beside the decode register. For each of x1 to x31 it holds a
pending bit, a known bit, the tag and lane of the youngest producer, and a previous bit that says the producer
executed in the previous advancing cycle. Nothing in the scoreboard ever waits, so every accepted group reaches
the scheduler.

A write-back must reach an operation within five cycles of the east pins, including the copy write in all eight
tiles and the scoreboard's release. The path is laid out as below, with cycle 0 the cycle in which the
write-back is valid at the east pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - write-back step
   * - 0
     - east input register
   * - 1
     - register number and tag go to the scoreboard, and data, register number and valid wait in a second east
       register
   * - 2
     - tag compare and release, accept registered, data to every tile's write-back register
   * - 3
     - the accept meets the data in the tiles, and the copies are written at the end of the cycle
   * - 4
     - the operation admitted in cycle 3 travels to its tile
   * - 5
     - that operation executes with the value

The data waits at the east end, not in the tiles, because a port can carry a new write-back in every cycle and a
tile register would be overwritten before the accept arrived. The scoreboard sees a released register in cycle 3.
The copy write has one cycle to spare, but the release path has none, so nothing on it can be pipelined further.

The acceptance rules, including a write-back that meets a new producer of its register and two ports with one
register, are in the Migmatite-FEX interface, section "Write-back". If a group write and a write-back reach one
register of a copy in the same cycle, the group write wins. Only a faulty back-end can cause that.

After a core reset or a flush, x1 to x31 are pending and not known. The register copies are not reset, and the
usual choice of clearing the pending bits would make their stale contents readable. It would also drop the
write-back of a load still in flight, because its producer was forgotten. With every register pending and not
known, no value is read from a copy until an operation in the cluster has written it again. Operations that
read such a register are passed to the scheduler, like any other operation whose source is pending.

Bypass depth
------------

Each tile keeps ``BYPASS_DEPTH`` result stages, from 1 to 3. The depth in use is 3, the RTL's default, which
brings the tile nearest its estimate of cells (section "Size"). Stage 1 is the lane's own R1, read by
the lane's next operation. Stages 2 and later are registered copies, in every tile, of all eight lanes'
results. Every register copy is written with a whole group's results in one cycle, from the last kept stage, so a
later group is never overwritten by an older one.

.. list-table::
   :header-rows: 1

   * - depth
     - copies written from
     - copy write at the end of cycle
   * - 1
     - the broadcast wires
     - 4
   * - 2
     - stage 2
     - 5
   * - 3
     - stage 3
     - 6

The depth trades write-path slack against cells. At depth 1 the broadcast crosses about 420 um of spine and then
the 12-source write select in one cycle. At depth 2 the write select has a cycle of its own from a local
register. Each step of depth costs about 1,500 cells a tile. Which operations execute, and every output, are the
same at every depth, so the depth is chosen by area and timing alone.

Two rules bound the choice:

- A group's copy write must land by the end of cycle 6. A group that the scheduler has taken can have its passed
  operations written back during a later stall. A copy write of an older executed result that is still held by
  the stall would then land on top of that write-back.
- The copy write happens exactly once per group, in the cycle after the last kept stage was loaded. A registered
  flag records that the stage advanced, so a stage held by a stall never writes again.

The register copy is read in the execute cycle. If the read, bypass and ALU path cannot close at SS, the read
moves into cycle 2 in the tile. The last kept stage must then be held one cycle longer, so each depth costs one
more stage (about 1,500 cells a tile). Depth 1 is then no longer possible, and depth 3 breaks the cycle-6 rule, so
only depth 2 remains.

Flow control and flush
----------------------

The stall register sits at the east edge. At every edge it is loaded with this term:

.. code-block:: systemverilog

   stall <= |sch_valid & ~sch_ready & ~flush;

Here ``flush`` is the flush register described below. When the scheduler refuses a group in cycle t, every
core-clock pipeline stage holds in cycle t + 1 through its clock gate, the tiles' kept stages included. The skid
groups at both ends take the group that was in flight in that cycle, so no group is lost or reordered.
``dec_ready`` is a register at the west edge.

The term must include ``sch_valid``. A stall loaded from ``~sch_ready`` alone deadlocks with a scheduler that
waits for a valid group before it raises ``sch_ready``, because the held pipeline never delivers one. With the
term above an empty output never stalls the pipeline.

In the scoreboard the stall holds only the group's update, which sets new producers, lanes and previous marks.
The pending bits stay clocked, because write-back is never stalled and its compare and release must go on during
a stall.

``sch_flush`` discards every group in the cluster after a mispredicted branch. It is registered at the east edge
in the flush register. In the next cycle the flush clears the valid bit of every stage, from the decode register
and its skid to the output register and its skid, and returns the scoreboard to its reset state. The flush wins
over the stall. It reaches the same clock-gate enables and valid bits as the stall, and has the same timing
budget. The exact cycles are in the Migmatite-FEX interface, section "Flush".

APB and clock crossings
-----------------------

The APB3 slave runs on ``apb_pclk``. It holds the cluster enable (``CTRL``), the lane-disable mask
(``LANE_DISABLE``) and read access to the event counters. The register map is in the Migmatite-FEX interface,
section "APB registers". A disabled lane executes nothing, but its tile still passes operations and keeps its
copy written.

Three things cross between the clocks:

- Settings go from the APB domain to the core as a held value, qualified by a toggle that passes through a
  two-flop synchronizer. An APB write takes at least two APB cycles (20 ns, 17 core cycles), so while ``clk``
  runs the held value is stable far longer than the five core cycles that a sent value takes to come into force.
  Two sends that reach a stopped core look like none, so the interface asks for ``clk`` to run from the start of a
  settings write until 5 core cycles after it completes (Migmatite-FEX interface, section "Settings").
- Counter reads take a snapshot of a core-domain counter through a four-phase request and acknowledge
  handshake, synchronized both ways. A read completes within 12 APB cycles, counted from the start of its setup
  phase, while the core clock runs.
- The core's reset state is synchronized into the APB domain. It is readable in ``STATUS``, and a counter read
  while the core is in reset ends at once with ``apb_pslverr``, so the bus never hangs.

The settings are sent again after every write, in the first APB cycle after an APB reset, and whenever the core
asks for them. After a core reset the core holds no settings, and every operation passes unexecuted until the
settings arrive. Otherwise a disabled lane could execute until its mask was written again. The core asks as soon
as its reset ends. A core reset alone keeps ``CTRL`` and ``LANE_DISABLE``, so the values that return are the
ones written last. An APB reset alone returns both registers to their reset values, and the core receives those.

Every synchronizer, clock gate and clock mux is a wrapper module, so that you can find and constrain each one by
its module name.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are active low and asynchronous at the
pins. ASAP7's scan flops have no asynchronous reset, so each reset is synchronized in its own domain and used as a
synchronous reset. In test mode the pins drive the resets directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - alone, it clears
     - and it keeps
   * - ``rst_n``
     - 48 ``clk`` cycles (56.4 ns)
     - the pipeline, scoreboard, counters and settings, and the core side of every crossing
     - ``CTRL``, ``LANE_DISABLE`` and the register copies' contents
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles (40 ns)
     - ``CTRL``, ``LANE_DISABLE`` and the APB side of every crossing
     - the counters and the rest of the core domain, which receives the reset settings when the reset ends

The core reset must last long enough for the APB domain to see it. A counter read that was waiting for a
snapshot must end with ``apb_pslverr``, and the APB side of the handshake must be back at rest before the core
leaves reset, or the core would answer a request that was already given up. The core's synchronizer clears both
its stages from the pin, so its output falls at the first core edge after the pin falls, or at the second when
that edge meets the fall (within 2.4 ns), and the core's registers are reset at the next edge, the second or third.
The APB domain then needs up to three edges to pass the level through its synchronizer, one cycle to end the read
and one to drop its request. That is 2.4 ns plus five APB cycles, 52.4 ns, so the minimum is set at 48 core cycles
(56.4 ns).

The APB reset reaches the APB registers in the same way, at the second or third edge of ``apb_pclk`` after the pin
falls, and its minimum of 4 APB cycles keeps it there for at least one more edge, which clears every APB register.

No port accepts a transfer while the logic behind it is in reset. While the core domain is in reset,
``dec_ready`` and ``sch_valid`` are low and write-backs are ignored. While the APB domain is in reset,
``apb_pready`` is low. The full behaviour of each reset is in the Migmatite-FEX interface, sections "Resets" and
"Settings".

Test
----

Every register is scanned, in 32 chains whose lengths differ by at most 5%. Each tile has four chains of equal
length, with its scan ports on the spine edge. Chain k starts at ``scan_in[k]``, runs through chain k mod 4 of
tile k/4 and then through an equal share of the top's registers, and ends at ``scan_out[k]``. With 3,100 flops a
tile and 5,700 in the top, a chain holds about 775 tile flops and 178 top flops, about 953 in all. Scan is
inserted by scripts after synthesis. The flops are swapped after the floorplan, and the chains are stitched by
location after the first global placement.

In shift the tiles are clocked in four pairs whose edges are a quarter of the 4 ns period apart, which spreads the
shift current over the period. A clock mux at the root of pair p selects its shift clock (``scan_clk0`` for pair 0,
and so on) in place of ``clk`` when ``test_mode`` and ``scan_en`` are both high. The top's own registers, the APB
ones included, shift on pair 0. The tester stops the clocks while ``scan_en`` changes, so the muxes need no glitch
protection. Every clock gate takes ``scan_en`` on its test enable.

Within a shift cycle, data must only pass to the same edge or from a pair whose edge comes later to one whose edge
comes earlier. If a flop on pair 0 fed a flop on a later pair p, the later flop would sample it after it had already
shifted, and the chain would lose a bit, although the timer still passes the path. That is why each chain runs
through its tile first and the top second. From pair p to the top the setup window is 4 - p ns and the hold margin p
ns, so no lockup latch is needed. From pair 0 the path is an ordinary one on a single edge.

In shift the library's setup arcs on the functional data pins still time paths between pairs against 1 to 3 ns.
Those paths are never captured while ``scan_en`` is high, so the shift constraints set them aside, with the
reason written beside the command. Capture runs at speed on ``core_clk``, because the quarter-period offsets would
give functional paths between pairs only 1 ns.

Modules
-------

Each module is in ``rtl/<module>.sv``, one module a file. Further small modules, such as one for the issue
registers, can be added in the same way.

.. list-table::
   :header-rows: 1

   * - module
     - level
     - contents
   * - ``fex_lane``
     - tile
     - the tile, with parameter ``BYPASS_DEPTH`` (1 to 3; the depth in use is in section "Bypass depth")
   * - ``fex_regfile``
     - tile
     - one 32 x 64-bit register copy, with its 12-source write select and two read ports
   * - ``fex_execute``
     - tile
     - bypass select, ALU, shifter and compare
   * - ``fex_cluster``
     - top
     - the top
   * - ``fex_decode_in``
     - top
     - decode register, skid group and ``dec_ready``
   * - ``fex_scoreboard``
     - top
     - readiness, execute decision, youngest-writer marks, state, write-back compare and accept
   * - ``fex_writeback_in``
     - top
     - east input register and second east register
   * - ``fex_sched_out``
     - top
     - output register, skid group, stall register and flush register
   * - ``fex_apb``
     - top
     - APB3 slave, settings send and counter-read handshake
   * - ``fex_core_control``
     - top
     - core side of the settings, the counters and their snapshot
   * - ``fex_clock_gate``
     - both
     - wrapper of the kit's integrated clock gate
   * - ``fex_sync``
     - top
     - two-flop synchronizer wrapper
   * - ``fex_reset_sync``
     - top
     - reset synchronizer wrapper, bypassed in test mode
   * - ``fex_clock_mux``
     - top
     - clock mux wrapper

Tile ports
~~~~~~~~~~

Tile i receives the remote lanes j not equal to i in ascending order of j. The tile never knows its own lane
number. The broadcast register number is ``out_op[76:72]`` and the broadcast data is ``out_op[71:8]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - tile clock, from its pair's clock mux
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top and bypassed in test mode
   * - ``scan_en``
     - in
     - 1
     - scan enable, to every clock gate's test enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied to 0 in the RTL
   * - ``stall``
     - in
     - 1
     - the top's stall register, holds every pipeline stage in this cycle
   * - ``flush``
     - in
     - 1
     - the top's flush register, clears every stage's valid at the end of this cycle, wins over ``stall``
   * - ``in_valid``
     - in
     - 1
     - issue register, slot valid
   * - ``in_op``
     - in
     - 96
     - issue register, the slot
   * - ``in_execute``
     - in
     - 1
     - issue register, the scoreboard's execute decision
   * - ``in_mark``
     - in
     - 1
     - issue register, youngest writer of its ``rd`` in its group and writes ``rd``
   * - ``remote_write``
     - in
     - 7
     - the other seven lanes' broadcast write enables (their ``out_write``)
   * - ``remote_rd``
     - in
     - 35
     - their ``rd``, 5 bits each
   * - ``remote_data``
     - in
     - 448
     - their results, 64 bits each
   * - ``wb_rd``
     - in
     - 20
     - write-back register numbers from the second east register (write-back cycle 2)
   * - ``wb_data``
     - in
     - 256
     - write-back data from the second east register (write-back cycle 2)
   * - ``wb_accept``
     - in
     - 4
     - the scoreboard's accept register (write-back cycle 3), copies written at the end of that cycle
   * - ``out_valid``
     - out
     - 1
     - R1, slot valid, straight from a flop
   * - ``out_op``
     - out
     - 96
     - R1, the slot with the immediate replaced by the result of an executed ALU operation or immediate move
   * - ``out_done``
     - out
     - 1
     - R1, executed
   * - ``out_taken``
     - out
     - 1
     - R1, outcome of an executed branch
   * - ``out_write``
     - out
     - 1
     - R1, broadcast write enable, set when the slot is valid, executed and marked and writes ``rd``

In the tile, the input register is loaded in cycle 2 unless the stall holds it, and the flush clears it. The
tile's write-back register is loaded at the end of write-back cycle 2 with no clock gate, and ``wb_accept`` writes
its data into the copy at the end of cycle 3. A source is taken from the own R1 first, then from stage 2, then from
stage 3, and otherwise from the copy.

Floorplan
---------

The tiles sit in two rows of four, on either side of a horizontal spine that holds the top's logic. Columns 0 to
3 run from west to east, with lane 2c north and lane 2c+1 south in column c. A column is one tile pair. The north
tiles are mirrored, so every tile's pin edge faces the spine. The spine runs the full width between the rows and
widens into a strip at each end.

The west strip holds the decode register and its skid, and the scoreboard and the APB block sit at the west end
of the spine beside it. The east strip holds the write-back input registers, the output register and its skid,
and the stall and flush registers. The issue registers of each column, the broadcast and the scheduler buses run
along the spine. Inside a tile the input, kept-stage and R1 registers lie along the pin edge, with the execute
datapath between them and the register-copy array, which fills the rest.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - decode
     - west
   * - scheduler, write-back and ``sch_flush``
     - east
   * - APB and test
     - south, reaching the spine on M7 over the south tiles or through the channels
   * - ``clk`` and ``rst_n``
     - southwest corner

The main sizes follow from the first estimates, and you fix them again from the first synthesis.

Tile outline
   The tile's cell area is about 3,400 um2. Its 3,100 scan flops take about 1,130 um2 and the 12-source write
   select about 1,400 um2, and the read ports, datapath and buffers take the rest. At 54% utilization the tile needs
   3,400 / 0.54 = 6,300 um2. At an aspect of 1.1 that is 76 x 83 um, and rounding the height up to 312 rows of
   0.27 um gives 76 x 84.24 um, which holds 3,400 um2 at 53%. The tile starts this low because the copies' write
   ports are bound by wires, not cells.

Tile pins
   The tile has about 1,000 pins on its spine edge: 7 remote results of 70 bits (490), 4 write-backs of 69 bits
   and their accepts (280), the slot in and out with their flags (199), and clock, reset, test and control
   (about 15). The edge offers 76 / 0.036 = 2,110 tracks on M3 and 76 / 0.048 = 1,580 on M5, so the pins use about
   one track in four.

Spine height
   The busiest cut of the spine, at its middle, carries about 1,700 horizontal wires: the broadcast of all eight
   lanes (8 x 70 = 560), the write-back to the far columns (4 x 70 = 280), four issue slots going east and four
   scheduler slots coming back (8 x 96 = 768), and their flags and the control signals. M4 (48 nm pitch) and M6 (64
   nm pitch) give 36 tracks per um, of which about 25 are usable after power and cell access. 1,700 / 25 = 68 um, so
   the spine is about 70 um high.

Die width
   Four columns of 76 um and three channels of 12 um take 4 x 76 + 3 x 12 = 340 um. The end strips take about
   15 um each, which is 15 x 245 = 3,700 um2 apiece. The east strip's 2,200 flops (input registers 316 bits, second
   register 280, output register and skid 2 x 792) take about 800 um2 of it, leaving room for their muxes and the
   spine's repeaters. The die is about 370 um wide.

Die height
   Two tile rows and the spine take 2 x 84.24 + 70 = 238.5 um. A few microns of margin at the north and south edges
   make the die about 245 um high.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - first synthesis (run 001) and floorplan
   * - tile cell area
     - about 3,400 um2
     - 3,390 um2, and 3,651 um2 with every flop counted as its scan twin
   * - tile outline
     - about 76 x 84 um (312 rows) at 54%
     - core 78.408 x 86.400 um (320 rows, aspect 1.10), die 80.568 x 88.560 um
   * - tile pins
     - about 1,000 on the spine edge
     - 981 signal pins and the clock on the spine edge (the routed tile of run 012)
   * - wires at the busiest spine cut
     - about 1,700
     - not counted
   * - spine height
     - about 70 um
     - 70.2 um
   * - die
     - about 370 x 245 um
     - 397.926 x 255.420 um, with channels of 10.7 to 10.9 um

The first synthesis at BYPASS_DEPTH 3 has more flops than the estimate (3,580 against 3,100), so the outline came
out about 6% wider and 5% taller, and the die with it. The tile outline is fixed at RTL freeze, from the first
synthesis's area at 54% utilization, and the flow takes it as fixed, so a later synthesis does not move it. The die,
the channel widths and the wire lengths in the budgets below follow from it. Channels between neighbouring tiles are
at most 12 um wide, and each tile's aspect stays between 1.0 and 1.2.

.. figure:: lane_layout.png
   :width: 50%

   One routed tile, pin edge at the top: cells in grey, the clock tree from the pin in red, and its branches
   behind clock gates in pale red. Drawn by ``make picture`` with every metal layer hidden.

Clock and power
---------------

``clk`` enters at the southwest corner, far from most tiles. M6 is closed over the tiles, so the trunk runs up the
middle of the west strip and then along the spine's middle line to its centre, in LVT ``BUFx12`` cells with a rule
of double width and spacing on M5 to M7. From the centre buffer, two branch buffers midway between their columns
feed the four pair muxes, and the centre buffer also feeds the core mux. A ``BUFx12`` beside each pair mux drives
its two tiles' clock pins, 35 um away on either side of the spine, because the mux's own ``AO22x2`` gave those pins
a 167 ps edge. Each tile's clock pin is at the middle of its pin edge. The trunk is built by script at the clock
tree stage and held as built. The tree builder then builds the top's leaf clusters and clock-gate branches behind
the core mux, and balances them against the tiles' pins, whose insertion it takes from the tile's timing view.

The target is at most 595 ps of insertion and 100 ps of skew over every core-clock register of the block, tile
registers included. Both are measured on the flat design in func and capture at every corner, because the tiles'
own trees and the top's tree add. The insertion cap matches the core's other clusters. The flow aims at 555 ps, so
that 40 ps stay for later changes, and two builds that differ only in non-clock logic should agree within 15 ps.

The trunk's delay follows from its segments. At SS a ``BUFx12`` that drives about 100 um of the rule's wire and
the next ``BUFx12`` takes 35 to 42 ps. The wire of a segment of length L adds rcL^2/2, with r about 10 ohm/um and c
about 0.2 fF/um at double width, which is 12 ps for 108 um. The path to a tile pin has the root buffer beside the port
(30 ps), two repeaters, the centre buffer and a branch buffer (4 x 40 ps), the mux (25 ps), the pair buffer (35 ps),
and segments of 105, 108, 108, 91 and 46 um (45 ps). That gives about 295 ps to a tile pin and, with the tile's own
185 to 210 ps, about 480 to 505 ps at the tile registers. The top's registers behind the core mux follow at
whatever the tree builder balances them to.

.. list-table::
   :header-rows: 1

   * - point on the trunk, SS, func, without derates
     - length before it
     - derived arrival
     - routed arrival (run 010)
   * - root buffer beside the port, output
     - 3 um
     - 30 ps
     - 31.2 ps
   * - repeater in the west strip, output
     - 105 um
     - 81 ps
     - 74.7 ps
   * - repeater at the spine's west end, output
     - 108 um
     - 133 ps
     - 128.4 ps
   * - centre buffer, output
     - 108 um
     - 185 ps
     - 178.3 ps
   * - core mux, input
     - 3 um
     - 185 ps
     - 180.2 ps
   * - branch buffer, output
     - 91 um
     - 233 ps
     - 225.7 to 226.5 ps
   * - pair mux, output
     - 46 um
     - 260 ps
     - 251.8 to 254.2 ps
   * - tile clock pin
     - 35 um after the pair buffer
     - 295 ps
     - 291.5 to 295.8 ps

.. list-table::
   :header-rows: 1

   * - flat core clock, func and capture alike
     - insertion, release 1.1 (run 017)
     - skew, release 1.1
     - insertion, release 1.3 (run 024)
     - skew, release 1.3
   * - SS
     - 550.2 ps
     - 68.8 ps
     - 525.5 ps
     - 63.0 ps
   * - TT
     - 415.5 ps
     - 51.3 ps
     - 397.6 ps
     - 50.8 ps
   * - FF
     - 339.0 ps
     - 42.7 ps
     - 325.1 ps
     - 43.9 ps

The latest registers are the top's, behind the core mux and its clock gates. A clock gate of the top can clock
registers that lie along the whole spine, since each issue lane's registers drive all eight tiles, and the gate's far
branch then reaches its registers last (105.4 ps of skew on one release 1.3 build). The tree builder therefore
copies such gates near each group of their registers (173 copies, with 69 buffers on their enables), which took
the skew at SS to 63.0 ps; without the copies the same flow read 70.1 ps (run 023). The equivalence checker gave
no answer on the RTL against a routed top with copies in one job, so ``make equiv-top`` proves it in two links: the
RTL against the placed netlist, which the tree builder reads, and that netlist against the routed top with its
registers paired one to one and copies of clock gates allowed. Each decides in seconds. Release 1.0 read 523.3 ps at SS (run 012). A build whose netlist differs only in the reset
synchronizer came within 5.6 ps at SS and 3.8 ps at FF (run 008).

The tiles have M1 rails, M2 follow-pins, M5 and M6 straps, and their supply pins on M6. The top adds M7 straps
and an M8 and M9 mesh, fed from bumps on a 50 um grid that alternate VDD and VSS over the whole block. A tile
of 81 x 89 um lies under two or three bumps. The top's M7 straps are 0.544 um wide, a VDD and VSS pair every
5.4 um, and join the tiles' M6 pins and the spine's M2 follow-pins. M8 and M9 take straps of 2 um, their widest,
a pair every 6 um, and each 16 um bump lands on every strap of its net under it. The spine's edge rows, where the
repeaters crowd at the tiles' pins, see the largest drop. With M7 straps every 10.8 um and 1.6 um M8 and M9 straps
every 8 um the top's VDD read 1.85% there, over its 1.8% share (run 015).

The drops of the two levels add, so the 3% limit is divided between them.

.. list-table::
   :header-rows: 1

   * - part
     - limit at the workload's power
     - at 0.7 V
   * - tile
     - 0.6%
     - 4.2 mV
   * - top
     - 1.8%
     - 12.6 mV
   * - sum
     - 2.4%
     - 16.8 mV
   * - sum at 1.25 times the power
     - 3.0%
     - 21.0 mV

Drop scales with current, so 2.4% at the workload's power is 3% at 1.25 times that power. The drop is solved at the typical corner (0.7 V, 25 C) with that corner's power, so each share is of 0.7 V. Note that the same millivolts are a larger share of the slow corner's 0.63 V (release 1.0's 11.3 mV at the top, run 012, is 1.79% of it, and run 016's 5.8 mV is 0.92%). The functional
workload is the testbench's sustained run with every lane and write-back port busy, and sign-off judges its drop.
Random-fill shift may draw more than functional operation. Its drop is measured by the project's own script at
the same split and scale, and both results are reported.

.. list-table::
   :header-rows: 1

   * - power figure
     - first analysis that met the limits (run 007)
   * - functional workload power
     - 10.78 mW a tile, 117.8 mW for the block
   * - random-fill shift power
     - 5.85 mW a tile, 52.9 mW for the block
   * - worst drop, tile and top, functional
     - 0.191% and 1.585%, so 2.22% at 1.25 times the power
   * - worst drop, tile and top, random-fill shift
     - 0.095% and 0.589%, so 0.85% at 1.25 times the power

Timing budgets
--------------

A core cycle is 1,176 ps. Less 35 ps of uncertainty, about 60 ps for 5% OCV and about 60 ps of clock-to-output
and setup, about 1,020 ps are usable inside the block. At a port the input or output delay comes off first. For
example, a decode input has 1,176 - 530 - 35 = 611 ps, less about 30 ps of setup and OCV, which leaves about 580
ps. The write-back and ``sch_ready`` inputs keep 1,176 - 650 - 35 - 30 = about 460 ps.

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS
   * - decode pins to the decode register
     - about 580 ps after the 530 ps input delay
   * - write-back pins to the east input register
     - about 460 ps after the 650 ps input delay
   * - output register to ``sch_*`` and ``dec_ready`` pins
     - about 550 ps before the 590 ps output delay
   * - own-lane loop, R1 through bypass and ALU to R1
     - about 650 ps of 1,020 ps
   * - register-copy read, bypass and ALU to R1
     - about 850 ps of 1,020 ps
   * - broadcast, R1 to the farthest tile's kept stage
     - about 500 ps for about 420 um of wire
   * - scoreboard state to scoreboard state
     - about 600 ps
   * - stall and flush registers to every clock-gate enable
     - about 550 ps for about 420 um and the fanout tree
   * - clock insertion, pin to the farthest tile register
     - 460 to 535 ps of 595 ps for about 560 um

After the first routing (run 003) the worst setup slack at SS is +23.0 ps in the tile and +67.6 ps at the top, so
every path above fits its cycle. The paths were not measured one by one against their budgets.

The own-lane loop and the write-back path cannot be pipelined further. A lane's result must feed its next
operation in one cycle, and a write-back must reach an operation within five cycles of the east pins. The
write-back release runs through the scoreboard state path and has no spare cycle. The register-copy read has a
fallback, described in the section "Bypass depth".

Crosstalk
~~~~~~~~~

The sign-off command times no crosstalk, so the spine's long nets carry a rule of their own. Every signal net of the
top with 75 um of routed wire or more that stays between the two rows of tiles must meet setup at SS with its
extracted coupling capacitance counted twice, as if every neighbour switched the other way at the same time. The ECO
stage of the top sizes cells until it does, aiming 15 ps past zero, and ``make crosstalk-bound`` checks it on the
routed top. The rule adds no cells, because stronger drivers meet it (run 014). Hold with crosstalk, the FF corner
and glitches are not checked.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - plan (starting estimate)
     - first synthesis, and after routing (release 1.3, run 024)
   * - cells a tile
     - about 24,000
     - 21,979, and 27,310 after routing
   * - flops a tile
     - 3,100
     - 3,580
   * - cells in the top's own logic
     - about 14,000
     - 17,716, and 30,600 after routing
   * - flops in the top
     - 5,700
     - 5,593
   * - placed instances, fillers left out
     - about 206,000 (8 x 24,000 + 14,000)
     - 193,548 at synthesis, 249,080 after routing (241,942 without taps); about 250,000 expected (below)
   * - ``BYPASS_DEPTH``
     - 2
     - 3 (17,607 cells at depth 1, 20,292 at depth 2, 21,952 at depth 3)

``BYPASS_DEPTH`` moves a tile by about 1,500 cells a step, more than anything else. You set it at the first
synthesis to the depth that brings the tile nearest 24,000 cells, within 1 to 3. At synthesis the block is within
the plan. The estimate of about 206,000 placed instances counts the logic only, and it stays as the starting
estimate. The cells that layout adds come on top of it, and each class has a cause that sets its count. Run 020
traced every added cell of release 1.2's layouts to the repair step and the ends or limits behind it; the release
run of release 1.3 (run 024) gives the counts that the fixed causes leave. From the two, this design is expected to
place about 250,000 instances without fillers:

.. list-table:: Placed instances by class, fillers left out (8 tiles and the top)
   :header-rows: 1

   * - class
     - what sets the count
     - expected
     - release 1.2 (run 019)
     - release 1.3 (run 024)
   * - synthesized cells
     - the RTL at ``BYPASS_DEPTH`` 3: 21,979 a tile and 17,716 at the top, 193,548 in all; the setup repairs rebuild
       cones, which moved the routed count by -2% in both releases
     - about 190,000
     - 190,015 (8 x 21,530 + 17,775)
     - 189,800 (8 x 21,514 + 17,688)
   * - taps
     - the rows and the kit's rule of a tap within 30 um along both wells; release 1.2 also placed end caps
     - 7,138
     - 14,137
     - 7,138 (8 x 483 + 3,274)
   * - clock tree
     - leaf clusters of at most 24 sinks in a tile and 32 at the top under each clock gate, the trunk, and copies of
       the top's gates whose registers lie far apart, with buffers on their enables
     - about 6,700
     - 6,735 (8 x 790 + 415)
     - 6,701 (8 x 779 + 469, of which 173 gate copies and 69 enable buffers)
   * - repeaters of the limit and timing repairs
     - at the top, the spine's 839 broadcast and write-back nets at a derived spacing of 153 um (two or three a net)
       and the limit repair on the other nets (4,763 at placement in run 020's trace); in a tile, the limit repair on
       the register file's read nets and the setup repair on ``out_op``. Run 020 found over 4,000 of release 1.2's
       top repeaters on nets with no failing end
     - about 31,000
     - 37,299 (8 x 3,575 + 8,699)
     - 30,318 (8 x 3,202 + 4,702)
   * - hold buffers
     - the paths that need padding at FF: 411 a tile and 1,381 at the top in run 020's trace (4,669 in all), more
       where the top pads its paths into the tiles to the tiles' budgets
     - about 5,000
     - 12,956 (8 x 1,139 + 3,844)
     - 5,233 (8 x 351 + 2,425)
   * - port buffers
     - one on each port that switches: 981 a tile (877 inputs, 104 outputs) and 2,010 at the top
     - 9,858
     - 9,850 (8 x 980 + 2,010)
     - 9,858
   * - scan output buffers
     - one on each chain's end at the top
     - 32
     - 18
     - 32
   * - total
     -
     - about 250,000
     - 271,010 (271,103 with the ECO)
     - 249,080

Release 1.3 is within 0.4% of the expected size and 43,080 instances over the starting estimate. Its logic
synthesizes to 193,548 instances, under the estimate, and layout adds 55,532, each class for a cause in the table.
Release 1.2 was about 21,000 over the expected size because of the end caps, the hold padding at ends that met
their margin, and the setup repair's repeaters on nets with no failing end, which the recovery of release 1.3
removed at their causes. The table below gives the routed cells of each level by cause
(``make cell-breakdown``).

.. list-table:: Routed cells by cause
   :header-rows: 1

   * - cause
     - a tile, release 1.2
     - a tile, release 1.3
     - the top, release 1.2
     - the top, release 1.3
   * - synthesis cells kept
     - 20,244
     - 20,423
     - 17,443
     - 17,509
   * - repeaters of the limit and timing repairs
     - 3,575
     - 3,202
     - 8,699
     - 4,702
   * - taps and end caps
     - 1,123
     - 483
     - 5,153
     - 3,274
   * - hold buffers
     - 1,139
     - 351
     - 3,844
     - 2,425
   * - port buffers
     - 980
     - 981
     - 2,010
     - 2,010
   * - rebuilt logic
     - 1,286
     - 1,091
     - 332
     - 179
   * - clock tree and trunk
     - 790
     - 779
     - 415
     - 227
   * - copies of clock gates and their enable buffers
     - 0
     - 0
     - 0
     - 242 (173 and 69)
   * - scan output buffers
     - 2
     - 0
     - 2
     - 32
   * - total
     - 29,139
     - 27,310
     - 37,898 (37,991 with the ECO)
     - 30,600

The top's repeaters stand on the spine's nets. The broadcast (8 lanes of 70 bits) and the write-back to the tiles
(4 ports of 70 bits) are 839 nets, each spanning up to about 420 um with eight tile pins on it. A repeated wire of
M4 and M5 (19.8 ohm/um, 0.18 fF/um) driven by ``BUFx4`` cells (1.43 kohm, 41 ps, 0.51 fF) is fastest with a repeater
every sqrt(2 (t0 + R Cin) / (r c)) = 153 um, so a straight net of 420 um needs two or three. Each of these nets is
a tree, though, whose trunk runs along the spine and turns north and south into two tiles at each of the four
columns. The limit repair after placement buffers them about as derived, about 3 a net. In release 1.2 the setup
repair behind the clock tree then took out 2,602 of those buffers and put in 6,098 more, because the flow's
constraints timed ``test_mode`` and ``scan_en`` against a core period and the repair was free to rebuild the
limit repair's trees (run 020). Release 1.3 gives both pins a false path in the flow's constraints, since every
sign-off mode holds them constant, and its setup repair at the top keeps the limit repair's buffers. In run 024
the repair behind the tree met setup by resizing cells and added no repeater.

The top's hold buffers stand mostly at its input registers: the decode and write-back registers that take
``dec_op`` and ``wb_data`` from the pins. The port budgets give each input a minimum delay of 0 from the reference
register's early clock arrival, and the capturing register is timed late with the derates on about 300 ps of
latency that the two do not share, so a short path from a pin is padded until it meets hold at FF. The hold repair
now pads only the ends that miss its margin. The tile's inputs are all driven across the spine, so the tile's
minimum input delays come from the routed top (Migmatite-FEX constraints, section "Tile budgets") and its hold
buffers fell from 1,139 to 351. The tile's views ask the top for those budgets, so the top pads its paths into the
tiles to them, and it keeps 2,425 hold buffers.

The rows carry taps and no end caps: the kit's rule asks for a tap within 30 um along both wells of each cell, which
the taps meet alone. The top's split rows get a tap at each end, so the top keeps 3,274 of them. The block places
249,080 instances without fillers in release 1.3 against 271,103 in release 1.2.

Counter clear (release 1.2)
---------------------------

Release 1.2 adds ``COUNTER_CLEAR`` (0x00C), which clears the five event counters without a core reset (Migmatite-FEX
interface, section "Counter clear"). It is made as a functional ECO on release 1.1's routed top, so the tile, the
top's floorplan, pins, grid and clock tree stay as they are, and release 1.1's RTL and flow scripts still rebuild
its database.

The clear uses the counter crossing as it stands. The APB block starts a write of bit 0 high to 0x00C as it starts a
counter read, with the select code 7, which no counter uses. The core side takes the request in the cycle in which
it takes a snapshot, clears all five counters at the end of that cycle and acknowledges as for a snapshot. The
APB block completes the write on the synchronized acknowledge, or with ``apb_pslverr`` once it sees the core's
reset, exactly as for a counter read. So no crossing, synchronizer, reset or register is added. Each counter adds
the events held in its increment register, which the clear drops, so the cycle before the one that takes the
request is the clear cycle, whose events are not counted. Accepted and dropped write-backs reach their increment
registers a cycle later than the other events, through the scoreboard's registered accept and drop, so the clear
also empties those two registers, and all five counters drop the events of the same cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - estimate
   * - ``u_apb``
     - address decode of 0x00C, the start of the request and the select code, the error while the core is in reset
     - about 20 cells
   * - ``u_core_control``
     - the clear decode, and a clear term on each of the 160 counter register inputs and the 8 inputs of the
       write-back increment registers
     - 130 to 230 cells
   * - total
     - no register added
     - 150 to 250 cells

The change is kept in ``eco/`` as patches to the RTL, the model, the testbench and the bench's run list. ``make
eco-sources`` applies them to a copy in ``build/eco/src``, and ``make eco-synth`` synthesizes the patched top with
release 1.1's synthesis script and settings. ``rtl/``, ``tb/`` and ``model/`` stay those of release 1.1. The ECO
script then works on release 1.1's routed top, the database of the flow's last stage:

1. It finds the changed registers by name in both netlists and walks each one's fan-in cone in the new netlist
   back to registers and ports. A gate of the new cone that has the function and the matched inputs of a gate of
   release 1.1's synthesized netlist is taken as that gate, which still stands in the routed database under its
   name. Only the unmatched gates are copied in, and pins whose driver changed are reconnected.
2. It removes the gates that no longer drive anything, and the repair buffers in front of them.
3. It takes out the fillers only where a new cell goes, places each new cell in free sites next to its loads and
   drivers, and keeps every cell of the start database where it was.
4. It routes the changed nets incrementally, fills the gaps again, extracts, repairs setup, hold, slew and
   capacitance on the changed nets, and writes its own database, DEF, netlists, SPEF and GDS in ``build/eco``.

At release 1.2's commit ``signoff/fex_cluster_eco.toml`` signs the result off with the same limits as the top, the
patched sources and the new netlist as ``files.synth``. Its ``[frozen]`` table starts from release 1.1's routed DEF and keeps the ports,
pins, pin order, outline, placement and clock tree, and the supply layers M8 and M9. The cells that the ECO removes
are excepted. Fillers were to be excepted too, since every new cell takes some out, but the frozen check does not
compare fillers, and an exception that matches nothing fails it (run 018). The netlist and logic keeps are left out,
because a functional change alters both, and so are the signal layers M1 to M7, which the new nets use.

The ECO's own goals come from the estimate. A new cell is at most seven sites wide (``BUFx4``, ``OA21x2``), and the
gaps hold ``FILLER`` cells of two sites and ``FILLERxp5`` cells of one, so each new cell takes out at most four
fillers, and the refill puts back at most two, one at each end. Repair on the changed nets is allowed 50 cells.
Each new cell drives or loads at most three changed nets, and the router is allowed to rip up as many neighbouring
nets again.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - goal
   * - ``cells_added``
     - 250 logic cells, 50 repair cells and 2 fillers for each of the 300
     - at most 900
   * - ``cells_removed``
     - 250 gates that no longer drive anything and 4 fillers for each of the 300 new cells
     - at most 1,450
   * - ``cells_moved``
     - no cell of the start database moves
     - 0
   * - ``nets_rerouted``
     - 3 changed nets for each of the 300 new cells, and as many neighbours
     - at most 1,800

The clear's paths are core-clock paths of 1.176 ns from the synchronized request and the acknowledge to the counter
registers, with one gate and a buffer tree of about 160 loads between them, so they are short against the
counters' own increment paths.

The patched top synthesizes to 17,676 cells and 5,593 registers, against release 1.1's 17,797 and 5,593, so no
register is added. The ECO copied 259 cells, added 12 in repair and removed 178, so it added 271 against the
estimate of 150 to 250, of which 84 are inverters for nets whose routed form has the other polarity. It moved no
cell and rerouted 1,179 nets, and every goal above holds (run 018).

Release 1.3 folds the change into ``rtl/``, ``model/`` and ``tb/``, whose top synthesizes byte for byte to the
patched netlist, and rebuilds both levels. Release 1.2 stays buildable from its own commit (``dd69190``), with its
patches and ECO configuration. A later functional change starts from release 1.3's routed top in the same way: its
patches go into ``eco/``, ``make eco-sources eco-synth eco-patch eco eco-gds`` applies them to a copy of the
sources, synthesizes that copy with the release's script and places the patch on ``build/fex_cluster/final.odb``,
and its sign-off configuration is written from release 1.2's (``git show dd69190:signoff/fex_cluster_eco.toml``)
with the new release's routed DEF under ``[frozen]``, the removed cells as exceptions and goals derived from the
change's estimate. ``make eco-own-checks`` runs the own checks on the ECO top. The planner stops on a new
register, whose scan stitching is not written.

Verification
------------

The self-checking testbench drives the cluster against a reference model written from the Migmatite-FEX
interface. It has these runs, each named by ``test=<name>``. Release 1.2 added the counter clear's cases to two of
the runs, so that the run list stayed the same, and release 1.3 folds them into ``tb/`` and ``model/``.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - sustained traffic on every lane and write-back port, measuring throughput and giving the activity for power
   * - ``random`` (two seeds)
     - random traffic with flushes, settings writes and counter reads, under a random scheduler and a scheduler that
       waits for ``sch_valid`` before it raises ``sch_ready``
   * - ``capture``
     - capture mode (``test_mode`` high, ``scan_en`` low, the scan clocks still), with core and APB resets through
       the test-mode reset bypass, then full and random traffic on a small register set so that requests collide
   * - ``dependences``
     - dependence distances of one to five groups on every lane pair, with several writers of one register in a
       group
   * - ``stalls``
     - scheduler refusals of one to seven cycles starting in every pipeline cycle, with write-backs during the stalls
   * - ``lanes``
     - lane-disable masks and the cluster enable, changed in mid-traffic
   * - ``resets``
     - each reset alone in mid-traffic after one and two writes, counter reads around a core reset, and an access in
       the first cycle after each reset ends
   * - ``reset_minimum``
     - both resets at their minimum length from a random start state, alone and together, and in each cycle of a
       settings transfer and of a counter snapshot. It goes on with counter clears: during
       a core reset, a core reset started in each core cycle of a clear's handshake, an APB reset in each APB cycle
       of a clear's wait, a clear as the first access after each reset, and both resets at minimum length during a
       clear
   * - ``flush``
     - flushes in mid-traffic, during stalls and with write-backs in flight
   * - ``review``
     - the directed cases of the design review's findings R1 to R4 and the write-back cases of the interface
   * - ``apb``
     - every register, failed accesses and counter reads back to back. It goes on with
       counter clears in full traffic with every lane and write-back port busy and in a long stall, each followed by
       reads of all five counters, clears and reads back to back, writes with bit 0 low, reads of 0x00C, and a clear
       with the cluster idle

A second, directed bench (``tests/cases/counter_read_reset_tb.sv``) reads ``STALL_CYCLES`` with the scheduler
refusing a group, so that the counter grows in every cycle, and drops ``rst_n`` at 176 offsets from 5 ns before the
read's setup phase to 59.75 ns after it, in steps of 0.37 ns. Each read must end as the Migmatite-FEX interface
gives for a counter read when a core reset starts (section "Where requests meet"), either with ``apb_pslverr`` and
0, or without it and with a value that the counter held between the first access cycle and the reset. At least
five reads must end without ``apb_pslverr`` after the reset has reached the core's registers, so the sweep can't
pass without reaching that case. ``make counter-read-reset`` runs it on the RTL in the test command, and the
sign-off command counts it as an extra bench for coverage and mutants, though not at a release. The top's sign-off
configuration plants a fault in which the snapshot keeps loading while the read waits, and the bench must fail on
it.

The scan shift simulation loads and unloads a pattern through all 32 chains with the staggered clocks, on the
final netlists that ``make handoff`` ships. It runs each level three times. The first run has no cell or wire
delay. The other two take their delays from the routed layout, at SS for setup and at FF for hold. For each level
and corner, ``flow/sdf.tcl`` writes an SDF from the final database, that corner's Liberty, the extracted parasitics
and the shift constraints. The SDF holds cell and wire delays and the Liberty's setup, hold and width checks, without
derates. The tile's file is applied in each of the eight tiles, and the top's wires that end at a tile pin are
joined to the tile's own wire from that pin. The LVT and SLVT cells run on copies of the kit's RVT models, so that
their own delays and limits apply. A run fails on a wrong or missing bit, a wrong chain length, any timing-check
violation, or an SDF entry that was not applied.

The annotated runs leave out a few things. The scan flops' and clock gates' unconditioned checks are removed and
their conditional ones kept, because in shift the functional data pins change between pairs, which the design
allows. The full adders' arcs from an output are not annotated (no full adder is on a scan path). The top's SDF is
written without the tile's pin loads, and the tile's with its own boundary assumptions, so the wires across the
tile's edge are approximate. There is no TT run and no crosstalk.
