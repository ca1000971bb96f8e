Warp re-formation barrier
=========================

Design
------

The warp re-formation barrier (WRB) sits behind hit shading in a GPU shader core. Hit shading is
reordered for coherence, so the lanes of a 32-lane warp return out of order. The barrier stores each
returned 128-bit payload until every active lane of its warp is back, and then releases the warp as one
4,096-bit restored warp in original lane order. It tracks 64 warp slots and runs on a 1.1 GHz core clock
in ASAP7.

A caller arms a slot with a call notify, which carries the slot and a 32-bit active mask. Returned lanes
arrive on a 16-lane return bus, each with its payload, its original lane (5 bits) and its slot (6 bits).
The top registers every bus lane, admits each lane toward the staging queue of its original lane and
broadcasts it to eight partitions. Partition p owns original lanes 4p to 4p+3, which are its positions
0 to 3. A position writes each payload into a pair of ``fakeregfile_64x64`` macros, bits [63:0] into the
first and bits [127:64] into the second, one row per slot, and the partition counts the lanes of every
slot against its mask. When all eight partitions report a slot done, the top picks it, reads its row from
all 32 positions and drives the restored warp on the south pins. A register port on its own clock holds
two enables, two stall counters and an error counter.

The ports, the handshakes, the register map and the outcome of every meeting of requests are specified in
the interface document. The macro has an abstract and a typical-only model. Every figure below that
rests on its timing or power is marked as an estimate.

The RTL is frozen at commit 1f0126c. A later change to it needs a reason from a report, a review finding
or a failing test, and is recorded in ``runs/rtl-changes.rst``.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - name
     - kind
     - description
   * - ``wrb_top``
     - level
     - Top: ingress, admission, notify, release and registers, with the instances ``u_part0`` to
       ``u_part7``.
   * - ``wrb_part``
     - level
     - Partition, hardened once and placed eight times with one netlist, one abstract and one constraint
       set.
   * - ``u_part<p>``
     - instance
     - Partition p, original lanes 4p to 4p+3, placed in column p/2 (rounded down).
   * - ``fakeregfile_64x64``
     - macro
     - 64 rows of 64 bits, one write and one read port, 8.36 by 28 um. Eight per partition, 64 in all.
   * - ``STAGE_DEPTH``
     - parameter
     - Staging entries per position, in ``wrb_pkg``. It is 3, accepted 2 to 4.

