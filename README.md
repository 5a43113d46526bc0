# Shamal-OQS

Shamal-OQS is the output-queued switch core of a 16-port automotive Ethernet switch. It takes one 64-byte cell per cycle from the ingress buffer block, looks up its flow, admits it per packet against per-class limits and stores it once in each egress-queue partition that serves one of its destination ports. Each partition links its cells onto per-port class queues and serves them by deficit-weighted round robin, and the top sends one cell per cycle to the egress MAC block under per-port credits, with cells that find their port idle granted first. The partition `egq` is hardened once and placed four times in the top `oqs`, on ASAP7 at 859.375 MHz, with end-of-life aging derates at the slow corner.

![Top oqs routed (run oqs-19): the four partitions in a row, the strips north and south, and the flow-table macros at the north centre](doc/images/oqs_routed.png)

The top routed on its new floorplan (run oqs-19, drawn by the final stage): the four partitions in a row with 10 um channels, the flow-table macros against the north edge 60 um either side of the centre, admission and lookup between them, and the egress register in the south strip. The routed partition of egq-25 is in `doc/images/egq_routed.png`, the placed top of oqs-17 in `doc/images/oqs_placed.png` and the placed partition of the former outline (egq-11) in `doc/images/egq_placed.png`.

The specification is in `doc/interface.rst` (ports, registers and behaviour) and `doc/plan.rst` (pipeline, units, floorplan, clocking and budgets), the notes for chip integration in `doc/integration.rst`, and the design review in `doc/design_review.rst`. The class count `NUM_CLASSES` is 4 (run sizing-01).

## RTL freeze

The RTL is frozen at commit 5675eeb. Later RTL changes need a reason from a report, a review or a failing test. The four-state simulation of the partition's netlist, once thought to need one, was mended in synthesis instead (run four-state-01). The changes made since the freeze are below. A packed `packet_class` in admission (1f65ddb) was reverted, because the RTL comparison's misses in oqs-12 came from the partitions' scan inputs (oqs-16) and synthesis no longer takes arrays as memories (four-state-01).

| commit | change | reason |
|---|---|---|
| aeb1f8d | every partition assertion waits for a first reset (`reset_seen`, which synthesis drops) | oqs-12: the top's gate-level runs stopped at the first edge on `one_class_enqueued`, because the partitions' reset pipeline starts at random values |
| a6699b7 | lead grants: the grant after a cell admitted into a port with nothing else pending sends that cell; the partition keeps its own copy of the pending counts, and no port changes | design review R18: an express cell lost its grant to a later cell of another class (26 cycles in the model) |
| f21cadd | the partition's pending count per port forms its up and down values ahead of the grant, which only selects | egq-22: synthesis had merged the two adders into one whose operand waited for the grant ports, the partition's worst setup path (-85.4 ps at SS); rtl-02 |

## Targets and results

