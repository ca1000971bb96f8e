Interface
=========

The barrier is seen through the return bus, the call notify, the restored warp and the register port of
``wrb_top``, beside its clock, reset and scan ports. All ports except the register port are timed on
``clk``. Each of the
eight ``wrb_part`` instances is seen from the top through its ``ln_``, ``cn_``, ``rd_`` and ``done``
ports.

Edge N is the rising ``clk`` edge that ends cycle N-1, and a register loaded at edge N drives its value
during cycle N. A lane is transferred at a rising ``clk`` edge at which ``ret_valid[i]`` and
``ret_ready[i]`` are both 1. A notify is taken at a rising ``clk`` edge at which ``call_valid`` is 1.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 14 7 6 12 10 51

   * - name
     - width
     - dir
     - edge
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - north, east end
     -
     - Core clock, 1.1 GHz.
   * - ``ret_valid``
     - 16
     - in
     - north
     - ``clk``
     - Bit i: bus lane i presents a lane.
   * - ``ret_ready``
     - 16
     - out
     - north
     - ``clk``
     - Bit i: bus lane i can take a lane in this cycle. Driven from a flop.
   * - ``ret_data``
     - 2048
     - in
     - north
     - ``clk``
     - Payload of bus lane i at bits [128i+127:128i].
   * - ``ret_lane``
     - 80
     - in
     - north
     - ``clk``
     - Original lane (0 to 31) of bus lane i at bits [5i+4:5i].
   * - ``ret_slot``
     - 96
     - in
     - north
     - ``clk``
     - Warp slot (0 to 63) of bus lane i at bits [6i+5:6i].
   * - ``call_valid``
     - 1
     - in
     - west
     - ``clk``
     - A notify is presented. There is no ready.
   * - ``call_slot``
     - 6
     - in
     - west
     - ``clk``
     - Slot of the notify.
   * - ``call_mask``
     - 32
     - in
     - west
     - ``clk``
     - Active mask of the warp, bit j for original lane j.
   * - ``warp_valid``
     - 1
     - out
     - south
     - ``clk``
     - A restored warp is on the pins, for one cycle per warp. There is no ready.
   * - ``warp_slot``
     - 6
     - out
     - south
     - ``clk``
     - Slot of the restored warp.
   * - ``warp_mask``
     - 32
     - out
     - south
     - ``clk``
     - Active mask of the restored warp, as notified.
   * - ``warp_data``
     - 4096
     - out
     - south
     - ``clk``
     - Lane j at bits [128j+127:128j], zero where the mask bit is 0.
   * - ``reg_clk``
     - 1
     - in
     - west
     -
     - Register port clock, 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - 1
     - in
     - west
     - none
     - Register port reset, active low.
   * - ``reg_req``
     - 1
     - in
     - west
     - ``reg_clk``
     - Request, held until ``reg_ack`` is high.
   * - ``reg_write``
     - 1
     - in
     - west
     - ``reg_clk``
     - 1 for a write, 0 for a read. Held with ``reg_req``.
   * - ``reg_addr``
     - 8
     - in
     - west
     - ``reg_clk``
     - Word address. Held with ``reg_req``.
   * - ``reg_wdata``
     - 32
     - in
     - west
     - ``reg_clk``
     - Write data. Held with ``reg_req``.
   * - ``reg_ack``
     - 1
     - out
     - west
     - ``reg_clk``
     - Acknowledge. Driven from a flop.
   * - ``reg_rdata``
     - 32
     - out
     - west
     - ``reg_clk``
     - Read data, defined while ``reg_ack`` is high after a read.
   * - ``rst_n``
     - 1
     - in
     - west
     - none
     - Core reset, active low.
   * - ``test_mode``
     - 1
     - in
     - west
     - none
     - 1 in ``shift``, where it bypasses the reset synchronizers.
   * - ``scan_en``
     - 1
     - in
     - west
     - ``clk``
     - Scan enable, 1 in ``shift``, also the test enable of every clock gate.
   * - ``scan_in``
     - 133
     - in
     - west
     - chain's clock
     - Bits [14p+13:14p] feed the chains of ``u_part<p>``, bits [131:112] the top's ``clk`` chains,
       bit 132 the ``reg_clk`` chain.
   * - ``scan_out``
     - 133
     - out
     - west
     - chain's clock
     - Chain outputs, numbered as ``scan_in``.

