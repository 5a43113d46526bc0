egq-15: layer assignment of the partition's global route
========================================================

egq-12's global route had no overflow but read WNS -869.4 ps on its own
parasitics, because 512-bit buses that cross the bank columns were routed
round the banks on M2 and M3 (egq-13). A scratch run routed the same clock-tree
database (``4_cts.odb`` of egq-12) with the committed stage on one thread, with
two changes:

- the layer adjustment split as 0.5, 0.4, 0.25, 0.2 and 0.1 on M2 to M6, in
  place of 0.25 on every layer, so that M2 and M3 look fuller to the router and
  long nets climb to M5 and M6;
- ``global_route -resistance_aware -critical_nets_percentage 10``, which gives
  the most critical tenth of the nets the lower-resistance layers.

.. list-table::
   :header-rows: 1

   * - figure
     - egq-12 (committed stage)
     - egq-15
   * - overflow
     - 0
     - 0
   * - wirelength
     - 808,470 um
     - 708,703 um
   * - WNS, SS, global-route parasitics
     - -869.4 ps
     - -526.1 ps
   * - TNS
     - -402.3 ns
     - -173.3 ns
   * - worst hold, FF
     - -616.8 ps
     - -431.1 ps
   * - worst slew
     - 1.2 ns
     - 639 ps (``wire38771/A``)

The worst path is now an output port, not a bus: ``dq_data[507]`` launches
561.5 ps after the clock edge, through the gated ``dq_clk`` branch, four
repeaters that were added to its clock net and two delay buffers at the root,
and misses its 700 ps output budget by 526 ps. That is the partition's clock
insertion (R6), which the routing change cannot reach.

The detailed route of egq-14 had already started on egq-12's global route, so
the change was not used for this pass. It goes into the partition's
global-route stage after this pass, and its next route starts from it.
