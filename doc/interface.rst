Migmatite-FEX interface
=======================

``fex_cluster`` takes a group of up to eight operations a cycle at the decode port, executes the ALU,
immediate-move and branch-compare operations whose sources are ready, and hands every operation on to the
scheduler bus. Its signals, the cycle in which each result appears, and the outcome wherever two requests meet on
one register or resource are given below. A testbench or a reference model can be written from this document
alone. Cycle numbers count rising edges of ``clk`` unless the APB clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``dec_valid``
     - in
     - 8
     - ``clk``
     - one bit per slot, slot 0 the oldest
   * - ``dec_op``
     - in
     - 768
     - ``clk``
     - eight 96-bit slots, slot i in bits ``96*i+95 : 96*i``
   * - ``dec_ready``
     - out
     - 1
     - ``clk``
     - a group offered in this cycle is taken
   * - ``sch_valid``
     - out
     - 8
     - ``clk``
     - one bit per slot
   * - ``sch_op``
     - out
     - 768
     - ``clk``
     - eight 96-bit slots
   * - ``sch_done``
     - out
     - 8
     - ``clk``
     - the slot's operation was executed here
   * - ``sch_taken``
     - out
     - 8
     - ``clk``
     - outcome of an executed branch
   * - ``sch_ready``
     - in
     - 1
     - ``clk``
     - the scheduler takes the group on the bus in this cycle
   * - ``sch_flush``
     - in
     - 1
     - ``clk``
     - discard every group in the cluster and forget every register value
   * - ``wb_valid``
     - in
     - 4
     - ``clk``
     - one bit per write-back port
   * - ``wb_rd``
     - in
     - 20
     - ``clk``
     - register number of port p in bits ``5*p+4 : 5*p``
   * - ``wb_tag``
     - in
     - 36
     - ``clk``
     - producer's sequence tag of port p in bits ``9*p+8 : 9*p``
   * - ``wb_data``
     - in
     - 256
     - ``clk``
     - value of port p in bits ``64*p+63 : 64*p``
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB-domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - APB3 completion and error
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - mode select, 0 in functional operation
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - shift clocks of tile pairs 0 to 3
   * - ``scan_in``
     - in
     - 32
     - shift clocks
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - shift clocks
     - chain outputs, 0 in the RTL until scan is inserted

Slot format
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - operation code, class in 7:4 and function in 3:0
   * - 71:8
     - immediate, 64 bits, already sign-extended by decode
   * - 76:72
     - ``rd``
   * - 81:77
     - ``rs1``
   * - 86:82
     - ``rs2``
   * - 95:87
     - sequence tag

.. list-table:: Classes and functions
   :header-rows: 1

   * - class
     - name
     - legal functions
     - sources read
     - writes ``rd``
   * - 0
     - ALU register
     - ADD 0, SLL 1, SLT 2, SLTU 3, XOR 4, SRL 5, OR 6, AND 7, SUB 8, SRA 13
     - ``rs1``, ``rs2``
     - yes
   * - 1
     - ALU immediate
     - ADDI 0, SLLI 1, SLTI 2, SLTIU 3, XORI 4, SRLI 5, ORI 6, ANDI 7, SRAI 13
     - ``rs1``
     - yes
   * - 2
     - ALU register, 32-bit
     - ADDW 0, SLLW 1, SRLW 5, SUBW 8, SRAW 13
     - ``rs1``, ``rs2``
     - yes
   * - 3
     - ALU immediate, 32-bit
     - ADDIW 0, SLLIW 1, SRLIW 5, SRAIW 13
     - ``rs1``
     - yes
   * - 4
     - branch compare
     - BEQ 0, BNE 1, BLT 4, BGE 5, BLTU 6, BGEU 7
     - ``rs1``, ``rs2``
     - no
   * - 5
     - immediate move (LUI, AUIPC, JAL link)
     - any
     - none
     - yes
   * - 6
     - load
     - any
     - none here
     - yes
   * - 7
     - store
     - any
     - none here
     - no
   * - 8
     - multiply
     - any
     - none here
     - yes
   * - 9 to 15
     - other
     - any
     - none here
     - yes

