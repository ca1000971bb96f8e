Partition outline for 53% utilization
=====================================

The first partition outline was sized for 53% of the core from the scan netlist (each flop counted at
the size of its scan twin), 175.7 by 68.6 um. After the clock tree, repair and hold buffers the routed
partition stood at 59.9%, because those steps grew the standard-cell area from 4,236 to 5,036 um2, a
factor of 1.19. The floorplan now sizes the core for 53% after that growth. The core height stays at 66.42
um (123 row pairs, about twice the 28 um macros) and the width takes the growth.

.. list-table::
   :header-rows: 1

   * - outline
     - partition die (um)
     - routed utilization
     - hold buffers
     - setup at SS / hold at FF
     - top die (um)
     - spine (um)
   * - first
     - 175.716 x 68.580
     - 59.9%
     - 6.50% of cell area
     -
     - 745.956 x 248.652
     - 101.1
   * - sized after growth
     - 198.612 x 68.580
     - 53.0% (52.4% without taps)
     - 6.88% of cell area
     - +7.3 ps / +11.0 ps
     - 836.244 x 278.748
     - 131.2

With four partition widths, three channels of at most 12 um and two margins of three track steps, the
3:1 outline gives the spine what is left of the height. The wider partition therefore raises the spine
from 101 to 131 um and its tracks on M4 and M6 at 75% use from about 2,765 to 3,588, against 2,242
partition inputs.

The top placed on the new outline at WNS -39.8 ps (TNS -1.98 ns) at the slow corner, against +6.8 ps on
the first outline, because the far partitions moved about 45 um further from the admission logic. The
worst classes are admission to ``ln_valid`` (-39.8 ps), the occupancy loop (-39.7 ps), the partition scan
ports (-37.1 and -32.9 ps) and the done flags to the pick (-18.8 ps). The global route overflowed by
5,007 tracks (M4 2,491, M6 1,368, M2 1,134), against 4,370 on the first outline, and the congestion
map shows that it is not the spine's height: the overflow lies in the upper centre of the spine, where
the ingress buffers and the admission logic are packed under the return bus (tightest 110% at 436.6,
204.1 um), while the router uses 37% of the tracks over the whole die.

Runs: ``make BUILD=<folder> THREADS=4 wrb_top`` at the commit that sizes the partition after growth (the
partition through routing, its abstract, the top through global route); the first outline's figures
are from the commit before it.