Partition ports
---------------

Every partition port is on the spine-facing edge. The west half holds bits [63:0] of each payload and
the east half bits [127:64]. Control ports sit in the middle.

.. list-table::
   :header-rows: 1
   :widths: 12 7 6 14 8 53

   * - name
     - width
     - dir
     - edge
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - middle
     -
     - Core clock from the column's tap.
   * - ``rst_n``
     - 1
     - in
     - middle
     - ``clk``
     - The top's synchronized core reset, registered once inside.
   * - ``scan_en``
     - 1
     - in
     - middle
     - ``clk``
     - Scan enable.
   * - ``scan_in``, ``scan_out``
     - 14, 14
     - in, out
     - middle
     - ``clk``
     - Scan chains of the partition.
   * - ``ln_valid``
     - 16
     - in
     - middle
     - ``clk``
     - Bit i: bus lane i carries a lane for this partition.
   * - ``ln_load``
     - 16
     - in
     - middle
     - ``clk``
     - Bit i: the head of bus lane i targets this partition, whether or not it is granted. Opens the
       clock gates of bus lane i's port register.
   * - ``ln_pos``
     - 32
     - in
     - middle
     - ``clk``
     - Position (0 to 3) of bus lane i at bits [2i+1:2i].
   * - ``ln_slot``
     - 96
     - in
     - middle
     - ``clk``
     - Slot of bus lane i at bits [6i+5:6i].
   * - ``ln_data``
     - 2048
     - in
     - both halves
     - ``clk``
     - Payload of bus lane i at bits [128i+127:128i].
   * - ``cn_valid``
     - 1
     - in
     - middle
     - ``clk``
     - Notify.
   * - ``cn_slot``
     - 6
     - in
     - middle
     - ``clk``
     - Slot of the notify.
   * - ``cn_mask``
     - 4
     - in
     - middle
     - ``clk``
     - Mask slice, ``call_mask`` bits [4p+3:4p] for partition p.
   * - ``rd_valid``
     - 1
     - in
     - middle
     - ``clk``
     - Read request for a released slot.
   * - ``rd_slot``
     - 6
     - in
     - middle
     - ``clk``
     - Slot to read.
   * - ``rd_data``
     - 512
     - out
     - both halves
     - ``clk``
     - Row of position q at bits [128q+127:128q], zero where the slice bit is 0.
   * - ``rd_mask``
     - 4
     - out
     - middle
     - ``clk``
     - Mask slice of the slot read.
   * - ``done``
     - 64
     - out
     - middle
     - ``clk``
     - Bit s: slot s is armed here and every active lane of its slice has been counted.

Return lanes
------------

Each bus lane is an independent valid and ready pair. ``ret_ready[i]`` is loaded at every edge. It is 1
when the ingress buffer of bus lane i will hold at most one entry after that edge, the accept enable is
1, the core is out of reset and the start-up wait has ended. A buffer holds two entries, so a lane
presented while ``ret_ready`` is high is always taken. The block takes a lane only at a transfer edge, so
a sender may change or drop ``ret_valid`` and the fields while ``ret_ready`` is low.

The example shows one bus lane whose first lane (A) finds no room in its staging queue for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 46 16

   * - cycle
     - ``ret_valid``
     - ``ret_ready``
     - ingress head in this cycle
     - entries held
   * - 0
     - 1 (A)
     - 1
     - none
     - 0
   * - 1
     - 1 (B)
     - 1
     - A, held (no room)
     - 1
   * - 2
     - 1 (C)
     - 0
     - A, granted
     - 2
   * - 3
     - 1 (C)
     - 1
     - B, granted
     - 1
   * - 4
     - 0
     - 1
     - C, granted
     - 1

Call notify
-----------

A notify is taken at every edge at which ``call_valid`` is 1, after the start-up wait. The caller must
present a notify at least one cycle before the first return of its warp, and may notify a slot again from
the cycle in which its restored warp is on the pins. One notify can be taken per cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle or edge
     - event
   * - cycle 0
     - ``call_valid`` = 1 with slot s and its mask.
   * - edge 1
     - The notify is registered at the top.
   * - cycle 1
     - The first lane of slot s may be presented.
   * - edge 2
     - Slot s is armed at the top. Each partition registers the notify.
   * - edge 3
     - Each partition stores its slice, arms the slot and clears its count.