A class 0 to 4 operation with a function that is not listed is treated as class "other". It is passed and writes
``rd``. An operation writes ``rd`` only when the table says so and ``rd`` is not 0. Branch and store operations
never write, whatever their ``rd`` field holds. Fields that a class does not read are ignored.

The ALU functions follow RV64I. Shifts take the amount from bits 5:0 of the second operand, and the 32-bit forms
from bits 4:0, and the 32-bit forms sign-extend bit 31 of their result. SLT, SLTU, SLTI and SLTIU give 0 or 1. The
immediate forms use the whole 64-bit immediate as the second operand. An immediate move's result is its immediate.

Decode port
-----------

A group is offered by raising any ``dec_valid`` bit. It is taken at the rising edge that ends a cycle in which
``dec_ready`` is high, and it is lost if ``dec_ready`` is low. Decode normally packs slots from slot 0, but the
cluster takes each slot by its own valid bit, and lane i always takes slot i. Slot order is age order.

``dec_ready`` is a register. It is low while the core domain is in reset. Otherwise it is high exactly when the
skid group behind the decode register is empty, so a group offered while ``dec_ready`` is high is never lost. With
no stall a group can be taken in every cycle.

Pipeline and latency
--------------------

The pipeline advances in every cycle in which the internal stall register is low. Empty cycles (no group taken)
advance through it as empty groups. A group taken in cycle *a* is evaluated by the scoreboard in the first
advancing cycle after it reaches the decode register, and with no stall it appears on ``sch_*`` in cycle *a* + 5.

The stall register is loaded at every edge with (``sch_valid`` high and ``sch_ready`` low and no flush acting). So
the pipeline holds in cycle *t* + 1 when the scheduler refused a group in cycle *t*. An empty output never stalls
the pipeline, and a scheduler may wait for ``sch_valid`` before it raises ``sch_ready``. Each end has one skid group,
and no group is ever lost or reordered.

The scheduler bus shows the oldest group not yet taken. ``sch_valid``, ``sch_op``, ``sch_done`` and ``sch_taken``
stay constant while ``sch_ready`` is low. Invalid slots of a valid group carry the input bits as they were, with
``sch_done`` and ``sch_taken`` low.

Scoreboard
----------

For each register x1 to x31 the scoreboard holds:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - pending
     - the value is not in the register copies yet
   * - known
     - pending on a producer whose write-back can be accepted
   * - tag
     - sequence tag of the youngest producer
   * - lane
     - lane of the youngest producer
   * - previous
     - the youngest producer was executed in the previous advancing cycle

After a core reset or a flush, x1 to x31 are pending and not known, and no previous bit is set. x0 is always ready.

In each advancing cycle the group in the decode register (possibly empty) is evaluated against the state as it was
at the start of the cycle:

1. A source register r of slot i is *ready* when r is 0, or when r is not pending, is not marked previous with a
   lane other than i, and no valid older slot j < i of the same group writes r.
2. Slot i *executes* when it is valid, its class is 0 to 5 with a legal function, every source it reads is ready,
   the cluster is enabled, lane i is not disabled, and the core holds settings (see `Settings`_). Every other
   valid slot is *passed*.
3. For each register r, the youngest valid slot that writes r (executed or passed) is its *youngest writer*. If it
   executed, pending is cleared, lane becomes i and previous is set. If it was passed, pending and known are set,
   the tag becomes the slot's tag and previous is cleared. A register that the group does not write has previous
   cleared. The youngest writer of r also carries the *mark* to the lanes, and only marked executed results are ever
   written into the register copies or bypassed.

In a cycle in which the stall is high, the group's update is held, but write-back compares and releases go on.

Write-back
----------

A write-back is offered on port p by ``wb_valid[p]`` in cycle *w*. There is no ready signal. It is compared in cycle
*w* + 2 against the scoreboard state at the start of that cycle, and it is *accepted* when all of these hold:

