RTL changes and freeze
======================

The RTL is frozen at commit 1f0126c. From then on a change under ``rtl/`` needs a reason from a report, a
review finding or a failing test, and is entered here with that reason, the run that showed it and the
runs that checked the change.

The last changes before the freeze, each called for by a run:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - change
     - reason
   * - f3633cb
     - The partition's lane port registers are gated by ``ln_load`` from the ingress heads, so the
       admission result reaches only the 16 lane valid flops of each partition.
     - Top placement: admission to ``ln_valid`` was the worst class (-484 ps, ``runs/top-placement.rst``).
   * - 36934b3
     - ``reg_rdata`` loads only where ``reg_ack`` rises outside the register port reset.
     - The testbench's strict ``reg_rdata`` check failed in run ``reg_reset`` at 578.876 ns
       (``runs/mutants.rst``).
   * - 1f0126c
     - The queue depth assertion of ``wrb_position`` waits until a reset has cleared the queue.
     - The sign-off command's gate-level runs of the top fired it at the first edge from random and
       all-ones starts, in all 24 runs. The synthesized partition netlist is unchanged.

Changes after the freeze
------------------------

The frozen sources stay as they are, so that ``make`` rebuilds the frozen layout. A change after the freeze
is a patch in ``eco/`` that ``make`` applies to a copy of the sources and the testbench
(``build/eco_src``), with a script that edits the routed database of the frozen top and a sign-off
configuration of its own (``signoff/wrb_top_eco.toml``).

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - patch
     - change
     - reason
   * - ``eco/regport_ack.patch``
     - ``wrb_regport`` gets an ``acknowledged`` flop without reset, set where ``reg_ack`` is sampled high
       with ``reg_req`` and cleared by a low ``reg_req``. While it is set the request flop cannot rise again,
       so a request whose acknowledge the requester has seen is not made again after a register port reset.
       The ``ack_reset`` run of the testbench gains 80 held-request cases around register port resets of
       two to five ``reg_clk`` edges.
     - A register port reset while the requester still held ``reg_req`` after sampling ``reg_ack`` made the
       acknowledged access again, and its acknowledge was taken by the next request, with the previous
       access's data. The new cases fail on the frozen register port (20 errors, the first at 7556.8 ns in
       run ``ack_reset``) and pass on the patched one.

The layout change and its checks are recorded in ``runs/top-eco.rst``.
