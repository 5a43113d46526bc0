oqs-30: the credit limits' read stage held in the south strip (rejected)
========================================================================

oqs-29 read -1,475.3 ps at its global route from ``u_regs.command_addr[2]``
into ``u_regs.credit_value[0]``: placement had put rtl-05's read stage of the
credit limits, the 12 ``credit_value`` registers and their 16-to-1 mux, in the
north strip with the rest of the register block, while the 192
``u_regs.credit_limit`` registers stood in the south strip (x = 434 to 606 um,
y = 6 to 19 um), so the select crossed ``u_egq1`` to the mux and the mux's
output crossed back in the same cycle.

Change
------

Global placement held the fan-in cone of ``^u_regs\.credit_value`` (registers
and the mux in front of them, back to other registers) in the arbiter's region
at the centre of the south strip (0449898). The region then held 5,437 cells
against 5,132 in oqs-29. The rest of the flow was main at a59c806, which also
routes the nets between the strips first (``flow/common/first_nets.tcl``, see
oqs-31). The run was ``make oqs-grt`` in main's build folder on four threads,
on release-02's partition views, from 03:00 on 2026-12-22.

.. list-table::
   :header-rows: 1

   * - figure
     - oqs-29
     - oqs-30
   * - own cells, cell area after placement
     - 42,250, 6,291 um2
     - 42,506, 6,321 um2
   * - setup WNS after placement, placement estimate
     - 0.0 ps
     - 0.0 ps
   * - setup WNS, TNS at the placement's trial global route
     - -380.4 ps, -54.25 ns
     - -233.0 ps, -49.79 ns
   * - worst at the trial global route
     - ``u_regs.credit_value[10]``
     - ``u_arbiter.after_last[7]``; no ``credit_value`` bit among the worst 200
   * - hold buffers of the tree stage
     - 6,247
     - 6,536 (1,723 endpoints)
   * - setup WNS, hold WNS after the tree stage
     - -28.2 ps, -25.6 ps
     - -24.8 ps, -14.1 ps
   * - main global route
     - no overflow after 23 extra iterations, 12 min 5 s
     - no overflow after 49 of its 50 extra iterations, 49 min 4 s
   * - setup WNS, TNS at global route
     - -1,475.3 ps, -146.11 ns
     - -519.9 ps, -17.24 ns
   * - hold WNS at global route
     - -30.3 ps
     - -23.7 ps
   * - worst slew at global route
     - 1,675.3 ps, ``wire89312/A``
     - 2,156.8 ps, ``place75802/A``

The rule removed the credit path from the worst list, but the south strip's
centre, already the top's fullest place (oqs-27 stopped there with 46
overflow), took the global route four times as long, and the router sent the
partitions' ``dq_data`` nets there round the strips. The worst path is
``u_egq1/dq_data[505]`` into ``u_egress.egr_data[505]``: its net runs from the
partition's pin at (539.6, 40.1) um to ``place75802`` at (583.9, 21.2) um, 63 um
apart, but its guides go north up the channel on M3 to y = 188 um, east on M4
to x = 710 um, down over ``u_egq2`` on M7 and back west on M4, 10.5 times its
half perimeter::

     1  106.0  186.9  523.3  732.5 ^ u_egq1/dq_data[505] (egq)
     1   10.9  105.4 1083.8 1816.3 ^ place75802/Y (BUFx3_ASAP7_75t_R)
    ...
                            -519.9   slack (VIOLATED)

The next three paths are the same kind (``dq_data[439]``, ``[495]``,
``[493]``, -286.0 to -127.4 ps), with ``u_arbiter.credit_ok[3]`` from
``u_admit`` between them. Six ``dq_data`` nets at x = 513 to 539 um ran 6.3
to 11.4 times their half perimeter; over all signal nets longer than 10 um,
1,284 ran more than twice theirs (oqs-29: 1,112).

oqs-31 routed oqs-29's placement, without this rule, with the same global
route and read -241.8 ps there, so the rule was taken back (44ed458). The
credit path's double crossing remains (oqs-31), and a copy of the select
registered in the south strip, which keeps the mux out of the region, is the
other way that the read stage can be kept from crossing twice; it was not
tried.

Not run: detailed route, extraction and sign-off of this placement. The
databases to the global route stand in /var/cache/shamal-oqs/oqs30, outside
the repository.