- ``wb_rd`` is not 0, the register is pending and known, and ``wb_tag`` equals its tag.
- No valid slot of the group in the decode register in cycle *w* + 2 writes that register, whether or not that
  group advances in that cycle.
- No flush acts in cycle *w* + 2.
- No lower-numbered port was accepted for the same register in the same cycle.

The back-end writes back only operations that the scheduler has taken in an earlier cycle. Decode must not give a
tag to a new operation while an operation with that tag is inside the cluster or can still be written back, and can
give it again from the cycle after that write-back is offered. A write-back that carries the tag of an operation
still inside the cluster is outside the protocol, and its outcome is not specified.

An accepted write-back clears pending at the end of cycle *w* + 2. Its value is written into all eight register
copies at the end of cycle *w* + 3. A group evaluated in cycle *w* + 3 or later finds the register ready and, if it
executes, reads the value. Every other write-back is dropped and counted. Write-backs offered while the core domain
is in reset are ignored and not counted.

Register values and bypass
--------------------------

An executed operation reads each source's value as follows, in priority order: its own lane's result of the
previous advancing cycle when that result was marked and writes r, any lane's marked result of two advancing
cycles before that writes r, and otherwise the lane's register copy. The scoreboard rules make this the youngest
value in program order. The outcome does not depend on ``BYPASS_DEPTH``.

Scheduler bus
-------------

.. list-table::
   :header-rows: 1

   * - slot was
     - ``sch_op``
     - ``sch_done``
     - ``sch_taken``
   * - passed
     - the slot bit for bit
     - 0
     - 0
   * - executed ALU or immediate move
     - the slot with bits 71:8 replaced by the result
     - 1
     - 0
   * - executed branch
     - the slot bit for bit
     - 1
     - the comparison's outcome

An executed operation with ``rd`` = 0 shows its result on the bus and writes nothing. While every ``sch_valid`` bit
is 0, ``sch_op``, ``sch_done`` and ``sch_taken`` carry no meaning.

Flush
-----

``sch_flush`` is registered at the east edge. When it is high in cycle *f*, the flush acts in cycle *f* + 1. At the
end of that cycle every group in the cluster is discarded: the decode register and its skid, the issue, tile and
result stages, and the output register and its skid. The scoreboard returns to its reset state (x1 to x31 pending
and not known). A group on ``sch_*`` in cycle *f* + 1 may still be taken there. From cycle *f* + 2 ``sch_valid`` is
low until a new group arrives. A group taken at the decode port in cycle *f* + 1 or earlier and not yet taken by
the scheduler is lost. ``dec_ready`` is high in cycle *f* + 2. Every write-back compared in cycle *f* + 1 is dropped.

A flush is meant for a branch misprediction. Because every register value is forgotten, operations after it pass to
the scheduler until a new operation in the cluster writes their sources.

APB registers
-------------

Every access completes with ``apb_pready`` high in its first access cycle, except a counter read, which waits for a
snapshot from the core domain, and a counter clear, which waits until the core domain has cleared the counters.
``apb_pslverr`` is raised for an unmapped address, for a write to a read-only register, and for a counter read or
counter clear while the core domain is in reset. A failed access changes nothing and reads 0. The read data of a
write has no meaning.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - read/write
     - 0x1
     - bit 0 cluster enable
   * - 0x004
     - ``LANE_DISABLE``
     - read/write
     - 0x00
     - bit i disables lane i
   * - 0x008
     - ``STATUS``
     - read only
     -
     - bit 0 core domain in reset, as seen in the APB domain
   * - 0x00C
     - ``COUNTER_CLEAR``
     - write only, reads 0
     -
     - bit 0 high clears the five counters
   * - 0x010
     - ``EXECUTED``
     - read only
     - 0
     - executed operations
   * - 0x014
     - ``PASSED``
     - read only
     - 0
     - passed operations
   * - 0x018
     - ``WB_ACCEPTED``
     - read only
     - 0
     - accepted write-backs
   * - 0x01C
     - ``WB_DROPPED``
     - read only
     - 0
     - dropped write-backs
   * - 0x020
     - ``STALL_CYCLES``
     - read only
     - 0
     - cycles with the stall register high

