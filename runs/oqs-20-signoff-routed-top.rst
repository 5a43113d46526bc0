oqs-20: sign-off of the top routed on its new floorplan
========================================================

``signoff run signoff/oqs.toml -j 4 --only ...`` on the routed top of oqs-19,
with the partition as the views and GDS of egq-19, without ``--record``. The
function group (design, bench, coverage, mutants), ``gatesim``, ``rtl`` and
``drc`` were left out to keep to the time of the run, so the verdict is no
sign-off, and ``goals`` errs on the bench figures that only the bench measures.
The run took 33 minutes::

    SIGNOFF FAIL oqs (not signed off): 12 passed; failed: routing, ir, lvs, goals; open: slack, clocks, electrical, sdc, levels; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, drc, rebuilt, faults, record

``routing``, ``ir`` and ``lvs`` fail only on their pending rows, under which
nothing fails any more, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - oqs-12 (former floorplan, cut detailed route)
     - oqs-20
   * - routing
     - the detailed route's violations after two iterations
     - passes; nets with a non-default rule are held to the LEF's spacing, not to the rule's
   * - lvs
     - 255 shorts
     - passes, by tracing metal and vias to the cells' pins (the kit has no LVS deck), the partitions traced to their pins
   * - ir
     - 4.97% on VDD, 4.76% on VSS
     - 1.26% (8.85 mV) on VDD and 1.58% (11.0 mV) on VSS against 2%, ideal supplies on the 52 M9 pin shapes of each net, power an estimate (45.9 mW, the partitions as Liberty gives them)
   * - slack
     - setup -843.7 ps at SS, hold -423.9 ps at SS and -302.8 ps at FF
     - setup -824.2 ps at SS (645 of 9,713 endpoints), -421.7 ps at TT, -227.3 ps at FF, worst ``u_arbiter.gr_port[2]`` into ``u_egq1/gr_port[0]``; hold -98.3 ps at SS, -139.2 ps at TT, -186.6 ps at FF (1,290 endpoints), worst from ``u_egq1/dq_tag`` into the egress register; output setup -722.3 ps at SS on ``scan_out[2]`` from ``u_egq3/scan_out[0]``
   * - clocks
     - port skew 285 ps at SS, clock slew 70.0 ps at TT
     - port skew 282.8 ps at SS against 58.2 ps (327 of 1,297 port registers), latest ``u_arbiter.gr_port[1]`` at 1,044 ps against a mean of 761 ps; clock slew 377.5 ps at TT at that register's clock pin, 21 of 3,669 pins over 60 ps
   * - electrical
     - 7,827 data pins over 80 ps at SS, worst 1.431 ns
     - 7,714 data pins over 80 ps at SS, worst 1.989 ns at ``wire92947/A``, the repeater chain across ``u_egq1``
   * - sdc
     - the scan ports without a func budget
     - 21 of 23: ``scan_in`` and ``scan_out`` still read [0, 0] ns against the mean clock arrival at SS, where the limits ask for at least 0.58 ns
   * - levels
     - the partition's own run fails
     - no run of the partition's own has judged this GDS
   * - size, equiv, structure, crossings, placement, macros, grid, power, corners, parasitics, constrained, exceptions
     -
     - pass

Not run
-------

``drc``, ``gatesim``, ``rtl`` and the function group. The clock slew of
377.5 ps at ``u_arbiter.gr_port[1]`` was not traced to its net.
