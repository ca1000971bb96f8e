Top placement and the spine's global route
==========================================

The top was placed with the partition abstract written from the placed partition at the current RTL
(with ``ln_load``), at the slow corner with ideal clocks, scan flops and clock gates, 5% OCV and 30 ps
of setup uncertainty. Each run below changed one cause found in the worst paths or in the congestion
map.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS / TNS
     - global route overflow / WNS
     - cause and change
   * - 1
     - -805 ps / -604.6 ns
     -
     - Scan enable timed at 909 ps (-805), partition scan ports (-590 to -723), broadcast (-542, head
       flops at their lane's far pins), ``ln_valid`` (-484), return pins (-411), done flags (-369). The
       return pins were reordered by the partition pin order, the scan enable held low as in the
       functional mode, scan swap and stitch added, and setup repair added.
   * - 2
     - -96 ps / -12.4 ns
     -
     - Wire-bound paths at the average wire: scan out, ``ln_valid``, scan in, done. Nets of 50 um or
       more were sent to M4 to M7.
   * - 3
     - -20.5 ps / -0.05 ns
     - 10,264 / -324 ps
     - 24,577 nets on M4 to M7 overfill M4 and M6 at the centre. Only control and scan nets stay on
       M4 to M7, the broadcast is left free.
   * - E
     - -8.6 ps
     - 4,964 / -155 ps
     - density 0.35
   * - F (kept)
     - +6.8 ps / 0
     - 4,370 / -182 ps
     - density 0.5

Scratch runs between them tried all partition nets on M4 to M7 (overflow 7,520), pins spread lane by
lane (14,622), no layer assignment (5,328), the return bus over 0.4 of the north edge (2,540 and -230
ps after global route) and a 15% instead of 25% reserve on M4 and M6 (1,715). None was kept.

The kept placement meets setup by 6.8 ps. The closest classes are admission to ``ln_valid`` (+6.8 ps,
``u_ingress.g_lane[12].head_control[1]`` to ``u_part1/ln_valid[1]``), the occupancy loop (+7.2 ps), the
done flags to the pick (+7.6 ps) and the broadcast (+16.7 ps). The top holds 101,416 placed cells, of
which 81,831 are buffers and inverters, most of them repeaters on the 2,176 broadcast nets (about 20
each).

The global route still overflows by 4,370 tracks, on M4 (2,112), M6 (1,208) and M2 (1,038), over the
two middle columns of the spine, where 4,235 wires cross the centre line against about 4,400 tracks at
75% use. The detours cost 182 ps after global route. The spine is too low for the broadcast and the
control nets together, which the floorplan's next revision addresses (see the partition outline record).