Bits that the table does not list read 0 and ignore writes.

The counters are 32 bits, wrap, live in the core domain and are cleared by a core reset or a counter clear, not by
an APB reset. Executed and passed operations are counted in the advancing cycle that evaluates their group, so a
group that a flush discards later is counted, and one that it discards before evaluation is not. The group in the
decode register in the cycle a flush acts is evaluated, and counted, when the stall register is low in that cycle,
and not otherwise. A counter read returns the counter's value at one core cycle between the start of its first
access cycle and its completion. It completes within 12 APB cycles, counted from the start of its setup phase,
while the core clock runs.

Counter clear
-------------

A write to ``COUNTER_CLEAR`` with bit 0 high clears ``EXECUTED``, ``PASSED``, ``WB_ACCEPTED``, ``WB_DROPPED`` and
``STALL_CYCLES`` together, at one core cycle between the start of its first access cycle and its completion, the
clear cycle. An event of the clear cycle is not counted. After the clear each counter holds the number of its
events in the cycles after the clear cycle, so a counter read that starts after the write completes returns only
events counted after the clear. The write completes without ``apb_pslverr`` within 12 APB cycles, counted from the
start of its setup phase, while the core clock runs, as a counter read does.

A write with bit 0 low completes in its first access cycle without ``apb_pslverr`` and changes nothing. A read of
``COUNTER_CLEAR`` returns 0 without ``apb_pslverr`` in its first access cycle. While the core domain is in reset, as
the APB domain sees it, a write with bit 0 high ends in its first access cycle with ``apb_pslverr`` and changes
nothing, because the reset holds the counters at 0.

A clear takes the same request and acknowledge across the clock crossing as a counter read, and the APB domain
samples the acknowledge and the core domain's reset state through one synchronizer. A core reset that starts while
a clear waits can therefore end it either way:

.. list-table::
   :header-rows: 1

   * - ``rst_n`` falls
     - the write ends
   * - before the setup phase of the write
     - with ``apb_pslverr``, in its first access cycle or after waiting
   * - in the setup phase
     - with ``apb_pslverr`` after waiting
   * - in an access cycle, up to the completion
     - with or without ``apb_pslverr``

The write ends without ``apb_pslverr`` if the APB domain saw the acknowledge before it saw the reset. The counters
are 0 after the reset whichever way the write ends. The window is whole APB cycles because the reset reaches the
core domain's registers within three core cycles (3.5 ns) of the pin, which is less than half the 10 ns APB cycle,
and the core domain takes the request within four core cycles of the start of the first access cycle. An access
whose setup phase starts at the edge that completes a counter read or clear raises its request one APB cycle later,
once the APB block sees the previous acknowledge low, and the core domain then takes it within four core cycles of
the start of the second access cycle.

An APB reset whose pin falls in an access cycle of a clear cannot stop it: the core domain takes the request before
the APB reset acts, so the counters are cleared. A clear that the master drops during an APB reset whose pin fell
before the clear's first access cycle may or may not clear the counters. A transfer still selected after the reset
and its three learning cycles is taken again, as any transfer that starts in the reset, and clears the counters.
The first counter read or clear after that works as usual.

Settings
--------

The cluster enable and lane mask in force in the core domain are a copy of ``CTRL`` and ``LANE_DISABLE``. The APB
block sends the two registers to the core at the APB edge that completes a write to either, the edge at which the
register takes the written value, in the first APB cycle after its own reset ends, and whenever the core domain asks
for them. A sent value is in force from a core cycle between 2 and 5 core cycles after the APB edge that sent it.
While a value is in flight, either the old or the new one applies to each group, and once a group has used the new
value, every later group does.

