First synthesis and staging depth
=================================

Both levels were synthesized at 909 ps at the slow corner from the first run, with the partition alone
and the top with ``wrb_part`` as a hardened block (``make synth``). The partition was then synthesized
again with the package copied at depths 2 and 4 to choose ``STAGE_DEPTH``, with the same script and
constraints.

.. list-table::
   :header-rows: 1

   * - level
     - ``STAGE_DEPTH``
     - cells
     - registers
     - area (um2)
   * - partition
     - 2
     - 19,076
     - 4,396
     - 4,896
   * - partition
     - 3
     - 25,270
     - 4,940
     - 5,711
   * - partition
     - 4
     - 31,723
     - 5,480
     - 6,617
   * - top
     - 3
     - 27,658
     - 9,189
     - 4,137

Depth 3 comes nearest the planned 27,000 cells a partition (1,730 under, against 4,723 over at depth 4),
so ``STAGE_DEPTH`` stays at 3. The block then holds 8 x 25,270 + 27,658 = 229,818 synthesized cells.

The top is 1.6 times its planned 17,000 cells. Its 9,189 flops are as planned, but most of them map to
flops with only an inverted output, and synthesis adds an inverter behind nearly every one (6,575
inverters), which the plan did not count. The synthesized netlist stays within the size check's 1.5
times the locked 34,000 cells. The design is neither padded nor cut to meet the estimate.

Runs: ``make synth`` at the commit that adds the flow (depth 3); depths 2 and 4 with the same synthesis
script on a copy of ``rtl/wrb_pkg.sv`` whose ``STAGE_DEPTH`` was edited, in a build folder.
