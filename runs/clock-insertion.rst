Clock insertion delay
=====================

Target: 590 ps at every flop and macro clock pin, flat at SS (aim 560 ps), skew at most 100 ps.
Starting point: 763.1 ps at the latest top register flat at SS on the layout of 909bea8, with the
partition clock pins at 562 to 586 ps (``runs/top-signoff.rst``).

Trunk curve
-----------

``scripts/trunk_curve.tcl`` routes a straight chain of repeaters on M6 and M7 and extracts it at the slow
corner. Measured on this machine (working tree of commit 60d3ecf, results kept only in the build folder):

.. list-table::
   :header-rows: 1

   * - repeater, wire width, hop
     - ps per 100 um
     - slew (ps)
   * - BUFx24, 2x minimum width, 100 um (the trunk of 909bea8)
     - 34.3
     - -
   * - BUFx16f, 0.16 um, 200 um
     - 19.2
     - 34.7
   * - BUFx16f, 0.16 um, 250 um
     - 17.8
     - 41.7
   * - INVx13, 0.16 um, 100 um
     - 20.8
     - 41.4

The trunk now takes BUFx16f at up to 215 um on 0.16 um wires with 0.064 um spacing (commit 6cb608e).

Top flow runs
-------------

Both runs use the partition of the working tree of commit 88fc5c9 (square supply pins; its final
flow figures: setup +12.8 ps at SS, hold +8.8 ps at FF, mean insertion 172.3 ps inside the partition,
skew 14.0 ps), with ``make THREADS=8 wrb_top``.

.. list-table::
   :header-rows: 1

   * - run
     - gate copies
     - tree target
     - partition pins, SS
     - top flops (min, mean, max), SS
     - setup / hold (ps)
   * - gates split per column and into clusters of at most 130 registers
     - 62
     - 565.3 ps
     - 595 to 613 ps (global route estimate)
     - 595, 775, 822 (global route estimate)
     - -96.9 / +20.0 at global route; hold buffers 9.35%, SLVT 32.4%; routed with 85 violations
       left, and the ECO stage stopped on 6 shorts (RCX-0577)
   * - gates split per column only (commit 6cb608e)
     - 38
     - 546.1 ps
     - 490.0 to 526.2 ps (final, flow extraction)
     - 490.0, 660.7, 729.1 (final, flow extraction)
     - -36.0 / -10.6 at SS, -13.0 at FF after the ECO stage; routed clean; hold buffers 5.60%,
       SLVT 20.7%

Splitting into clusters made more, smaller trees, but each copy's enable logic had to reach it and the
tree builder's target rose, so it lost on every figure and is off (``gate_cluster_limit 0`` in
``flow/wrb_top/cts.tcl``).

What limits the per-column run: the partition clock pins now come 60 to 80 ps earlier than on 909bea8,
but the top's gated registers still reach 729 ps at the flow's extraction, so adding the partition's
172 ps to the latest partition pin (526 ps) gives about 700 ps at the latest partition flop. The
partition pins are still padded to the slowest gate group's tree (the partitions' groups took 8 to 9
delay cells in both runs). The run was not signed off and has no flat timing yet; its setup and hold
misses after the ECO stage have to close before a sign-off run.

Trunk forks, tree buffers and balancing on extracted wires
----------------------------------------------------------

The per-column layout rebuilt from a new build folder gave the same figures (the flow repeats exactly at 8
threads). Its final extraction splits the clock path as follows (SS, midway between early and late, in ps):

.. list-table::
   :header-rows: 1

   * - point
     - per-column layout (6cb608e)
     - forks and tree buffers
   * - first buffer output (``clock_entry``)
     - 55.1
     - 54.0
   * - trunk at the spine's east end (``clock_trunk0``)
     - 84.8
     - 84.4
   * - taps
     - 349.4 to 367.1
     - 310.1 to 318.7
   * - partition clock pins
     - 490.6 to 526.2
     - 438.6 to 484.9
   * - free top registers, mean by column
     - 650.2 to 692.9
     - 611.3 to 622.1

Three causes showed in the routed trunk and the trees:

- A straight hop of 204 um took 59 ps, against 38 ps on the measured curve, because the routed trunk
  jogs between M6 and M7 around the broadcast's M6 wires (20 via pairs on one hop). Each fork, where one
  buffer drove both ways, took 80 to 106 ps for 209 um. Each fork now has a buffer for each way, at the
  same stage count (``clock_left_centre``/``clock_right_centre`` and ``clock_quarter0`` to ``3``).
