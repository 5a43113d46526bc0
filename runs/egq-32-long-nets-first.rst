egq-32: the partition's long two-pin nets routed first
======================================================

The partition's slew misses after routing are two-pin repeater nets that the
route takes round the bank columns, a median 1.72 times their straight length
(egq-26), and at the top the same router sent the nets between the strips
round the partitions until they were routed first (oqs-31).

Probe
-----

On release-02's routed partition (5_1_grt.odb), in OpenROAD with the route
stage's layers and adjustments: of the 6,573 two-pin signal nets whose pins
lie 20 um or more apart, the main route had given 1,444 guides over 1.5 times
their half perimeter (median 1.18 over all 6,573). Those 1,444 nets routed
alone, every other net marked special, came out at a median of 1.11 and 1.36
at the 90th percentile, and 72 of them stayed over 1.5.

Change
------

The route stage routes all two-pin signal nets of 20 um or more next after
the clock trunk, alone, keeps one track down the middle of each of their M5
and M6 guides (the layers over the bank columns) by an obstruction, and routes
the rest with them marked special (``flow/common/first_nets.tcl``, the same
procedure as the top's, and ``flow/egq/global_route.tcl``; branch ``egq32``).
The run took release-02's partition up to its tree stage (the stamps matched)
and ran ``make egq-route`` in a worktree of its own, the global route on four
threads and the detailed route on eight, from 03:55 on 2026-12-22.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - release-02
     - egq-32
   * - nets routed first, M5 and M6 guide boxes kept
     - none
     - 6,573, 13,165
   * - usage (demand over resources), M2 / M3 / M4 / M5 / M6
     - 37.9 / 36.0 / 33.1 / 17.3 / 28.3%
     - first pass 18.2 / 17.8 / 14.3 / 7.7 / 19.7%, then the rest
       28.1 / 20.1 / 16.4 / 3.2 / 4.5%
   * - overflow
     - none
     - none in either pass
   * - setup WNS, TNS at SS
     - -80.0 ps, -2.57 ns
     - -22.2 ps, -0.11 ns
   * - hold WNS
     - -0.7 ps
     - -6.3 ps
   * - worst slew
     - 324.4 ps, ``wire39186/A``
     - 84.9 ps, ``place35486/A``

Together the two passes ask for 5% less wire than release-02's route, but the
second pass does not see the first pass's wires on M2 to M4: the two together
fill 46.3% of M2 (release-02: 37.9%), which the detailed router has to settle.

Detailed route
--------------

The detailed route began with 24,684 violations after its first pass
(release-02: 14,276) and fell to 8,721, 7,547 and 2,024 after the next three
(release-02: 2,443, 1,794 and 39).
The next nine fell to 1,155, 893, 546, 446, 348, 186, 114, 69 and 50, in
about three hours and twenty minutes in all (release-02: no violation after 53
minutes). The run ended there unfinished, when its build machine was replaced,
and its databases were lost with it. There is no routed or extracted figure of
egq-32, and no sign-off check ran on it.

Result
------

Not taken. Routing the long nets first cut the partition's global-route setup
miss to a quarter and its worst slew to a quarter, but the detailed router then
needed about four times release-02's time and had not finished. The cause is in
the global route: the second pass counts the first pass's wires only where the
one-track obstructions lie, on M5 and M6 and one track a guide, and the guides of
many nets through one gcell share that track, so M2 to M4 were filled beyond
what release-02 asked of them. The change stays on its branch, and main's
partition flow is release-02's.
