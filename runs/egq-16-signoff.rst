egq-16: first full sign-off run of the partition
================================================

``signoff run signoff/egq.toml -j 4 --record`` on the routed partition of
egq-14 (RTL 5675eeb, flow c869e3a and the final-stage fix of this pass, bench
21a30fd), every check in both modes, 31 minutes::

    SIGNOFF FAIL egq (not signed off): 22 passed; failed: structure, routing, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure
     - failed on two class-code top bits that are constant with NUM_CLASSES = 4 (``dq_tag[15]``, ``fr_class[2]``), the four configuration bits above the 12-bit quantum and the unused ``scan_mode``; all are now listed under ``[[allow]]`` with their reasons, and ``--only structure`` passes 7 of 7
   * - routing
     - four M4 spacing violations, one in each bank column (egq-14)
   * - slack
     - setup -817.7 ps at SS in func (1,658 of 12,636 endpoints), -308.0 ps at TT, -82.8 ps at FF; hold -112.5 ps at SS, -97.3 ps at TT, -106.7 ps at FF (623 to 817 endpoints), in both modes; output hold -11.0 ps at FF on ``dq_data``
   * - clocks
     - port skew 230 ps at SS against 58 ps (1,699 of 3,109 port registers over), clock slew 82.8 ps against 60 ps at TT on two link FIFO flops
   * - electrical
     - 4,128 data pins over the 80 ps slew limit at SS, worst 1.218 ns at ``place28804/A``; ``scan_out[1]`` leaves its last flop with no port buffer
   * - drc
     - passes: 258 rules on 76 of 378 windows, no marker outside the rules that stock blocks break; the SRAMs are black boxes
   * - lvs
     - passes, by tracing the GDS's metal to the cells' pins (the kit has no LVS deck)
   * - ir
     - passes: 0.457% on VDD and 0.408% on VSS against 1.0%, with ideal supplies on the 26 M6 pins
   * - power
     - 94.5 mW at TT on ``test=workload``
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - pass: 100% lines and branches, mutants 30 of 30 and 20 of 20 in control
   * - placement, size, grid, macros, parasitics, corners, exceptions, constrained, sdc, design, lock
     - pass

The eighteen figures that the run wrote are in ``runs/signoff.csv``. The
timing misses are the partition's clock insertion (801.7 ps at the flops of
the dequeue register, against the plan's 250 ps, R6), the bus detours of its
global route (egq-15) and the hold buffers that are not repaired after routing.
``scan_out[1]`` needs the port buffer that the top's chains got in this pass,
in the stitching that both levels share.
