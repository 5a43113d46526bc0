egq-29: slew repair aimed at 55% of the limit before routing (probe)
===================================================================

The routed partition's slew misses are two-pin repeater nets that the route
takes round the bank columns, a median 1.72 times their straight length (egq-26).
This probe aimed every slew repair before routing at 55% of the 80 ps limit
(``repair_design -slew_margin 45`` in the placement, tree and global-route
stages, in place of 10), so that a net routed 1.5 times its straight length
would still meet the limit, and kept the lighter M5 and M6 adjustments of
egq-27's v1 (0.05 and 0). It ran on branch ``egqslew2`` (not merged) from
synthesis on four threads, beside the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - egq-25 (repeated by the release run)
     - probe
   * - placement: slew violations found, buffers inserted, cells resized
     - 2,331, 4,033 in 2,007 nets, 851
     - 11,216, 9,188 in 5,058 nets, 9,604
   * - placement: cell area, WNS after legalization
     - 19,729 um2 (51%), -5.5 ps
     - 20,657 um2 (53%), -18.6 ps
   * - tree stage: buffers added by slew repair, WNS, TNS, hold
     - not logged apart, -24.4 ps, -0.11 ns, +14.1 ps
     - 4,428, -44.7 ps, -0.99 ns, +9.9 ps
   * - tree stage: cell area
     - 20,135 um2 (52%)
     - 21,472 um2 (55%)
   * - global route: buffers added by slew repair before routing
     - 61
     - 4,002
   * - global route
     - no overflow, eight minutes for the stage
     - still removing overflow at extra iteration 30 after about 40 minutes, stopped

The margin applies to every net, not only to the long buses, so repair resized
a third of the cells and the tree's hold buffers and the route stage's repair
added 8,400 more buffers. The outline went from 52% to 55% before routing,
beyond the routed window of 50 to 54%, and setup at the tree stage lost 20 ps.
The global route did not converge and the run was stopped, so no slew count
after routing exists. The approach is rejected: the detours have to be removed
where the buses cross the bank columns, not paid for with repeaters everywhere.

Not run: detailed route, final stage and sign-off of the probe.
