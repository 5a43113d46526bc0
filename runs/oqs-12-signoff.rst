oqs-12: first full sign-off run of the top
==========================================

``signoff run signoff/oqs.toml -j 10 --record`` on the routed top of oqs-11,
with the partitions as the abstract and GDS of egq-14, every check in both
modes. It ran beside the project's own scripts on the same databases.

The run took 61 minutes, most of it in DRC::

    SIGNOFF FAIL oqs (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, sdc, levels

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -843.7 ps at SS (978 of 9,713 endpoints), -383.4 ps at TT, -170.7 ps at FF, worst from the arbiter's grant register into ``u_egq3``; hold -423.9 ps at SS and -302.8 ps at FF (about 2,100 endpoints, the lockup latches first); recovery -575.5 ps at SS on the ``hclk`` ready synchronizer; output setup -883.9 ps on ``scan_out[6]``
   * - clocks
     - port skew 285 ps at SS against 58 ps; clock slew 70.0 ps at TT against 60 ps on ten egress register flops
   * - electrical
     - 7,827 data pins over 80 ps of slew at SS, worst 1.431 ns on a bus repeater
   * - ir
     - static drop 4.97% on VDD and 4.76% on VSS against 2%, worst over ``u_egq1`` and ``u_egq2``, with ideal supplies on the 51 M9 pin shapes
   * - lvs
     - 255 shorts, from the detailed route's 2,949 violations
   * - gatesim
     - 0 of 24: every run stops at the first clock edge on the partition queue's assertion ``one_class_enqueued``, because the partitions' reset comes from the top's reset pipeline registers, which start at random values
   * - structure
     - 20 constant outputs (``egr_tag[16]`` and up among them) and 11 unread inputs (``ahb_haddr[1:0]``, ``ahb_hsize`` among them) not yet listed with reasons
   * - crossings
     - 91 crossings without a ``[[crossing]]`` entry: the reset synchronizers, the AHB request and acknowledge synchronizers and the held words that they qualify
   * - equiv, rtl
     - the eight partition scan inputs differ from the synthesized netlist (stitched after synthesis); against the RTL, 162 of 3,625 registers' next states differ and 42 RTL registers have no partner, among them the class bit 2 of ``u_admit.packet_class``, which synthesis removed
   * - sdc
     - the scan ports had no ``[[timing.port]]`` budget in ``func``; the entry is now in ``signoff/oqs.toml``
   * - drc
     - 408 markers in 13 rules on 511 of the die's 2,553 windows, none of them in rules that stock blocks break: M4 spacing (194) and bends (88), V4 spacing (68), V5 (20), M5, M6, M7, V3 and V6, most of them at the centre of the south strip; the GDS matches the database
   * - levels
     - fails because the partition's own run (egq-16) fails
   * - power
     - 423.6 mW at TT, each partition counted with the 94.54 mW of its own run
   * - mutants, bench, coverage
     - pass; the two survivors (25 and 108) change ``u_admit.packet_class`` of a source with no open packet
   * - size, design, placement, parasitics, corners, grid, macros, constrained, exceptions, lock
     - pass
   * - routing
     - fails on the detailed route's violations (end-of-line keep-outs on M3 222, M4 242, M5 28, M6 6; end-of-line spacing on M2 169; and 18 more rules)

The project's scripts on the same databases: ``make check-scan-shift-oqs``
passes (8 chains, 24,283 flops, 5,222 shift cycles); ``make
check-floorplan-oqs`` passes all seven rules; ``make report-vt-oqs`` gives an
SLVT share of 0.9% at 63.0% utilization; ``make report-clock`` fails with
2,067.1 ps of insertion and 847.3 ps of skew across both levels; ``make
report-flat-timing`` fails with setup -1,120.9 ps at SS and hold -360.6 ps at
FF; ``make report-trunk-oqs`` fails with 516 um of 8,166.8 um of trunk off
M6-M7 in 200 pieces; ``make check-four-state`` on both routed netlists fails
with 148 checks.
