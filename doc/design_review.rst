Shamal-OQS design review
========================

The design plan was reviewed before any design work. The reviewers had only the
requirements and the plan. They worked concrete cases through it step by step,
recomputed its budgets and reported only faults that they could show with a
failing case. The plan in *Shamal-OQS design plan* carries every fix below.

The status column gives the run that covers each finding and the commit it ran
on. Rows marked "to run" wait for the clock trees, routing or a script of the
project that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With fixed egress turns (each partition read one cycle in four), a second
       cell for another empty queue of the same partition, or a second multicast
       copy there, waited a full turn and arrived after 13 to 15 cycles. With three
       other ports of the partition backlogged it took 23.
     - serious
     - A per-cycle egress arbiter in the top with a pending count and a credit
       counter for each port. An idle core takes 8 cycles, plus one for each cell
       granted ahead.
     - ``test=latency``
     - passes, bench of commits 7807da4 and 5675eeb
   * - R2
     - Incast on port 0 kept its pending-link FIFO busy. A class-7 cell entered an
       empty queue, and the write linking it to its successor waited behind older
       writes. The dequeue read the stale link entry, made an unrelated address
       the head, lost the successor and could free a live entry.
     - serious
     - Every link read compares its address with the pending writes and takes the
       newest match.
     - ``test=incast``
     - passes, bench of commits 7807da4 and 5675eeb
   * - R3
     - An AHB access to core-side state while ``core_rst_n`` was low raised a
       request that no acknowledge answered, so ``ahb_hreadyout`` stayed low and
       the fabric hung.
     - serious
     - A core-ready level in the ``hclk`` domain, cleared at once by the core
       reset. While it is low, core-side accesses and a waiting transfer end
       with an ERROR response.
     - ``test=core_reset``
     - passes, bench of commits 7807da4 and 5675eeb
   * - R4
     - A reset of one domain cleared the held address, data or read data in
       mid-handshake, so the other side sampled zeros (a flow-table entry written
       as zero, a read returning 0 with OKAY).
     - serious
     - The held address, write data and read data have no reset and load only at
       their own handshake step.
     - ``test=core_reset`` (counter read), ``test=hclk_reset`` (flow-table write)
     - passes, bench of commits 7807da4 and 5675eeb
   * - R5
     - With ``hresetn`` through a synchronizer, a transfer in the first ``hclk``
       cycle after reset was lost while the slave was still held in reset,
       though it answered OKAY.
     - serious
     - The ``hclk`` domain uses ``hresetn``, which AHB releases synchronously,
       directly as a synchronous reset.
     - ``test=hclk_reset``
     - passes, bench of commits 7807da4 and 5675eeb
   * - R6
     - An RVT clock spine from the west edge to ``u_egq3`` (about 960 um at a
       50 ps transition) took about 460 ps, and a partition tree about 250 ps,
       which gave 690 to 790 ps against the 600 ps insertion limit.
     - serious
     - SLVT spine buffers on double-width M6, an LVT or SLVT partition trunk, and
       a budget of 330 ps plus 250 ps.
     - clock-tree reports of both levels, flat insertion and skew script
     - fails. Routed partition (egq-14, ``make report-clock FLAT_LEVEL=egq``):
       insertion 801.7 ps and skew 387.7 ps at SS, against 250 ps and 40 ps,
       because the tree builder balances the gated branches by delay buffers
       at the root. The top's first tree (oqs-11), balanced against that
       insertion, reaches the partitions' clock pins at about 451 ps and its
       own flops at up to 1,982 ps. Across both routed levels
       (``make report-clock``, oqs-11) insertion is 2,067.1 ps and skew
       847.3 ps, against 600 ps and 100 ps. The scripted tree on the new
       outline, routed, inserts 310.4 ps with 39.4 ps of skew (egq-19), and
       the top's scripted spine reaches the partition pins at 305.2 to
       315.9 ps (oqs-14); both levels together are to run (R19). Both
       levels routed on the new floorplan (oqs-19, ``make report-clock``):
       insertion 1,124.4 ps and skew 471.1 ps at SS, the partition pins at
       424.8 to 471.5 ps, because 45 of the top's 125 wide clock nets were
       drawn narrow on M4 and M2; the routed partition alone inserts 306.4 ps
       with 67.8 ps of skew on the third tree (egq-24). On egq-25's views, with
       the top's crossings over the partitions on M7, both levels insert
       884.5 ps with 221.4 ps of skew (oqs-25), and with the top's trunk routed
       first on M6-M7 905.8 ps with 241.3 ps (oqs-21). Extraction gives the
       wide rule the narrow wire's resistance, so the spine reaches the
       farthest partition pin at about 404 ps against 330 ps (oqs-21). In
       release 1.0 both levels insert 803.7 ps with 146.5 ps of skew at SS
       (release-02). With the partition's clock cells made SLVT after
       routing, as the fix allows, the partition's tree takes 282.4 ps with
       63.8 ps of skew (egq-36) and both levels insert 738.9 ps with 130.3 ps
       (oqs-36). With the ECO round at both levels, the partition's tree
       takes 274.9 ps with 61.7 ps of skew (egq-39) and both levels insert
       744.1 ps with 134.1 ps (oqs-39). With the matching pads counted at
       their routed delay in the tree stage and tuned on the extraction in the
       top's ECO round, both levels insert 727.4 ps with 115.8 ps (oqs-45).
       Still fails
   * - R7
     - Two partition dequeue buses side by side (about 1,108 wires) needed 101%
       of the M4 and M6 tracks of the 30 um south strip, before power and pin
       access.
     - serious
     - OR chains of the partitions' valid-gated outputs (``u_egq0`` into
       ``u_egq1``, ``u_egq3`` into ``u_egq2``), so only one bus crosses any cut.
     - global-route congestion map of the top
     - fixed. Global route of the routed-partition top (oqs-11): 3,611 of
       overflow after 15 extra iterations, about 350 of it in the south strip
       at the egress register in the centre and 1,522 in the north strip over
       the flow-table macros. Its detailed route, cut to two iterations, left
       2,949 violations, and sign-off's LVS found 255 shorts, many of them on
       the egress data (oqs-12). With strips of 40 and 66 um sized from their
       tracks (oqs-13), the placement's global route has no overflow left in
       either strip, and the placed top routes globally without overflow at
       the router's default iteration count, as does the route stage's own
       global route on a scratch copy of the clock tree with every
       non-default rule taken off. In the flow, with the spine's 0.16 um rule
       kept on 17 nets, the route stage left overflow after 50 iterations and
       was stopped (oqs-17), so the top has no detailed route on the new
       floorplan yet. With the nets of the wide rule routed first and their room kept,
       the global route ends without overflow and the detailed route without
       violation after 8 iterations, and sign-off's routing and LVS checks
       pass (oqs-19, oqs-20)
   * - R8
     - The latency count left out the wait for port and class arbitration, which
       the turn scheme made up to 15 cycles.
     - serious
     - Solved with R1, and the latency rule now carries its competition term.
     - ``test=latency``, with the rule checked while other ports are backlogged
     - passes, bench of commits 7807da4 and 5675eeb
   * - R9
     - Admission decided each cell alone, so a packet could leave with a middle
       cell missing, or without its start, and the MAC would pass it as whole.
     - moderate
     - Admission decides per packet at its start cell. Only the partition guard
       can cut a packet, and the MAC closes it at the next start cell of that
       source.
     - ``test=thresholds``
     - passes, bench of commits 7807da4 and 5675eeb
   * - R10
     - With ``NUM_CLASSES`` = 4, a class code of 6 from the flow table or a
       management cell indexed arrays out of range. The cell took a buffer entry
       that was never freed nor counted, which broke the 193-entry argument.
     - moderate
     - A class code at or above ``NUM_CLASSES`` is dropped at admission and
       counted.
     - ``test=misses`` and the case ``mixed`` (``test=case``), with
       ``NUM_CLASSES`` = 4 and class codes 4 to 7 on port and management cells
     - passes, bench of commits 7807da4 and 5675eeb
   * - R11
     - The partition outline was sized on about 3,600 um2 of cells, which the
       planned 6,000 scan flip-flops and the SRAM hold buffers (about 2,280 SRAM
       inputs) exceed, giving about 54.6% utilization before taps.
     - moderate
     - Size for about 4,600 um2 (264 x 134 um), and clock the SRAMs early enough
       to meet hold without thousands of buffers.
     - first synthesis count, placed utilization check
     - synthesis count run (sizing-01, egq-01); placed utilization 55.1% against
       52% (egq-11), 57% after the clock tree and its 6,750 hold buffers (egq-12),
       57.2% routed (egq-14, ``make report-vt-egq``), just over the 57% bound
       that the floorplan check then had. On the 264 x 151.2 um outline the
       placed partition of 599f451 takes 50.6%, inside the placed window of 48
       to 52% (R24), and the routed one 51.8%, inside the routed window of 50 to
       54% (egq-19, ``make check-floorplan-egq``)
   * - R12
     - SLVT bus repeaters (at least 6,000 cells) would exceed the 25% SLVT limit,
       and RVT repeaters already meet the bus budgets.
     - minor
     - RVT repeaters, and SLVT only for the clock spine and trunks and the worst
       paths.
     - SLVT share script
     - passes in the partition: no SLVT cell in the routed partition (egq-14,
       ``make report-vt-egq``); none in the placed top (oqs-11), whose routed
       share is not measured yet

