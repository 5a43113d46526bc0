egq-24: the partition on the new pending count, with the wide trunk routed first
==============================================================================

``make egq-route EGQ_BUILD=<scratch> EGQ_ROUTE_THREADS=8``, then ``make egq-final
egq-abstract`` on the same folder, built the partition from synthesis with the RTL
of f21cadd (rtl-02), the third tree of egq-20 and the route stage of 31571b1. The
first global route of this run, with every net at once, was still working off
overflow at extra iteration 59 of 100 after 40 minutes and was stopped; the same
tree on the old netlist had needed 22 iterations (a run from the tree stage on
egq-19's placement, stopped in its detailed route when the RTL changed). The
route stage now takes the 153 nets with the trunk's wide rule first and alone,
keeps their guides on M5 and M6 free with obstructions as wide as the wire and
its spacing, and routes the rest::

    [INFO FLW-0940] 153 nets with a non-default rule routed first
    [INFO GRT-0303] Global routing runtime = 00:00:17
    [INFO FLW-0941] 1794 guide boxes of the wide nets kept free
    [INFO GRT-0303] Global routing runtime = 00:03:48

.. list-table::
   :header-rows: 1

   * - figure
     - egq-19 (egq-22 sign-off)
     - egq-24
   * - cell area at synthesis
     - 17,337 um2
     - 17,337 um2
   * - after placement
     - 19,740 um2, WNS -15.3 ps
     - 19,729 um2, WNS -17.5 ps
   * - tree stage
     - (second tree)
     - latest leaf 253.0 ps, 3,344 hold buffers, WNS -30.7 ps, hold +14.5 ps
   * - global route
     - WNS -86.6 ps, no overflow
     - WNS -69.4 ps, hold -1.9 ps, no overflow after 8 extra iterations
   * - detailed route
     - 26 min on 12 threads, 4 violations
     - 56 min 45 s on 8 threads, 4 violations (50 iterations on the same four)
   * - setup at SS (sign-off)
     - -85.4 ps, 87 endpoints, ``gr_port[0]`` to ``pending[7]``
     - -91.3 ps, 236 endpoints, a queue's ``head_lenm1[7]`` to ``read_meta[4]``
   * - hold at FF (sign-off)
     - +0.6 ps
     - -15.4 ps, 213 endpoints, scan links (``deficit[12]`` to ``remaining[461]/SI``)
   * - data pins over 80 ps at SS
     - 2,763, worst 302.4 ps
     - 3,044, worst 303.1 ps (``wire38486/A``)
   * - insertion and skew (``make report-clock``)
     - 310.4 ps, 39.4 ps
     - 306.4 ps, 67.8 ps (registers 238.6 to 306.4 ps, SRAMs 247.5 to 262.1 ps)
   * - trunk off M5-M6 (``make report-trunk-egq``)
     - 147.8 um in 113 pieces
     - 306 violations over 525 trunk nets (M2 136.9, M3 309.6, M4 412.4 um of trunk wire, 298.3 um of it pin access)
   * - router violations
     - 4 (M4 at the bank columns)
     - 4, the same

A scratch probe before this run tried slew repair on global-route parasitics in
the route stage (``repair_design`` after ``estimate_parasitics -global_routing``,
on a copy of egq-19's tree database, four threads). Each repaired net sent the
global router back over its whole grid for the changed nets, and after 13
minutes the repair had printed no progress line beyond its first, so the probe
was stopped and the stage left as it was.

The grant ports no longer lead the setup misses: no path from ``gr_port`` or
``gr_valid`` is among the failing endpoints' worst. The other families are worse
than egq-19's, and the routed skew of this tree, 67.8 ps against 33.4 ps at its
global route (egq-20), brings hold misses on scan links at FF. The latest
registers sit behind the link FIFOs' entry gates (``live[3]`` at 306.4 ps). The
wide-first route does not hold the trunk's layers: its pass of the wide nets
takes the whole clock range M5-M6, but the detailed router draws the trunk's
ends near gates and leaf buffers on M2 to M4.

Sign-off
--------

``signoff run signoff/egq.toml -j 4`` on this build (a detached checkout of
dbf6d96 whose ``build/egq`` is this folder) took 36 minutes::

    SIGNOFF FAIL egq (not signed off): 24 passed; failed: record; open: routing,
    slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Gate-level simulation (24 items), equivalence, the RTL comparison, LVS, DRC,
IR drop, power, clocks, crossings and the function checks pass. ``record`` fails
because the wire length differs from the figure recorded for egq-22 by more than
2% (599,900 um against 580,120 um); the lock is not applicable because the
checkout stood outside the project's folder. The four M4 violations are the ones
whose cause egq-23 found, and egq-25 builds the floorplan that removes them.