``STAGE_DEPTH`` is 3, and its final value is set from the cells counted at first synthesis. The crossbar
grows with it. At depth 3 it has 12 entries of 134 bits, each selected from 16 lanes, about 13,000
cells or 1,100 per entry, so each step of depth adds or removes about 4,300 cells (16% of the
partition's planned 27,000). The count is recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit
     - level
     - function
   * - ``wrb_pkg``
     - both
     - sizes, ``STAGE_DEPTH``, scan chain counts and register addresses
   * - ``wrb_ingress``
     - top
     - two-entry ingress buffers and ``ret_ready`` flops
   * - ``wrb_admit``
     - top
     - stray discard, occupancy copy, rank and grant, per-partition lane valid
   * - ``wrb_notify``
     - top
     - notify register, top armed bits, mask slices
   * - ``wrb_release``
     - top
     - done AND, round-robin pick, read request, restored warp register
   * - ``wrb_regs``
     - top
     - enables, counters, core half of the register handshake
   * - ``wrb_regport``
     - top
     - ``reg_clk`` half of the register handshake
   * - ``wrb_position``
     - partition
     - crossbar column, staging queue and macro write of one position
   * - ``wrb_slot_table``
     - partition
     - mask slices, armed bits, counts and done flags
   * - ``wrb_readout``
     - partition
     - read request, macro read, zeroing of inactive lanes, egress register
   * - ``wrb_sram_64x64``
     - partition
     - wrapper of ``fakeregfile_64x64``
   * - ``wrb_clock_gate``
     - both
     - wrapper of the ICG cell ``ICGx2_ASAP7_75t_R``
   * - ``wrb_sync``, ``wrb_reset_sync``
     - top
     - wrappers of the two-flop synchronizer and the reset synchronizer

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - name
     - kind
     - value
   * - ``clk``
     - clock
     - Core clock, 0.909 ns (1.1 GHz, one eighth of the 8.8 Gb/s HBM pin rate) in ``func``, 10 ns in
       ``shift``.
   * - ``reg_clk``
     - clock
     - Register port, 5.0 ns (200 MHz) in ``func``, 10 ns in ``shift``, asynchronous to ``clk``.
   * - ``rst_n``
     - reset
     - Core domain, active low, asynchronous at the pin.
   * - ``reg_rst_n``
     - reset
     - Register port domain, active low, asynchronous at the pin.
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0.
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``test_mode`` = 1, scan shift at 100 MHz.

Only the register port crosses between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - signal
     - from
     - to
     - scheme
   * - request level
     - ``reg_clk``
     - ``clk``
     - ``wrb_sync``, two flops
   * - acknowledge level
     - ``clk``
     - ``reg_clk``
     - ``wrb_sync``, two flops
   * - request fields
     - ``reg_clk``
     - ``clk``
     - held stable while the request level is 1, read after it is synchronized
   * - held read data
     - ``clk``
     - ``reg_clk``
     - held stable while the acknowledge level is 1, loaded into ``reg_rdata`` at the edge at which
       ``reg_ack`` rises
   * - ``reg_rst_n``
     - pin
     - ``reg_clk``, ``clk``
     - one ``wrb_reset_sync`` in each domain
   * - ``rst_n``
     - pin
     - ``clk``
     - one ``wrb_reset_sync``, in the top

Pipeline
--------

Edge N is the rising ``clk`` edge that ends cycle N-1. Cycle 0 is the cycle in which the last lane of a
warp is presented with ``ret_valid`` and ``ret_ready`` high, and its position queue is empty. The lane is
transferred at edge 1.

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - edge
     - register
     - logic in front of it
   * - 1
     - top ingress buffer
     - pins
   * - 2
     - partition lane port register (``ln_``)
     - stray check, admission, per-partition valid, broadcast along the spine
   * - 3
     - staging queue entries
     - 16-to-4 crossbar, up to ``STAGE_DEPTH`` lanes per position
   * - 4
     - macro write, slot count and done flag
     - queue head to the macro pins, count update and done compare in one cycle
   * - 5
     - top release pick, one-hot
     - done flags ANDed per column and then across columns, top armed bits, round-robin
   * - 6
     - partition read request port register (``rd_``)
     - pick encoded to 6 bits, broadcast
   * - 7
     - macro read, slot cleared in the partition
     - read address to the eight macros
   * - 8
     - partition egress register
     - macro clock-to-output (estimate), inactive lanes forced to zero
   * - 9
     - top restored warp register
     - spine

The restored warp is on the south pins in cycle 9, so the latency is 9 cycles against the bound of 12.
The count update and the done compare take one cycle, as required, so that loop is never pipelined.

The three spare cycles may be spent only on registers in long wires, such as a repeater register in the
broadcast or in the done flags. Each spare cycle spent is entered here with the register added, the
wire that it splits and the run that showed the need. No spare cycle is spent.

Admission
---------

A lane is taken into the two-entry ingress buffer of its bus lane at its transfer edge.
``ret_ready[i]`` is driven from a flop and allows a transfer only when the buffer has room for it, so
the admission logic is not in the ready path (R3). In every cycle the head of each ingress
buffer is handled in one of three ways:

* A head whose slot is not armed at the top, or was not armed in some cycle while the lane waited in
  the buffer, is a stray. It is popped and counted as an error, and it sends no partition valid and adds
  nothing to the occupancy copy. The tail entry of each buffer keeps a flag that is set in any cycle in
  which its slot is unarmed, so a stray that waits behind a held lane is still discarded after a notify
  arms its slot.
* Any other head requests its global position g, the original lane, in partition g[4:2] at position
  g[1:0]. It is granted and popped when the staging queue of g will have room.
* A head that requests and is not granted is held, and the cycle counts in the held cycle counter.

Granted lanes go to all eight partitions on the broadcast (``ln_pos``, ``ln_slot``, ``ln_data``).
Only ``ln_valid`` and ``ln_load`` differ by partition, so a partition needs no identity input. Lanes
that request one position in one cycle are ranked in the rotating bus-lane order that the interface
document defines, with its start pointer and start value. A lane is granted when its rank is below the
room of its position. Strays take part in the rank in the cycle in
which they are discarded, so that the armed lookup runs beside the rank and not in front of it. A lane
ranked behind a stray can therefore wait one cycle longer, which happens only after a protocol error.

Occupancy copy
~~~~~~~~~~~~~~

The partitions have no ready toward the top. The top therefore grants a lane only when its queue will
have room when the lane lands, and a queue can never overflow. For each of the 32 positions the top keeps
C, the occupancy that the queue will have when this cycle's grants land::

    room   = STAGE_DEPTH - C + [C > 0]
    grants = lanes granted to the position, at most room
    C'     = C - [C > 0] + grants

Let Q(e) be the entries of a queue just after edge e. Lanes granted in cycle t are registered at the
partition port at edge t+1 and written into the queue at edge t+2, and at that edge the queue also
writes its head into the macros if it holds one::

    Q(t+2) = Q(t+1) - [Q(t+1) > 0] + grants(t)

C in cycle t equals Q(t+1), so the update of C is this same equation, and Q(t+2) <= ``STAGE_DEPTH``
gives the room. The copy is exact and not a bound, because the delay from grant to queue is always two
edges and a queue drains one entry in every cycle in which it holds one. It includes the lanes that are
still in the partition port register, which a copy of the queue as it stands would miss, granting six
lanes into three entries at depth 3 (design review R2).

Since grants never exceed the room, C' <= ``STAGE_DEPTH``, and C fits in ``OCC_BITS`` =
$clog2(``STAGE_DEPTH`` + 1) bits without wrapping: 2 bits at depths 2 and 3, and 3 bits at depth 4. A
2-bit copy at depth 4 would wrap from 4 to 0 and let seven lanes meet four entries (R2). The room lies
between 1 and ``STAGE_DEPTH``. It is 1 with a full queue, because the head drains at the landing edge.
The same equations hold at every depth from 2 to 4, and an assertion in every partition checks that no
queue ever holds more than ``STAGE_DEPTH`` entries.

A queue can take up to ``STAGE_DEPTH`` lanes in one cycle, each entry written from any of the 16 lanes,
so lanes that collide on one position are queued and not dropped (R1). Since the room is at least 1, a
head is granted at the latest in the cycle in which the start pointer equals its bus lane, so no head
waits more than 15 cycles.

Slot lifecycle
--------------

A call notify arms its slot. It is registered at the top at edge 1. At edge 2 the top sets its armed bit
for the slot, and every partition registers the notify with its 4-bit slice of the mask. At edge 3 the
partition stores the slice, sets its armed bit, clears the count and sets the done flag if the slice is
0. A lane presented one cycle after its notify reaches admission after edge 2 and its count after edge 3,
so a notify presented at least one cycle before the first return of its warp is always seen first, at
the top and in every partition.

A partition counts a lane at the edge at which the queue head is written into its macro pair. At the
same edge the done flag of the slot becomes its armed bit ANDed with the comparison of the new count and
the population of the slice. A partition with no active lane in the warp is done at once.

The top's ready for a slot is its armed bit ANDed with the eight done flags and the release enable. The
round-robin pick takes the first ready slot at or after a pointer, which holds the slot after the last
pick (0 after reset), so at most one slot is released per cycle. The one-hot pick is registered at edge
5 and clears the top's armed bit at the same edge. The encoded slot reaches every partition's read port
at edge 6. At edge 7 the eight macros of each partition are read, and the slot's armed bit and done flag
clear. At edge 8 the egress register holds the row with every lane of mask bit 0 forced to zero, together
with the slice. At edge 9 the top's restored warp register takes the eight egress registers as
``warp_data`` and the slices as ``warp_mask``. ``warp_slot`` and ``warp_valid`` come from the top's own
pipeline of the pick.

A slot may be notified again from the cycle in which its restored warp is on the pins. By then the top's
armed bit has been clear for four edges and the partitions' state for two, so the new notify cannot be
undone by the old release. A warp with an empty mask is released with zero data and ``warp_mask`` 0,
because every partition is done at the edge that arms it.

Protocol errors
~~~~~~~~~~~~~~~

Errors are counted at the top, where the armed bits and the error counter are, because no partition port
carries an error to the top (R9).

* A lane whose slot is not armed at the top when it reaches admission is a stray. It is discarded there,
  so it never reaches a queue or a count. This covers returns of released slots and returns of old
  warps after a core reset. A stray is counted and discarded when it reaches admission before its slot is
  armed again. It reaches admission in the cycle after it is presented when its ingress buffer holds no
  earlier lane. A stray that waits behind a held lane until its slot is notified again is still
  discarded and counted.
* A notify for a slot that is armed at the top is counted. It takes effect, so the slot restarts with
  the new mask. Each partition stores the new slice, arms the slot and clears its count at the notify's
  edge 3, and a notify wins over a count of its slot at one edge. Lanes of the old warp that a partition
  counts after the notify's edge 3 count toward the new warp, whose outcome is then undefined. When there
  are none, the new warp is restored as usual.
* A second return of one lane within a warp, and a return of a lane whose mask bit is 0, are not
  detected. The payload is written and counted, so the slot may be released early, late or never, and the
  outcome is undefined for that slot only. A slot that never completes is recovered by a core reset, or
  by notifying it again (counted as an error), which is handled as a notify for an armed slot above.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``reg_clk``. Its ``reg_clk`` half
(``wrb_regport``) registers the request fields while its request flop is 0 and then holds them. The
request level is synchronized into ``clk``. The core half (``wrb_regs``) makes the access once, when the
synchronized request is 1, its acknowledge level is 0 and the core is out of reset. A write sets the
register, and a read loads a held read data register. The core half then sets its acknowledge level,
which is synchronized back into ``reg_clk``. The ``reg_ack`` flop follows the synchronized acknowledge,
and ``reg_rdata`` is loaded from the held read data at the edge at which ``reg_ack`` rises. The held read
data is stable from the access until the next access, which cannot start before ``reg_ack`` has fallen.

A flop of the ``reg_clk`` half records that ``reg_ack`` has been sampled high while ``reg_req`` is high,
and clears when ``reg_req`` is sampled low. While it is set the request flop cannot rise again, so a
request that the requester has seen acknowledged is made once, whatever resets follow. The flop has no
reset, because a register port reset must not clear it. A low ``reg_req`` clears it, which is why
``reg_rst_n`` must be asserted while ``reg_clk`` runs after power-up.

The core registers hold an accept enable, a release enable, a counter of cycles with a held ingress
head, a counter of cycles with a finished warp waiting, and the error counter. No register clears on a
read, and a write has no effect beyond its value, so an access made twice leaves the same result (R6).

Resets
------

Each reset input passes a two-flop reset synchronizer (``wrb_reset_sync``) in its own domain, which
asserts and releases on that domain's clock edges, so every port output changes only on a clock edge
(R8). All flops reset synchronously, because the ASAP7 scan flops have no reset pin. Every clock gate in
front of a register that holds state includes its domain's reset in its enable, so gated registers clear as
well (R7). The gates of the partition's lane port registers are the exception: those registers hold only
payload, slot and position fields that are read where the reset lane valid bit is set.

The lane port registers are gated by ``ln_load``, not by ``ln_valid``. The top raises ``ln_load[i]`` of a
partition whenever the head of bus lane i targets that partition, granted or not, so the gate enable
comes straight from the ingress flops and the admission result reaches only the 16 lane valid flops of
each partition. A head that is not granted loads its payload again in every cycle that it waits, which
changes nothing because its valid bit stays 0.

The core has one reset synchronizer, in the top. Each partition registers the top's synchronized reset
once at its ``rst_n`` port, so partition logic enters and leaves reset one edge after the top.
``reg_rst_n`` has two synchronizers, one in ``reg_clk`` for the ``reg_clk`` half of the handshake and one
in ``clk`` for the request synchronizer and acknowledge level of the core half. The held read data is
never reset.

A core reset alone clears the ingress buffers, the occupancy copies, the queues, the slot state, the
release pipeline and the core registers (both enables back to 1, counters to 0). ``ret_ready`` and
``warp_valid`` both take the reset one stage earlier than the logic behind them, from the synchronizer's
output ahead of the top's reset register. ``ret_ready`` is therefore low from the cycle before the first
edge that clears the ingress, and no lane is transferred at an edge that clears it. ``warp_valid`` is
low from the same edge, while the core is in reset, and notifies are ignored. No register access starts, and an access already made completes with
the data read before the reset, because ``rst_n`` does not reset the core half of the handshake (R5).

After a core reset ends, ``ret_ready`` stays low for the start-up wait (``START_WAIT`` cycles), so that
every partition is out of reset before the first lane or notify can reach it. Notifies may start in
the cycle in which ``ret_ready`` first rises after a core reset, or would rise with the accept enable at
1. The edges are given in the interface document.

A register port reset alone returns both halves of the handshake to idle with ``reg_ack`` low, and the
core registers keep their values. An access that the core had already made stands, and its acknowledge is
lost unless it reaches ``reg_ack`` before the ``reg_clk`` half enters reset. A request still held after
the reset is made again, with the same result, when its acknowledge was lost. A request whose ``reg_ack``
the requester had sampled high before the reset is not made again, so every rise of ``reg_ack`` belongs
to the request that is outstanding. ``reg_rst_n`` must stay low across at least two rising ``reg_clk``
edges, so that both halves see the reset. Because the held read data is never reset, ``reg_rdata`` holds
the data of the access whenever ``reg_ack`` is high.

In ``shift`` every reset synchronizer is bypassed by ``test_mode``, so the reset pins reach the flops
directly.

Scan and clock gating
---------------------

The design has full scan with chains of at most 500 flops and one clock domain per chain. Partition
chains end on partition scan ports and run to top scan ports without joining any other chain. The chains
are unstitched in the RTL and stitched by location after the first global placement.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - chains
     - count
     - flops (estimate)
     - per chain
   * - each partition, ``clk``
     - 14
     - 5,000
     - about 360
   * - top, ``clk``
     - 20
     - 9,000
     - about 450
   * - top, ``reg_clk``
     - 1
     - about 80
     - about 80

The top therefore has 8 x 14 + 20 + 1 = 133 scan inputs and outputs. The top's chains have about 10%
spare, so its flop count at first synthesis, recorded in runs/, decides whether ``TOP_CHAINS`` must
grow.

Clock gates are ``wrb_clock_gate`` instances of ``ICGx2_ASAP7_75t_R``. Their test enable is ``scan_en``,
so every gated flop shifts, and their enable is ORed with the domain's reset.

Floorplan
---------

Two rows of four partitions stand on either side of a spine
that carries the top's logic across the full width. Column c, counted from the west, holds partition 2c
in the south row in orientation R0 and partition 2c+1 in the north row in orientation MX. Every partition
therefore faces the spine with the same edge, and column c carries original lanes 8c to 8c+7.

Spine height
~~~~~~~~~~~~

The spine's height follows from the wires that run along it. Every lane is broadcast to all eight
partitions, so each column boundary is crossed by 16 lanes of 128 payload, 6 slot and 2 position bits
(2,176 nets) and about 300 others (done flags after the column AND, lane valids, notify, read request and
scan). M4 and M6 run along the spine, with pitches of 48 and 64 nm, which gives about 36 tracks per um.
At 75% use, 2,500 nets need 2,500 / (36 x 0.75) = 92 um. The clock trunk on wide, spaced wires and the
supply straps take the rest of the 100 um. The top's cells (about 4,000 um\ :sup:`2` estimated, mostly
9,000 scan flops of 0.36 um\ :sup:`2`) fill only about 5% of the spine's 73,500 um\ :sup:`2`, so the
spine's height is set by its wires and not by its cells.

