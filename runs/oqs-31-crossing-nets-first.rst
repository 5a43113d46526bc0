oqs-31: the nets between the strips routed first
================================================

At oqs-29's global route the top read -1,475.3 ps, and the two worst stages
of that path were repeaters of 571.8 and 791.7 ps whose nets ran between the
strips. oqs-23 had found that the global router takes M7 over a partition
only with M8 in its layer range, and the route stage has done so since; yet
in oqs-29 many of these nets went down a channel again.

Cause
-----

Scratch global routes on oqs-29's routed database (5_1_grt.odb), in
OpenROAD with the route stage's layers and adjustments:

.. list-table::
   :header-rows: 1

   * - what was routed
     - the 88 signal nets with pins in both strips: guide length over half perimeter
   * - everything, as oqs-29's route stage did
     - median 1.13, 32 over 1.5, up to 4.16, such as ``net89313`` (``wire89313`` at y = 37.3 um to
       ``wire89312`` at y = 193.3 um, both at x = 479 um), whose guides go north to
       y = 216 um, east on M6 to x = 548 um, down the channel beside ``u_egq1`` on M5
       and back
   * - four of them alone, every other net marked special
     - all four straight up on M7 (154 to 156 um of M7)
   * - the 88 alone
     - median 1.05, worst 1.10

So the router can take M7 over the partitions, but among the strips' other
nets it chose detours for about a third of these nets (32 of 88 over 1.5). The guides over the
partitions were not the limit: at mid-height over ``u_egq1`` each 10 um column
held 1 to 6 M7 guides.

Change
------

The route stage routes these nets next after the clock trunk, alone on the
signal layers, keeps one M7 track down the middle of each of their M7 guides
by an obstruction, and routes the rest with them marked special; before the
detailed route the obstructions go and the nets get their first guides back
where the main route cleared them (``flow/common/first_nets.tcl``,
``flow/oqs/crossing_nets.tcl``, a59c806). A net counts when it has a pin
below the partitions' row and one above it.

Probe and run
-------------

The change was first run as a probe on oqs-29's tree database, with a
version of the script that kept no M7 track, and then as the route stage of
this run: main at 44ed458, which is oqs-29's flow with this change, so that
the databases of oqs-29 up to the tree stage were taken over unchanged and
``make oqs-grt`` ran the route stage alone on four threads.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - oqs-29
     - probe
     - oqs-31
   * - nets routed first, M7 guide boxes kept
     - none
     - 90, none
     - 90, 83
   * - main global route
     - 23 extra iterations, 12 min 5 s
     - 19 extra iterations, 10 min 22 s
     - 13 extra iterations, 6 min 13 s
   * - the 88 nets between the strips, guide over half perimeter
     - median 1.13, worst 4.16
     - not measured
     - median 1.05, worst 1.10
   * - signal nets over 10 um, guide over half perimeter
     - median 1.14, 1,112 over 2
     - not measured
     - median 1.14, 1,016 over 2
   * - setup WNS, TNS
     - -1,475.3 ps, -146.11 ns
     - -241.8 ps, -11.23 ns
     - -271.2 ps, -11.61 ns
   * - hold WNS
     - -30.3 ps
     - -12.7 ps
     - -12.7 ps
   * - worst slew
     - 1,675.3 ps, ``wire89312/A``
     - 314.1 ps, ``place66512/A``
     - 300.7 ps, ``_20073_/C``

The worst paths at global route are now the reset's fan-out from
``u_reset_sync.q`` in the west end to ``reset_early_n[10]`` and ``[9]`` (-271.2
and -267.0 ps), the ingress tags into the flow-table macros (``ing_tag[5]``
into ``u_flow2.u_macro``, -168.5 ps) and the credit limits' read stage
(``u_regs.command_addr[3]`` into ``u_regs.credit_value[0]``, -153.1 ps), which
still crosses ``u_egq1`` twice, now on straight wires. oqs-30 tried to keep
that stage in the south strip and was rejected.

Detailed route, extraction and sign-off's timing checks
--------------------------------------------------------

``make oqs-route`` (eight threads) ended with no violation after eight
iterations (15,058, 2,094, 1,260, 44, 5, 2, 2, 0) in 54 minutes, and
``make oqs-final`` wrote the extracted databases at 06:22. Sign-off ran only
its timing checks on them, with its own output folder::

    signoff run signoff/oqs.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/signoff-oqs31

