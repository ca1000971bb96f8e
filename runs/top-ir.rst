Top static IR drop
==================

Limit: 2.0% (14 mV) at TT from the 40 um feed grid on M9 to the partition pins, each partition at its
own run's power (67.5 mW). Sign-off on the layout of 909bea8: 6.35% VDD, 7.39% VSS.

Where the drop lay (layout of 909bea8)
--------------------------------------

``make ir_quick`` (``scripts/ir_quick.py``, OpenROAD's analysis fed as the sign-off command feeds it)
read 44.4 mV (6.34%) on VDD and 51.7 mV (7.38%) on VSS on that layout, as sign-off did.
``scripts/ir_path.py`` split the path to the worst node by layer:

.. list-table::
   :header-rows: 1

   * - share
     - VDD, u_part5 (522.666, 210.0)
     - VSS, u_part3 (313.578, 210.384)
   * - partition M6 strap
     - 21.05 mV (47.5%)
     - 24.70 mV (47.8%)
   * - M8 mesh
     - 19.71 mV (44.4%)
     - 12.78 mV (24.8%)
   * - M7 stubs
     - 0.59 mV
     - 12.33 mV (23.9%)
   * - V6 / V7 / V8 vias
     - 2.26 / 0.30 / 0.45 mV
     - 1.38 mV on V6, the rest below

The partition's supply pins spanned each M6 strap, so the analysis drew a strap's whole current at its
middle. The largest share was that strap and the M8 mesh feeding one column.

Fix and result
--------------

Partition supply pins are 0.544 um squares on each M6 strap under every M7 stub of its net, every
10 um (commit 88fc5c9). The top's grid stage checks that each of the 3,648 pins lies under a stub.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - run
   * - 909bea8, sign-off
     - 6.35%
     - 7.39%
     - ``signoff run signoff/wrb_top.toml`` (``runs/top-signoff.rst``)
   * - 909bea8 top, square-pin partition abstract
     - 1.20% (8.41 mV)
     - 1.31% (9.19 mV)
     - ``make ir_quick`` with the new abstract, working tree of 60d3ecf
   * - 6cb608e, whole flow
     - 1.27% (8.90 mV)
     - 1.39% (9.73 mV)
     - ``make THREADS=6 ir_quick``, 147 supply points
   * - layout with the ECO clock balancing (working tree between 05ee91c and 0bd2a2d, the grid of bf9fecc)
     - 1.76% (12.3 mV)
     - 1.80% (12.6 mV)
     - ``signoff run signoff/wrb_top.toml --only ir -j 4 --out build/signoff/ir_top``

The first three rows below the sign-off row are the project's own quick analysis. The sign-off command's
``ir`` check then ran alone on the layout of the ECO balancing run, whose power grid and partition
abstract are those of commit bf9fecc (the later ECO changes moved only clock and repair cells). Both
drops pass the top's 2.0% share, with the worst nodes at the spine's north edge (about x = 566 um,
y = 202 um), not in the partitions. The check failed only because the ``wrb_top:ir`` row still stood in
``signoff/pending`` (``nothing fails under the pending row wrb_top:ir: remove the row``), so the row is
removed:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 3514 s
           fail pending/*: nothing fails under the pending row wrb_top:ir: remove the row
   drop/VDD  pass  1.7587 % (at most 2), 12.3 mV at load_slew180348 (565.92, 202.23)
   drop/VSS  pass  1.8004 % (at most 2), 12.6 mV at load_slew207692 (571.428, 202.5)

The sign-off analysis reads about 0.4 points more than the quick one did on the 6cb608e layout. The cause
of that difference has not been analysed, so the quick analysis is not a stand-in for the check.

The partition's own drop on the new pins: the whole partition sign-off of this session passed its
``ir`` check (limit 1.0%), see ``runs/partition-signoff.rst``.