The done flags of a column's two partitions are ANDed in that column before they travel along the spine.
The warp pins of each column follow its partitions' bit-half order, so no read data crosses a column
boundary (R4).

Die and partitions
~~~~~~~~~~~~~~~~~~

The outline was frozen with the RTL at 836.244 by 278.748 um (233,102 um\ :sup:`2`), which the
specification's limits hold as the die area. A partition is 198.612 by 68.580 um (13,621 um\ :sup:`2`).
Its core height is 66.42 um (123 row pairs, about twice the 28 um macros), and its width is sized so that
standard cells and macros fill 53% of the core after the clock tree, repair and hold buffers, which grew
the standard-cell area 1.19 times from the scan netlist (runs/partition-outline.rst).

Four partitions, three channels and two margins make the width, W = 4 Wp + 3 c + 2 m. The channels are
10.476 um, the widest multiple of the common step of sites and vertical tracks within 12 um, and the
margins are 5.184 um (three steps). The height is W / 3 = 278.748 um, so the outline is 3:1, and the spine
takes what the two rows and margins leave, S = H - 2 Hp - 2 m = 131.2 um. Its M4 and M6 tracks at 75% use
are about 3,588, against 2,242 partition inputs. The first estimate of 735 by 245 um, with a 100 um spine,
did not fit partitions of this width within 12 um channels.