The review found no fault in the admission guard of 192 entries, the reference
counts and frees, the slot-16 register access to the flow table, threshold writes
in mid-traffic, the mode switch to scan shift, the pin counts, the macro fit, the
IR-drop split or the layer assignments.

Second review
-------------

A second review of the plan worked six further cases through it, on packets that
cross the egress MAC, the guard, the core reset, the flow table and the latency
limit. Three of them needed a change of the design. In the other three the
specification already gave the right outcome, and only its wording was made exact.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R13
     - Two packets of one source in two classes go to one port that is short of
       credits, and the scheduler sends their cells in turn. A MAC that
       reassembles by source alone joins them into one packet.
     - moderate
     - None needed. ``egr_tag`` carries source and class, and the MAC reassembles
       by both. The testbench's MAC model now does the same for every port.
     - ``test=credits`` (directed interleave), reassembly checked in every run
       including ``test=workload``
     - passes, bench of commit 5675eeb
   * - R14
     - Sixteen sources interleave long packets to one port, and the MAC returns
       credits only for whole packets. The open packets hold every credit of the
       8-bit ``LIMIT`` (reset 16, at most 255), none of them can complete, and
       the port stops for good.
     - serious
     - Packets are at most 24 cells. The MAC's room and ``CREDIT[q].LIMIT`` are
       at least 17 x ``NUM_CLASSES`` x 23 + 1 cells. ``LIMIT`` and the
       outstanding counts widen to 12 bits, and ``LIMIT`` resets to that value
       (0x61D). A lower ``LIMIT`` is the integrator's choice.
     - ``test=credits`` (incast of 24-cell packets at the reset limit, credits
       for whole packets), ``test=registers`` (reset value), incast test of the
       model
     - passes, bench of commit 5675eeb, and the model test
   * - R15
     - ``tot[p]`` is above 192 at cell 3 of a six-cell packet and below it
       before cell 4. Resuming the packet there would deliver it with a hole.
     - moderate
     - None needed. The guard removes the partition from the stored bitmap, so
       the packet stays cut there until its source's next start cell. The
       specification now says so.
     - ``test=thresholds`` (directed, cells 4 to 6 must not reach the ports)
     - passes, bench of commit 5675eeb
   * - R16
     - ``core_rst_n`` falls a few picoseconds before an ``hclk`` edge. The
       asynchronously cleared ready level reaches the bus state machine, the
       request and ``STATUS.CORE_READY`` at once, so some of them can see the fall
       at that edge and others one cycle later, or go metastable, and a waiting
       transfer may not end with a proper ERROR response.
     - serious
     - Two further ``hclk`` stages, not cleared by the core reset, follow the
       cleared synchronizer, and every ``hclk`` user reads only their output.
       The ERROR response and ``STATUS.CORE_READY`` follow the fall after two to
       three ``hclk`` edges.
     - ``test=core_reset``: ``core_rst_n`` falls 1 to 5 ps before an ``hclk``
       edge, ``STATUS.CORE_READY`` must still read 1 at that edge and 0 from
       the fourth, and a waiting flow-table read must end with the two-cycle
       ERROR after the second to fourth edge. The testbench may not reach
       inside the design, so the level itself is not watched. No simulation
       can show metastability, which rests on the synchronizer.
     - passes, bench of commit 5675eeb; fails on the RTL before the fix
       (``STATUS.CORE_READY`` read 0 at the first edge)
   * - R17
     - The flow-table entry of an open 24-cell packet is rewritten to another
       port of the same partition and another class after cell 10. If later
       cells used the new entry, the packet would be split across two ports and
       two classes.
     - minor
     - None needed. An open packet keeps the bitmap and class of its start cell,
       and a miss at the start cell drops the whole packet.
     - ``test=registers`` (every cell must leave port 0 in class 1)
     - passes, bench of commit 5675eeb
   * - R18
     - With the other 15 ports backlogged, a unicast cell into an empty queue
       waits for its round-robin turn, up to 15 grants (23 cycles) against the
       12-cycle limit.
     - serious
     - Express grant. A port that a unicast cell or a multicast copy finds
       ready (credit, no ``gr_hold``, ``CTRL.EGR_EN``) with nothing else pending
       is granted ahead of every other port until its next grant, and among
       express ports the one that became express first goes first, copies of
       one cell in port order. Round robin among them let later express cells
       pass a waiting one (23 cycles behind 14), and the age order closes that
       case. A port that is not ready stops being express, so ports held by
       credit do not gather ahead of a later express cell (18 cycles when they
       did), and multicast copies no longer wait for round robin behind
       backlogged ports (22 cycles when they did). An express port that can no
       longer be sampled within 12 cycles (overdue) goes behind every express
       port that still can, since in age order alone a unicast cell admitted
       one cycle after a cell for all 16 ports waited for 15 copies (23
       cycles). The bound of 12 then holds for every unicast cell into an empty
       queue and for the first five copies of a multicast cell admitted with no
       port express; the *k*-th copy meets 8 + max(2, *k* - 1) + *j*, *j*
       counting later express ports granted ahead of it. With 15 ports
       backlogged the cell takes 8 to 10 cycles. A later cell of another class for the same port could still be
       sent on the express grant by DWRR, which left the express cell to a
       plain grant (26 cycles in the model). The grant that follows a cell admitted into a port
       with nothing else pending now sends that cell (lead grant), and an
       express cell is always one. The partition finds lead cells from its own
       copy of the pending counts, so no port changes.
     - ``test=latency`` (``FIGURE express_latency_cycles``, with four express
       pairs followed by a cell of the next class, and a lead cell two classes
       past the pointer with a later cell of the class between, express and as
       a multicast copy; ``FIGURE empty_queue_latency_cycles`` over every copy
       of every probe cell into an empty queue, with multicast probes into a
       backlog, a multicast cell after ``CTRL.EGR_EN`` returns with 14 ports
       backlogged, probes after twelve ports held by credit get their
       credits back together, and unicast cells one to three cycles after a
       cell for 6 to 16 other ports), the lead-cell check of every run's DWRR replay, the
       lead-grant and express-latency checks of every run, case ``latency``
       (age-order group), express and lead tests and random search of the model
     - passes, bench of commit a6699b7 (``express_latency_cycles`` 10, the
       class case included), case ``latency`` and model tests; the checks of
       every run pass on the same RTL (bench-01). With copies and ports that
       are not ready handled as above: ``empty_queue_latency_cycles`` 12 and
       ``express_latency_cycles`` 10 (rtl-07); with overdue ports behind:
       ``empty_queue_latency_cycles`` 12, ``late_copy_latency_cycles`` 24 and
       ``express_latency_cycles`` 10 (rtl-08)

