Integration
===========

The warp re-formation barrier is delivered as one hardened block, ``wrb_top``, with its eight ``wrb_part``
partitions already placed, routed and merged into its layout. Chip integration places ``wrb_top`` next to
the shader core, drives its clock from the end of the core's clock spine, feeds its supply mesh from above
and times it against the core with the constraints and views listed below. The ports and their protocols
are specified in ``doc/interface.rst``, and the floorplan, clocking and budgets are derived in
``doc/spec.rst``.

The block is not signed off. Its open items stand in ``signoff/pending`` and are summarized under "What
was not run or not signed off" below. Figures that change with each layout are not repeated here. They are
in the hand-off reports and in the run records under ``runs/``, and each figure quoted below names the run
that it comes from.

Outline
-------

The outline is fixed by the limits that were frozen with the RTL (``signoff/wrb_top.limits.toml`` and
``signoff/wrb_part.limits.toml``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - value
   * - ``wrb_top``
     - 836.244 by 278.748 um (3:1). Signals on M1 to M7, supplies on M8 and M9, supply pins on M9.
   * - ``wrb_part``
     - 198.612 by 68.580 um. Signals and supplies on M1 to M6, supply pins on the M6 straps.
   * - placement of the partitions
     - Two rows of four around the spine. Column c (counted from the west) holds ``u_part<2c>`` in the
       south row in R0 and ``u_part<2c+1>`` in the north row in MX, so every partition faces the spine.
   * - M7 over the partitions
     - Used by the top for the return bus, the restored warp and the supply stubs. Nothing of the chip
       may be routed inside the outline.

Pins
----

All signal pins sit on the die edge. The exact shapes are in ``wrb_top.lef``, and the pins are placed by
``flow/wrb_top/floorplan.tcl``, so they move only with the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 18 32 10 12 28

   * - interface
     - ports
     - edge
     - layers
     - position
   * - core clock
     - ``clk``
     - north
     - M7
     - east end, 2.6 um from the corner
   * - return bus
     - ``ret_valid``, ``ret_ready``, ``ret_data``, ``ret_lane``, ``ret_slot`` (2,256 pins)
     - north
     - M5, M7
     - middle half of the edge, control fields at its centre
   * - call notify
     - ``call_valid``, ``call_slot``, ``call_mask``
     - west
     - M4, M6
     - at the spine's west end
   * - register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - west
     - M4, M6
     - above the call notify
   * - core reset and test
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (133 each)
     - west
     - M4, M6
     - ``rst_n``, ``test_mode`` and ``scan_en`` below the call notify, the scan pins above the register
       port
   * - restored warp
     - ``warp_valid``, ``warp_slot``, ``warp_mask``, ``warp_data`` (4,135 pins)
     - south
     - M5, M7
     - the data of lanes 8c to 8c+7 below column c, control fields at the centre
   * - supplies
     - ``VDD``, ``VSS``
     - top face
     - M9
     - the mesh's M9 straps over the full height

The partition's pins are all on its spine-facing edge, on M3 and M5. Payload and read data bits [63:0] lie
in the west half and bits [127:64] in the east half, and the control ports and ``clk`` sit in the middle.
They matter to integration only through the partition abstract, which the top's views already contain.

Clock
-----

The core clock enters at the ``clk`` pin near the north-east corner, where the core's clock spine ends. A
buffered trunk on 0.16 um M6 and M7 wires runs down the east margin and along the spine to its centre,
splits into two equal branches, with a buffer for each way at every fork, and ends in a tap at each
column's centre. Each tap drives
its column's two partition clock pins and the trees of the top's registers. The first part of
``clock_wrb_top.rpt`` lists every stage, cell, layer and non-default rule of the trunk and taps, and every
clock gate with its registers.

The constraints put no source latency on ``clk``. Every port budget is taken from the mean clock arrival at
the block's registers, so the block expects its registers, not its pin, to be aligned with the core's
registers that talk to it. The core's tree must therefore reach the ``clk`` pin earlier than its own
registers by the block's mean insertion delay, which chip integration takes as the latency of the block's
clock pin. On the layout of commit 2bdecaf that mean is 631.9 ps at SS in flat timing on sign-off's
parasitics (``runs/own-checks.rst``), and the hand-off clock report gives it at SS, TT and FF for the delivered layout (``clock_wrb_top.rpt``, the
``clk flop`` rows). The spread of the block's own registers around that mean is in the same rows, and the
flat report (``flat_timing.rpt``) gives the arrival at every partition clock pin, partition register group
and macro clock pin.

The specification's limit of 590 ps to any flop or macro clock pin is missed (658.9 ps at SS on the layout
of commit 2bdecaf, flat on sign-off's parasitics), because the trunk crosses most of the die before the
first tap and the gated trees below the taps take about 255 ps (``signoff/pending``, ``clock_insertion``).
The skew limit of 100 ps across partitions, top and macros is met in flat timing (61.1 ps,
``runs/own-checks.rst``). Sign-off's extraction reads the trunk's 0.16 um wires at the resistance of
minimum-width wires, so these figures are pessimistic for the drawn trunk.

The constraints drive every input, ``clk`` included, from ``BUFx4_ASAP7_75t_R`` and load every output
with 5 fF. The chip's driver of ``clk`` must give a transition at the pin no slower than that buffer gives
into the pin's load, which is in the top's timing views. ``reg_clk`` is asynchronous to ``clk`` and
enters on the west edge with a short tree of its own.

Port budgets
------------

Top port delays come from the requirements and are derived in the specification ("Port budgets"). Each is
relative to the mean clock arrival at the registers of the level that owns the port, with 30 ps of setup
and 10 ps of hold uncertainty. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports (``func``)
     - input
     - output
     - clock
   * - ``ret_valid``, ``ret_data``, ``ret_lane``, ``ret_slot``
     - 455 ps
     -
     - ``clk``
   * - ``ret_ready``
     -
     - 410 ps
     - ``clk``
   * - ``call_valid``, ``call_slot``, ``call_mask``
     - 365 ps
     -
     - ``clk``
   * - ``warp_valid``, ``warp_slot``, ``warp_mask``, ``warp_data``
     -
     - 410 ps
     - ``clk``
   * - ``reg_*``
     - 2.0 ns
     - 2.0 ns
     - ``reg_clk``
   * - scan and test pins
     - 5 ps
     - 5 ps
     - the chain's clock

In ``shift`` every port has 4.0 ns maximum and 0 minimum. The scan and test pins carry nothing in
``func`` and take only a nominal budget there.

A budget that is relative to a mean cannot be written in SDC directly. When the constraints are read,
they therefore take the register whose arrival lies nearest the mean as ``-reference_pin`` of every port
delay of its clock. The hand-off SDC files hold that choice, made over SS, TT and FF for the delivered
layout, so a chip-level timer reads them without the project's scripts. The reference register changes
with every layout.

The partition has one set of port budgets for all eight placements, derived from the farthest placement.
``wrb_part_budgets.sdc`` holds that set alone, resolved to its reference register, with the register's
arrival from the partition clock pin at each corner in its first lines. The top keeps the complementary
shares, so the partition budgets need no action from chip integration unless the top is timed with the
partition as a black box.

Resets
------

``rst_n`` resets the core clock domain and ``reg_rst_n`` the register port. Both are active low and
asynchronous at the pins, and each passes a synchronizer in its own domain, so each takes effect only on
edges of its own clock. Both clocks must therefore run while their resets are low. The two resets are
independent and may be asserted and released in either order. The core registers keep their values
through a register port reset, and a register access that is requested during a core reset waits until the
core leaves reset.

``reg_rst_n`` must stay low across at least two rising ``reg_clk`` edges, and after power-up it must be
asserted while ``reg_clk`` runs, also where the register port is not used. ``reg_clk`` may stop while
``reg_req`` and ``reg_ack`` are both low. A request that stays high across a register port reset is made
again only if its ``reg_ack`` was not sampled high before the reset.

After ``rst_n`` is released, the top's flops are cleared for the last time ``RESET_DELAY`` edges after the
first ``clk`` edge that samples it high, and ``ret_ready`` rises ``START_WAIT`` cycles later. Lanes may be presented, and
notifies may start, from the cycle in which ``ret_ready`` first rises after a core reset, or would rise
with the accept enable at 1. A notify before that cycle is ignored without any sign. The edges are tabulated in ``doc/interface.rst`` ("Resets").

Scan and test pins
------------------

The block has full scan in 133 chains of at most 500 flops, each on one clock.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - chains
   * - [14p+13:14p]
     - ``clk``
     - the 14 chains of ``u_part<p>``
   * - [131:112]
     - ``clk``
     - the top's 20 chains
   * - 132
     - ``reg_clk``
     - the register port's chain

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and ``rst_n`` is held at 1. ``test_mode`` bypasses the
reset synchronizers, and ``scan_en`` is also the test enable of every clock gate, so every flop shifts.
Both clocks shift at up to 100 MHz. Each scan flop passes its inverted output on, so a chain of odd length
inverts its data. The order of every chain, from ``scan_in`` to ``scan_out``, is in the three
``scan_chains_*.txt`` files of the hand-off, and the longest chain is recorded in ``runs/own-checks.rst``.
In ``func``, ``scan_en`` and ``test_mode`` must be held at 0.

Power
-----

The top's mesh on M8 and M9 is built by ``flow/wrb_top/pdn.tcl``. In the layout of the fifth top sign-off
run it carried 2.0 um straps of each net every 10 um on M8 and every 20 um on M9. The static IR result
assumes that the chip feeds the mesh at the crossings of a net's M9 and M8 straps that lie on a 40 um grid.
The points are given in the top's sign-off configuration (``signoff/wrb_top.toml``, ``power.sources``)
and are regenerated from the routed top whenever the mesh changes::

    python3 scripts/power_sources.py build/wrb_top/final.def

For the layout of the fifth top sign-off run they are 147 points for each net:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - net
     - x (um)
     - y (um)
   * - ``VDD``
     - 25.184 + 40i, i = 0 to 20
     - 10 + 40j, j = 0 to 6
   * - ``VSS``
     - 15.184 + 40i, i = 0 to 20
     - 5 + 40j, j = 0 to 6

Each point carries on average the block's workload power divided by the supply voltage and by the number
of points. At the 682.0 mW of the fifth top sign-off run (estimate), 0.70 V and 147 points that is about
6.6 mA per point and net. The chip's own drop up to these points is not part of either level's share.

The static IR limit of 3% per rail at TT is shared between the levels, because their drops add. The
partition holds 1.0% (7 mV), analysed with ideal supply at its M6 pins, and the top holds 2.0% (14 mV),
from the feed points to the partition pins. The partition meets its share (0.61% on ``VDD`` and 0.58% on
``VSS``, ``runs/partition-signoff.rst``). The top meets its share in the sign-off command's ``ir``
check on the current grid: 1.76% on ``VDD`` and 1.80% on ``VSS``, with each partition drawing its own
run's power at its square supply pins under the top's M7 stubs (``runs/top-ir.rst``).

Power on the sustained workload at TT was 682.0 mW for the top with its partitions, 540 mW of it in the
eight partitions at 67.5 mW each (fifth top sign-off run and ``runs/partition-signoff.rst``), 58.1 mW of
each partition's figure the macros' Liberty power (about 7.3 mW a macro, above the required 1.2 mW). These
figures are estimates, because most of the partitions' power is the register file's typical-only Liberty
power. The IR drop figures above rest on the same basis, so they are pessimistic.

Hand-off files
--------------

``make handoff`` writes the files into ``build/handoff`` (the variable ``HANDOFF`` names another folder).
It reads the final databases of both levels, the partition abstract and the sign-off command's extraction
of the same layouts, and stops with a message when one is missing or the extraction is of another layout.
It never starts a flow stage. ``manifest.csv`` lists every file with its size, checksum, source database,
commit and command, and names the views that were not written, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - use
   * - ``wrb_top.gds``
     - Layout of the block with the eight partitions merged, for the chip's GDS merge, DRC and LVS.
   * - ``wrb_part.gds``
     - Layout of the partition alone, already contained in ``wrb_top.gds``.
   * - ``wrb_top.lef``
     - Abstract of the block for chip floorplanning and routing. Every layer in use is blocked over the
       die, and the supply pins are the M9 straps.
   * - ``wrb_part.lef``
     - Abstract of the partition, as the top used it.
   * - ``wrb_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the block for chip-level timing, one corner each, each written in a session of
       its own from the functional constraints without driving cells.
   * - ``wrb_part_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the partition, for timing the top from its own netlist.
   * - ``wrb_top.v``, ``wrb_part.v``
     - Routed netlists without supplies and without tap and fill cells, for timing and simulation.
   * - ``wrb_top.pg.v``, ``wrb_part.pg.v``
     - Routed netlists with supply connections and every cell, for LVS and power analysis.
   * - ``wrb_top.spef``, ``wrb_part.spef``
     - Parasitics of both levels, from the sign-off command's extraction. The kit's rules hold one model,
       so each file serves every corner. The partition's file is read once for each instance.
   * - ``wrb_top_func.sdc``, ``wrb_top_shift.sdc``
     - Constraints of the block in each mode, with the port budgets' reference resolved.
   * - ``wrb_part_func.sdc``, ``wrb_part_shift.sdc``
     - Constraints of the partition in each mode.
   * - ``wrb_part_budgets.sdc``
     - The partition's port budgets alone, valid at every placement.
   * - ``clock_wrb_top.rpt``, ``clock_wrb_part.rpt``
     - Clock reports of each level: the tree's stages, cells, layers, non-default rules and clock gates,
       then insertion delay (minimum, mean and maximum), skew and clock slew at SS, TT and FF.
   * - ``flat_timing.rpt``
     - Both levels timed flat on extracted parasitics at SS and FF: slack, insertion delay at every
       partition instance and macro clock pin, skew, and hold at every partition port.
   * - ``scan_chains_*.txt``
     - Order of the flops in every chain.
   * - ``manifest.csv``
     - Source, commit and command of every file.

The clock reports load each level's final database with the sign-off extraction, one session a corner
(``scripts/clock_report.tcl``). Arrivals are midway between the early and the late arrival of the rising
edge, and skew is the spread of those over a clock's flop and macro clock pins. At the top the partition
clock pins are sinks, and the partitions' registers are reported by the partition's own report and by the
flat report.

What was not run or not signed off
----------------------------------

* The top is not signed off. The top that is delivered, the routed top with the register port ECO, ended
  its whole sign-off run ``SIGNOFF OPEN wrb_top_eco (not signed off): 30 passed; open: slack``: setup
  misses by 6.0 ps at SS on 20 endpoints (lane clock gate enables and the broadcast from the lane head
  registers), and hold, routing, drc, lvs, IR drop and every other check pass (``runs/top-eco.rst``). The
  partition's run passed (``runs/partition-signoff.rst``). The hand-off views are of the top with the ECO.
* The insertion delay limit of 590 ps is missed (``runs/own-checks.rst``, ``signoff/pending``).
* The register file ``fakeregfile_64x64`` has an abstract and a typical-only timing view. Both GDS hold
  an empty cell in its place, so chip DRC and LVS need the memory's own layout. Every timing figure
  through a macro pin at SS and FF, and every power and IR figure, is an estimate.
* Flat timing runs at SS and FF only. Insertion delay and skew at TT come from each level's clock report.
* The top's timing models leave out the path exceptions that end at registers (the reset and crossing
  bounds), so those arcs are pessimistic. Flat timing with the netlists and parasitics is exact there.
* Only the ``func`` and ``shift`` modes are constrained. No test patterns were generated, and no
  at-speed test mode is timed.
* The IR result rests on ideal sources at the feed points of each net. The chip's bumps and grid above
  them were not analysed, and electromigration was not checked, since the kit's technology LEF has no
  current limits.
* DRC is the sign-off command's deck for the kit. Markers of the classes that stock blocks also show are
  not judged (``runs/top-signoff.rst``). No metal fill was inserted.