- The tree builder drove the gates' and leaves' first stages with ``BUFx4`` and ``BUFx6f``, at 55 to
  62 ps with slews up to 85 ps. The top's tree now takes ``BUFx8`` and larger only.
- The balancing ran on placement estimates, which put the gated trees 30 to 40 ps further from their
  routed arrival than the partitions and the free registers, so every group was padded to the latest
  estimate. The ECO stage now balances the groups again on extracted wires: delay cells come out of
  groups that arrive late and go in front of early ones, toward the latest arrival that no removal can
  lower, in up to three routed and extracted rounds.

A spacing of three tracks on each side of the trunk (0.192 um in place of 0.064 um) was tried first, to
keep it off its neighbours. The global router then detoured the trunk (taps at 471 to 488 ps against 387
to 405 ps on global routes), and the ECO stage stopped on two shorts that the reroute left
(RCX-0577), so that rule was dropped.

The ECO stage's extraction had not reached the timing scenes: without the SPEF round trip, the scenes saw
no wires (tap output 106.6 ps against 310.1 ps with them). Every extraction of that stage now goes
through a SPEF file, so the last repair, the late-register skew and the threshold swap read wired timing.

.. list-table::
   :header-rows: 1

   * - run (``make THREADS=8 wrb_top``)
     - top flops, SS (mean, max)
     - partition pins, SS
     - setup SS / hold FF (ps)
     - hold buffers, SLVT
   * - per-column layout, rebuilt
     - 660.7, 729.1
     - 490.0 to 526.2
     - -36.0 / -13.0
     - 5.60%, 20.72%
   * - forks and tree buffers, trunk spacing 0.192 um
     - (ECO stopped, RCX-0577)
     - (groute: 620 to 638)
     - -
     - -
   * - forks and tree buffers
     - 615.7, 656.5
     - 437.1 to 485.0
     - -24.0 / -5.3
     - -
   * - forks, tree buffers, balancing on extracted wires
     - 608.2, 636.2
     - 426.4 to 434.8
     - -8.9 / +2.9
     - 9.03%, 19.68%
   * - the same, outer columns' partitions one buffer later (commit 0bd2a2d)
     - 608.2, 637.4
     - 427.0 to 448.8
     - -5.1 / -1.9
     - 9.06%, 19.73%
   * - the same, late gates one buffer later and a last repair (commit bf9fecc)
     - 608.4, 637.4
     - 427.0 to 448.8
     - +1.0 / +2.5 (SS), +3.0 (FF)
     - 9.06%, 19.74%

In the last run the ECO balancing took out 70 of the tree stage's delay cells and added cells in front of 17 groups, and the
groups ended between 597 and 628 ps at the flow's extraction. The remaining setup miss is the lane
valid broadcast from ``u_ingress.g_lane[0].head_control[0]`` into ``u_part1/ln_valid[0]`` (-8.9 ps),
eight repeaters and eight levels of logic long; the repair's rounds end short of it. The partitions'
outputs into the spine kept 9 to 105 ps, so the ECO stage now gives a column's partitions their clock one
buffer later where that helps its worst side (columns 0 and 3, -8.9 and -5.2 ps into them, 10.5 and
9.1 ps out of them). That run (commit 0bd2a2d) ends at -5.1 ps setup, from ``ret_valid[14]`` into the
enable of lane 14's head gate copy in column 1, a clock gating check that the repair does not take, and
-1.9 ps hold at FF, from ``u_ingress.g_lane[2].head_payload[61]`` to ``u_release.after_last[16]``
after the late-register skew step. The ECO stage now also gives a clock gate whose enable misses setup
its clock one buffer later, as it does a late register, and repairs hold and setup once more after those
buffers. That run (commit bf9fecc) ends the flow at +1.0 ps setup at SS and +2.5 ps hold, with no router
violation and no antenna violation, and went to sign-off.

Flat timing of the layout of commit 0bd2a2d (``make THREADS=4 flat_timing`` with the top netlist, DEF and
SPEF of the flow and the partition netlist and SPEF of its sign-off run) gives setup -6.3 ps at SS
(TNS -10.5 ps), hold -3.8 ps at SS in shift and -1.9 ps at FF, no hold miss at any of the 2,835
partition ports, and the budget table:

