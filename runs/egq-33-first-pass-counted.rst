egq-33: the main global route counts the first pass's wires
===========================================================

egq-32 routes the partition's long two-pin nets first and alone, and keeps
one track down the middle of each of their M5 and M6 guides by an
obstruction. The nets through one gcell row share that middle, so the main
route lost only one track where many of them run, and the two passes
together filled 46.3% of M2. This run makes the main route count the first
pass's wires on every gcell edge and every signal layer, and chooses the
nets routed first again. The change was made on a branch of egq-32's and is
not on main.

Change
------

``reserve_first_usage`` (``flow/common/first_nets.tcl``) counts each wire
of the first pass on the gcell edges between the ends of its guide. Each
edge gets one obstruction per wire, half a pitch wide on its own track of
the gcell row (column), on a track clear of rails, straps and the wide
nets' obstructions, because the router merges touching obstructions into
one. The layer adjustment is applied after the obstructions, so each edge
keeps as many tracks as make its adjusted capacity fall by exactly its
wires, found from the first pass's gcell grid. The top keeps its single
middle track (``reserve_guide_middles``).

Attempts
--------

Each attempt ran the route stage on main's ``4_cts.odb`` of 2026-12-22
(which repeats egq-32's inputs: the rerun of egq-32 gives its figures to
the last digit) on four threads, beside other jobs on the machine, so the
times are rough. Usage is demand over the pass's own resources. The two
passes together are given over the first pass's resources, as in egq-32.
The kept share is the fall of the main route's resources against the first
pass's demand.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - release-02
     - egq-32 (rerun)
     - 1: usage counted
     - 2: as 1, first pass on M4-M6
     - 3: as 1, nets of any pin count
   * - nets routed first
     - none
     - 6,573
     - 6,573
     - 6,573
     - 8,521
   * - first pass, M2 / M3 / M4 / M5 / M6
     -
     - 18.2 / 17.8 / 14.3 / 7.7 / 19.7%
     - the same
     - 0 / 0 / 28.9 / 28.2 / 24.2%, overflow 8 on M5
     - 23.8 / 24.7 / 18.8 / 10.7 / 21.5%
   * - kept of the first pass's demand
     -
     - 49.9k of 525.4k (M5, M6)
     - 517.0k of 525.4k
     -
     - 658.3k of 668.8k
   * - main pass
     - 37.9 / 36.0 / 33.1 / 17.3 / 28.3%
     - 28.1 / 20.1 / 16.4 / 3.2 / 4.5%
     - 27.6 / 23.1 / 21.1 / 8.8 / 9.2%
     -
     - 22.9 / 17.8 / 16.9 / 5.7 / 7.1%
   * - both passes
     -
     - 46.3 / 37.9 / 30.7 / 10.9 / 24.0%
     - 41.0 / 36.7 / 32.5 / 15.9 / 27.1%
     -
     - 41.6 / 38.1 / 32.7 / 15.9 / 27.0%
   * - overflow
     - none
     - none
     - none
     - stage stopped after the first pass
     - none
   * - setup WNS, TNS at SS
     - -80.0 ps, -2.57 ns
     - -22.2 ps, -0.11 ns
     - -24.6 ps, -0.18 ns
     -
     - -11.1 ps, -0.01 ns
   * - hold WNS
     - -0.7 ps
     - -6.3 ps
     - -6.4 ps
     -
     - -15.9 ps
   * - worst slew, data pins over 80 ps
     - 324.4 ps, not counted
     - 84.9 ps, 26
     - 346.2 ps, 598
     -
     - 512.1 ps, 397
   * - main pass, whole stage
     -
     - 2 min 16 s, 6 to 7 min
     - 5 min, 9 to 10 min
     - 47 min in the first pass
     - 8 to 10 min, 12 to 14 min

With the wires counted, the main route sees what the first pass took over
the bank columns, where M6 is the only horizontal layer. In attempt 1 it
took the three- to six-pin nets across the banks round instead, for
example ``net40379`` (``place32322`` at x = 68.3 um to ``wire40379`` at
x = 121.3 um), 218 um of guide for 66 um of half perimeter. Attempt 2
alone could not carry the long nets on M4 to M6: the first pass ended with
8 overflow on M5 at x = 132 um after 50 extra iterations, and the stage
stopped on it. Attempt 3 routes every signal net whose pins span 20 um or
more first, whatever its pin count. Its slew misses are mostly mild (354 of
the 397 pins under 120 ps), and the worst are short nets in the centre
column that the main route detoured, such as ``net36853``: six pins within
18.4 um, 220 um of guide.

Attempt 3 was the best at global route. It leaves setup at -11.1 ps and fills M2
to 41.6% against 37.9% in release-02, and unlike egq-32 its figures rest on
wires that do not overlap. egq-32's 26 slew misses at the global route depend
on that overlap, which the detailed router has to remove.

Detailed route and final stage
------------------------------

Attempt 3's database was routed by ``make egq-route`` on eight threads beside
the top's flow, and ``make egq-final`` extracted it. The detailed route fell
from 19,110 violations after its first pass to 4,279, 3,458 and 126, then
stayed at 3 for 22 iterations and ended with none after 27, in 50 minutes
(release-02: 14,276, 2,443, 1,794, 39 and none, in 53 minutes). The counted
first pass therefore cures egq-32's slow route. The timing does not follow
the global route's, though:

.. list-table::
   :header-rows: 1

   * - final stage, flow's extraction
     - release-02
     - egq-33, attempt 3
   * - setup WNS, TNS at SS
     - -101.8 ps, -7.28 ns
     - -250.7 ps, -22.31 ns
   * - hold WNS
     - -23.3 ps
     - -24.5 ps
   * - worst slew
     - 349.8 ps at ``wire39186/A``
     - 449.4 ps at ``_39215_/A1``

The worst path is release-02's, ``gen_port[2].u_sched.deficit[15]`` to
``read_meta[5]``, now 1.30 ns of data path, with two repeater nets of 26.0 fF
and 28.4 fF (``wire44931``, 148.6 ps of slew, and ``wire44904``) where the
global route had straight guides. Why the detailed router left those guides
was not found: the routed wires were not compared with the guides. The change
is not taken, and main's partition flow is release-02's.

Not run
-------

No sign-off check ran on attempt 3's routed partition, and the causes of the
detours after detailed routing were read from the worst path only. The
stage's own slew count was added during this run, so release-02 has none to
compare. The top was not routed on this partition.