Restored warp
-------------

``warp_valid`` is 1 for exactly one cycle per released warp, and ``warp_slot``, ``warp_mask`` and
``warp_data`` are defined in that cycle only. Warps can follow in consecutive cycles. The receiver must
take every warp, since there is no ready.

Register handshake
------------------

The register port is a four-phase handshake on ``reg_clk``. Each phase ends when the other side's level
has been seen, and the testbench must wait for each level rather than count cycles. ``reg_clk`` may stop
while ``reg_req`` and ``reg_ack`` are both low.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - phase
     - requester
     - block
   * - 1
     - Raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all four.
     - Registers the fields at the first ``reg_clk`` edge that samples ``reg_req`` high.
   * - 2
     - Waits.
     - The request crosses into ``clk``, the access is made once, and the acknowledge crosses back.
       ``reg_ack`` rises, and ``reg_rdata`` is loaded at the same edge with the data of the last read.
       ``reg_rdata`` changes at no other edge, so after a write it still holds the last read's data.
   * - 3
     - After sampling ``reg_ack`` high, drops ``reg_req`` and may change the fields.
     - Keeps ``reg_ack`` high and ``reg_rdata`` stable.
   * - 4
     - Waits for ``reg_ack`` low before it raises the next request.
     - The dropped request crosses into ``clk``, the acknowledge level clears and crosses back, and
       ``reg_ack`` falls.

Register map
------------

Addresses are word addresses and data is 32 bits. The registers are in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 9 11 8 12 9 51

   * - address
     - name
     - access
     - reset
     - bits
     - meaning
   * - 0x00
     - CTRL
     - RW
     - 0x00000003
     - [0]
     - Accept enable. At 0 ``ret_ready`` is held low. Lanes already taken still drain, and notifies are
       still taken.
   * -
     -
     -
     -
     - [1]
     - Release enable. At 0 no warp is picked, and finished warps wait.
   * -
     -
     -
     -
     - [31:2]
     - Read 0, writes ignored.
   * - 0x01
     - HELD
     - RW
     - 0
     - [31:0]
     - Cycles in which at least one ingress head was neither granted nor discarded.
   * - 0x02
     - WAITING
     - RW
     - 0
     - [31:0]
     - Cycles in which at least one finished warp (armed at the top and done in all eight partitions)
       was not picked, because another was picked or the release enable was 0.
   * - 0x03
     - ERRORS
     - RW
     - 0
     - [31:0]
     - Protocol errors. Each stray lane adds 1, and each notify for a slot armed at the top adds 1.
   * - other
     -
     - RO
     - 0
     - [31:0]
     - Read 0, writes ignored.

The counters are 32 bits and wrap. A write sets a counter to the written value. A read returns the value
that the register holds at the ``clk`` edge at which the core makes the access. No register clears on a
read, and a write has no effect beyond its value. ERRORS adds every error found in a cycle, up to 16
stray lanes and one notify.

Timing figures
--------------

These are the figures that verification checks. ``RESET_DELAY``, ``START_WAIT``,
``ERROR_COUNT_DELAY`` and ``STALL_COUNT_DELAY`` are fixed here, and the RTL must match them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - name
     - value
     - definition
   * - ``LATENCY``
     - 9 cycles
     - Without contention, when the last lane of a warp is transferred at edge T, ``warp_valid`` for the
       warp is sampled high at edge T + 9. The bound is 12 cycles.
   * - ``EMPTY_LATENCY``
     - 8 cycles
     - A notify with an empty mask taken at edge T gives a restored warp sampled at edge T + 8, without
       contention.
   * - ``RESET_DELAY``
     - 2 edges
     - From the edge at which the core reset synchronizer first samples ``rst_n`` low to the first edge
       that clears the top's flops (see Resets).
   * - ``START_WAIT``
     - 4 cycles
     - Start-up wait after a core reset, from the last edge that clears the top (B + D) to the edge at
       which ``ret_ready`` first rises.
   * - ``ERROR_COUNT_DELAY``
     - 2 cycles
     - An error found in cycle t is in ERRORS from edge t + 2. A stray is found in the cycle in which
       it reaches admission, which is the cycle after it is presented when its ingress buffer holds no
       earlier lane. A notify for an armed slot is found in the cycle after it is presented.
   * - ``STALL_COUNT_DELAY``
     - 2 cycles
     - A cycle t that HELD or WAITING counts is in the counter from edge t + 2.
   * - head wait
     - 15 cycles
     - An ingress head that requests a position is granted within 15 cycles of reaching the head.