A partition's eight macros take 8 x 8.36 x 28 = 1,873 um\ :sup:`2`. The 5,000 scan flops (estimate,
``SDFHx1`` at 0.36 um\ :sup:`2`) take about 1,800 um\ :sup:`2`. The cell area at first synthesis and
after routing is recorded in runs/.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - top pins
   * - north
     - Return bus (``ret_*``, 2,256 pins on M7, about 3 per um). ``ret_valid``, ``ret_ready``,
       ``ret_lane`` and ``ret_slot`` sit in the middle, above the admission logic at the spine's
       centre. The clock pin sits at the east end of this edge.
   * - south
     - Restored warp (``warp_*``, 4,135 pins on M7). The 1,024 data pins of column c (lanes 8c to 8c+7)
       lie below that column in bit-half order, about 6 per um against 15.6 M7 tracks per um.
       ``warp_valid``, ``warp_slot`` and ``warp_mask`` sit in the middle.
   * - west
     - Call notify, register port, ``rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en`` and the 133 scan
       inputs and outputs (385 pins on M4 and M6), at the spine's west end.

The return bus crosses the north row on M7 to the ingress buffers in the spine. The broadcast runs along
the spine on M4 and M6 and drops into every partition. The restored warp leaves the spine on M7 over the
south row. The partitions route on M1 to M6 only, so M7 over them is free for these signals and the
supply stubs.

