egq-25: the partition with a gap in each bank column, and its sign-off
=====================================================================

``make egq-route EGQ_BUILD=<scratch> EGQ_ROUTE_THREADS=8``, then ``make egq-final
egq-abstract``, built the partition with the flow of f0dc5c1: the RTL and route
stage of egq-24 and a floorplan whose bank columns have their high half one M4
pitch (0.048 um) above the low half. Abutted, the high half's ``rd_out[0]`` pin
lay 0.048 um above the low half's full-outline M4 obstruction, which as wide
metal wants 0.072 um, so every route left one M4 spacing violation a column
(egq-23 found the cause).

The floorplan check (``scripts/check_floorplan.py``) now asks for exactly that
gap. On this placed partition it passes all eight rules; on egq-24's abutted
columns it fails the macro rule four times, and its self-test still finds each
of its bad inputs and nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - egq-24
     - egq-25
   * - after placement
     - 19,729 um2, WNS -17.5 ps
     - 19,729 um2 (50.6% of the core), WNS -5.5 ps
   * - tree stage
     - 3,344 hold buffers, WNS -30.7 ps
     - latest leaf 254.0 ps, 3,183 hold buffers, WNS -24.4 ps, hold +14.1 ps
   * - global route
     - WNS -69.4 ps, no overflow
     - 149 wide nets first (45 s), the rest 4 min 16 s, WNS -80.0 ps, hold -0.7 ps, no overflow
   * - detailed route
     - 56 min 45 s on 8 threads, 4 violations after 50 iterations
     - 36 min 22 s on 8 threads, no violation after 29 iterations
   * - final stage
     - WNS -91.3 ps, hold -17.3 ps
     - WNS -101.8 ps, hold -23.3 ps, 20,140 um2 (52%)
   * - insertion and skew (``make report-clock``)
     - 306.4 ps, 67.8 ps
     - 325.7 ps, 69.4 ps (registers 256.3 to 325.7 ps, SRAMs 255.2 to 269.2 ps)
   * - utilization and SLVT share (``make report-vt-egq``)
     - 
     - 51.6% of the core, no SLVT cell
   * - scan shift (``make check-scan-shift-egq``)
     - 
     - passes, 2 chains, 5,218 flops
   * - trunk (``make report-trunk-egq``)
     - 306 violations over 525 nets
     - 292 violations over 541 nets, 6,803.2 um of trunk wire, 866.3 um of it on M2 to M4 (301.9 um pin access)

Sign-off
--------

``signoff run signoff/egq.toml -j 4 --record`` on this build (a detached
checkout of 5bd25b9 whose ``build/egq`` is this folder) took 34 minutes and wrote
its figures to ``runs/signoff.csv``::

    SIGNOFF FAIL egq (not signed off): 24 passed; failed: routing; open: slack,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The routing check now passes apart from its stale pending row (``nothing fails
under the pending row egq:routing: remove the row``), which is removed. DRC
(0 violations on 87 of 432 windows, the SRAMs as black boxes), LVS, IR drop
(0.57% on VDD, 0.60% on VSS), power (93.8 mW at TT), gate-level simulation
(24 items), equivalence, the RTL comparison, crossings, clocks and the function
checks pass. The lock is not applicable because the checkout stood outside the
project's folder. Open:

.. list-table::
   :header-rows: 1

   * - check
     - egq-22 (egq-19)
     - this run
   * - setup at SS
     - -85.4 ps, 87 endpoints, ``gr_port[0]`` to ``pending[7]``
     - -101.8 ps, 244 endpoints, ``u_sched.deficit[15]`` to ``read_meta[0]``
   * - hold at FF
     - +0.6 ps
     - -19.7 ps, 232 endpoints, scan links into the link FIFOs (``tail[5]`` to ``link_q[15]/SI``); -4.5 ps at TT on 6
   * - data pins over 80 ps at SS
     - 2,763, worst 302.4 ps
     - 3,052, worst 349.8 ps (``wire39186/A``)

The column gap closes the routing miss. Timing is worse than on egq-19's
tree: the third tree's routed skew (69.4 ps against 39.4 ps) costs setup on
register paths and hold on scan links, and its insertion (325.7 ps) is over
both egq-19's and the plan's 250 ps. The slew misses are the repeaters that
placement spaces for straight nets and that the global route takes round the
SRAM banks.