No contention means that every lane of the warp reaches admission in the cycle after it is presented
and lands in an empty queue, that the release enable is 1, and that no other finished warp is picked ahead
of it. With contention a warp is released later, and the latency run checks ``LATENCY`` only without it.

Resets
------

Edges are counted as the first synchronizer flop sees the reset pin. In simulation that flop takes a
change at the first rising edge after it. In silicon it may take it one edge later.

For ``rst_n`` let A be the first ``clk`` edge that samples it low and B the first that samples it high
again. With D = ``RESET_DELAY``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - at the ports
   * - A + D - 1
     - ``ret_ready`` and ``warp_valid`` are 0 from this edge, so the last lane can be transferred at this
       edge and the last restored warp is on the pins in cycle A + D - 2.
   * - A + D to B + D
     - The core is in reset. Top flops are cleared at these edges, and partition flops one edge later.
       Notifies are ignored, and no register access is made.
   * - B + D + 1
     - The core is out of reset. A register request that is held is made from this edge on.
   * - B + D + ``START_WAIT``
     - ``ret_ready`` rises (edge B + 6 with the values above), when the accept enable is 1.

With ``test_mode`` at 1 the core reset synchronizer passes ``rst_n`` straight through. ``ret_ready`` and
``warp_valid`` are then 0 from edge A, and ``ret_ready`` rises at edge B + 4.

Notifies are taken from the cycle in which ``ret_ready`` first rises after a core reset, or would rise
with the accept enable at 1, and are ignored before it. Every lane and notify taken before the reset is
dropped, unless its restored warp was on the pins in cycle A + D - 2 or earlier, and the registers return
to their reset values.

For ``reg_rst_n`` let A' be the first ``reg_clk`` edge that samples it low and B' the first that samples
it high again. ``reg_rst_n`` must stay low across at least two rising ``reg_clk`` edges. After power-up,
``reg_rst_n`` must be asserted while ``reg_clk`` runs, also where the register port is not used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``reg_clk`` edge
     - at the ports
   * - before A' + 2
     - ``reg_ack`` may still rise for an access made before the reset, with valid ``reg_rdata``.
   * - A' + 2 to B' + 1
     - The ``reg_clk`` half is in reset. ``reg_ack`` is 0 and no request is registered.
   * - B' + 2
     - A request presented in the cycle that ends at this edge is registered. A request held through the
       reset is registered again only if ``reg_ack`` was not sampled high for it before the reset.

