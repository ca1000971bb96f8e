Top sign-off
============

Each run below is ``signoff run signoff/wrb_top.toml -j 10 --record`` on the routed top named with it,
with the partition of commit 40a58ef merged into its GDS, in both modes at the three corners. The
partition's own whole run of commit 9bfce0d passed (``runs/partition-signoff.rst``), so the levels check
passes from the first run below on.

Denser mesh, clock groups and ECO stage
---------------------------------------

The first run took the layout of commit c384877 (``runs/top-route.rst``, "Clock groups, a denser mesh
and an ECO stage") at commit dc61c8e. It took 67 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, crossings (7 of 7), placement, equiv, rtl, coverage, bench (16
       items), grid, parasitics, corners, macros, gatesim (24 runs), power, lvs, routing, exceptions,
       constrained, sdc, levels, goals
     - pass
   * - mutants
     - pass (the survivor left in control logic is the reset term of a staging entry's clock gate)
   * - drc (471 of the die's 2,352 windows)
     - pass: 325,002 markers in 15 rules that stock blocks break too, not judged
   * - slack
     - open: setup at SS in func -48.7 ps, 152 of 36,414 ends missing by 1.43 ns in all; hold at SS in
       shift -2.2 ps at one end. Both worst ends are the core reset pin into its synchronizer.
   * - clocks
     - open: port skew 50.5 ps at SS, 47.1 ps at TT and 46.8 ps at FF (at most 45.5 ps), latest at
       ``u_ingress.g_lane[0].head_payload[83]`` (816.7 ps against a mean of 766.2 ps); 104 of 8,702
       port registers over at SS
   * - electrical
     - fail: 16 register port inputs (``reg_addr[0]``, ``reg_wdata[10]`` and others) meet logic with
       no buffer between
   * - ir
     - open: 8.93% on VDD (62.5 mV at ``u_part4``) and 9.40% on VSS (65.8 mV at ``u_part3``), at
       most 2.0%
   * - record
     - 14 figures written to ``runs/signoff.csv``: setup -48.7 ps, hold -2.2 ps, 700.2 mW on the
       workload (estimate, 540 mW of it the eight partitions), 28,769 synthesized cells, 19,382 um2 of
       cells

The verdict was SIGNOFF FAIL on electrical alone, with ir, slack and clocks on the pending list.

Against the earlier layout's run (setup -58.0 ps with 1,333 failing ends, port skew 86.5 ps with 2,120
port registers over) the clock groups closed most of the port skew and most of the failing ends. Three
causes remained:

* The flow had buffered all 45 register port inputs after global placement, but the later setup repairs
  removed 16 of the buffers, since they take out buffers that they did not place.
* The core reset enters only its synchronizer, bounded by ``set_max_delay`` in the functional mode.
  The shift mode timed it as an ordinary input with a hold check, and its synchronizer flops are clocked
  about 60 ps after the mean, so hold repair put 89 ps of buffers on the pin's path and the functional
  bound then failed. During the shift the pin never moves, and every scan flop takes its scan input.
* The IR check adds each partition's own run's 67.5 mW at the partition's supply pins. Its current file
  shows the current entering each of the partition's twelve M6 supply stripes at the stripe's centre,
  from where it runs along the 0.288 um stripe to the nearest M7 stubs (every 10 um) and up them to the
  M8 straps, up to 8 mA in a stub. The worst nodes are the partitions' centres. The spine's own worst
  cell sat at 2.13%, beside the north row.

Reset held in shift, port buffers kept, denser M8
-------------------------------------------------

The second run took the layout of commit 46fb428 (``runs/top-route.rst``, "Reset in the shift mode, port
buffers and the last ECO") at commit 8c79c00, and was stopped partway, once the slack check had failed,
so that the ECO stage could take up what it showed. The checks that ended before the stop all passed but one.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, placement, crossings, rtl, coverage, bench, grid, equiv, lvs,
       parasitics, corners, electrical
     - pass (electrical now finds a buffer on every register port input)
   * - slack
     - fail: setup at SS in func -4.3 ps at ``ret_data[355]``, 14 ends missing by 21 ps in all
   * - the rest
     - not run (stopped)

The flow had ended that layout at +5.0 ps, so the sign-off command read the return pins' paths about
9 ps worse than the flow's own extraction. The ECO stage's setup target went to 10 ps for the next
layout.

ECO at a 10 ps target and threshold recovery
--------------------------------------------

The third run took the layout of commit acd72bf, rebuilt from an empty build folder (``make THREADS=8 all``)
and identical to the kept run of ``runs/top-route.rst``, at commit b8c587a with ``-j 10``. The partition's
whole run of the same session had passed (``runs/partition-signoff.rst``). It took 79 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, crossings, equiv, placement, grid, coverage, bench (16 items), rtl,
       parasitics, electrical, corners, power, macros, gatesim (24 runs), lvs, mutants, routing, drc,
       exceptions, clocks, constrained, sdc, levels, goals
     - pass
   * - slack
     - fail: setup at SS in func -3.4 ps from ``ret_data[247]`` to
       ``u_ingress.g_lane[1].tail_entry[119]``, 2 of 36,414 ends missing by 3.4 ps in all; hold +3.4 ps
   * - ir
     - open: 6.35% on VDD (44.5 mV at ``u_part5``) and 7.39% on VSS (51.8 mV at ``u_part3``), at most
       2.0%
   * - clocks
     - port skew 28.3 ps at SS, 24.6 ps at TT and 33.3 ps at FF (at most 45.5 ps), clock slew 31.0 ps,
       mean register arrival 728.1 ps at SS
   * - record
     - setup -3.4 ps, hold +3.4 ps, 682.0 mW on the workload (estimate), 17,723 um2 of cells

The verdict was ``SIGNOFF FAIL wrb_top (not signed off): 27 passed; failed: slack; open: ir``. Port skew
and the port buffers now pass, and the denser M8 straps cut the IR drop from 8.93% and 9.40%.

The flow had ended this layout at +9.3 ps on the same path. Two effects made up the 12.7 ps. The
constraints place the port budgets at the registers' mean clock arrival as it stands when they are read,
and every stage read them before extraction, so the flow's reference register sat 4.9 ps early. The rest
is the sign-off's own extraction, whose register clock arrivals average 728.1 ps at SS against the flow's
719.8 ps. ``runs/top-route.rst`` ("Port budgets on extracted wires") records the ECO that followed.

Port budgets on extracted wires
-------------------------------

The fourth run took the layout of commit 252de08 (``runs/top-route.rst``, "Port budgets on extracted
wires") with ``-j 12``, and was stopped after 28 minutes, once its slack check had passed. Every check that
ended passed: lock, size, design, structure, crossings, placement, rtl, bench, equiv, coverage, grid,
macros, parasitics, electrical, corners, gatesim, power and slack. Setup at SS was +5.1 ps
(``ret_data[515]`` into ``u_ingress.g_lane[4].tail_entry[3]``, which the flow read at +10.7 ps), the clock
gate enable from ``ret_valid[12]`` +6.2 ps, and hold +3.4 ps. The run was stopped because the flow's clock
report put that layout's latest port register 48.7 ps after the mean arrival, past the port skew bound of
45.5 ps that the clocks check applies near the end of a run, and the next layout moves it back.

Super low threshold skew buffers
--------------------------------

The fifth run took the layout of commit 909bea8 at that commit with ``-j 12``
(``signoff run signoff/wrb_top.toml -j 12 --record``). It took 73 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, crossings, placement, rtl, bench (16 items), equiv, coverage, grid,
       macros, parasitics, electrical, corners, gatesim (24 runs), power, lvs, mutants, drc, routing,
       clocks, exceptions, constrained, sdc, levels, goals
     - pass
   * - slack
     - pass: setup +5.1 ps at SS in func (``ret_data[515]`` into ``u_ingress.g_lane[4].tail_entry[3]``),
       +153.5 ps at FF, +218.7 ps in shift; hold +3.4 ps at FF and +9.3 ps at SS
   * - clocks
     - pass: port skew 35.0 ps at SS (``u_ingress.g_lane[3].tail_entry[96]``, one of the skewed
       registers, at 763.1 ps against a mean of 728.1 ps), 29.1 ps at TT and 33.3 ps at FF, clock slew
       31.0 ps, register skew 63.3 ps
   * - ir
     - open: 6.35% on VDD (44.5 mV at ``u_part5``) and 7.39% on VSS (51.8 mV at ``u_part3``), at most
       2.0%, unchanged from the third run since the grid is the same
   * - record
     - setup +5.1 ps, hold +3.4 ps, 682.0 mW on the workload (estimate), 17,724 um2 of cells

The verdict was ``SIGNOFF OPEN wrb_top (not signed off): 28 passed; open: ir``. Every check but the IR
drop passes, and that one stands in ``signoff/pending`` with its figure and cause.

Trunk forks and ECO balancing
-----------------------------

The sixth run took the layout of commit bf9fecc (``signoff run signoff/wrb_top.toml -j 10 --record``)
and took 131 minutes. It read the pending rows of that commit, one of which (``wrb_top:ir``) had already
been removed from the working tree after the ir check alone had passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, crossings, placement, rtl, equiv, lvs, coverage, grid, parasitics,
       electrical, corners, bench, macros, gatesim, power, mutants, routing, drc, exceptions, clocks,
       constrained, sdc, levels, goals
     - pass
   * - slack
     - open: setup -14.1 ps at SS in func (``ret_valid[14]`` into the enable of the column 1 copy of lane
       14's tail gate, 9 endpoints miss), hold -9.4 ps at FF (``ret_lane[17]`` into
       ``u_ingress.g_lane[3].head_control[2]``, 59 endpoints), -2.9 ps at TT (11) and -1.5 ps at SS (2)
   * - ir
     - fail on the stale pending row only: the drop itself passed, as in the run recorded in
       ``runs/top-ir.rst``
   * - record
     - setup -14.1 ps, hold -9.4 ps, 695.4 mW on the workload (estimate), 19,454 um2 of cells

The verdict was ``SIGNOFF FAIL wrb_top (not signed off): 27 passed; failed: ir; open: slack``. The flow
had ended this layout at +1.0 ps setup and +2.5 ps hold.

The difference comes from the clock trunk. Sign-off's extraction gives the 93 um M6 segment of
``clock_trunk0_clk`` 1,108 ohm, which is 11.9 ohm/um, the rules file's value for the layer's one width
(0.032 um). The GDS carries the wire at its drawn 0.16 um, and the router's extraction reads the whole net at
768 ohm and 55 fF against sign-off's 2,799 ohm and 26 fF. Setting the cut layers' resistance or choosing
one of the router's older extraction engines changed nothing. With the trunk rule's M6 and M7 width set to
the layer's own width during extraction only, the router's extraction gave 2,763 ohm and 27 fF for that
net, and the slack of every top port read within a few ps of sign-off's:

.. list-table::
   :header-rows: 1

   * - worst port path, layout of bf9fecc
     - router, drawn width
     - router, layer width
     - sign-off
   * - setup at SS (``ret_valid[14]`` into the gate enable)
     - +1.0 ps
     - -11.5 ps
     - -14.3 ps
   * - hold at FF (``ret_lane[17]`` into ``g_lane[3].head_control[2]``)
     - +3.3 ps
     - -9.5 ps
     - -10.7 ps
   * - sign-off minus router over all 5,950 port paths, setup (5th percentile / median)
     - -13.6 / -2.9 ps
     - -3.8 / +3.8 ps
     -
   * - the same, hold at FF
     - -20.7 / -6.5 ps
     - -4.9 / +0.4 ps
     -

The sign-off column here is the router's timer on sign-off's SPEF, which puts these two paths 0.2 and
1.3 ps below sign-off's own report. The ECO stage and the final reports now read the trunk rule at the
layer's width, and the ECO repairs the data ports with 6 ps of setup and hold in hand
(``::port_margin`` in the constraints), which covers the 5th percentile of what remains.

Trunk read at the layer's width
-------------------------------

The seventh run took the layout of commit 2bdecaf (``signoff run signoff/wrb_top.toml -j 10 --record``,
146 minutes, beside the project's own checks and the hand-off).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, crossings, placement, equiv, rtl, grid, bench, macros, gatesim,
       coverage, parasitics, electrical, corners, power, lvs, mutants, exceptions, clocks, constrained,
       sdc, levels, goals
     - pass
   * - ir
     - pass: 1.76% on VDD and 1.79% on VSS, at most 2.0%
   * - slack
     - open: setup -11.1 ps at SS in func (``u_ingress.g_lane[11].head_control[2]`` into
       ``u_part1/ln_valid[11]``, 8 endpoints, -39.7 ps in all); hold met in every mode at every corner
       (+1.8 ps)
   * - drc
     - fail: rule M6.AUX.3 (M6 may not bend), 2 markers at (409.10, 152.64) on ``clock_gates1_clk``
   * - routing
     - fail: 3 rect-only markers on M6 at the same place on ``clock_gates1_clk``
   * - record
     - setup -11.1 ps, hold +1.8 ps, 695.2 mW on the workload (estimate), 19,462 um2 of cells

The verdict was ``SIGNOFF FAIL wrb_top (not signed off): 26 passed; failed: routing, drc; open: slack``.

Reading the trunk as sign-off does cleared every hold miss and the port paths into the clock gates' enables,
and sign-off's setup figure is 2.3 ps better than the flow's own (-13.4 ps). What remains of setup is the
broadcast into ``u_part1`` (``runs/top-route.rst``). The bend is new. The ECO stage reads the trunk rule at
the layer's width, the router took up 17 trunk nets in that time, and the stage routes them again at the
drawn 0.16 um at its end. One of them, the net from the tap of column 1 to its clock gates, kept a jog on M6
that the router's own check reports as a rect-only marker (the one router violation of the flow's final
report) and that the deck forbids. Routing the stage's router faults again three times did not remove it.

Layout of commit 015e88b: slack and routing checks alone, and drc
------------------------------------------------------------------

The ECO stage of commit 015e88b routes the router's faults again with the nets around them and ends with
the router's closing steps (``runs/top-route.rst``, "The M6 jog and the last setup misses"). ``make
THREADS=8 wrb_top`` at that commit rebuilt the top from its floorplan and wrote the same final DEF (SHA-1
08c29065) as the run of the ECO stage alone on the routed database of commit bc9aed5. Its flow reads setup
-4.9 ps (TNS -28.1 ps) at SS, hold +2.8 ps at FF and no router violation. Within the session's time the
sign-off command ran on it as ``signoff run signoff/wrb_top.toml --only slack,routing -j 8 --out
build/signoff_quick_a`` and ``signoff run signoff/wrb_top.toml --only drc -j 6 --out
build/signoff_quick_b``, side by side, not as a whole recorded run.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1086 s
           fail setup/func/SS: -0.006017 ns (at least 0), ret_valid[14] to
           u_ingress.g_lane[14].u_head_gate.u_icg_column1/ENA; 20 of 36452 endpoints miss, by 0.03859 ns in all
   FAIL  routing      6 of 7 items passed, 2185 s
           fail pending/*: nothing fails under the pending row wrb_top:routing: remove the row
   figures: wire_length_um=4.4044e+06 period_ns=0.909 setup_slack_ns=-0.006017 hold_slack_ns=0.000339
   SIGNOFF FAIL wrb_top (not signed off): 0 passed; failed: routing; open: slack; not run: ...

The routing check found nothing on the layout; it failed only because the pending row
``wrb_top:routing`` still stood, and the row is now removed. Setup misses by 6.0 ps at SS on 20 endpoints,
against 11.1 ps on 8 for the layout of 2bdecaf, and hold is met at every corner by 0.3 ps. The worst ends
are the enables of the two clock gates of lane 14 in column 1, fed from ``ret_valid[14]`` a column away,
and the broadcast from the lane head control registers into ``u_admit`` and the partitions.

The drc check ended after 4,462 s:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4462 s
           fail pending/*: nothing fails under the pending row wrb_top:drc: remove the row

The deck found nothing on the layout, so the jog of the 2bdecaf layout is gone, and the row
``wrb_top:drc`` is removed. Of the top's checks, only slack is still open. The other checks of the
whole run were not run on this layout.

The pending row for the setup miss, narrowed to its item
--------------------------------------------------------

The row that stood for the setup miss was keyed ``wrb_top:slack``, which excused every item of the slack
check, hold at every corner and both modes included, although its reason explained only setup in
``func`` at SS. It is now keyed ``wrb_top:slack:setup/func/SS``. The layout of commit 015e88b was rebuilt
from an empty build folder at commit 089d2e3 (``make THREADS=8 wrb_part wrb_top``, final DEF SHA-1 08c29065
as before), and ``signoff run signoff/wrb_top.toml --only slack -j 4 --out build/signoff_slack_frozen``
ran with the narrowed row:

.. code-block:: text

   fail setup/func/SS: -0.006017 ns (at least 0), ret_valid[14] to
   u_ingress.g_lane[14].u_head_gate.u_icg_column1/ENA; 20 of 36452 endpoints miss, by 0.03859 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.006017 hold_slack_ns=0.000339
   SIGNOFF PARTIAL wrb_top (not signed off): 0 passed; open: slack; not run: ...

Only that item failed, and the other 35 items of the check passed under the narrowed row, hold at +0.3 ps
among them. A new miss in any other item now fails the run.
