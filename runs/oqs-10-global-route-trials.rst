oqs-10: global route of the placed top with more iterations
===========================================================

The global-route check at the end of oqs-09's placement stopped after five
extra iterations with 9,882 of overflow. Two scratch runs routed the same
database (``3_2_place.odb`` of oqs-09) again on one thread each, with 30 extra
iterations and ``-allow_congestion``, to see how much of that overflow the
router settles by itself and whether a different split of the layer
adjustments helps. Each extra iteration took about two minutes, and each run
about 75 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - layer adjustment
     - overflow
     - wirelength
   * - oqs-09 check
     - 0.25 on M2 to M7, 5 iterations
     - 9,882
     - not printed
   * - A
     - 0.25 on M2 to M7, 30 iterations
     - 2,771
     - 1,767,047 um
   * - B
     - 0.5, 0.4, 0.25, 0.2, 0.1, 0.1 on M2 to M7, 30 iterations
     - 3,406
     - 1,772,627 um

In the oqs-09 check, 7,744 of the overflow came from 32 nets, each crossing a
partition in a column where a pair of M7 straps leaves no vertical track
(capacity 0 over all 242 gcells of the partition's height). The extra
iterations moved them to free columns. What A leaves is at the centre of the
die (x from 550 to 600 um): 1,139 in the north strip over the flow-table
macros, where only M6 runs east-west (capacity 6 a gcell), 459 in the channel
between ``u_egq1`` and ``u_egq2``, and 422 in the south strip at the egress
register. B takes capacity from M2 and M3 and moves the overflow into the
south strip (780 at the centre), so it was not kept. M7 carried 1% of its
capacity in both runs.

The route stage of the top now runs 30 extra iterations and goes on with the
overflow that is left, so that the first full pass reaches a detailed route;
the centre of both strips needs a floorplan change.
