Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and
each must be caught by a testbench run (``signoff run signoff/NAME.toml --only mutants -j 6``).

The first top run, on the testbench of commit 92a2d42, caught 26 of 30 and 13 of 20 control mutants,
one short of the bar of 14. Its survivors in control logic were the tree that tells whether two or more
warps are finished (behind WAITING, three mutants), ``reg_rdata`` loaded at every edge, the
``test_mode`` bypass of the core reset synchronizer, the ``ln_load`` decode and the reset term of a
staging-entry gate. The testbench then gained exact checks that the specification allows: WAITING over
pairs of warps that finish in the same cycle across every power-of-two slot boundary (run
``waiting``), ``reg_rdata`` changing only at the edge where ``reg_ack`` rises, and the reset figures with
``test_mode`` high.

.. list-table::
   :header-rows: 1

   * - level, testbench
     - all
     - control
   * - top, 92a2d42
     - 26 of 30
     - 13 of 20
   * - top, efa94cf
     - 29 of 30
     - 18 of 20
   * - partition, 92a2d42
     - 27 of 30
     - 9 of 20

The top's survivors now change only power: the ``ln_load`` decode stuck at 1 opens a lane's clock gates
in every partition, and the reset term of a staging-entry gate, like the reset of the egress data, acts
on registers that are always written before they are read. The partition's control survivors are of the
same kind (reset terms of gate enables in front of staging and egress data, the reset of the mask
slices), so no test at the ports can catch them. The partition's mutant check stays open in
``signoff/pending``.

The new check on ``reg_rdata`` found one edge that the specification forbids: when a register port reset
took effect at the edge that would have raised ``reg_ack``, ``reg_rdata`` was loaded while ``reg_ack`` stayed
low (run ``reg_reset``, 578.876 ns). The load in ``wrb_regport`` is now qualified by the port's
synchronized reset, and the check is strict at every edge. All 12 runs pass in the simulator after the
change.
