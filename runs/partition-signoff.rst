Partition sign-off, first routed outline
========================================

The sign-off command ran whole on the routed partition of the first outline (175.7 by 68.6 um, before
the core was sized for growth), in both modes at the three corners:
``signoff run signoff/wrb_part.toml --out build/signoff/wrb_part -j 8``, at the partition RTL with
``ln_load`` and the back end of commit 926dec4. It took about an hour, with the timing audit of the shift
mode at the slow corner the longest single step.

Every check passed except three::

    FAIL  mutants   control: 45 % (at least 70), 9 of 20 caught (1 others proved equivalent)
    FAIL  ir        drop/VDD: 1.6746 % (at most 1), 11.7 mV at u_sram_0_lo.u_macro (13.576, 15.024)
                    drop/VSS: 1.7183 % (at most 1), 12 mV at u_sram_3_lo.u_macro (75.352, 15.024)
    ERROR record    runs/signoff.csv has no row for wrb_part

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +12.9 / +67.3 / +96.0 ps
   * - hold slack, func, SS / TT / FF
     - +29.7 / +17.0 / +8.8 ps
   * - hold slack, shift, FF
     - +8.4 ps
   * - clock latency (SS), skew, port skew
     - 162.0 ps, 16.9 ps, 8.3 ps
   * - clock slew at TT
     - 35.1 ps (at most 60)
   * - coverage, lines / branches
     - 100% / 97.7%
   * - mutants, all / control
     - 90% / 45%
   * - synthesized cells / placed cells
     - 25,807 / 35,274
   * - utilisation
     - 60.6%
   * - power on the workload (TT), macros
     - 66.7 mW, 58.1 mW (estimate)
   * - router violations, DRC, LVS
     - 0, pass, pass

The worst setup path is ``ln_valid[13]`` to its lane valid flop (+12.9 ps), the input with the 0.70 ns
budget.

The IR drop is highest at the macros of the far (south) edge, which draw 58 mW of the 67 mW and are fed
only through the M6 pin straps from above. The drop limit of the partition is its 1.0% share of the 3%
budget. The control mutants that survive change the reset terms of clock-gate enables in front of data
registers and the reset of the mask slices, which no port shows. The record row is written by a whole run
with ``--record`` once the design stops moving.

This run predates the outline sized for 53% utilization, so its utilisation figure (60.6%) is not the
current partition's, and it has to be repeated on the current outline.

Current outline
---------------

The whole run was repeated on the partition sized for 53% with its own M5 straps over the macros (back
end of commit 40a58ef, same command). Every check passed except the control mutants and the record
row, which stay open, and the IR check, which failed only because its pending row was stale: the drop
fell from 1.72% to 0.61%, and the row was removed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (worst over modes and corners)
     - +5.6 ps / +8.3 ps
   * - clock latency (SS), skew
     - 175.1 ps, 18.5 ps
   * - static IR drop
     - 0.61% (at most 1.0%, estimate with each macro's Liberty clock power)
   * - utilisation, placed cells
     - 53.2%, 35,016
   * - coverage, lines / branches
     - 100% / 100%
   * - power on the workload (TT)
     - 67.5 mW (estimate)

Frozen RTL
----------

After the RTL freeze the partition was rebuilt from a clean build folder (``make THREADS=8 wrb_part`` at
commit 9bfce0d, which gives the same netlist and layout as the run above: every figure below repeats it)
and the whole run was repeated with the partition's own testbench in its configuration:
``signoff run signoff/wrb_part.toml -j 6 --record`` at commit 9bfce0d. The verdict was
``SIGNOFF PASS wrb_part: 27 passed``, with frozen, antenna, rebuilt, levels, goals, faults and record not
applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, placement, grid, size, structure, lvs, equiv, rtl, crossings, macros, routing,
       parasitics, electrical, slack, corners, drc, power, ir, exceptions, clocks, constrained, sdc
     - pass
   * - bench (the top's runs and the partition's own), gatesim (24 runs)
     - pass
   * - coverage
     - 100% of lines and 97.8% of branches by the top's bench alone
   * - mutants
     - 30 of 30 over all modules (1 set aside) and 17 of 20 in control logic (1 proved equivalent),
       against bars of 85% and 70%
   * - drc
     - no marker outside the 12 rules that stock blocks break too (36 of the die's 140 windows drawn)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (worst over modes and corners)
     - +5.6 ps (SS) / +8.3 ps (FF, shift)
   * - clock latency (SS), skew, port skew
     - 175.1 ps, 18.5 ps, 9.1 ps
   * - static IR drop
     - 0.61% on VDD and 0.58% on VSS (at most 1.0%)
   * - utilisation, placed cells, synthesized cells
     - 53.2%, 35,016, 25,807
   * - cell area, core area
     - 4,986 um2, 13,048 um2
   * - power on the workload (TT)
     - 67.5 mW (estimate, 58.1 mW of it in the macros' Liberty power)

On a new machine the partition was built again from an empty build folder (``make THREADS=8 all`` at
commit acd72bf) and the whole run repeated at commit b8c587a (``signoff run signoff/wrb_part.toml -j 10
--record``). It gave the same layout (35,016 cells), the same figures and ``SIGNOFF PASS wrb_part: 27
passed``.

An earlier run of the same layout, from a commit that was not kept, gave the same figures and ended
SIGNOFF FAIL only on two pending rows that it had read at its start (mutants and record), whose checks
then passed.

The partition's own testbench catches the mask slice survivors, and the restored warp check catches the
egress ones. The three survivors left are the reset terms of the staging entries' clock gates
(``wrb_position.sv`` lines 151 and 158), whose registers are always written before they are read. By the
top's bench alone, which is what a release counts, control stands at 60%.

Square supply pins
------------------

``signoff run signoff/wrb_part.toml -j 6 --record`` on the partition built by ``make THREADS=8 wrb_part``
from the working tree of commit 88fc5c9 (square M6 supply pins, testbench with ``queue_reset``):

::

   PASS  slack        36 of 36 items passed, 143 s
   PASS  corners      11 of 11 items passed, 143 s
   SIGNOFF PASS wrb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4933.5 ... power_mw=67.453 period_ns=0.909 setup_slack_ns=0.019677 hold_slack_ns=0.00512

Flow figures of that partition: hold buffers 5.53% of standard-cell area, SLVT 4.64%, utilization
52.2%, skew 14.0 ps, mean insertion 172.3 ps at SS (within the specification's 180 ps share).

The partition was built again from commit 992f367 in an empty build folder (``make THREADS=8
wrb_part``, 25 minutes) and gave the same layout and flow figures. Its whole sign-off
(``signoff run signoff/wrb_part.toml -j 6 --record``) passed again with the same figures (setup
+19.7 ps, hold +5.1 ps, power 67.45 mW):

.. code-block:: text

   SIGNOFF PASS wrb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition was rebuilt from an empty build folder at commit 1b8669a (``make THREADS=8 wrb_part``, back
end unchanged since 992f367), and ``signoff run signoff/wrb_part.toml -j 6 --record`` ran whole on it
again, before the top's run with the register port ECO:

.. code-block:: text

   figures: bench_transfers_per_cycle=0.9845 synth_cells=25807 ... cell_area_um2=4933.5 power_mw=67.453
            period_ns=0.909 setup_slack_ns=0.019677 hold_slack_ns=0.00512 timed_endpoints=22324 ...
   SIGNOFF PASS wrb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals the recorded one, and ``runs/signoff.csv`` is unchanged for ``wrb_part``.