All partition signal pins are on the spine-facing edge, on M3 and M5. The west half holds payload bits
[63:0] of all 16 lanes and read data bits [63:0] of all four positions, the east half holds bits
[127:64], and the control pins (``ln_valid``, ``ln_pos``, ``ln_slot``, ``cn_*``, ``rd_valid``,
``rd_slot``, ``rd_mask``, ``done``, ``clk``, ``rst_n``, scan) sit in the middle. That is 1,280 pins in
each half and 261 in the middle, 2,821 in all. M3 and M5, with pitches of 36 and 48 nm, give about 49
tracks per um. At one pin every second track (about 24 pins per um) the pins take about 116 um of the
198.612 um edge.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

Each half holds its bit slices of the lane port registers, crossbar columns and staging entries, and its
four macros along the far edge. Macro 2q holds bits [63:0] of position q and stands in the west half, and
macro 2q+1 holds bits [127:64] in the east half. The macros stand upright (R0 and MY, 8.36 by 28 um) in
mirrored pairs, with their pin sides facing a shared channel of about 10 um that holds their hold buffers
and the M4 access (R10). A pair is 8.36 + 10 + 8.36 = 26.7 um wide, so a half's two pairs take about
53 um of its 84 um, and the macros take 28 um of the 64 um height, which leaves 36 um toward the spine for
the logic. Each macro has 208 signal pins on one 28 um side on M4, about 7.4 per um against 20.8 M4
tracks per um. The slot table and queue control sit in the middle of the partition.