The core half of the handshake is in reset from two ``clk`` edges after ``clk`` samples ``reg_rst_n``
low until two edges after it samples it high, so it is out of reset long before edge B' + 2. The core
registers are not reset by ``reg_rst_n``. ``reg_rdata`` is never reset, and while ``reg_ack`` is high it
holds the data of the access that ``reg_ack`` acknowledges. Every rise of ``reg_ack`` acknowledges the
request that is outstanding, once, also after a register port reset that falls while ``reg_req`` is still
held high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - several lanes for one position in one cycle
     - All are stored. Up to the room of the position are granted in rank order, and the others stay at
       their ingress heads (HELD counts the cycle). A 4-bit start pointer is 0 in cycle B + D after a
       core reset (B with ``test_mode`` at 1) and advances by one in every cycle. Bus lane i ranks before
       bus lane j when (i - start) mod 16 < (j - start) mod 16. The order of the granted lanes inside
       the queue is free. Each lane with another ahead of it in the queue is written and counted one
       cycle later.
   * - a notify and a return for one slot in one cycle
     - The return is a stray. It is discarded and counted. A lane is a stray when its slot is not armed
       at the top in any cycle that it spends in its ingress buffer, so a return that waits behind a held
       lane until the notify has armed the slot is still discarded.
   * - a return before its slot's notify
     - As for one cycle, it is a stray that is discarded and counted.
   * - a notify for a slot armed at the top
     - Counted in ERRORS. The notify takes effect, and the slot restarts with the new mask. Lanes of the
       old warp that a partition counts after the notify's edge 3 count toward the new warp, whose outcome
       is then undefined. When there are none, the new warp is restored as usual. Other slots are not
       affected.
   * - a notify for a finished slot before its restored warp is on the pins
     - Counted as above while the slot is still armed at the top, that is, not yet picked, and not
       counted after the pick. The outcome for that slot is undefined. In a partition a notify wins over
       a count or a read clear of the same slot at one edge.
   * - a second return of one lane within a warp
     - Not counted. The payload is written and counted, and the outcome for that slot is undefined. If
       the slot has already been released, the return is a stray.
   * - a return of a lane whose mask bit is 0
     - Not counted. The outcome for that slot is undefined. A slot that never completes is recovered by a
       core reset, or by a new notify (counted), which is handled as a notify for a slot armed at the top.
   * - several finished warps
     - One is picked per cycle, the first finished slot at or after the slot that follows the last pick
       (slot 0 after reset), counting upward and wrapping from 63 to 0. For example, with the last pick
       at slot 4 and slots 5, 12 and 60 finished together, they are released in the order 5, 12, 60,
       and a slot 3 that finishes meanwhile comes after 60.
   * - release while the release enable is 0
     - No warp is picked. Finished warps keep their state, WAITING counts every cycle, and they are
       released in round-robin order once the enable is 1. ``warp_valid`` is 0 once ``reg_ack`` has
       risen for the write that clears the enable, when the ``reg_clk`` period is at least 2.5 ``clk``
       periods (5.5 at the nominal clocks).
   * - lanes while the accept enable is 0
     - ``ret_ready`` is 0 once ``reg_ack`` has risen for the write that clears the enable. Lanes already
       taken are admitted as usual.
   * - a lane or notify during a core reset or the start-up wait
     - No lane is transferred, and a notify is ignored.
   * - a register access during a core reset
     - The access waits and is made at edge B + D + 1 or later, on the reset values. An access already made
       completes with the data read before the reset. A write made before edge A + D is overwritten by
       the reset.
   * - a register access during a register port reset
     - An access already made stands and its acknowledge is lost, unless ``reg_ack`` rises before edge
       A' + 2. A request still held after the reset whose acknowledge was lost is made again, with the
       same result. A request whose ``reg_ack`` the requester sampled high before the reset is not made
       again.
   * - a read of a counter while it counts
     - The value is the one at the ``clk`` edge of the access, which lies after ``reg_req`` is first
       sampled and before ``reg_ack`` rises. Which increments fall before it is free within that window.
       An exact value can be checked only while the counter is still.
   * - a write and an increment of one counter at one edge
     - The write wins, and the increment is lost.
   * - a read or write of an address outside the map
     - A read returns 0, and a write is ignored.

Partition timing
----------------

The top drives every partition input from a flop and the partition drives every output from a flop. For
a request at the partition pins in cycle t:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - request in cycle t
     - effect
   * - ``ln_valid[i]`` = 1
     - Registered at edge t + 1 and written into the queue of position ``ln_pos[i]`` at edge t + 2. The
       lane is written into the macros and counted at the edge at which it leaves the queue head, t + 3
       for an empty queue. ``done`` for its slot can change at that edge.
   * - ``cn_valid`` = 1
     - Registered at edge t + 1. At edge t + 2 the slice is stored, the slot is armed, its count is 0 and
       its ``done`` bit is 1 if ``cn_mask`` is 0.
   * - ``rd_valid`` = 1
     - Registered at edge t + 1. At edge t + 2 the macros are read and the slot's armed bit and ``done``
       bit clear. ``rd_data`` and ``rd_mask`` hold the slot's row and slice in cycle t + 3, and the top
       uses them in that cycle only.

The top never grants a position more lanes than its room, so no staging queue holds more than
``STAGE_DEPTH`` entries, and an assertion in the partition checks it. The top reads only a slot whose
``done`` bits are all 1.
