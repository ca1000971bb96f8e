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

Partition control survivors on the frozen RTL
---------------------------------------------

``signoff run signoff/wrb_part.toml --only lock,design,bench,mutants -j 3 --out build/signoff/mut_check``
on the testbench with the run ``queue_reset`` (working tree before commit of that run; the design is the
frozen RTL of commit 60d3ecf) passed the bench with 15 of 15 items and the mutant check, with the same
three control survivors as before:

- 93: ``rst_n`` stuck at 1 in ``~rst_n``, in the enable of ``u_position_0.g_entry[2].u_gate_hi``
  (``rtl/wrb_position.sv`` line 158)
- 99: ``rst_n`` stuck at 1 in ``~rst_n``, in the enable of ``u_position_3.g_entry[0].u_gate_lo``
  (line 151)
- 104: ``~rst_n`` stuck at 0, in the enable of ``u_position_2.g_entry[1].u_gate_hi`` (line 158)

The run ``queue_reset`` resets the core while every staging queue holds its full depth, at each edge
from the one that registers the lanes to the one after the queues drain, reads a dropped warp in the
first cycle after reset and refills the same slots. It passes on the design and did not kill the three
mutants. Each of them removes the reset term from the clock enable of a staging entry's data or slot
registers, so the entry is no longer loaded during a core reset and keeps its old contents (or X after
power-up). Every read of an entry is selected by the queue's occupancy, which the reset clears, and an
entry is written at the edge that raises the occupancy over it, so the old contents can never be
selected. No port and no register read observes the state that these mutants change; they change only
the entries' contents while they are unused, and so only power.