Review of the changed floorplan, clock and power plan
-----------------------------------------------------

The floorplan, the clock structure and the power grid of both levels changed
after the first routed levels: the 264 x 151.2 um partition, the top's strips and
grid, the scripted spine and the partition's balanced tree. The plan of commit
599f451 was reviewed in the same way, with only the requirements and the plan,
device figures from the kit's Liberty, LEF and extraction rules, and wire slews
from an RC ladder driven from the kit's LVT tables at SS. R19 to R22 and R26 are
being fixed in the tree scripts, and their figures so far come from scratch runs
of the tree and the global route.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R19
     - Insertion across the levels is over 600 ps, and the top's skew share is
       exceeded. The spine reaches the ``u_egq3`` pin at 315.9 ps (oqs-14) and
       the partition tree of egq-18 adds 309.5 ps at global route, 625.4 ps in
       all, and with a depth taken from egq-18 and its 33.2 ps late tail the
       top's registers land at 622 to 640 ps. In the budget case they reach
       330 + 230 + 33.2 = 593.2 ps, a margin of 6.8 ps and not 20 ps. The top
       spreads 10.7 ps across the partition pins and 43.4 ps across its
       register groups, 54.1 ps against its 50 ps share. The top's depth still
       comes from the egq-14 view.
     - serious
     - The partition tree is brought to 250 ps or less, the top's groups are
       matched to about 10 ps, the top's depth is taken from the current
       partition view, and the group spread enters the budget table.
     - ``make report-clock`` and the clock reports of both levels
     - open. The routed partition with egq-18's tree inserts 310.4 ps with
       39.4 ps of skew (egq-19, ``make report-clock FLAT_LEVEL=egq``); the
       third tree reaches 261.3 ps at global route (egq-20, scratch). The top
       reaches the partition pins at 305.2 to 315.9 ps (oqs-14, on the egq-14
       view). On the new floorplan at the tree stage, with the partition's
       tree-stage view, the pins lie at 333.4 to 335.7 ps and the means of the
       top's groups within 3.0 ps at SS, and the estimate across levels gives
       640.5 ps of insertion and 46.9 ps of skew (oqs-15). The group spread is
       in the plan's budget table. No top on the new partition has been routed before oqs-19. Routed on
       egq-19's views, the top's registers land at 653.3 to 1,124.4 ps and the
       partition pins at 424.8 to 471.5 ps (oqs-19), so the levels are no
       longer matched once routed; the third tree, routed, inserts 306.4 ps
       (egq-24) and 325.7 ps (egq-25) against 250 ps. On egq-25's views the
       top's registers land at 728.9 to 884.5 ps and the partitions' at 663.1
       to 814.2 ps (oqs-25); with the tree of oqs-21 the top's registers lie at
       705.4 to 905.8 ps. In release 1.0 the top's registers land at 712.0 to
       803.7 ps and the partitions' at 657.2 to 757.4 ps (release-02). Open
   * - R20
     - At global route 58 clock input pins exceed 50 ps (worst 85.7 ps, egq-18),
       and the plan's wire model does not give that figure. With its M5 values
       (19.3 ohm/um, 0.17 fF/um) a ``BUFx16f`` into 80 to 90 um with two
       ``BUFx16f`` loads gives 50 to 57 ps at the far end, not 90 to 120 ps. The
       kit's default clock wire (51.4 ohm/um, 0.145 fF/um) gives 93 to 110 ps,
       which matches, and under it the 60 um repeater rule still leaves 64 ps a
       segment.
     - serious
     - The RC that the tree stage and the global route apply to clock nets is
       established, the layers of the nets over the limit are read from the
       trunk-layer report, and under the default RC the head wires are
       repeated at about 45 um or less.
     - ``make report-clock`` and the clock reports of both levels
     - open. The estimate took trunk wire as minimum-width M5 and leaf wire as
       signal wire (egq-20). With a wide trunk rule (0.12 um on M5, 0.16 um on
       M6) and repeaters at 150 um, 23 clock pins stay over 50 ps at global
       route, worst 69.4 ps (egq-20, scratch; 58 and 85.7 ps in egq-18)
   * - R21
     - The SRAM clock lead is counted neither in the skew limit nor in the bank
       write. In egq-18 the partition's clock sinks span 236.7 to 309.5 ps,
       72.8 ps against its 40 ps share, and the plan's 38.1 ps leaves the SRAM
       pins out. With them the flat skew of the budget case is about 97 ps. The
       lead comes out of the one-cycle bank write from E2 to E3 (SRAM setup
       50 ps) and buys little hold, because at FF a flip-flop's clock-to-Q of 29
       to 53 ps already covers most of the 58 ps needed. If the view's minimum
       clock path is the SRAM branch, the top's depth is aimed about 17 ps early
       (273.1 ps against 290.5 ps for registers alone).
     - moderate
     - The plan states whether the 100 ps limit counts macro clock pins, the
       lead is cut to what hold at FF needs (about 10 to 20 ps) or dropped, and
       the top's depth is taken from register sinks alone.
     - ``make report-clock`` and the clock reports of both levels
     - fixed in the plan and the tree, to run routed. The plan counts macro
       clock pins in the 100 ps limit, the SRAMs lead by 10 ps, and skew with
       the SRAM pins is 33.4 ps at global route (egq-20, scratch). The routed
       egq-19, built with the 40 ps lead, has its SRAM pins at 237.4 to
       261.5 ps and its registers at 271.0 to 310.4 ps. The top's depth is now the view's latest path less
       half the partition's skew budget, 274.4 ps against 276.7 ps for the
       middle of the registers of the partition's tree stage (oqs-15)
   * - R22
     - The two levels are matched at SS only. From SS to FF the delay falls by
       a factor of 1.77 to 1.83 for the RVT ``BUFx2`` pads, 1.54 to 1.60 for the
       SLVT spine buffers, 1.63 for the LVT ``BUFx16f`` and about 1.0 for wire.
       In the budget case the top's registers then lead the partition's by
       about 40 to 50 ps at FF, and the ``u_egq0`` pin, behind about 240 ps of
       pads, leads the ``u_egq3`` pin by about 25 ps. Short paths from the top
       into ``u_egq1`` and ``u_egq2`` (``bc_*``, ``cfg_*``, ``gr_*``) need that
       much more hold delay, some of them on 537-bit buses in a strip already
       67% full. These are estimates from the kit's tables.
     - moderate
     - The top's depth is built from pads with part of it in wire, so that it
       scales like the partition tree, the match is checked at SS and FF, and
       the partition budgets carry hold at FF on those ports. The pads are SLVT
       ``BUFx12f`` that each drive 50 um of wire, because LVT ``BUFx2`` pads on
       a short wire scaled by 1.92 against the partition's 1.56.
     - ``make report-clock`` and the clock reports of both levels
     - to run on the next routed levels. At the tree stage the top's registers
       lead the middle of the partition's registers by 4.3 ps at SS and
       20.9 ps at FF (32.9 ps with the LVT pads), and the worst hold slack at
       FF before repair is 62.5 ps on ``bc_*``, 79.5 ps on ``cfg_*`` and
       104.7 ps on ``gr_*`` (oqs-15). Routed on egq-25's views, hold at FF
       misses by 101.6 ps on ``gr_hold`` into the arbiter, whose registers are
       clocked after the partitions' (oqs-25). In release 1.0 the top's
       sign-off misses hold at FF by 22.8 ps on 59 endpoints and flat timing
       by 66.8 ps (release-02). Open
   * - R23
     - The top is 1,102 x 257.2 um, 4.28:1, against the specification's
       "about 5:1". The plan's reason holds only for partitions 264 um wide. A
       292.2 x 136.08 um partition (39,763 um2, 52.5%) gives a top of
       1,214.8 x 242.08 um (294,079 um2, 5.02:1) inside both area goals with
       10 um channels.
     - moderate
     - None for now. The 292.2 um partition moves the ``u_egq3`` clock pin from
       966 to 1,064.7 um and lengthens the spine by about 100 um and the buses
       by 113 um, against an insertion budget that is already short (R19). The
       partition stays 264 um wide, and the aspect ratio stands as a listed
       miss.
     - the aspect rule of the top's floorplan check (``make check-floorplan-oqs``)
     - open, 4.28:1 (oqs-13)
   * - R24
     - CI runs the utilization check on the placed partition, but its window of
       52% within 2 points is set for the routed partition. The 2.1 points of
       growth from placement to routing, scaled to the new core, put the placed
       partition at about 50.3%, 0.3 points above the floor.
     - minor
     - The plan gives the window for each stage. The placed window of 48 to 52%
       is lower by the measured growth (784 um2 from egq-11 to egq-14, 2.0
       points of the new core), and the check finds the stage from the
       database and applies its window.
     - ``make check-floorplan-egq`` in CI, ``make check-floorplan-selftest``
       with a placed partition lifted to 53%
     - passes. The placed partition of 599f451 takes 50.6% against 48 to 52%.
       The self-test's placed partition at 53.0% fails on utilization alone,
       which the former single window passed
   * - R25
     - 29 supply pins on each rail do not fit in the partition. At a pitch of
       5.4 um, 29 pairs need 28 x 5.4 + 0.672 = 151.87 um, more than the
       partition's height. At most 28 fit, so each carries 4.82 mA and the path
       from pin to M9 drops 7.0 mV rather than 6.8 mV, still under 14 mV.
     - minor
     - The plan counts 28 pins on each rail and rescales the current and the
       drop.
     - the supply pins of the placed partition, sign-off's IR-drop check of
       the routed top
     - 28 pins on each rail in the placed partition of 599f451. The drop of a
       routed top is to run. Sign-off's drop on the routed top is 1.26% on
       VDD and 1.58% on VSS against 2% (oqs-20): passes
   * - R26
     - The clock edge of ``u_cell_gate`` is early. The gate hangs on the root
       wire, so its ``ICGx8DC`` (25 to 35 ps) and three ``BUFx16f`` levels lie
       between it and its registers at 275.6 to 298.5 ps, and its clock arrives
       about 150 to 190 ps before theirs. Its enable loses that time, which the
       partition budgets do not carry. If ``bc_valid`` drives the enable, the
       broadcast path pays for it.
     - minor
     - The gate's early edge is budgeted in the ``bc_*`` input budget, and if
       the enable comes from a port, the gate is fed from a later level.
     - ``make report-clock`` and the clock reports of both levels
     - fixed in the tree, to run routed. The gate has a head of its own and
       is clocked at 85.6 ps, 158.1 ps before the mean register arrival, which
       the ``bc_valid`` budget carries; the path from ``bc_valid`` to its
       enable has 107.8 ps of slack after the tree stage (egq-20, scratch)
   * - R27
     - Stale or inconsistent figures. (a) The class count still cited
       264 x 134 um and an outline 10.7 um taller. (b) The spine at
       y = 173.24 um and about 5 um from the pins belong to oqs-11, and the new
       band's mid-height is about 202.2 um, 11 um above the pins. (c)
       Minimum-width M7 has 12.53 ohm/um (2.51 ohm/um at 0.16 um), not 11.86.
       (d) The gate swap was said to change only the size, yet the 5.7 and
       2.1 fF quoted are the LVT cells' loads (5.56 and 2.06 fF in RVT).
     - minor
     - (a) By the outline rule 8 classes need 264 x 162 um (42,768 um2), over
       the 40,500 um2 goal, so 4 classes stands for this reason too. (d) The
       swap goes to the LVT cells and changes the threshold voltage as well as
       the drive, with the loads of the kit's Liberty at SS. (b) The spine
       stands at the band's mid-height of the new outline. (c) The plan gives
       11.86 and 2.37 ohm/um on M6 and 12.53 and 2.51 ohm/um on M7.
     - the plan's class count, partition tree and top spine text
     - done, (b) with the band of oqs-15 (y = 201.21 um, 10 um above the pins)

The review found no fault in the partition outline's arithmetic (264 x 151.2 um,
52.2%), the top outline and its channels, the track counts across the strips,
the spine's buffer spacing, the IR drop and its via arrays, SRAM hold at FF, the
pins and function of the resized clock gates, scan and reset across the levels,
or the port budgets.
