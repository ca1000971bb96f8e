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

Budget table, measured flat at SS: not yet measured on this layout (flat timing has not run on it).
The budget stands in the specification's clock section.
