Top placement bands, clock tree and routing
===========================================

These runs took the top from placement to a routed database and GDS. Each changed one cause found in the
worst paths, the congestion map or the clock reports. All ran with ``make BUILD=<folder> THREADS=8 wrb_top``
on the partition of commit 40a58ef, whose netlist, layout and views are unchanged since. The runs up to
"Runs after it, not kept" were made on commits that are not in this history; their scripts are those of
commit bca3359, whose functional constraints give the scan ports 5 ps of budget where those runs had 0.
The layout that is kept now comes from the last section.

Lane bands
----------

The global route of the placed top overflowed by 17,407 tracks (M4 8,570, M2 4,584, M6 4,249), all in
the upper half of the spine over the two middle columns. The placer pulled every ingress lane under the
return pins at the spine's upper edge, and the router laid the horizontal trunks of the 2,176 broadcast
nets there too: each net has four pins on the spine's upper edge and four on its lower edge at the same
x positions, so every trunk height is equally short and the router took the sources' height. Moving each
lane's registers into a band of its own (16 bands of 7.9 um) halved the overflow. Moving the broadcast
repeaters of each lane into its band as well, after the first slew repair, put the trunks at the band's
height and cleared the spine.

.. list-table::
   :header-rows: 1

   * - placement
     - placed WNS (ps)
     - overflow
   * - free
     - -70.1
     - 17,407
   * - placer regions, one a lane
     - -2,738.6
     - (not routed)
   * - lane registers in bands
     - -67.0
     - 8,855
   * - registers and repeaters in bands
     - -8.4
     - 142

Placer regions spread each lane's cells evenly along its band, which broke timing by over a nanosecond.

Super low threshold cells
-------------------------

With every flavour allowed, the placer's timing-driven repair and the first slew repair put 33,000
super low threshold buffers on the broadcast, and 38% of the top's cells were SLVT. Both now run with
SLVT barred, setup repair runs once without and once with SLVT, and repair after the clock tree swaps
many back: the routed top holds 21.0% SLVT cells.

Clock trunk and taps
--------------------

The trunk runs from the pin at the north-east corner down to a small entry buffer at the spine's
corner, along the spine's middle line to its centre in 102 um hops of BUFx24, and splits into two equal
branches to the quarter points and on to a tap at each column's centre. Trunk and taps are placed by
script on M6 and M7 at twice the width and spacing. Each tap drives its column's two partition clock
pins and two branches, one to the column's clock gates and one to the other top registers, below which
the tree builder makes the trees. Delay cells then bring every group of registers to the latest group's
mean arrival, the partitions' registers counted 175 ps (their own mean insertion) behind their pins.

.. list-table::
   :header-rows: 1

   * - tree
     - partition pins (ps)
     - top registers, mean / max (ps)
     - cause and change
   * - low threshold, 70 um hops
     - 462
     - 752 / 858
     - 118 ps from the pin, whose driver is weak, to the first buffer at the spine's middle line. Gated
       registers sat 330 ps behind the tap: a leaf tree in front of each clock gate and another behind it.
   * - super low threshold, 105 um hops, clock gates at their registers' centre
     - 383
     - 578 / 626
     - The gates' enables then missed by 430 ps: each gate's clock arrives ahead of its registers'.
   * - gates where placed, their branch without a tree
     - 437
     - 728 / 834
     - The branch's wire to up to 23 gates took 17 to 130 ps, and hold at the fast corner failed by up
       to 100 ps between lanes.
   * - gates on a branch with a tree, groups balanced (kept)
     - 483
     - 645 / 721
     - Balanced within 25 ps by mean, at up to 720 ps of insertion.

Figures above are at the slow corner on placement estimates. On global routes the wide trunk came out
about 75 ps faster than estimated and the registers behind it 45 ps faster, so the partitions' pins
moved 30 ps ahead of the top's registers and hold repair at the fast corner added about 15,000 buffers.