Clock distribution
------------------

The clock pin is at the north-east corner, over the east margin. The first clock buffer stands at the
spine's north-east corner, the nearest row to the pin, and the pin's wire down the margin takes the
trunk's wide rule. Rows in the north margin beside the pin were tried for it, but the power grid stage
leaves them without power, since only one net's M8 strap lies in that margin. From there the trunk descends the east margin on M7 to the spine's centre line, runs west along it on M6 to the
die's centre, and splits into two branches of equal length to points between columns 0 and 1 and between
columns 2 and 3, each of which feeds the taps of its two columns. Each fork has a buffer for each way. Every tap sits on the spine's centre line
at its column's centre, about 50 um from the clock pins of its two partitions, and is reached through the
same number of buffers and the same length of wire (723 um from the east end of the spine).

The trunk and taps are placed by script. Their wires are 0.16 um wide with 0.064 um spacing on M6 and M7,
the first width of the kit's table above the minimum, and the repeaters (``BUFx16f_ASAP7_75t_SL``) stand at
most 215 um apart. The choice comes from a measured curve (``scripts/trunk_curve.tcl``): a straight chain
of repeaters, routed and extracted at the slow corner, took 19 ps for each 100 um at hops of 200 um on
these wires, against 34 ps at hops of 100 um on wires of twice the minimum width. Longer hops gained less
than 1 ps per 100 um and raised the slew above 45 ps. Inverters (``INVx13_ASAP7_75t_SL``) took 21 ps per
100 um at hops of 100 um with a slew of 41 ps, so they gain nothing at the same slew.

Sign-off's extraction takes a wire's resistance per length from the kit's rules file, which holds one width
for each layer, so it reads the trunk's wires at the resistance of minimum-width ones (11.9 ohm/um on M6,
against 2.4 ohm/um at the drawn width) and at their capacitance. The router's extraction follows the drawn
width. The ECO stage and the final reports therefore read the trunk rule at the layer's own width, so that
the layout is closed on what sign-off reads, and the drawn wires keep 0.16 um. The silicon's trunk is then
faster than its signed-off figure.

Each tap drives its two partition clock pins directly, one branch for its column's free top registers and
one for its column's clock gates. A clock gate whose registers lie in more than one column is copied into
every further column, with the same enable and test enable, and each copy clocks the registers of its own
column from their centre. No gate's tree therefore spans more than one column. The copies change no
register's function, and each copy's enable is timed against its own clock. The tree builder makes the
leaf trees and the trees behind the gates from ``BUFx8`` and larger buffers.

Every group of registers is then brought to the latest group's mean arrival by delay cells in front of its
branch: the two partitions of a column, counted at the partition's own mean insertion delay behind their
clock pins, the free top registers of each column, and the registers behind each gate. The tree stage
does this on placement estimates, and the ECO stage does it again on extracted wires, taking delay cells
out of late groups and adding them to early ones, toward the latest arrival that no removal can lower.
Where the broadcast into a column's partitions is short of setup and their outputs are not, that column's
partitions then get their clock one buffer later. Spine flops,
partition flops and macro clock pins therefore arrive together. The macro clock pins (``wclk``, ``rclk``)
are balanced with the partition's flops. Their load comes from the typical-only model, so their insertion
figures are estimates.

