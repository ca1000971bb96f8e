Design review
=============

The plan was reviewed against the requirements before design work. Each finding is a case worked through
the plan that fails, and every finding below held and changed the plan as its fix says. A second review,
after those changes, added the cases S1 to S5. The testbench runs are named by their run names, and
``make depths`` repeats the runs at depths 2 and 4. Results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bus lanes 2, 7 and 11 carry original lane 9 of three warps in one cycle into an empty queue. A
       crossbar that passes one lane per position drops two, and their slots never release. Granting one
       lane per position instead leaves the queue depth unused and limits the rate to about 0.77.
     - high
     - Each staging queue takes up to ``STAGE_DEPTH`` lanes in one cycle, each entry written from any of
       the 16 lanes.
     - ``collisions``, ``workload``
   * - R2
     - At depth 4 five lanes request one position. Four are granted and a 2-bit copy wraps to 0, so
       seven lanes meet four entries. At depth 3 a copy of the queue alone misses the lanes in the
       partition port register and grants six lanes into three entries.
     - high
     - The copy is the occupancy when the grants land, C' = C - [C > 0] + grants, with room
       ``STAGE_DEPTH`` - C + [C > 0], $clog2(``STAGE_DEPTH`` + 1) bits wide.
     - ``depth``, queue assertion in every partition, ``make depths``
   * - R3
     - At SS the ``ret_ready`` output has 469 ps after uncertainty. Clock-to-output, the wire across the
       north row and the port buffer take about 170 ps, which leaves about 300 ps for about 13 levels of
       rank and grant logic at 40 to 50 ps each.
     - high
     - A two-entry ingress buffer on every bus lane, with ``ret_ready`` from a flop. No latency is added.
     - placed setup timing at SS
   * - R4
     - About 2,800 nets cross the spine in the middle of column 1 (2,176 lane nets, 512 read data nets
       reordered from bit halves to lane order, done and valid flags), and an 80 um spine has 2,916
       tracks on M4 and M6 before straps.
     - high
     - The spine is sized from its track count at about 100 um, and the die becomes 735 by 245 um. Done
       flags are ANDed per column, and each column's warp pins follow the bit-half order, so no read data
       crosses a column boundary.
     - the top's global route, with no overflow, and its congestion map
   * - R5
     - A read of ERRORS is made and its acknowledge is in the ``reg_clk`` synchronizer when ``rst_n`` is
       pulsed. The core half clears, and ``reg_ack`` rises during the reset with data 0, falls while
       ``reg_req`` is high and rises again for the repeated access.
     - high
     - The core half of the handshake is reset by ``reg_rst_n`` synchronized into ``clk``. A core reset
       only holds off new accesses.
     - ``ack_reset``
   * - R6
     - A write that clears the accept enable is made, and ``reg_rst_n`` is asserted before ``reg_ack``
       rises. The write stands without an acknowledge, and the request that is still held is made a
       second time. The plan said neither.
     - medium
     - The specification states that an access already made stands and its acknowledge is lost, that a
       held request is made again, and that every register can be accessed twice (no clear on read, no
       side effect of a write).
     - ``reg_reset``
   * - R7
     - Bus lane 5 holds a lane when ``rst_n`` is asserted. ``ret_ready`` is low, so the gate of that
       buffer never opens and the lane survives the reset. It is then counted on an unarmed slot or in a
       warp notified after the reset.
     - medium
     - The enable of every clock gate includes its domain's reset.
     - ``core_reset``, after which ERRORS is 0 and no old payload is released, and every core reset,
       after which ``warp_data`` and ``warp_mask`` read zero until the next restored warp (the egress and
       restored warp registers are cleared)
   * - R8
     - ``rst_n`` falls 60 ps before a ``clk`` edge. A ready gated by the raw reset falls inside the
       sender's setup window, and a ready from flops stays high while the ingress is cleared, so a lane
       that was accepted is lost.
     - medium
     - Each reset is synchronized for assertion and release, and ``ret_ready`` is low from the cycle
       before the first clearing edge. Every port output changes on a clock edge, and a lane is either
       taken before the reset or refused.
     - ``core_reset``, in which every lane accepted before the reset is accounted for and none is
       accepted during it
   * - R9
     - A lane arrives for released slot 12. Partition 2 detects it, but no partition port carries errors
       to the counter at the top, so ERRORS reads 0.
     - medium
     - Protocol errors are counted at the top, on the top's armed bits, at admission.
     - ``stray``, after which ERRORS reads 1 and the next warp in slot 12 is restored intact
   * - R10
     - All pins of ``fakeregfile_64x64`` are on one 28 um side, on M4. Turned to face the logic from the
       far edge, each macro takes 28 um of width, and eight need 224 um in a partition about 160 um wide.
     - medium
     - Macros stand upright in mirrored R0 and MY pairs, with their pin sides facing a shared channel of
       about 10 um for hold buffers and M4 access.
     - the partition floorplan script, and the hold buffer count at the macro inputs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The top's IR drop analysis has no load for the partitions. Their 64 macros alone draw 76.8 mW
       (estimate), and about 216,000 cells add to that, but the top's limits give no power for
       ``wrb_part``. The mesh would then carry only the 17,000 spine cells and pass 2.0% easily, the
       partition would pass 1.0% from ideal pins, and the real drop could exceed 3%.
     - high
     - The top configuration counts each ``wrb_part`` instance at the power of the partition's own
       sign-off run, 67.5 mW, of which 58.1 mW is the macros' Liberty power (about 7.3 mW a macro, above
       the required 1.2 mW, so the drop is pessimistic; estimate). This is the sign-off command's default
       for a hardened block.
     - the top's static IR drop check, run on the layout of 909bea8 with each partition at 67.5 mW: it
       failed at 6.35% (VDD) and 7.39% (VSS), so the case was real. With the partition supply pins as
       squares under each stub, the project's quick analysis reads 1.27% and 1.39% (``runs/top-ir.rst``);
       the sign-off check is still to run on that layout
   * - S2
     - After a core reset three lanes for position 0 are accepted in one cycle, and the last in rank is a
       stray for unarmed slot 5. A notify for slot 5 in the next cycle clears the count before the stray
       is counted, so the stray is counted in the new warp. With mask slice 0011 it completes the
       partition, and the warp can be released with the old payload in lane 0.
     - high
     - A stray is discarded at admission. It is popped and counted, and it sends no partition valid and
       adds nothing to the occupancy copy. The tail entry of each ingress buffer keeps a flag that is set
       in any cycle in which its slot is unarmed, so a stray that waits behind a held lane until the
       notify arms its slot is discarded too.
     - ``stray``
   * - S3
     - ``rst_n`` rises, and the core stays in reset for two or three more cycles. A caller that leaves
       the same reset presents a notify in cycle 1, which is ignored without any sign, because the call
       port has no ready, and its warp never completes. A second reset synchronizer in each partition,
       fed from the top's synchronized reset, would also lose notifies that the top had taken.
     - high
     - One core reset synchronizer, in the top, and each partition registers its output once.
       ``ret_ready`` stays low for ``START_WAIT`` cycles after the reset ends, and notifies may start
       once ``ret_ready`` first rises.
     - ``core_reset``, with a lane and a notify in the first cycles after the reset ends
   * - S4
     - Only the top ports had budgets. For the done flags a partition that allows 350 ps to its pin and a
       top that assumes 150 ps both close, and the path is 200 ps over. The minimum delays of about 2,200
       lane inputs were unset, so neither level knew which must add the hold buffers.
     - high
     - One set of partition port budgets serves all placements, with inputs at 600 ps maximum and 40 ps
       minimum, outputs at 500 ps maximum and 0 minimum, and 4.0 ns in ``shift``. The top keeps the
       complementary shares.
     - the partition's sign-off timing with these budgets, and flat timing with the hold slack at every
       partition port
   * - S5
     - A read is made and the core's acknowledge is high when ``reg_rst_n`` falls. The core half clears
       the held read data within about 3.7 ns, while the ``reg_clk`` half enters reset only after two
       more ``reg_clk`` edges. ``reg_ack`` rises meanwhile, and the requester samples it with
       ``reg_rdata`` already 0.
     - medium
     - The held read data is never reset. ``reg_rst_n`` resets only the request synchronizer and the
       acknowledge level of the core half, so ``reg_rdata`` is valid whenever ``reg_ack`` is high.
     - ``reg_reset``, with a read reset after the core's access
