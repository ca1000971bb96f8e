Register port ECO on the routed top
===================================

Cause
-----

``wrb_regport`` registered ``reg_req`` again when its port reset ended, whether or not the requester had
already sampled the acknowledge of that request, and ``wrb_regs`` made every request that it saw while its
acknowledge level was low. A register port reset that fell while the requester still held ``reg_req``
after sampling ``reg_ack`` (phase 3) therefore made the acknowledged access a second time. The port reset
had forced ``reg_ack`` low, which the requester rightly took as the end of phase 4, so the second
acknowledge reached ``reg_ack`` for the next request, before that request was made and with the previous
access's data.

Fix
---

``eco/regport_ack.patch`` adds an ``acknowledged`` flop to the ``reg_clk`` half:
``acknowledged <= reg_req && (acknowledged || reg_ack)``, with no reset, and the request flop becomes
``request <= reg_req && (request || !acknowledged)`` outside the port reset. The flop keeps its value
through the port reset, so a held request whose acknowledge was sampled is not registered again. A
request whose acknowledge was lost in the reset is still made again. The patch also adds 80 held-request
cases to the testbench's ``ack_reset`` run: register port resets across two to five ``reg_clk`` edges,
falling before the acknowledge is sampled (16), while ``reg_req`` is held 1 to 12 cycles after it (48),
and after the drop while ``reg_ack`` is still high (16), each followed by a read of ERRORS at a known
value. Every rise of ``reg_ack`` must have a request outstanding that is not yet acknowledged, come no
sooner than an undisturbed round trip, and carry that access's data.

On the frozen register port the new cases fail (the simulator on the copied sources, ``+test=ack_reset
+seed=9``):

.. code-block:: text

   BENCH FAIL ack_reset cycle 8313 (7556.773 ns): reg_ack rose 2 cycles after the read of address 03 was
   raised, before an access for it could be made (reset of 3 edges 0 cycles after the acknowledge, held
   request CTRL read, reg_req kept 7 cycles)
   BENCH FAIL ack_reset cycle 8321 (7564.273 ns): reg_ack fell while reg_req was still high
   BENCH FAIL ack_reset: stopped after 20 errors

With the patch the run passes, and 9 of the requests are made again after their acknowledge was lost in
the reset. The sign-off configuration of the ECO lists the patch without its register port hunk as a
planted fault (``tests/faults/eco_unmended.patch``), which its bench check must catch.

Layout
------

``eco/regport_ack.tcl`` edits the routed database of the frozen top (``build/wrb_top/final.odb``, final
DEF SHA-1 08c29065, rebuilt from an empty build folder with ``make THREADS=8 wrb_part wrb_top``). It takes
the fillers out of a 12 um window around the request flop, adds the flop (an SDFH, as every register) and
five gates there (two inverters, two OA21 and a hold buffer on the ``reg_req`` input, as the request
flop's input has), places them with every other cell locked, puts the flop into the register clock's chain
behind the request flop, and routes the changed nets. It runs in about a minute at 8 threads; the frozen
flow's last stage (``flow/wrb_top/final.tcl``) then checks and extracts it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow, ``make THREADS=8 wrb_top_eco``)
     - frozen top
     - with the ECO
   * - setup at SS in func, WNS (TNS)
     - -4.9 ps (-28.1 ps)
     - -4.8 ps (-27.9 ps)
   * - hold at FF
     - +2.8 ps
     - +2.8 ps
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - top standard cells
     - 156,255
     - 156,261
   * - register clock chain
     - 79 flops
     - 80 flops

The new ends have room: hold at FF +16.4 ps into the ``acknowledged`` flop from ``reg_req`` and +28.6 ps
into the request flop, setup 2.8 ns and more. The sign-off command's frozen check on the result
(``signoff run signoff/wrb_top_eco.toml --only logic``) counts 6 cells added, none moved, resized or removed,
16 nets rerouted, the ports, pin shapes, pin order, outline and the M8 and M9 supply layers unchanged, and
one new sink of the register clock's tree. Its equivalence, RTL, structure and crossing checks pass against
the synthesis of the patched sources.

Sign-off
--------

``signoff run signoff/wrb_top_eco.toml -j 10 --record`` ran whole on the result, after the partition's
whole run of the same session had passed (``runs/partition-signoff.rst``). It took 80 minutes:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 562 s
   OPEN  slack        35 of 36 items passed, 2178 s
           fail setup/func/SS: -0.005989 ns (at least 0), ret_valid[14] to
           u_ingress.g_lane[14].u_head_gate.u_icg_column1/ENA; 20 of 36454 endpoints miss, by 0.03823 ns in all
   PASS  ir           2 of 2 items passed, 3328 s
           drop/VDD: 1.7593 % (at most 2); drop/VSS: 1.7981 % (at most 2)
   PASS  drc          3 of 3 items passed, 4595 s
   PASS  faults       1 of 1 items passed, 1513 s
           eco_unmended: caught by bench:run/test=ack_reset,seed=9: BENCH FAIL ack_reset cycle 5981
           (5436.773 ns): reg_ack rose 2 cycles after the read of address 03 was raised ...
   figures: ... cell_area_um2=19484 wire_length_um=4.4045e+06 power_mw=695.3 period_ns=0.909
            setup_slack_ns=-0.005989 hold_slack_ns=0.000339 timed_endpoints=81538 ...
   SIGNOFF OPEN wrb_top_eco (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, record

The only open item is the setup miss of the frozen top, whose ends the ECO does not touch: -6.0 ps there
as well (``signoff run signoff/wrb_top.toml --only slack``, -6.017 ps, ``runs/top-signoff.rst``). Hold is
met at every corner (+0.3 ps), and bench, coverage, mutants, gate simulation, equivalence, rtl,
crossings, routing, drc, lvs, power and IR drop pass. The run recorded its figures under ``wrb_top_eco``
in ``runs/signoff.csv``.