At the slow corner the insertion delay to every flop and macro clock pin is at most 590 ps, and the skew
across partitions, top and macros is at most 100 ps. Flat timing reports the insertion delay at every
partition instance and macro clock pin. The budget is measured flat at SS, and the measured figures with
their run are recorded in runs/clock-insertion.rst.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - part of the clock path, SS
     - budget
   * - clock pin to the first buffer's output
     - 40 ps
   * - trunk, per 100 um (723 um from the spine's east end to a tap)
     - 25 ps
   * - clock pin to the tap outputs, descent and taps included
     - 300 ps
   * - tap output to the partition clock pins
     - 20 ps
   * - inside the partition, clock pin to its mean flop
     - 180 ps
   * - tap output to the top's registers, gate trees included
     - 200 ps
   * - latest flop or macro clock pin
     - 560 ps

Power
-----

The top carries a VDD and VSS mesh on M8 and M9, fed at supply points on a 40 um grid, with M7 stubs onto
each partition's M6 straps and onto the spine's grid. Each net has a 2.0 um M8 strap every 10 um and a
2.0 um M9 strap every 20 um, and the supply points are the crossings of a net's M9 and M8 straps that lie on
the 40 um grid. Partitions have M1 rails and M2 to M6 straps. The macros' supply pins are M4 stripes across
each macro, which the partition's M5 straps cross.

A partition's supply pins are squares of 0.544 um on its M6 straps, every 10 um along each strap (VDD at
7.5 um and VSS at 2.5 um from the partition's west edge), exactly where the top's M7 stubs cross the straps.
The top's stubs are placed on the same pitch and offsets in both orientations, and the top's power stage
checks that every pin lies under a stub of its own net. A pin that spanned the whole strap would let an
analysis draw the strap's whole current at its middle, in one column of the die, while the current in
fact leaves the strap at each stub it crosses.

The drops of the two levels add, so the static IR drop limit is shared out between them. At the typical
corner (0.70 V) the partition holds 1.0% (7 mV), analysed with ideal supply at its power pins, and the top
holds 2.0% (14 mV), from its supply points to the partition pins, 3% (21 mV) together. Each macro counts
at 1.2 mW (estimate), 9.6 mW per partition and 76.8 mW for the block, about 110 mA at 0.70 V before any
standard cell draws current.

The top's analysis must carry the partitions' own power as a load at their power pins, or the mesh sees
only the spine's cells and passes easily while the real drop across both levels exceeds 3%. The top
configuration therefore counts each ``wrb_part`` instance at the power of the partition's own sign-off
run on the workload, 67.5 mW, of which 58.1 mW is the macros' Liberty power (about 7.3 mW a macro, above
the required 1.2 mW, so the drop is pessimistic; estimate). The partition's own analysis counts its macros
at the same Liberty power. That is the sign-off command's default for a hardened block, and the top's
limits give no other figure for it. The results
and the division of the drop between the layers are recorded in runs/top-ir.rst.

Port budgets
------------

Port delays are relative to the mean clock arrival at the registers of the level that owns the port, and
setup uncertainty is 30 ps. The reference is the register whose clock arrival is nearest that mean. In
flat timing the top's ports keep the mean of the top's own registers, as in the top's sign-off, because
the partitions' registers lie behind budgets of their own and arrive about 10 ps later than the top's. A
mean over every flop of the block would move the top's budgets by that much. In ``shift`` every port has 4.0 ns maximum and 0 minimum at both levels.
Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, and every output is driven from a flop
through buffers only.

Top ports come from the requirements. The register port's input delay is not given there and is taken
equal to its output delay. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - top ports
     - delay
     - the block keeps
   * - ``ret_valid``, ``ret_data``, ``ret_lane``, ``ret_slot`` in
     - 455 ps
     - 909 - 455 - 30 = 424 ps from the pin to the ingress flop
   * - ``call_*`` in
     - 365 ps
     - 514 ps from the pin to the notify register
   * - ``ret_ready``, ``warp_*`` out
     - 410 ps
     - 469 ps from its clock to the pin
   * - ``reg_*`` in and out
     - 2.0 ns
     - 5,000 - 2,000 - 30 = 2,970 ps

One set of partition port budgets holds at all eight placements. It is derived from the farthest
placement, where a lane crosses half the spine after admission and the done flags cross half the spine
before the pick.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 34

   * - partition ports, ``func``
     - max
     - min
     - the partition keeps
   * - ``ln_valid`` in
     - 0.70 ns
     - 0.04 ns
     - 909 - 700 - 30 = 179 ps from the pin to its lane valid flop
   * - other ``ln_*``, ``cn_*``, ``rd_valid``, ``rd_slot``, ``rst_n``, ``scan_en``, ``scan_in`` in
     - 0.60 ns
     - 0.04 ns
     - 909 - 600 - 30 = 279 ps from the pin to its port flop or clock gate
   * - ``done``, ``rd_data``, ``rd_mask``, ``scan_out`` out
     - 0.50 ns
     - 0.00 ns
     - 909 - 500 - 30 = 379 ps from its clock to the pin

