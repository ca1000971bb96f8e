Project checks of the routed levels
===================================

These checks measure what the sign-off command does not. They ran at commit 82e0ce6 on the routed
partition (back end of commit 40a58ef, unchanged since and rebuilt at commit acd72bf) and the routed top
(flow of commit 909bea8, ``runs/top-route.rst``), each with the command given. Each check's bad case is
listed with it.

Layout figures
--------------

``make figures`` (``scripts/layout_figures.py``; bad case ``tests/cases/figures_bad``, 4 of 4 missed):

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - limit
   * - hold buffers, share of standard-cell area
     - 6.39%
     - 6.25%
     - under 8% / 10%
   * - SLVT cells, share of standard cells
     - 2.96%
     - 22.74%
     - 25%
   * - utilization (standard cells and macros over the core)
     - 52.56%
     - 
     - 53%
   * - channels between partition columns, margins
     - 
     - 10.476 um, 5.184 um
     - 12 um
   * - longest scan chain
     - 353 flops (14 chains)
     - 458 flops (133 chains, 112 through partitions)
     - 500

Flat timing
-----------

``make flat_timing THREADS=2`` (``scripts/flat_timing.py``; bad case ``tests/cases/flat_bad``, which lacks
the partition's clock net parasitics) times the top's final netlist with the partition's final netlist in
all eight instances, each on the sign-off command's extracted parasitics, one corner and mode a session.
The full report is ``runs/flat-timing.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - setup, SS func
     - -6.1 ps, TNS -85.7 ps
     - 0
   * - setup, SS shift
     - +214.8 ps
     - 0
   * - hold, SS func and shift
     - +9.4 ps
     - 0
   * - hold, FF func and shift
     - -2.2 ps, TNS -13.3 ps
     - 0
   * - partition clock pins (SS)
     - 562.1 to 585.7 ps
     - 300 ps (plan)
   * - partition registers (SS)
     - 719.5 to 761.5 ps, 166 to 167 ps inside
     - 
   * - macro clock pins, 128 (SS)
     - 723.0 to 749.9 ps
     - 
   * - top registers (SS)
     - 699.8 to 763.1 ps, mean 728.1
     - 
   * - insertion to the latest flop or macro pin (SS)
     - 763.1 ps
     - 590 ps
   * - skew over all flops and macro pins (SS / FF)
     - 63.3 / 66.6 ps
     - 100 ps
   * - hold at the 2,835 partition ports (SS / FF)
     - no miss, worst +93.1 / +20.3 ps
     - 0

Skew now meets its target: a delay group for each clock gate brought the top's registers within 63 ps,
against 135 ps before. The insertion delay misses, since the trunk crosses the die before any register
is reached. The setup and hold misses lie at the top's ports: flat, the port budgets' reference register
is taken at the mean arrival of all 48,663 flops, which the partitions' registers put about 10 ps later
than the top's own registers, where the top's sign-off places it. The same paths meet setup by +5.1 ps
and hold by +3.4 ps there.

Scan shift and four-state runs
------------------------------

``make scan_sim`` shifts a random pattern through every chain of the routed netlists and checks every
flop and ``scan_out``; ``make xcheck`` runs the four-state bench from an unknown start (bad case
``tests/cases/scan_bad``, ``make scan_sim-bad``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - partition, 14 chains
     - SCAN PASS, 706 edges
   * - top with partitions, 133 chains
     - SCAN PASS, 916 edges
   * - top RTL, 300 cycles after reset
     - XCHECK PASS
   * - partition netlist, 100 cycles
     - XCHECK PASS (``done``, ``rd_mask``)
   * - top netlist with partitions, 300 cycles
     - XCHECK PASS (``ret_ready``, ``warp_valid``, ``warp_slot``, ``warp_mask``, ``reg_ack``)

Layout of commit bf9fecc
------------------------

On the routed layouts of commit bf9fecc (partition unchanged since 992f367), ``make THREADS=2 figures``
passes every figure: partition hold buffers 5.53%, SLVT 4.64%, utilization 52.16%, 14 chains of at most
353 flops; top hold buffers 9.06%, SLVT 19.74%, channels 10.476 um, margins 5.184 um, 133 chains of at
most 458 flops. ``make THREADS=2 scan_sim`` gives ``SCAN PASS 14 chains, 706 edges`` and ``SCAN PASS 133
chains, 916 edges``, and ``make THREADS=2 xcheck`` gives XCHECK PASS for the top RTL (300 cycles), the partition netlist (100 cycles) and the top netlist with partitions (300 cycles). Flat timing of this layout is in
``runs/clock-insertion.rst``; it ran on the top's flow parasitics, because the top's sign-off run had not
ended.

Layout of commit 2bdecaf
------------------------

On the routed layouts of commit 2bdecaf (partition unchanged since 992f367), ``make THREADS=2 figures``
passes every figure: partition as before, top hold buffers 9.16% (1,782.6 of 19,462.1 um2), SLVT 19.64%
of 156,029 cells, channels 10.476 um, margins 5.184 um, 133 chains of at most 458 flops. ``make THREADS=2
scan_sim`` gives ``SCAN PASS 14 chains, 706 edges`` and ``SCAN PASS 133 chains, 916 edges``, ``make
THREADS=2 xcheck`` passes its three runs, and ``make floorplan_check`` passes.

``make THREADS=2 flat_timing`` on the parasitics of the top's sign-off run of this layout
(``build/signoff/wrb_top/parasitics``, with the partition's from its run at 992f367) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - flat_setup
     - miss: -11.3 ps at SS in func (TNS -48.8 ps)
   * - flat_hold
     - pass: +1.8 ps at FF in func and shift, +8.1 ps at SS, +8.6 ps at TT
   * - flat_insertion
     - miss: 658.9 ps at the latest flop or macro clock pin, against 590 ps
   * - flat_skew
     - pass: 61.1 ps over 48,791 clock pins (597.8 to 658.9 ps)
   * - flat_port_hold
     - pass: none of the 2,835 partition ports misses hold, worst +77.1 ps at SS
   * - flat_parasitics
     - pass: every loaded net's driver annotated

Layout of commit 015e88b
------------------------

On the routed layouts of commit 015e88b (partition unchanged since 992f367), ``make THREADS=1 figures``
passes every figure: partition as before, top hold buffers 9.24% (1,800.2 of 19,483.3 um2, 26,258
hold buffers), SLVT 19.66% of 156,255 cells, channels 10.476 um, margins 5.184
um, 133 chains of at most 458 flops. ``make THREADS=1 scan_sim`` gives ``SCAN PASS 14 chains, 706 edges``
and ``SCAN PASS 133 chains, 916 edges``, ``make THREADS=1 xcheck`` gives XCHECK PASS for its three runs,
and ``make floorplan_check`` passes.

``make THREADS=4 flat_timing FLAT_TOP_NETLIST=build/signoff_quick_a/layout/final.v
FLAT_TOP_SPEF='build/signoff_quick_a/parasitics/{corner}.spef'`` reads the top as the sign-off slack check
of this layout wrote it (``runs/top-signoff.rst``), with the partition's parasitics from its run at
992f367:

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - flat_setup
     - miss: -5.8 ps at SS in func (TNS -27.8 ps)
   * - flat_hold
     - pass: +0.4 ps at FF, +8.9 ps at SS, +9.5 ps at TT
   * - flat_parasitics
     - pass: every driver of a loaded net annotated
   * - flat_insertion
     - miss: 669.8 ps at the latest flop or macro clock pin at SS, against 590 ps
   * - flat_skew
     - pass: 46.9 ps over 48,791 flop and macro clock pins (622.9 to 669.8 ps)
   * - flat_port_hold
     - pass: none of the 2,835 partition ports misses hold in either mode at SS, TT or FF

The latest clock pin is 10.9 ps later than on the layout of 2bdecaf and skew 14.2 ps smaller. The last
repair's closing steps may move late registers' clocks, and the ECO's clock rounds started from another
routing; which of these moved the latest pin was not traced.

Top with the register port ECO
------------------------------

On the layouts rebuilt at commit 0a90bf3 (partition and frozen top from an empty build folder, the top with
the ECO of ``runs/top-eco.rst``), with the checks pointed at the top with its ECO:

* ``make figures`` passes every figure: partition hold buffers 5.53%, SLVT 4.64%, utilization 52.16%,
  longest chain 353 flops; top hold buffers 9.24% (1,800.3 of 19,484.0 um2), SLVT 19.66% of 156,261 cells,
  channels 10.476 um, margins 5.184 um, 133 chains of at most 458 flops.
* ``make scan_sim`` gives ``SCAN PASS 14 chains, 706 edges`` and ``SCAN PASS 133 chains, 916 edges``, with
  the register clock's chain at 80 flops, the ``acknowledged`` flop behind the request flop.
* ``make xcheck`` gives XCHECK PASS for its three runs, the RTL run on the patched sources.
* ``make floorplan_check`` passes.
* ``make THREADS=2 depths`` passes 11 of 12 runs at depth 2 and 12 of 12 at depth 4 on the patched sources.
  At depth 2 the ``collisions`` run fails ("777 cycles with a lane refused while pairs and triplets fit
  their queues"): its triplet patterns send three lanes into one queue, which takes two at that depth. The
  frozen sources fail the same way. The miss is listed in ``signoff/pending``.

``make THREADS=4 flat_timing`` on the parasitics of the top's whole sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - top with the ECO
     - frozen top, same session
   * - flat_setup
     - miss: -6.7 ps (TNS -83.6 ps)
     - miss: -5.8 ps (TNS -27.8 ps)
   * - flat_hold
     - pass: +0.4 ps at FF
     - pass: +0.4 ps at FF
   * - flat_insertion
     - miss: 669.8 ps
     - miss: 669.8 ps
   * - flat_skew
     - pass: 46.9 ps over 48,791 pins
     - pass: 46.9 ps
   * - flat_port_hold
     - pass: none of 2,835 ports
     - pass

The frozen column read the frozen top's parasitics from ``signoff run signoff/wrb_top.toml --only slack``
(``FLAT_TOP_NETLIST=build/signoff_slack_frozen/layout/final.v``). On the top with the ECO, 26 ``warp_data``
outputs miss by 0.3 to 6.7 ps besides the three lane clock gate enables that miss on both. The budgets of
the top's ports are taken from the top register whose clock arrival is nearest the mean: that is
``u_release.g_part[0].data[268]`` (644.73 ps) on the top with the ECO and
``u_ingress.g_lane[7].head_payload[65]`` (644.81 ps) on the frozen top, where the mean moved by 0.08 ps.
With derated clock paths the output budget follows the branch of the reference register, so the choice
between two registers 0.08 ps apart moves the warp outputs by several picoseconds. The sign-off command's
own port budgets find no output miss on either layout.

Hand-off
--------

``make THREADS=2 handoff`` on the top with the ECO and the partition above wrote 27 files again, with the
top's views from ``build/wrb_top_eco`` and the sign-off run of ``wrb_top_eco``. On the layouts of commit
015e88b, ``make THREADS=4 handoff`` took 427 s and wrote 27 files into build/handoff with a
manifest (``build/handoff/manifest.csv``): GDS of the partition and of the top with the partitions merged,
LEF, Liberty at SS, TT and FF of both levels (each corner in a session of its own), netlists with and
without supplies, one SPEF for each level (sign-off's rules hold one model, so it serves every corner),
SDC of both modes and the partition's budgets, clock reports of both levels, flat timing and the scan chain
reports. Three views are named in the manifest as not written, each with its reason: the register file's
GDS (the kit has none), per-corner SPEF files, and flat timing at TT. Its first run stopped at the check
that sign-off extracted the final layout, because the sign-off command's copy of the partition's DEF marks
the supply pins special; the check now takes that mark out of both files, and it still stops on two
different layouts.