.. list-table::
   :header-rows: 1

   * - part of the clock path, SS func
     - budget
     - measured
   * - clock pin to the first buffer's output
     - 40
     - 55.0
   * - trunk, per 100 um
     - 25
     - 30.3 to 32.0
   * - clock pin to the tap outputs
     - 300
     - 307.7 to 322.5
   * - tap output to the partition clock pins
     - 20
     - 105.8 to 135.3
   * - inside the partition, clock pin to its mean flop
     - 180
     - 163.6 to 164.8
   * - tap output to the top's registers (mean, latest)
     - 200
     - 294.3, 329.7
   * - latest flop or macro clock pin
     - 560 (target 590)
     - 637.4

Skew over the 48,791 flop and macro clock pins is 53.4 ps (584.0 to 637.4 ps). The gated trees set the
floor: tap to the clock gates takes about 110 ps through the tree builder's two stages, and the gate to
its registers about 145 ps, against 200 ps for both in the budget. The partitions, at about 190 ps behind
their tap, are held back to them by delay cells (tap to partition pins 106 to 122 ps against 20 ps).
Flat timing of the layout of commit bf9fecc, on the same parasitics, gives the same clock figures
(637.4 ps latest, skew 53.4 ps), setup +1.6 ps at SS, hold met at FF and TT in both modes and -3.8 ps at
SS in shift, and no hold miss at the partition ports. Insertion therefore stays over its target (637.4 ps
against 590 ps). Cutting it further needs the
clock gates nearer their taps, with their enables placed and buffered for a clock that then arrives about
100 ps earlier, or a clear track for the trunk.

On sign-off parasitics
----------------------

``make THREADS=4 flat_timing`` on the parasitics of the top's sign-off run of commit bf9fecc (started with
``signoff run signoff/wrb_top.toml -j 10 --record``, not ended when this was written) reads the clock
about 30 ps later than the flow's extraction, mostly in the trunk:

.. code-block:: text

   clock pin to the first buffer's output                         48.0
   trunk, per 100 um (east end to the buffers before the taps)   36.7 to 37.6
   clock pin to the tap outputs                         343.7 to 352.3
   tap output to the partition clock pins               103.6 to 132.2
   inside the partition, clock pin to its mean flop     163.3 to 164.6
   tap output to the top's registers, mean and latest     287.8, 322.8
   latest flop or macro clock pin                                666.5

   MISS flat_setup: SS func: WNS -14.0 ps, TNS -61.6 ps
   MISS flat_hold: SS func: WNS -1.5 ps; SS shift: -4.4 ps; TT func: -2.9 ps; FF func: -9.6 ps; FF shift: -3.1 ps
   MISS flat_insertion: SS func: 666.5 ps at the latest flop or macro clock pin, limit 590 ps
   PASS flat_skew: SS func: 55.3 ps over 48791 clk flop and macro clock pins (611.2 to 666.5 ps)
   PASS flat_port_hold: 0 of 2835 partition ports miss hold at every corner and mode

The flow's ECO stage closes on its own extraction (+1.0 ps setup, +2.5 ps hold), which reads these
paths 15 ps more optimistic for setup and 12 ps for hold than the sign-off parasitics, so the layout is
not yet closed by the project's own flat check either.

Trunk read at the layer's width
-------------------------------

From commit 2bdecaf the ECO stage balances the clock groups on an extraction that reads the trunk's wide
wires as sign-off's does (``runs/top-route.rst``, "Trunk wires at the layer's width"). ``make THREADS=2
flat_timing`` on the parasitics of the top's sign-off run of that layout reads:

.. code-block:: text

   clock pin to the first buffer's output                         48.6
   trunk, per 100 um (east end to the buffers before the taps)   36.2 to 36.7
   clock pin to the tap outputs                         340.3 to 345.1
   tap output to the partition clock pins               102.3 to 118.6
   inside the partition, clock pin to its mean flop     163.3 to 164.6
   tap output to the top's registers, mean and latest     289.7, 318.5
   latest flop or macro clock pin                                658.9

   MISS flat_insertion: SS func: 658.9 ps at the latest flop or macro clock pin, limit 590 ps
   PASS flat_skew: SS func: 61.1 ps over 48791 clk flop and macro clock pins (597.8 to 658.9 ps)

The flow's final report, which now reads the trunk the same way, puts the latest top register at 648.5
ps and the mean at 625.3 ps. The trunk's 36 ps per 100 um is what sign-off's extraction gives the 0.16 um
wires, whose resistance it takes at the layer's one width in the rules file. The measured curve's 19 ps
per 100 um (``scripts/trunk_curve.tcl``) holds for the router's extraction at the drawn width only, so
the wide rule gains nothing in the signed-off figure, and the trunk and the gated trees remain the causes
of the miss.