Figures name the run in `runs/` that made them and the commit of the RTL or flow that the run used. The design is not signed off, and no release has been made. The partition was rebuilt on the pending count of f21cadd (rtl-02), with the third tree, its wide trunk routed first and a gap in each bank column (egq-25, flow of f0dc5c1): it routes without violation, and its sign-off passes 24 checks, with DRC, LVS, IR drop (0.57% and 0.60%), gate-level simulation, equivalence, the RTL comparison, crossings, clocks and the function checks among them, and stays open on slack and slew (egq-25). The top is routed on its new floorplan for the first time (oqs-19, flow of d30365b, on the views of egq-19): no overflow and no router violation, and its sign-off (oqs-20, without drc, gate-level simulation, RTL comparison and the function checks) passes routing, LVS and IR drop and stays open on slack, clocks, electrical, sdc and levels. Across the routed levels the clock inserts 1,124.4 ps; 45 of the top's 125 wide clock nets were drawn narrow on M4 and M2, and how much of the delay that explains is not yet measured. Every miss stands in `signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| ingress throughput | at least 995 cells per 1,000 cycles | 1,000 | bench `test=workload`; sign-off egq-25 |
| egress throughput | at least 995 cells per 1,000 cycles | 1,000 | bench `test=workload`; sign-off egq-25 |
| empty-queue latency | at most 12 cycles | 8 through an idle core, 12 with four cells granted ahead, 10 for an express cell with 15 ports backlogged and a later cell of another class for its port | bench `test=workload`, `test=latency`, RTL a6699b7, bench 9eb4cbc (bench-01) |
| bench runs (12), both levels | all pass | 12 of 12, with the lead-grant and express-latency checks of every run | `signoff run --only design,bench,mutants,coverage`, RTL f542b3d, bench 9eb4cbc (bench-01); RTL f21cadd (rtl-02); egq-25; CI at 5bd25b9 |
| line and branch coverage | 90% each | 100% and 100% at both levels | bench-01; egq-25 |
| mutants, `oqs` | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; two survivors change `packet_class` of a source with no open packet | RTL f542b3d, bench 9eb4cbc (bench-01) |
| mutants, `egq` | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | bench-01; egq-25 |
| gate-level runs | all pass | partition routed: 24 of 24 items (egq-25, egq-24); top: 12 of 12 on the synthesized netlists (rtl-01), not run on the routed top (oqs-20) | egq-25, egq-24, rtl-01 |
| core clock, `egq` routed | setup and hold met at every corner | setup -101.8 ps at SS (244 of 12,758 endpoints, scheduler deficits and queue head lengths into the read metadata), hold -19.7 ps at FF on 232 scan links into the link FIFOs (egq-25); the grant ports no longer fail (rtl-02); egq-19: setup -85.4 ps, hold +0.6 ps (egq-22) | sign-off egq-25, f0dc5c1 |
| core clock, `oqs` | setup and hold met | routed on the new floorplan: setup -824.2 ps at SS (645 of 9,713 endpoints, the arbiter's grant into `u_egq1`), hold -186.6 ps at FF (1,290 endpoints), with the top's registers clocked up to 1,124.4 ps | sign-off oqs-20 on oqs-19, d30365b |
| partition detailed route | no violation | none after 29 iterations, 36 minutes on 8 threads, with the gap in each bank column (egq-25); 4 M4 spacing violations before it (egq-19, egq-24) | egq-25, f0dc5c1 |
| top global route | no overflow | none: the 125 nets of the spine's wide rule are routed first and their room on M6 and M7 kept, then the other nets end without overflow after 30 of 50 extra iterations (oqs-19); with all nets at once about 5,300 gcell edges lacked room for a wide wire (oqs-17, oqs-18) | oqs-19, c8ea953 |
| top detailed route | no violation | none after 8 iterations, 64 minutes on 8 threads | oqs-19, d30365b |
| DRC, LVS, antennas | clean | partition: DRC passes (0 violations on 87 of 432 windows, SRAMs as black boxes), LVS passes by tracing metal to the cells' pins (the kit has no LVS deck), no antenna rules for the kit (egq-25); top: LVS passes (oqs-20), DRC not run on the routed top | egq-25, oqs-20 |
| static IR drop | 1.0% in `egq`, 2.0% in `oqs` | partition 0.57% on VDD and 0.60% on VSS (4.23 mV) (egq-25; 0.520% in egq-22); top 1.26% (8.85 mV) on VDD and 1.58% (11.0 mV) on VSS with ideal supplies on the 52 M9 pin shapes of each net (oqs-20) | egq-25, oqs-20 |
| power | | partition 93.8 mW at TT on `test=workload` (egq-25); top 423.6 mW with the partitions on the former floorplan (oqs-12), not measured on the routed top | egq-25, oqs-12 |
| die area | `egq` 38,000 to 40,500 um2, `oqs` 225,000 to 305,000 um2 | `egq` 39,917 um2 (264 x 151.2 um), goal passes; `oqs` 283,434 um2 (1,102 x 257.2 um) | egq-25, oqs-13 |
| partition utilization | 52% (routed window 50 to 54%, placed 48 to 52%) | 51.6% routed, 50.6% placed | egq-25 (`make report-vt-egq`, `make check-floorplan-egq`; CI at 5bd25b9) |
| partition cells | about 24,000 | 28,781 at synthesis (lead grants, registers kept out of memories) | egq-19 |
| top's own cells | about 16,000 | 42,516 placed, most of them bus repeaters, and 12,330 taps | oqs-17 |
| SLVT share | at most 25% at each level | 0% in the routed partition (egq-25), 0.7% in the routed top (oqs-19) | `make report-vt-egq report-vt-oqs`, egq-25, oqs-19 |
| core-clock insertion delay | at most 600 ps across levels (plan: 250 ps in the partition) | across both routed levels 1,124.4 ps, the partition pins at 424.8 to 471.5 ps and the top's registers at 653.3 to 1,124.4 ps (oqs-19); routed partition alone 325.7 ps (egq-25), 306.4 ps (egq-24), 310.4 ps (egq-19) | `make report-clock`, oqs-19, egq-25 |
| core-clock skew | at most 100 ps (plan: 40 ps in the partition) | across both routed levels 471.1 ps (oqs-19); routed partition alone 69.4 ps with the SRAM clock pins (egq-25), 39.4 ps (egq-19); partition port skew passes sign-off (egq-25), top port skew 282.8 ps against 58.2 ps (oqs-20) | oqs-19, oqs-20, egq-25 |
| maximum transition | 80 ps data, 50 ps clock | partition: 3,052 data pins over at SS, worst 349.8 ps on a bus repeater (egq-25); top: 7,714, worst 1.989 ns on the repeater chain across `u_egq1`, and clock slew 377.5 ps at TT on `u_arbiter.gr_port[1]` (oqs-20) | egq-25, oqs-20 |
| scan shift through every chain | all chains shift | routed partition: 2 chains, 5,218 flops, pass (egq-25); routed top: 8 chains, 24,527 flops, pass (oqs-19) | `make check-scan-shift-egq check-scan-shift-oqs` |
| four-state simulation after reset | no control output unknown | passes on both routed levels (the top of oqs-19 with egq-19's partition netlist), and on both synthesized levels (four-state-01) | `make check-four-state`, oqs-19 |
| clock trunk layers | M5-M6 in `egq`, M6-M7 in `oqs` | partition: 292 pieces off M5-M6 over 541 trunk nets, 866.3 um of 6,803.2 um on M2 to M4 of which 301.9 um pin access (egq-25; 147.8 um beyond pin access in egq-19); top: 4,965 um of 11,314.9 um off M6-M7, whole pad links on M4 and M2 (oqs-19) | `make report-trunk-egq report-trunk-oqs`, egq-25, oqs-19 |
| flat timing across levels | setup and hold met | both routed levels: setup -829.4 ps at SS (993 endpoints), hold -193.7 ps at FF (1,875 endpoints) (oqs-19); routed partition alone: setup -91.3 ps, hold -15.4 ps (egq-24) | `make report-flat-timing`, oqs-19, egq-24 |
| floorplan checks | all rules pass | partition placed: all eight rules pass, with the macro rule asking for the column gap (egq-25, CI at 5bd25b9); top: seven of eight pass, the aspect rule fails at 4.28:1 against about 5:1 (oqs-17) | `make check-floorplan-egq check-floorplan-oqs` |

## Test

    bash .ci/run

It runs the function checks of both levels with mutants and coverage (`signoff run --only lock,design,bench,mutants,coverage`), the partition's flow through detailed placement (`make egq-place`) with its early sign-off and the floorplan check and its self-test, the top's synthesis with its early sign-off, and the reference model's self-test. A run on a clean checkout of 5bd25b9 with an empty HOME passed all nine steps in about 22 minutes, on a machine loaded with the flow runs (the placement alone took 17). Later commits change documents, run records, the pending list and a comment in the ECO stage, which CI does not run.

## Build

    make egq-place        # synthesis, floorplan, global placement and placement of the partition
    make egq-cts egq-grt  # clock tree and global route
    make egq-route        # detailed route and fill
    make egq-final        # final database, netlist, SPEF and GDS
    make egq-abstract     # LEF and slow, typical and fast Liberty views for the top
    make oqs-place        # the top on the partition's abstract (EGQ_ABSTRACT_SOURCE=3_place or 4_cts before the partition is routed)
    make oqs-route        # the top's clock tree, global and detailed route
    make oqs-final        # the top's final database, netlist, SPEF and GDS with the partition's GDS merged
    make egq-eco oqs-eco  # repair on the extracted routed level, then a route; the partition's final stage takes its round with EGQ_ECO=1 (egq-23)
    make handoff          # GDS, LEF, Liberty at three corners, netlist, SPEF and one SDC a mode for each level, in build/handoff
    make signoff          # both levels to GDS, the sign-off command and the project's own checks

Each stage writes a database under `build/` and is redone when the content of its inputs changes. Run records are in `runs/`, one table for each level (`runs/egq.csv`, `runs/oqs.csv`), the sign-off figures in `runs/signoff.csv`, a short record of each run that decided something, and the worst setup paths of the latest sign-off runs of each level (`runs/egq-25-worst-setup.txt`, `runs/oqs-20-worst-setup.txt`).

The project's own checks: `make check-floorplan-egq check-floorplan-oqs` (utilization with a window for the placed and one for the routed partition, the top's aspect ratio, keep-outs, pin sides, macro orientation, layers, chains, scan enable), `make check-scan-shift-egq check-scan-shift-oqs`, `make check-four-state`, `make report-trunk` (clock-trunk layers of both levels, written to `build/reports`), `make report-vt-egq report-vt-oqs` (SLVT share and utilization), `make report-clock` (flat skew and insertion delay), `make report-flat-timing` and `make check-views` (the partition's slow and fast views against the routed partition). Each has a self-test that feeds it a bad input (`make check-floorplan-selftest check-selftest-sims report-selftest`). The floorplan self-test (with a placed partition lifted to 53% for the stage windows), the simulation, trunk-layer and Vt self-tests were seen to fail their bad inputs; the aspect rule was seen to fail on the top's own 4.28:1 outline (oqs-17). The view check's self-test shifts one setup value and one clock-to-output arc of the slow view and saw both fail (handoff-03), and the check itself fails on egq-19's views at their earliest and latest clock-to-output, a listed miss. The clock and flat-timing self-tests feed only missing files; both scripts were seen to fail on the routed partition of egq-14, whose insertion, skew, setup and hold were over their limits.

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off
- OpenROAD-flow-scripts with its ASAP7 platform, for synthesis, and OpenROAD and OpenSTA for the project's own stages
- Yosys with `read_slang`, Verilator for the testbench, Icarus Verilog for the four-state and scan shift simulations, KLayout for the layout pictures and GDS, ImageMagick's `convert` to reduce a picture for this page
- Python 3 for the reference model, the case generator and the checks

## Closed

- Interface specification, plan with its derived sizes and budgets, integration notes, and the review tables with covering runs for R1 to R5, R8 to R10, R13 to R18, and R24 and R27 of the review of the changed plan.
- Reference model with its self-test, and the cases `dwrr`, `latency`, `mixed` and `guard` generated from it.
- RTL of both levels at full size, with all 52 SRAMs behind wrappers, frozen at 5675eeb, with the changes since listed above.
- Self-checking testbench of twelve runs, passing on both levels, with 100% line and branch coverage and the mutant bars met, and checks in every run that a lead grant sends its lead cell and that every express cell meets the latency bound (bench-01).
- The second review's cases, among them express grants in age order and lead grants that send a cell ahead of later cells of other classes (R18).
- Constraints of both levels in `func` and `shift`, with the aging derate, the transition limits and the port budgets; every stage after the clock tree reads them with the tree's mean clock arrival as the port reference, as sign-off does (11bb2ae).
- The partition's outline sized on the routed design at 52% (264 x 151.2 um), routed at 51.8% inside its window, inside the die-area goal (egq-19, egq-22).
- The partition's clock tree built by script, with no delay chain: 310.4 ps insertion and 39.4 ps skew routed (egq-19), port skew and clock slew passing sign-off (egq-22).
- The partition's sign-off run passes DRC, LVS, IR drop (0.57% and 0.60%), power, gate-level simulation, equivalence, RTL comparison, crossings, clocks and the function checks, and its routing check fails only on the stale pending row of the four M4 violations, now removed (egq-25).
- The top's structure, crossing, equivalence and RTL comparison checks pass on the databases of oqs-12 (oqs-16), with every constant output, unread input and clock crossing listed with its reason and scheme.
- The four-state simulation passes with the routed partition inside the synthesized top, since synthesis keeps register arrays out of yosys memories (four-state-01, egq-19).
- The partition's abstract carries derated setup and hold values, within 0.01 ps of the derated flat partition on every input of egq-19 (handoff-02, handoff-03); the hand-off views and stand-alone SDC build with `make handoff` and reproduce sign-off's worst slacks (handoff-01).
- The top routed on its new floorplan: the nets of the spine's wide rule are routed first and their room kept, so the global route ends without overflow and the detailed route without violation; sign-off's routing, LVS and IR-drop checks pass on it (oqs-19, oqs-20). The partition's global route takes its wide trunk the same way (egq-24).
- The partition routes without violation, with a 0.048 um gap in each bank column for the high half's lowest SRAM pin (egq-25).
- The grant ports no longer limit the partition's setup: synthesis had merged the pending count's two adders into one behind the grant (rtl-02, egq-24).
- `make check-views` compares the partition's slow and fast views with the routed partition on every pin (handoff-03), and the across-level clock estimate scripts are committed (`make report-clock-estimate`, `make report-clock-depth`).

## Open

- The top's routed clock is late and wide: across the levels 1,124.4 ps of insertion and 471.1 ps of skew (oqs-19), port skew 282.8 ps and clock slew 377.5 ps (oqs-20). The pass of the wide nets left 45 of the top's 125 wide clock nets with guides below M6, and the detailed router drew those pad links narrow on M4 and M2, where the tree stage had counted on wide wire (4,965 um of trunk off M6-M7). The pads need to be spread over different rows in the tree stage, or the trunk held as special wiring through the detailed route.
- The top misses setup by 824.2 ps at SS and hold by 186.6 ps at FF, has 7,714 data pins over the slew limit (worst 1.989 ns on the repeater chain across `u_egq1`), and its scan ports read [0, 0] ns budgets in func mode (oqs-20). DRC, gate-level simulation, the RTL comparison and the function group were not run on the routed top, and no run of the partition's own has judged the GDS that the top merges (levels).
- The partition misses setup by 101.8 ps at SS and hold by 19.7 ps at FF on scan links, and has 3,052 data pins over the slew limit (egq-25). The third tree's routed skew is 69.4 ps against 33.4 ps at its global route, and its insertion 325.7 ps against the plan's 250 ps (R19). The slew misses are repeaters spaced for straight nets that the global route takes round the SRAM banks; repair on global-route parasitics made no visible progress in 13 minutes, and the ECO round's full route ends worse than the route it starts from (egq-23), so the final stage keeps the detailed route's database.
- The trunk keeps 292 pieces off M5-M6 in the partition (egq-25): routing the wide trunk first does not hold its layers at the gates and leaf buffers.
- The top is 4.28:1 against "about 5:1" (R23): partitions 292.2 um wide would give 5.02:1 but lengthen the spine by about 100 um against the insertion budget.
- The views' earliest clock-to-output is not modelled (one Liberty arc carries the latest), so hold on paths from the partitions' outputs reads 11 to 31 ps optimistic at the top, and the latest reads up to 4.7 ps early at SS and 9.0 ps at FF on outputs with long pin wires (`make check-views` on egq-25's views; 9 to 25 ps and 4.7 ps on egq-19's, handoff-03); flat timing covers both.
- The top of oqs-19 was built on egq-19's views; no top has been built on the views of egq-24 or egq-25.
- No run tests a core reset shorter than one `hclk` cycle.
- Release 1.0 has not been made: it waits for sign-off runs of both levels on one clean build.
