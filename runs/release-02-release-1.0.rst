release-02: the release run of release 1.0
==========================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of main with an
empty build folder (``build`` a link to an empty folder under ``/var/cache``),
on a machine with nothing built. The run stopped once in the top's route stage,
and was continued in the same build folder on the commit that fixes the cause,
so that make redid only the stages whose inputs had changed. The first part
took 3 h 16 min (13:39 to 16:56 UTC on 2026-12-21), the second ran from 17:12
until it was stopped at 20:10 in the top's DRC, which at its rate would have
needed about seven hours more.

First part, commit 9e0d82d
--------------------------

.. list-table::
   :header-rows: 1

   * - step
     - end (UTC)
     - result
   * - start
     - 13:39
     -
   * - partition, synthesis to global route
     - 14:17
     - global route without overflow, WNS -80.0 ps
   * - partition, detailed route
     - 15:19
     - no violation, 53 min 24 s on 8 threads
   * - partition, final stage and abstract (four views, one corner a session)
     - 15:31
     - WNS -101.8 ps, TNS -7.28 ns, hold -23.3 ps (flow's own extraction), equal to egq-25
   * - partition sign-off (``-j 4``, beside the top's flow)
     - 16:09
     - ``SIGNOFF OPEN egq (not signed off): 26 passed; open: slack, electrical``
   * - top, synthesis to placement
     - 16:10
     - at global-route estimates WNS -310.0 ps on ``u_regs.register_value_q[3]`` and -253.7 ps on ``u_regs.credit_limit[154]``
   * - top, tree stage
     - 16:48
     - WNS -23.6 ps, hold -28.1 ps (placement estimate)
   * - top, global route
     - 16:56
     - stopped in the trunk pass

The top's route stage routes the whole clock trunk first, held to M6-M8, and
stops if that pass leaves any overflow (oqs-21). It left one::

    violation type: Vertical congestion
        srcs: net:clknet_1_0__leaf_u_ingress.data_clk
        comment: capacity:0 usage:1 overflow:1
        bbox = (532.9500, 244.5300) - (533.5200, 245.1000) on Layer -
    Error: global_route.tcl, 88 clock trunk short of room on M6-M7

The tree stage had placed the leaf buffer ``clkbuf_leaf_5_u_ingress.data_clk``
with its input at x = 533.0 um, y = 244.9 um, under the crossing of the VSS
and VDD straps on M7 (x = 532.5 to 533.7 um) and on M6 (y = 244.4 to 245.1 um),
where the gcell has no track on either layer. Neither oqs-25 nor oqs-26 had a
trunk pin there. The route stage now moves each standard cell with a trunk
input within 0.6 um of such a crossing sideways off the M7 straps before it
legalizes the placement (commit bde1304, on the branch of the release).
In the continued run it moved 52 cells (a trial on the same tree database
moved none by more than 1.2 um): spine pads and drops, and buffers of the top's
own trees.

Second part, commit bde1304
---------------------------

The same command in the same checkout and build folder, at 17:12. The
partition's stamps and the top's up to the tree stage were unchanged, so make
took their databases as built and ran the partition's sign-off again and the
top from its route stage on.

.. list-table::
   :header-rows: 1

   * - step
     - end (UTC)
     - result
   * - partition sign-off again (``-j 4``)
     - 18:03
     - the same verdict and figures as at 16:09
   * - top, global route
     - 17:39
     - 52 cells moved off strap crossings; the trunk pass and the route without overflow; WNS -952.6 ps, hold -29.8 ps on global-route parasitics
   * - top, detailed route
     - 18:48
     - no violation after 7 iterations (14,820 after the first), 69 min 25 s on 8 threads
   * - top, final stage
     - 18:53
     - WNS -770.0 ps, TNS -187.8 ns, hold -34.7 ps (flow's own extraction); worst slew 1.11 ns at ``wire92000/A``
   * - top sign-off (``-j 4``)
     - stopped at 20:10
     - no verdict: 23 checks passed, slack, electrical and clocks open, DRC through 88 of 578 windows in 64 minutes, levels and goals not reached
   * - own checks (``make own-checks``)
     - 19:23
     - 6 of 12 pass; check-floorplan-oqs, report-trunk-egq, report-trunk-oqs, report-clock, report-flat-timing and check-views fail

The own checks were started by hand in the same checkout (``make own-checks``)
when the top's final stage had ended, beside the top's sign-off, since they
only read the final databases. The make run was stopped before its own recipe
would have run them after both sign-offs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``egq``
     - ``oqs``
   * - sign-off verdict
     - ``SIGNOFF OPEN egq (not signed off): 26 passed; open: slack, electrical``
     - none: stopped at 20:10; slack, electrical and clocks open, 23 checks passed, drc, levels and goals not ended
   * - setup at SS
     - -101.8 ps, 244 of 12,758 endpoints
     - -770.0 ps, 870 of 9,787 endpoints, into ``u_regs.register_value_q[0]``; output setup -102.8 ps on ``scan_out[6]``
   * - hold
     - -19.7 ps at FF (232 endpoints), -4.5 ps at TT (6)
     - -22.8 ps at FF (59 of 9,783 endpoints); +12.5 ps at SS, +9.8 ps at TT
   * - data pins over 80 ps at SS
     - 3,052, worst 349.8 ps
     - 4,753, worst 1.115 ns at ``wire92000/A``
   * - port skew, clock slew
     - 28.1 ps, 30.0 ps, pass
     - port skew passes; clock slew 259.4 ps at TT on ``scan_lockup_0_1/CLK``
   * - IR drop, VDD and VSS
     - 0.571% and 0.604%
     - 1.10% and 1.18%
   * - DRC, LVS
     - pass, pass
     - not ended, pass
   * - bench, coverage, mutants
     - 12 of 12 runs, 100% and 100%, 30 of 30 and 20 of 20
     - 12 of 12 runs, coverage passes, mutants pass (survivors 9 and 25, control 108)
   * - gate-level simulation, equivalence, RTL comparison, crossings
     - pass
     - pass
   * - die area
     - 39,917 um2, goal passes
     - 283,434 um2, goal check not reached

The project's own checks on the release databases (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-egq``
     - pass, 8 of 8 rules
   * - ``check-floorplan-oqs``
     - fail, 7 of 8: aspect 4.28:1 against 4.5 to 5.5
   * - ``check-four-state``
     - pass on the synthesized netlists of both levels: 500 core and 233 ``hclk`` cycles after reset, 6 cells in, 9 out
   * - ``check-scan-shift-egq``, ``check-scan-shift-oqs``
     - pass: 2 chains of 5,218 flops; 8 chains of 24,560 flops
   * - ``report-trunk-egq``
     - fail: 292 violations, 866.3 um of 6,803.2 um off M5-M6, 301.9 um of it pin access
   * - ``report-trunk-oqs``
     - fail: 73 violations, 309.1 um of 10,930.1 um off M6-M7, 137.3 um of it pin access
   * - ``report-vt-egq``, ``report-vt-oqs``
     - pass: SLVT 0.0% and 0.7%; partition utilization 51.6%, top 59.9% with the partitions
   * - ``report-clock``
     - fail: 803.7 ps of insertion and 146.5 ps of skew at SS
   * - ``report-flat-timing``
     - fail: setup -770.0 ps at SS (1,784 endpoints), hold -66.8 ps at FF (1,269)
   * - ``check-views``
     - fail: 1,078 earliest and 20 latest values beyond 2 ps at SS
   * - ``make handoff``, ``make check-handoff-sdc``
     - both pass: every view of both levels built, and each hand-off SDC read into a fresh session on the delivered netlist and SPEF gives sign-off's worst setup and hold within 1.1 ps, at both levels, in both modes, at SS and FF (run in the same checkout after the own checks)

The trunk-layer report's excerpt is in ``runs/release-02-trunk-layers.txt``.

Causes
------

The partition repeats egq-25; its misses are recorded there and in egq-26. The
top's worst setup paths are the register block's: the command registers and
the credit limits stand in different strips, so the read mux and the write
decode cross ``u_egq1``, and at the global route one of their repeaters drove
64.8 fF, whose load sees 1.11 ns of slew after routing. The register block has
been pipelined on main since (rtl-05). Hold at the top is 22.8 ps short at FF
with no repair after routing.

Not run
-------

The top's DRC did not end and its level and goal checks were not reached
before the run was stopped at 20:10: DRC had passed through 88 of its 578
windows in 64 minutes on four cores, about seven hours at that rate. ``runs/signoff.csv`` holds the figures that the partition's
sign-off recorded; the top's sign-off wrote none, since it did not end. The
own checks ran by hand beside the top's sign-off, not in the make run's own
recipe, which would have run them after it.

Release
-------

Release 1.0 is declared at bde1304 with the figures above. Neither level is
signed off: the partition's sign-off is open on slack and slew, and the top's
reached no verdict and is open on slack, slew and clocks in the checks that
ended. The layout picture of the README is this run's routed top, drawn by
``make picture-oqs`` from its final database.