The kept run
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps / ns)
     - hold at FF (ps)
     - other figures
   * - placement, ideal clocks
     - -16.5 / -0.09
     -
     - 126,423 instances
   * - clock tree and repair, placement wires
     - -27.1 / -0.47
     - +10.0
     - hold buffers 2.66% of cell area, SLVT 18.4%
   * - global route, before repair
     - -203.1 / -63.3
     - -45.2
     - overflow 244 tracks (M4 157, M6 31)
   * - global route, after repair
     - -49.1 / -0.60
     - +10.2
     - 147,362 cells, hold buffers 7.02%, SLVT 21.0%
   * - detailed route, extracted
     - -37.4 / -7.87
     - -0.7
     - 0 router violations, 0 antenna violations
   * - sign-off command (``signoff run signoff/wrb_top.toml``)
     - -58.0 / -24.72
     -
     - 1,333 of 36,414 ends miss; see ``runs/top-signoff.rst``

On extracted wires the partition clock pins see the clock at 490 ps and the top's registers at 676 ps
(mean) and 759 ps (latest) at the slow corner, against 590 ps. The worst setup paths run from the return
pins to the head registers of lanes 0 to 5, whose clock comes up to 40 ps ahead of the mean arrival that
the port budgets count from.

Runs after it, not kept
-----------------------

Each of these started from the kept run's scripts and changed one thing. None ended better, and the
global route repair is where they parted: small changes upstream moved its result by over 100 ps.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - a delay group for each clock gate
     - skew within 25 ps by mean, but the global route repair ended at -158.7 ps (TNS -167 ns) and SLVT
       at 40.5%
   * - no hold check on the core reset pin in the shift mode
     - the global route repair ended at -162.7 ps instead of -49.1 ps
   * - the router's own repair of routed timing as a last stage
     - hold from -80.8 to +10.0 ps, but setup from +30.3 to -239.0 ps: hold buffers and detours on
       the broadcast
   * - port buffers, and the clock groups balanced again on global routes
     - hold buffers at global route halved (7,777), setup -194.5 ps there and -195.7 ps after routing
   * - M8 and M9 straps of 2.0 um at a 20 um pitch, for IR drop, and sizing only in the global route repair
     - -278.6 ps before repair at global route; stopped
   * - broadcast nets held to M4 to M7
     - overflow 1,279 (M4) and 785 (M6), -405.9 ps at global route; stopped

Clock groups, a denser mesh and an ECO stage
--------------------------------------------

