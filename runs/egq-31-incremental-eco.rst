egq-31: slew and hold repair on the routed partition with an incremental global route (probe)
============================================================================================

The ECO stage of egq-23 routes the repaired partition again from a fresh
global route, which moved the untouched nets too and left setup and slew worse
than before the round. This probe tried the other order: ``global_route
-start_incremental`` on the routed database before the repair, so that only
the nets the repair touches are routed again within the room the others leave,
then ``-end_incremental``, and every wire destroyed with the guides kept for a
detailed route. Setup repair was left out, to touch fewer nets. It ran on a
copy of the release run's ``5_route.odb`` (branch ``egqeco2``, not merged),
on four threads.

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction, SS and FF)
     - before, extracted
     - after repair, changed nets estimated
   * - setup WNS, TNS at SS
     - -101.8 ps, -6.74 ns
     - -152.1 ps, -9.07 ns
   * - hold WNS at FF
     - -25.5 ps (453 endpoints)
     - +10.0 ps (0)
   * - pins over the slew limit
     - 3,052
     - 25 (worst 151.7 ps at ``clkgates_1/A``)
   * - cell area
     - 20,140 um2
     - 20,495 um2

::

    [INFO RSZ-0034] Found 2122 slew violations.
    [INFO RSZ-0038] Inserted 2096 buffers in 2015 nets.
    [INFO RSZ-0032] Inserted 1081 hold buffers.
    [INFO FLW-0932] eco: 5299 cells changed, 9334 nets to route again

Repair clears the slew misses and hold on its estimate, but costs 50 ps of
setup, since the new repeaters and hold buffers sit on the worst paths and no
setup repair followed. Legalization moved the 5,299 changed cells by 0.6 um on
average (33.8 um at most). The incremental global route of the 9,334 touched
nets then ran on one thread for over 50 minutes without finishing and was
stopped, as egq-21's did with 16,535 nets. The router's incremental mode does
not serve a round of this size here.

Not run: the global and detailed route of the round, extraction and sign-off.