Keep ``clk`` running from the start of a write to ``CTRL`` or ``LANE_DISABLE`` until 5 core cycles after the write
completes, because the core can miss a value sent while ``clk`` is stopped: the value crosses as a held level
qualified by a toggle, and two sends that reach a stopped core look like none.

After a core reset the core holds no settings. Every operation is then passed unexecuted until the next value
arrives, and the core asks for one as soon as its reset ends, which takes about 3 to 5 APB cycles. After a core
reset alone, with no APB write in flight and ``clk`` running, no settings arrive within 16 core cycles after
``dec_ready`` rises, because the request and the reply each cross two synchronizer stages of the other clock. A
core reset alone leaves ``CTRL`` and ``LANE_DISABLE`` as they were, so the values that return are the ones written
last. An APB reset alone returns both registers to their reset values. The core can receive those values during
the reset, and receives them again after it ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 48 ``clk`` cycles (about 56 ns, over five APB cycles)
     - every core-domain register: pipeline, scoreboard, copies' validity, counters, settings, the core side of
       every crossing
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - the APB registers and the APB side of every crossing

Both pins are asynchronous and are synchronized in their own domain, so a reset reaches the domain's registers
two or three edges of its clock after the pin falls, and they leave it three or four edges after the pin rises.
The core reset's minimum length makes sure that the APB domain sees it, so that a counter read still waiting when
the APB domain sees the reset ends with ``apb_pslverr``. While the core domain is in reset, ``dec_ready`` is low,
write-backs are ignored, ``sch_valid`` is low, and a counter read ends in its first access cycle with
``apb_pslverr``. While the APB domain is in reset, and for three ``apb_pclk`` cycles after it ends while the domain
learns the core's state, ``apb_pready`` is low. A transfer that starts then waits and then completes as usual. In
test mode (``test_mode`` high) the pins drive the resets directly.

The register copies are not reset. After a core reset no register is read from them until a new operation has
written it, because every register is pending and not known.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more slots of one group write one register
     - each executes or passes by its own sources, and only the youngest writer sets the state and is written into
       the copies
   * - a slot reads a register that an older slot of its group writes
     - the source is not ready, and the slot is passed
   * - a slot reads a register executed in the previous advancing cycle by another lane
     - from another lane the source is not ready and the slot is passed, and from the same lane it is ready
       through the bypass
   * - a write-back in the cycle a group in the decode register writes its register
     - the write-back is dropped, even while that group is stalled
   * - write-backs for one register on two ports in one cycle
     - the lowest-numbered matching port is accepted, the others are dropped
   * - a write-back with a tag that is not the youngest producer's, or to a register that is not pending or not known
     - dropped and counted
   * - a write-back during a stall
     - compared, accepted or dropped, and written, as without a stall
   * - a flush and a stall in the same cycle
     - the flush wins
   * - an APB write and a core reset
     - the write completes, and the core receives the new value when it asks after its reset
   * - an APB write and an APB reset
     - a write in the cycle the reset acts is lost
   * - a counter read while the core domain is in reset, as the APB domain sees it
     - ends in its first access cycle with ``apb_pslverr`` and reads 0
   * - a counter read when a core reset starts
     - ends with or without ``apb_pslverr`` as the table in Counter clear gives for a clear, reading 0 when it ends
       with ``apb_pslverr`` and otherwise a value that the counter held before the reset
   * - two counter reads back to back
     - each takes its own snapshot
   * - a counter clear and an event in the clear cycle
     - the event is not counted, and every event after it is
   * - a counter clear and a counter read back to back
     - the read returns only events after the clear cycle
   * - a counter clear during a core reset, or when one starts
     - ends with or without ``apb_pslverr`` as the table in Counter clear gives, and the counters are 0 after the
       reset
   * - a counter clear and an APB reset
     - the counters are cleared when the pin falls in an access cycle of the clear, and by a transfer still
       selected after the reset; a clear that the master drops during a reset whose pin fell before its first
       access cycle may or may not clear them