The top keeps the complementary shares. It has 700 ps from its ingress flops through admission to the
``ln_valid`` pins, 600 ps from its launching flop to every other partition input pin, for the broadcast or
for the pick encoding and the read request, and 500 ps from a
partition output pin to its capturing flop, for the done AND and the round-robin pick or for the read
data's path to the restored warp register. The skew between the top's flops and the partition's
registers falls in the top's share, because the budgets are relative to the partition's mean arrival.

The 40 ps input minimum divides hold duty. The partition is hold-safe for every input that changes 40 ps
or more after the mean clock arrival at its registers, and adds hold buffers inside where its own paths
are shorter. The top guarantees that no partition input changes earlier than that, through its
clock-to-output and spine wire, and adds hold buffers in the spine where they fall short. The 0 ps output
minimum gives the partition no hold duty at its outputs, and the top holds its capturing flops against
the partition's fastest clock-to-output at the fast corner. Flat timing reports the hold slack at every
partition port.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - partition
     - top
   * - synthesized cells, planned
     - 27,000
     - 17,000
   * - flops, estimated
     - 5,000
     - 9,000
   * - hold buffer area, share of standard-cell area
     - under 8%
     - under 10%
   * - SLVT cells, share
     - at most 25%
     - at most 25%
   * - routing layers
     - M1 to M6
     - M1 to M7, supplies to M9
   * - static IR drop
     - 1.0%
     - 2.0%

At depth 3 a partition holds about 2,200 lane port flops, 1,600 staging flops (12 entries of 134
bits), 520 egress flops and 600 slot table flops (64 slots of mask slice, count, armed bit and done
flag). The top holds about 4,500 ingress flops (16 lanes of two 139-bit entries) and the 4,096-bit
restored warp register. The partition's hold buffer share is about 300 um\ :sup:`2`, room for about
5,000 ``HB1xp67`` cells (0.058 um\ :sup:`2`), so one at each of the 2,200 lane inputs would take less
than half of it. The measured counts and shares are recorded in runs/.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - limit
     - measured by
   * - setup at SS, 0.63 V, 100 C, 5% OCV
     - 0.909 ns, 30 ps uncertainty
     - sign-off timing, both levels
   * - hold at SS and FF
     - 10 ps uncertainty
     - sign-off timing, flat timing
   * - insertion delay to any flop or macro clock pin
     - at most 590 ps
     - flat timing
   * - skew across partitions, top and macros
     - at most 100 ps
     - flat timing
   * - hold buffer area
     - under 8% (partition), 10% (top)
     - project script
   * - SLVT share
     - at most 25% of cells
     - project script
   * - partition utilization
     - 53%
     - project script
   * - channels and margins
     - at most 12 um
     - project script
   * - routing layers
     - M1 to M6 (partition), M1 to M7 (top), M8 and M9 for power
     - sign-off, project script
   * - static IR drop per rail
     - 1.0% + 2.0% = 3%, macros at 1.2 mW (estimate)
     - sign-off, both levels
   * - scan chain length
     - at most 500 flops
     - project script
   * - latency, last lane in to restored warp out
     - at most 12 cycles
     - testbench, ``latency`` run
   * - sustained rate at depth 3, random lane order
     - at least 0.9 transfers per cycle
     - testbench, ``workload`` run

Timing paths into and out of the macros rest on the typical-only model, so their slack at SS and FF
is an estimate. Results are recorded in runs/.

Sustained rate
--------------

On random lane order each of the 32 positions receives 16 / 32 = 0.5 lanes per cycle on average
against a drain of one per cycle. The rate therefore falls below one full transfer per cycle only when a
burst on one position fills its queue, holds ingress heads and so drops ``ret_ready``, and the staging
depth sets how often that happens. The requirement is 0.9 full return-bus transfers per cycle at depth 3.

The workload keeps 48 warps in flight with full masks and draws each returned lane at random from the
warps that have been notified. The testbench's ``workload`` run prints ``FIGURE transfers_per_cycle``,
the lanes accepted over 16 times the measured cycles. The reference model runs the same admission cycle
by cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``STAGE_DEPTH``
     - reference model output (``model/wrb_model.py rate``)
     - testbench ``workload`` run
   * - 2
     - not yet entered
     - recorded in runs/
   * - 3
     - not yet entered
     - recorded in runs/
   * - 4
     - not yet entered
     - recorded in runs/