The last sign-off of the earlier layout failed on port skew (86.5 ps against 45.5 ps), IR drop (2.86% and
3.47% against 2.0%, before the partitions' power was counted) and 34 unbuffered register port inputs.
These runs took up the three causes, each from a clean build folder with ``make THREADS=8 wrb_top``.

* Mesh. M8 and M9 straps went from 1.6 um every 40 um to 2.0 um (the layers' widest) every 20 um for
  each net, 2.5 times the metal. The spine's own cells then dropped 1.86% and 2.03% in the flow's
  placement estimate, fed by bumps on the 40 um grid. The feed points stay on a 40 um grid for each net:
  ``scripts/power_sources.py --grid 40`` keeps every other crossing.
* Port buffers. Every input port that reaches logic gets a buffer after global placement: the 45
  register port inputs (``reg_addr``, ``reg_wdata``, ``reg_req``, ``reg_rst_n`` and the others). Ports
  that load only registers or buffers are left alone, since buffering all 2,300 inputs cost setup at the
  return pins in an earlier run.
* Clock groups. The earlier tree balanced all clock gates of a column as one group, so the gates' own
  trees spread the top's registers over 135 ps. Each clock gate is now a group of its own, and delay
  cells go in front of its clock pin, one a round and measured after each round, since the first cell
  in front of a gate added about 16 ps and later ones about 31 ps. Group means then lay within 16 ps at
  placement, against 46 ps when the cells went in by a fixed step.
* Partition pins on global routes. On global routes the trunk came out about 45 ps faster than the
  placement estimate and the top's gated trees slower, so the partitions' registers ran 43 to 49 ps ahead
  of the top's mean. Three or four delay cells in front of each column's partition pins, placed at the
  tap and measured on global routes, now close that gap before the global route repair.

.. list-table::
   :header-rows: 1

   * - run
     - global route, after repair (WNS / TNS)
     - routed, extracted (WNS / TNS, hold at FF)
     - router violations
     - cause and change
   * - mesh, port buffers, a group for each gate
     - -83.2 ps / -8.02 ns
     - -100.4 ps / -7.39 ns, -11.3 ps
     - 1
     - The worst path ran from a lane's head register to ``u_part0/ln_valid`` with the top's register
       clocked 100 ps after the partition's registers. The one violation was a VDD and VSS overlap on
       M8 at the die's south edge, where the grid generator filled a channel below the first M8 strap.
   * - partitions aligned on global routes, first M8 strap at 5 um
     - -37.8 ps / -0.26 ns
     - -26.6 ps / -0.06 ns, -3.3 ps (-16.9 ps at SS in shift)
     - 196
     - The channel fill was gone, but the spine's M7 straps now reached the die's south edge below the
       south row, beside the warp pins on M7, and broke corner spacing.
   * - the south row's grid halo reaches past the die edge
     - -72.7 ps / -5.35 ns
     - -58.4 ps / -1.94 ns, -28.1 ps
     - 0
     - No strap piece is left in the margin. Delay cells by a fixed step overshot the target by up to
       45 ps.
   * - delay cells one a round
     - -51.4 ps / -2.86 ns
     - (extraction stopped on a short)
     - 7
     - Detailed routing left a short between two warp data nets at the south row's edge.

The global route repair decides most of the result, and small changes upstream move it by 30 to 60 ps
either way, so each row is one draw.

ECO stage
~~~~~~~~~

The routed database now goes through an ECO stage (``flow/wrb_top/eco.tcl``) before the final reports.
The nets that detailed routing left in violation are taken up and routed again, and then the router's
repair of routed timing runs in three rounds, each of which repairs setup and hold, routes the changed
nets again, extracts and is taken back if it ends worse. On the kept run the three shorted warp data nets
routed clean. Extracted, that layout then met setup by 13.5 ps but missed hold by 89.4 ps at SS and
63.6 ps at FF (TNS -15.4 ns and -27.7 ns), mostly on the return pins, whose routed wires are faster than
their global routes. The first and third rounds were taken back (setup -64.1 and -65.8 ps); the second
was kept.

.. list-table::
   :header-rows: 1

   * - layout of commit c384877, signed off in ``runs/top-signoff.rst``
     - value
   * - setup at SS, func (WNS / TNS)
     - -44.7 ps / -2.39 ns (worst: ``ret_data[108]`` into a lane's head register, and ``rst_n``)
   * - hold at FF / SS
     - +2.3 ps / +6.5 ps
   * - router violations, antenna violations
     - 0, 0
   * - standard cells, area
     - 147,310, 19,382 um2 (7.10% hold buffers, 22.33% SLVT)
   * - clock at SS: partition pins, top registers (min / mean / max)
     - 600.9 ps; 716.6 / 753.8 / 804.2 ps
   * - clock at FF: partition pins, top registers (min / mean / max)
     - 424.6 ps; 474.8 / 510.6 / 557.1 ps

The top registers' mean arrival at SS is 753.8 ps, and 96 of 9,143 lie more than 45.5 ps from it
(34 at FF). The latest, a lane's head registers at 804 ps, sit behind five delay cells and a gate whose
tree spans the spine's width. The trunk reaches the taps at about 413 ps; the groups are brought up to the
slowest gate, the restored warp gate of partition 7 with 516 registers, whose tree behind the gate takes
about 130 ps.

Reset in the shift mode, port buffers and the last ECO
------------------------------------------------------

The sign-off of the layout above (``runs/top-signoff.rst``) failed setup on the core reset pin, whose
shift-mode hold check had drawn 89 ps of hold buffers onto the functional mode's bounded path, and found
16 register port inputs without their buffers, which setup repair had taken out. The shift mode now holds
the core reset released by case analysis, and the port buffers are kept from repairs by name. Every run
below is a whole flow, ``make THREADS=8 wrb_top``.

.. list-table::
   :header-rows: 1

   * - run
     - global route, after repair (WNS / TNS)
     - routed, extracted (WNS / TNS, hold at FF)
     - SLVT
     - result
   * - reset held in shift, on the layout scripts of commit c384877
     - -140.1 ps / -208 ns
     - -116.3 ps / -59.4 ns, +2.1 ps
     -
     - not kept: the broadcast paths from the lane heads to the partitions missed
   * - and the port buffers kept
     - -40.1 ps / -0.24 ns
     - -14.0 ps / -0.03 ns, +2.1 ps
     - 19.8%
     - not kept, in favour of the next row
   * - and M7 stubs every 5 um over the partitions with M8 every 10 um
     - -125.1 ps / -19.8 ns
     - (stopped at global route)
     -
     - not kept
   * - and M8 every 10 um alone (commit 46fb428)
     - -13.4 ps / -0.03 ns
     - +5.0 ps / 0, +2.4 ps
     - 33.8%
     - setup met in the flow, and sign-off read -4.3 ps on the return pins (14 ends, run stopped before
       its end); SLVT over the 25% bound
   * - ECO at a 10 ps setup target, then threshold recovery (commit acd72bf, kept)
     - (as above)
     - +9.3 ps / 0, +2.4 ps
     - 22.7%
     - kept

The global route repair again decided most of each result. The denser M7 stubs over the partitions cut
the sign-off command's IR drop from 8.93% to 4.98% on a copy of a routed layout with the grid replaced,
but the one routed run that carried them lost 125 ps at global route and was stopped.

The kept layout's ECO stage repairs routed timing towards +10 ps of setup slack, because the sign-off
command had read the return pins' paths about 9 ps worse than the flow. Its second round ended at
+9.3 ps, and the third was taken back for too little gain. The repairs reach for super low threshold
cells first, and had left 33.8% of the top's cells in that flavour. The ECO stage then swaps them back to
low threshold, the cells with the most slack first and only where the path through the cell keeps 30 ps,
until they are 22% of the cells. Flavours share their outlines and pins, so no cell moves and no wire
changes. A first version that also swapped the clock tree's buffers moved the clock arrivals and left
setup at -0.8 ps and hold at -2.0 ps; the clock network is now left alone, and the swap changes no slack.

.. list-table::
   :header-rows: 1

   * - kept run (flow of commit acd72bf)
     - value
   * - setup at SS, func (WNS / TNS)
     - +9.3 ps / 0
   * - hold at FF / SS
     - +2.4 ps / +8.7 ps
   * - router violations, antenna violations
     - 0, 0
   * - standard cells, area
     - 144,831, 17,723 um2 (6.25% hold buffers, 22.73% SLVT)
   * - clock at SS: partition pins, top registers (min / mean / max)
     - 565.0 ps; 682.9 / 719.8 / 750.3 ps
   * - clock at FF: partition pins, top registers (min / mean / max)
     - 399.2 ps; 460.7 / 488.2 / 510.8 ps

Port budgets on extracted wires
-------------------------------

The third top sign-off (``runs/top-signoff.rst``) read -3.4 ps from ``ret_data[247]`` into
``u_ingress.g_lane[1].tail_entry[119]``, where the flow had +9.3 ps. The path carries three hold buffers
and its register is clocked about 80 ps ahead of the port budgets' reference register:

.. code-block:: text

   sign-off, SS func:   774.8  u_ingress.g_lane[11].tail_entry[59]/CLK (reference)
                       1229.8  input external delay
                       1551.0  data arrival time
                       1547.6  data required time
                         -3.4  slack (VIOLATED)

The constraints take the reference register at the mean clock arrival when they are read, and every
stage read them before its parasitics, so the reference was chosen on estimated wires. Read again on the
extracted layout, the reference moved from 760.3 ps to 765.2 ps and the path from +9.3 ps to +4.4 ps.
The remaining 8 ps come from the sign-off's extraction, whose mean register arrival at SS was 728.1 ps
against the flow's 719.8 ps. The ECO stage was run on the routed database of the kept layout with each
change below (about four minutes each). The first three ran on the budgets as read before extraction.

.. list-table::
   :header-rows: 1

   * - ECO
     - setup at SS (flow)
     - hold at FF (flow)
     - result
   * - repair at a 20 ps target
     - +9.3 ps
     - +2.4 ps
     - the third round was undone for too little gain, as at 10 ps
   * - repair at a 20 ps target, rounds for any gain
     - +10.4 ps
     - +2.3 ps
     - not kept: 1 ps for two more rounds
   * - hold buffers out of paths under 30 ps where hold keeps 5 ps
     - +10.1 ps
     - -7.0 ps
     - not kept: 704 buffers came out, buffers in series on one path were counted singly, and the worst
       path (``ret_valid[12]`` into a clock gate's enable) has none
   * - budgets read again, a clock buffer before each late register under 25 ps
     - +2.5 ps
     - +3.2 ps
     - not kept: 307 registers moved the mean arrival and the reference with it
   * - budgets read again, a regular threshold clock buffer before each late register under 15 ps
       (commit 252de08)
     - +5.2 ps
     - +3.2 ps (+10.8 ps at SS)
     - not kept: 9 registers, the latest now 48.7 ps after the mean clock arrival, past the port skew
       bound of 45.5 ps; its sign-off was stopped after slack passed at +5.1 ps
   * - budgets read again, one hold buffer off each path under 15 ps where hold keeps 10 ps
     - +5.2 ps
     - +3.2 ps
     - not kept: 5 buffers came out, and three tail registers stayed at +5.5 to +7.8 ps
   * - as commit 252de08 with a super low threshold clock buffer (commit 909bea8)
     - +5.2 ps
     - +3.2 ps (+10.8 ps at SS)
     - kept: the buffers add 15 to 18 ps, and the latest register stands 38.1 ps after the mean

The kept ECO reads the constraints again after each extraction, repairs at a 10 ps target, and gives each
register that ends a path under 15 ps, with 20 ps of hold slack at its input and 60 ps of setup slack at
its outputs, a super low threshold ``BUFx2`` in front of its clock pin. Seven of the nine registers so
treated already stood 17 to 21 ps after the mean arrival, so a regular threshold buffer (24 to 29 ps)
took them past the port skew bound. Only the new buffers are placed, the other cells are held, and the
touched clock nets are routed again. The final reports read the constraints after the extracted
parasitics too. The worst path is now ``ret_valid[12]`` into the enable of lane 12's head clock gate at
+5.2 ps, which the stopped sign-off of commit 252de08 read at +6.2 ps.

.. list-table::
   :header-rows: 1

   * - kept run (flow of commit 909bea8)
     - value
   * - setup at SS, func (WNS / TNS)
     - +5.2 ps / 0
   * - hold at FF / SS
     - +3.2 ps / +10.8 ps
   * - router violations
     - 0
   * - standard cells, area
     - 144,840, 17,724 um2 (6.25% hold buffers, 22.74% SLVT)
   * - clock at SS: partition pins, registers (min / mean / max)
     - 565.0 ps; 556.6 / 719.7 / 757.8 ps (the minimum is a partition pin)
   * - clock at FF: partition pins, registers (min / mean / max)
     - 399.2 ps; 394.4 / 488.1 / 519.4 ps

Trunk wires at the layer's width
--------------------------------

The sign-off run of the bf9fecc layout (``runs/top-signoff.rst``, "Trunk forks and ECO balancing") read
-14.1 ps setup and -9.4 ps hold where the flow had read +1.0 ps and +2.5 ps. Sign-off's extraction gives
the trunk's 0.16 um wires the resistance per length that the rules file holds for the layer's one width
(0.032 um), and the router's extraction follows the drawn width. From commit 2bdecaf the ECO stage reads
the trunk rule at the layer's width from its first extraction to its end and gives the rule its drawn width
back before the database is saved. Trunk nets that the router takes up meanwhile are routed again at that
width, and nets in router violations are routed again up to three times. The final reports read the trunk
the same way. The data ports are repaired with 6 ps of setup and hold in hand (``::port_margin``), and the
ECO's register skew step, which had been added for that difference, now only moves the clocks of clock
gates whose enables miss. Both runs below are ``make THREADS=8 wrb_top`` from the routed database of the
same commit.

.. list-table::
   :header-rows: 1

   * - run
     - flow setup at SS (WNS / TNS)
     - flow hold at FF
     - router violations
     - sign-off or flat timing
   * - register skew step kept (318 registers one buffer later)
     - -13.0 ps / -119.0 ps
     - +2.3 ps
     - 9
     - sign-off slack check alone (``signoff run signoff/wrb_top.toml --only slack -j 4``): setup -11.4
       ps, 13 endpoints, hold +1.2 ps
   * - register skew step left out (commit 2bdecaf)
     - -13.4 ps / -83.3 ps
     - +2.1 ps
     - 1 (a rect-only marker on ``clock_gates1_clk``)
     - ``make flat_timing`` on sign-off's parasitics: setup -11.3 ps (TNS -48.8 ps), hold +1.8 ps at FF,
       every partition port met

The flow now reads within 2 ps of sign-off, and the port hold misses of the bf9fecc layout are gone. What
remains is real setup. The worst paths run from the lane head control registers, whose leaf trees put
some of them 50 ps after their group's mean arrival (``u_ingress.g_lane[0].head_control[0]`` at 666 ps),
into the inputs of ``u_part1`` in column 0, an outer column. The ECO stage reads that
partition at -12.2 ps on its inputs and -9.4 ps on its outputs into the spine, so that moving its clock
gains nothing either way.

Judging the two partitions of each column apart, so that a single partition could get its clock one buffer
later, shifted ``u_part2`` and ``u_part5`` alone and left ``u_part1`` as it was. It ended the ECO's last
repair at -12.2 ps (TNS -122.8 ps) against -11.1 ps (TNS -55.1 ps) with whole columns, so it was not kept
(run of the ECO stage alone on the routed database of commit 2bdecaf, four threads).

The M6 jog and the last setup misses
------------------------------------

The sign-off run of the 2bdecaf layout failed its routing and drc checks on one jog of ``clock_gates1_clk``
on M6, and read setup -11.1 ps on the broadcast into ``u_part1``. The router's failing-path report on the
ECO stage's result put that path at 454 um of wire with 9 repeaters, running at 713 ps/mm against the 330
ps/mm of the router's best wires for the same distance: the lane logic ahead of it takes 278 ps, the
repeaters and wire 324 ps. Each row below is a run on the routed database of commit bc9aed5 (ECO and
final stages alone, eight threads) unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - ECO end (setup WNS / TNS at SS)
     - final report (setup WNS / TNS at SS, hold at FF)
     - router violations
     - result
   * - repeaters spaced again at global route: on chains of two-pin repeater nets whose global routes
       lie at least 60% on M6 and M7, a repeater out where the strong buffer ahead reaches the next pin
       within 100 um, then 110 um (whole flow from global route)
     - -
     - -
     - -
     - stopped at global route: 11, then 43 of 29,241 repeaters qualified. Of the 50,565 buffers
       between two two-pin nets, 36,547 have under a tenth of their global route on M6 and M7
   * - the trunk rule's spacing grown by the width taken off while it reads narrow, and router faults
       routed again with the nets within 0, 1, 2 and 3 um of them (six threads)
     - -9.2 ps / -23.3 ps
     - -4.1 ps / not recorded, +2.8 ps
     - 0
     - the jog is gone: 32 trunk nets were still taken up and routed again at the drawn width, and the
       second pass, with the 25 nets within 1 um, cleared the last violation
   * - and on each path under 10 ps, strong repeaters out where the buffer ahead reaches the next pin
       within 110 um (60 out)
     - -14.2 ps / -589.9 ps
     - -13.0 ps / -262.9 ps, +1.9 ps
     - 0
     - not kept: the repair put length buffers back on the path into ``u_part1``
       (``max_length266689``, ``max_length266734``) and left it at -13.0 ps
   * - the spacing and reach, with the last repair's closing steps (``-all_gains``: late nets that go
       round shortened, late registers' clocks moved)
     - -9.1 ps / -23.7 ps
     - -4.9 ps / -28.1 ps, +2.8 ps
     - 0
     - kept (commit 015e88b)
   * - and setup repair on global routes keeping the tracks beside long late nets free (whole flow,
       ``make THREADS=8 wrb_top``)
     - -16.5 ps / -503.2 ps
     - -18.0 ps / -294.2 ps, +2.5 ps
     - 0
     - not kept: -91.4 ps (TNS -7.44 ns) after the global route repair, and the ECO did not recover it

The spacing grown on the narrow-read rule did not keep the router off the trunk (32 trunk nets were taken
up, against 17 before), but the passes that take up the nets around a fault cleared the jog in each run.
The kept layout's last misses are the enables of two clock gates of lane 14 in column 1 from
``ret_valid[14]`` (-4.9 and -4.4 ps), whose copies sit a column away from the port, and the broadcast from
the lane head control registers into ``u_admit`` and the partitions of columns 3 and 0 (-2.4 to -1.1 ps).