It passed corners, parasitics, constrained, exceptions and sdc; slack and
electrical ended open, and clocks failed only because the pending row
``oqs:clocks`` had nothing left to excuse. The routed top carries release-02's
partition, as in every stage of this run. ``make report-flat-timing``,
``make report-clock`` and ``make report-trunk-oqs`` read the same databases.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release-02
     - oqs-31
   * - setup at SS
     - -770.0 ps, 870 of 9,787 endpoints
     - -329.9 ps, 645 of 9,984 endpoints (61 ns in all)
   * - setup at TT, FF
     - -358.1 ps, -140.5 ps
     - +44.6 ps, +141.6 ps
   * - output setup at SS
     - -102.8 ps on ``scan_out[6]`` (6 of 585)
     - -83.7 ps on ``scan_out[3]`` (7 of 585)
   * - hold at FF
     - -22.8 ps, 59 endpoints
     - -13.5 ps, 78 endpoints, ``u_ingress.cell_data[80]`` into the scan input of
       ``u_admit.bc_data[81]`` first
   * - hold at SS, TT
     - +12.5 ps, +9.8 ps
     - +18.7 ps, +7.2 ps
   * - clocks: port skew, clock slew at TT
     - pass, 259.4 ps at ``scan_lockup_0_1/CLK``
     - pass, 45.8 ps at ``scan_lockup_0_1/CLK``; every clock item passes
   * - data pins over 80 ps of slew at SS
     - 4,753, worst 1.115 ns at ``wire92000/A``
     - 4,784, worst 296.8 ps at ``_20066_/C``
   * - flat timing, setup at SS and hold at FF
     - -770.0 ps (1,784 endpoints), -66.8 ps (1,269)
     - -329.9 ps (1,594 endpoints), -25.3 ps (988)
   * - core-clock insertion and skew across levels at SS
     - 803.7 ps, 146.5 ps
     - 789.1 ps, 136.2 ps; partition pins 393.8 to 438.8 ps
   * - clock trunk off M6-M7
     - 73 violations, 309.1 um of 10,930.1 um
     - 99 violations, 515.1 um of 11,234.2 um (156.1 um of it pin access)

The worst setup path (``runs/oqs-31-worst-setup.txt``) is the credit limits'
read stage: from ``u_regs.command_addr[3]`` in the north strip down over
``u_egq1`` on a 44.1 fF repeater net to the mux in the south strip and back up
to ``credit_value[4]``, 1.41 ns of data path in a 1.16 ns cycle. The reset's
fan-out to ``reset_early_n`` follows (-293.5 ps at the final stage's own
extraction). The worst slew is an OR gate of the egress register's chains at
the south edge, ``_20066_`` at (536.3, 2.4) um, whose input is driven by
``place73608`` 82 um away at (618.2, 1.6) um, in the south strip's fullest
part.

A second subset then ran on the same databases, on six threads, with an
output folder of its own (``--only`` size, structure, placement, equiv,
gatesim, grid, power, macros, rtl, lvs, routing, ir, antenna and crossings,
``--out build/signoff-oqs31-layout``). Size, structure, placement,
equivalence, gate-level simulation, grid, power (420.7 mW at TT), macros, RTL
comparison, LVS, routing and IR drop (0.74% on VDD, 0.80% on VSS) passed, and
antenna was not applicable. Crossings failed on one item::

    reset/core_rst_n#3: core_rst_n -> ready_level: stage 1 of 2 (ready_level)
    must feed one flip-flop of its own clock and nothing else, and feeds
    u_ahb.u_ready_sync.stage1

rtl-04's ``ready_level`` is cleared by ``core_rst_n`` itself, so sign-off reads
it as the first stage of a reset synchronizer, and that stage feeds the
``hclk`` domain. rtl-06 clears it from the reset synchronizer's output.

Not run on this layout: sign-off's DRC, levels and goals, and every check not
named above; no ECO round. The picture ``doc/images/oqs31_routed.png`` was drawn by
``make picture-oqs PICTURE_OUT=doc/images/oqs31_routed.png``.
