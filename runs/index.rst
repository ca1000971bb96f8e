Runs
====

Each row is a run that decided something. WNS and TNS are setup at the slow corner, hold is the worst
hold slack at the fast corner, overflow is the global router's, and DRC counts the router's markers.
Area is standard-cell area. A dash means that the run did not reach the step, and "not recorded" marks
a figure that the run's record does not keep. Runs marked "not kept" were made on commits that are not
in this history, and ``runs/top-route.rst`` says which scripts they used.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 9 9 8 9 6 9 8

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - partition synthesis, depths 2 to 4
     - 1aec6b2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 4,896 / 5,711 / 6,617
     - first-synthesis
   * - top synthesis
     - 1aec6b2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 4,137
     - first-synthesis
   * - partition, first outline
     - 1aec6b2
     - detailed placement
     - +46.2
     - 0
     - -
     - -
     - -
     - -
     - partition-outline
   * - partition, first outline
     - f3633cb
     - GDS
     - -
     - -
     - -
     - -
     - -
     - 5,036
     - partition-outline
   * - top, first outline, run 1
     - f3633cb
     - placement
     - -805
     - -604.6
     - -
     - -
     - -
     - -
     - top-placement
   * - top, first outline, run F
     - f3633cb
     - global route
     - +6.8
     - 0
     - -
     - 4,370
     - -
     - 12,313
     - top-placement
   * - partition sized after growth
     - 926dec4
     - GDS
     - +7.3
     - 0
     - +11.0
     - 0
     - 0
     - 4,966
     - partition-outline
   * - top on the wider die
     - 926dec4
     - global route
     - -39.8
     - -1.98
     - -
     - 5,007
     - -
     - -
     - partition-outline
   * - partition sign-off, first outline
     - 926dec4
     - sign-off
     - +12.9
     - 0
     - +8.4
     - 0
     - 0
     - 5,036
     - partition-signoff
   * - top, lanes and repeaters in bands
     - not kept
     - global route
     - -8.4
     - -0.05
     - -
     - 142
     - -
     - -
     - top-route
   * - top to GDS (kept)
     - not kept
     - GDS
     - -37.4
     - -7.87
     - -0.7
     - 244
     - 0
     - 19,158
     - top-route
   * - top, routed timing repair as a last stage
     - not kept
     - GDS
     - -239.0
     - -14.6
     - +10.0
     - -
     - -
     - -
     - top-route
   * - top, port buffers and clocks balanced on global routes
     - not kept
     - GDS
     - -195.7
     - -78.8
     - +1.3
     - -
     - -
     - 19,027
     - top-route
   * - top sign-off
     - not kept
     - sign-off
     - -58.0
     - -24.72
     - +0.4
     - -
     - pass
     - 19,158
     - top-signoff
   * - flat timing of both levels
     - not kept
     - sign-off parasitics
     - -42.1
     - -8.06
     - -0.0
     - -
     - -
     - -
     - own-checks
   * - partition sign-off, frozen RTL
     - not kept, back end of 40a58ef
     - sign-off
     - +5.6
     - 0
     - +8.3
     - 0
     - pass
     - 4,986
     - partition-signoff
   * - partition sign-off, frozen RTL, pass
     - 9bfce0d
     - sign-off
     - +5.6
     - 0
     - +8.3
     - 0
     - pass
     - 4,986
     - partition-signoff
   * - top, a group for each clock gate, denser mesh, ECO stage
     - c384877
     - GDS
     - -44.7
     - -2.39
     - +2.3
     - not recorded
     - 0
     - 19,382
     - top-route
   * - top sign-off, run 1
     - layout of c384877
     - sign-off
     - -48.7
     - -1.43
     - -2.2 (SS shift)
     - -
     - pass
     - 19,382
     - top-signoff
   * - top, reset held in shift
     - not kept
     - GDS
     - -116.3
     - -59.4
     - +2.1
     - not recorded
     - 0
     - -
     - top-route
   * - top, port buffers kept
     - not kept
     - GDS
     - -14.0
     - -0.03
     - +2.1
     - not recorded
     - 0
     - -
     - top-route
   * - top, M7 stubs every 5 um over the partitions
     - not kept
     - global route
     - -125.1
     - -19.8
     - -
     - not recorded
     - -
     - -
     - top-route
   * - top, M8 every 10 um
     - 46fb428
     - GDS
     - +5.0
     - 0
     - +2.4
     - not recorded
     - 0
     - -
     - top-route
   * - top sign-off, run 2 (stopped)
     - layout of 46fb428
     - sign-off
     - -4.3
     - -0.02
     - -
     - -
     - -
     - -
     - top-signoff
   * - top, ECO at a 10 ps target and threshold recovery (kept)
     - acd72bf
     - GDS
     - +9.3
     - 0
     - +2.4
     - 246
     - 0
     - 17,723
     - top-route
   * - partition sign-off, repeated on a new machine, pass
     - b8c587a
     - sign-off
     - +5.6
     - 0
     - +8.3
     - 0
     - pass
     - 4,986
     - partition-signoff
   * - top sign-off, run 3
     - layout of acd72bf
     - sign-off
     - -3.4
     - -0.003
     - +3.4
     - -
     - pass
     - 17,723
     - top-signoff
   * - top ECO, port budgets read again and late registers skewed
     - 252de08
     - GDS
     - +5.2
     - 0
     - +3.2
     - 246
     - 0
     - 17,724
     - top-route
   * - top sign-off, run 4 (stopped)
     - layout of 252de08
     - sign-off
     - +5.1
     - 0
     - +3.4
     - -
     - -
     - -
     - top-signoff
   * - top ECO, super low threshold skew buffers (kept)
     - 909bea8
     - GDS
     - +5.2
     - 0
     - +3.2
     - 246
     - 0
     - 17,724
     - top-route
   * - top sign-off, run 5 (open: IR drop)
     - layout of 909bea8
     - sign-off
     - +5.1
     - 0
     - +3.4
     - -
     - pass
     - 17,724
     - top-signoff
   * - flat timing of both levels
     - layout of 909bea8
     - sign-off parasitics
     - -6.1
     - -0.09
     - -2.2
     - -
     - -
     - -
     - own-checks
   * - partition, square supply pins, whole sign-off
     - 88fc5c9 (tree)
     - sign-off
     - +19.7
     - 0
     - +5.1
     - -
     - pass
     - 4,933
     - partition-signoff
   * - top, gate copies per column and in clusters of 130 (dropped)
     - working tree
     - ECO stopped (RCX-0577)
     - -96.9 (groute)
     - -42.0
     - +20.0
     - 1,277
     - 85
     - 18,133
     - clock-insertion
   * - top, gate copies per column, new trunk
     - 6cb608e
     - GDS
     - -36.0
     - -1.88
     - -13.0
     - -
     - 0
     - 18,978
     - clock-insertion
   * - top quick IR on the 6cb608e layout
     - 6cb608e
     - own analysis
     - -
     - -
     - -
     - -
     - -
     - -
     - top-ir
   * - partition, rebuilt in a new build folder, whole sign-off
     - 992f367
     - sign-off
     - +19.7
     - 0
     - +5.1
     - -
     - pass
     - 4,933
     - partition-signoff
   * - top, trunk forks and tree buffers, trunk spacing 0.192 um (dropped)
     - working tree
     - ECO stopped (RCX-0577)
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-insertion
   * - top, trunk forks and tree buffers
     - working tree
     - GDS
     - -24.0
     - not recorded
     - -5.3
     - -
     - 0
     - -
     - clock-insertion
   * - top, forks, tree buffers, ECO balancing on extracted wires
     - working tree
     - GDS
     - -8.9
     - -0.03
     - +2.9
     - -
     - 0
     - 19,444
     - clock-insertion
   * - top, the same with the outer partitions' clocks one buffer later
     - 0bd2a2d
     - GDS
     - -5.1
     - -0.01
     - -1.9
     - -
     - 0
     - 19,454
     - clock-insertion
   * - flat timing of the 0bd2a2d layout (flow parasitics at the top)
     - 0bd2a2d
     - own check
     - -6.3
     - -0.01
     - -1.9
     - -
     - -
     - -
     - clock-insertion
   * - top, gates with a short enable one buffer later, last repair
     - bf9fecc
     - GDS
     - +1.0
     - 0
     - +2.5
     - -
     - 0
     - 19,454
     - clock-insertion
   * - top sign-off, ``ir`` check alone, grid of bf9fecc
     - 0bd2a2d (tree)
     - sign-off (ir)
     - -
     - -
     - -
     - -
     - -
     - -
     - top-ir
   * - top sign-off of the bf9fecc layout
     - bf9fecc
     - sign-off
     - -14.1
     - -0.06
     - -9.4
     - -
     - 0
     - 19,454
     - top-signoff
   * - top, ECO and final reports with the trunk read at the layer's width, ports 6 ps in hand, late
       register skew kept (not kept)
     - 2bdecaf (with the register skew step of bf9fecc)
     - GDS
     - -13.0
     - -0.12
     - +2.3
     - -
     - 9
     - not recorded
     - top-route
   * - sign-off slack check alone of that layout
     - the same
     - sign-off (slack)
     - -11.4
     - -0.06
     - +1.2
     - -
     - -
     - -
     - top-route
   * - top, the same without the register skew step
     - 2bdecaf
     - GDS
     - -13.4
     - -0.08
     - +2.1
     - -
     - 1
     - 19,462
     - top-route
   * - top sign-off of the 2bdecaf layout
     - 2bdecaf
     - sign-off
     - -11.1
     - -0.04
     - +1.8
     - -
     - 2 (deck), 3 (router rules)
     - 19,462
     - top-signoff
   * - top, repeaters spaced again at global route (stopped at global route, not kept)
     - 015e88b with its groute step changed
     - global route
     - -
     - -
     - -
     - -
     - -
     - -
     - top-route
   * - top ECO alone, trunk rule spaced while read narrow, faults routed with nearby nets (six threads)
     - bc9aed5 routed database, ECO of 015e88b without its closing steps
     - final report
     - -4.1
     - not recorded
     - +2.8
     - -
     - 0
     - not recorded
     - top-route
   * - the same with long hops on late paths (not kept)
     - the same, with a hop step
     - GDS
     - -13.0
     - -0.26
     - +1.9
     - -
     - 0
     - not recorded
     - top-route
   * - top, the ECO's last repair with the router's closing steps
     - 015e88b
     - GDS
     - -4.9
     - -0.03
     - +2.8
     - -
     - 0
     - 19,483
     - top-route
   * - top, and late nets kept apart in the global route repair (not kept)
     - 015e88b with its groute step changed
     - GDS
     - -18.0
     - -0.29
     - +2.5
     - -
     - 0
     - not recorded
     - top-route
   * - sign-off slack and routing checks alone of the 015e88b layout
     - 015e88b
     - sign-off (slack, routing)
     - -6.0
     - -0.04
     - +0.3
     - -
     - 0 (router rules)
     - -
     - top-signoff
   * - sign-off drc check alone of the 015e88b layout
     - 015e88b
     - sign-off (drc)
     - -
     - -
     - -
     - -
     - 0 (deck)
     - -
     - top-signoff
   * - partition rebuilt and signed off whole
     - 1b8669a
     - sign-off (whole)
     - +19.7
     - 0.00
     - +5.1
     - -
     - 0 (deck)
     - 4,933
     - partition-signoff
   * - frozen top rebuilt, slack check with the narrowed pending row
     - 71e7b31
     - sign-off (slack)
     - -6.0
     - -0.04
     - +0.3
     - -
     - -
     - -
     - top-signoff
   * - register port ECO on the frozen top, flow
     - 089d2e3
     - ECO, final
     - -4.8
     - -0.03
     - +2.8
     - -
     - 0
     - 19,484
     - top-eco
   * - register port ECO, whole sign-off run
     - 0a90bf3
     - sign-off (whole)
     - -6.0
     - -0.04
     - +0.3
     - -
     - 0 (deck)
     - 19,484
     - top-eco
