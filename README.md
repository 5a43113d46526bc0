# Shamal-OQS

Shamal-OQS is the output-queued switch core of a 16-port automotive Ethernet switch. It takes one 64-byte cell per cycle from the ingress buffer block, looks up its flow, admits it per packet against per-class limits and stores it once in each egress-queue partition that serves one of its destination ports. Each partition links its cells onto per-port class queues and serves them by deficit-weighted round robin, and the top sends one cell per cycle to the egress MAC block under per-port credits, with cells that find their port idle granted first. The partition `egq` is hardened once and placed four times in the top `oqs`, on ASAP7 at 859.375 MHz, with end-of-life aging derates at the slow corner.

![Top oqs routed (run oqs-26): the four partitions in a row, the strips north and south, and the flow-table macros at the north centre](doc/images/oqs_routed.png)

The routed top of run oqs-26 (M4 to M7, drawn by `make picture-oqs`): the four partitions in a row with 10 um channels, the flow-table macros against the north edge 60 um either side of the centre, admission and lookup between them, the egress arbiter and register in the south strip, and the wires between the strips crossing `u_egq1` on M7. The routed partition of egq-25 is in `doc/images/egq_routed.png`, the placed top of oqs-17 in `doc/images/oqs_placed.png` and the placed partition of the former outline (egq-11) in `doc/images/egq_placed.png`.

The specification is in `doc/interface.rst` (ports, registers and behaviour) and `doc/plan.rst` (pipeline, units, floorplan, clocking and budgets), the notes for chip integration in `doc/integration.rst`, and the design review in `doc/design_review.rst`. The class count `NUM_CLASSES` is 4 (run sizing-01).

## RTL freeze

The RTL is frozen at commit 5675eeb. Later RTL changes need a reason from a report, a review or a failing test. The four-state simulation of the partition's netlist, once thought to need one, was mended in synthesis instead (run four-state-01). The changes made since the freeze are below. A packed `packet_class` in admission (1f65ddb) was reverted, because the RTL comparison's misses in oqs-12 came from the partitions' scan inputs (oqs-16) and synthesis no longer takes arrays as memories (four-state-01).

| commit | change | reason |
|---|---|---|
| aeb1f8d | every partition assertion waits for a first reset (`reset_seen`, which synthesis drops) | oqs-12: the top's gate-level runs stopped at the first edge on `one_class_enqueued`, because the partitions' reset pipeline starts at random values |
| a6699b7 | lead grants: the grant after a cell admitted into a port with nothing else pending sends that cell; the partition keeps its own copy of the pending counts, and no port changes | design review R18: an express cell lost its grant to a later cell of another class (26 cycles in the model) |
| f21cadd | the partition's pending count per port forms its up and down values ahead of the grant, which only selects | egq-22: synthesis had merged the two adders into one whose operand waited for the grant ports, the partition's worst setup path (-85.4 ps at SS); rtl-02 |
| 5991d76 | the core-side register read registers the selected value and loads `read_data` a cycle later, in a new state `CMD_READ`; the acknowledge comes one core cycle later | oqs-25: with the arbiter in the south strip, the read mux's path across `u_egq1` was the top's worst (-408.1 ps at SS); rtl-03 |
| 178d73d | the core-ready level crosses to `hclk` from one `core_clk` flop, `ready_level`, cleared at once by `core_rst_n` and loading `table_ready` only once the reset pipeline has cleared it; the flop is left out of scan | bench-02: after a `core_rst_n` pulse shorter than one `hclk` cycle, `STATUS.CORE_READY` read 1 again during the flow-table clear, because the synchronizer sampled `table_ready` before the synchronous reset had cleared it; rtl-04 |
| 845528d | a core-side register write registers its group's strobe, index and data at the end of `CMD_EXEC` and loads the target from them in a new state `CMD_WRITE`; a read registers each group's value beside its registers (`credit_value` a 16-to-1 mux by `command_addr[5:2]`) and merges them into `register_value_q` in a new state `CMD_SELECT`; writes take 2 core cycles and reads 3 | the release run's placement of the top at 9e0d82d, at global route: `register_value_q[3]` -310.0 ps and `credit_limit[154]` -253.7 ps, each path holding the address decode and a wire across `u_egq1` in one cycle; rtl-05 |

## Targets and results

Figures name the run in `runs/` that made them and the commit of the RTL or flow that the run used. The design is not signed off, and no release has been made. The first clean run of `make signoff` (release-01, commit b9ec5fb) built the partition exactly as egq-25 and its sign-off passed 26 checks and left slack and slew open, then stopped in the top's global route (GRT-0228, wide clock nets piled up at the centre of the spine's row). The partition routes without violation and its sign-off passes DRC, LVS, IR drop, gate-level simulation, equivalence, the RTL comparison, crossings, clocks and the function checks; it misses setup by 101.8 ps and hold by 19.7 ps, and 3,052 data pins exceed the slew limit (egq-25). The top was rebuilt on egq-25's views with the egress arbiter in the south strip, scan chains that end by their ports (oqs-22), its wires between the strips crossing the partitions on M7 (oqs-23), and a tree estimated with the wide wire's extracted resistance whose trunk is routed first on M6-M7 (oqs-21). Routed without violation, that top (oqs-26) meets the partitions within 134.3 ps across levels, misses hold by only 6.0 ps at FF and setup by 358.1 ps at SS on the register read, and 4,526 data pins exceed the slew limit; its sign-off ran without drc and the function group. The register read now has a register stage (rtl-03) and the core-ready level a source flop of its own (rtl-04), which no layout carries yet. Across both levels the core clock still inserts 789.1 ps against 600 ps. Every miss stands in `signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| ingress throughput | at least 995 cells per 1,000 cycles | 1,000 | bench `test=workload`; sign-off egq-25 |
| egress throughput | at least 995 cells per 1,000 cycles | 1,000 | bench `test=workload`; sign-off egq-25 |
| empty-queue latency | at most 12 cycles | 8 through an idle core, 12 with four cells granted ahead, 10 for an express cell with 15 ports backlogged and a later cell of another class for its port | bench `test=workload`, `test=latency`, RTL a6699b7, bench 9eb4cbc (bench-01) |
| bench runs (12), both levels | all pass | 12 of 12, with core resets shorter than one `hclk` cycle in `test=core_reset` (rtl-04); 11 of 12 on RTL 5991d76, where that run fails (bench-02); every run checks lead grants and the express latency (bench-01) | `signoff run --only lock,design,bench,mutants,coverage`, RTL 178d73d, bench 6d69eb6 (rtl-04); RTL f542b3d, bench 9eb4cbc (bench-01) |
| line and branch coverage | 90% each | 100% and 100% at both levels | rtl-04; bench-01; egq-25 |
| mutants, `oqs` | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20, survivors 9 and 25 as in rtl-03 and control mutant 108, undecided as in one of the two runs of rtl-04, where the other proved it equivalent (bench-03); 28 of 30, 19 of 20 (bench-01) | RTL 178d73d, bench 2ab2815 (bench-03); RTL 178d73d (rtl-04); RTL f542b3d, bench 9eb4cbc (bench-01) |
| mutants, `egq` | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20, with `test=latency` catching mutant 28, a queue's head address when its only cell is chosen as the next cell of its class enters (bench-03); 29 of 30 with that survivor (rtl-04); 30 of 30, 20 of 20 (bench-01) | RTL 178d73d, bench 2ab2815 (bench-03); rtl-04; bench-01; egq-25 |
| gate-level runs | all pass | partition routed: 24 of 24 items (egq-25); top routed: 24 of 24 items (oqs-25); top synthesized: 12 of 12 (rtl-01) | egq-25, oqs-25, rtl-01 |
| core clock, `egq` routed | setup and hold met at every corner | setup -101.8 ps at SS (244 of 12,758 endpoints, scheduler deficits and queue head lengths into the read metadata), hold -19.7 ps at FF on 232 scan links into the link FIFOs (egq-25); the grant ports no longer fail (rtl-02); egq-19: setup -85.4 ps, hold +0.6 ps (egq-22) | sign-off egq-25, f0dc5c1 |
| core clock, `oqs` | setup and hold met | routed with all the top's changes: setup -358.1 ps at SS (898 of 9,721 endpoints, the register read path, which rtl-03 now splits), output setup -85.1 ps on `scan_out[6]`, hold -6.0 ps at FF (11 endpoints) (oqs-26); without oqs-21's tree -408.1 ps and -101.6 ps (oqs-25); oqs-19: -824.2 ps and -186.6 ps (oqs-20) | sign-off oqs-26, 4383f12 |
| partition detailed route | no violation | none after 29 iterations, 36 minutes on 8 threads, with the gap in each bank column (egq-25); 4 M4 spacing violations before it (egq-19, egq-24) | egq-25, f0dc5c1 |
| top global route | no overflow | none: the wide clock nets and then the whole trunk are routed first and their room kept (oqs-19, oqs-21), and the router runs to M8 with M8 closed, since with M7 as its top layer it gave M7 no track over a partition (oqs-23) | oqs-21, oqs-23, oqs-25 |
| top detailed route | no violation | none after 7 iterations, 42 minutes on 8 threads (oqs-26); 55 minutes (oqs-25) | oqs-26, 4383f12 |
| DRC, LVS, antennas | clean | partition: DRC passes (0 violations on 87 of 432 windows, SRAMs as black boxes), LVS passes by tracing metal to the cells' pins (the kit has no LVS deck), no antenna rules for the kit (egq-25, release-01); top: LVS passes (oqs-25), DRC not run on a routed top | egq-25, release-01, oqs-25 |
| static IR drop | 1.0% in `egq`, 2.0% in `oqs` | partition 0.57% on VDD and 0.60% on VSS (4.23 mV) (egq-25); top 1.73% (12.1 mV) on the worse rail with ideal supplies on the 52 M9 pin shapes of each net (oqs-26; 1.42% in oqs-25) | egq-25, oqs-26 |
| power | | partition 93.8 mW at TT on `test=workload` (egq-25); top 423.6 mW with the partitions on the former floorplan (oqs-12), not measured on the routed top | egq-25, oqs-12 |
| die area | `egq` 38,000 to 40,500 um2, `oqs` 225,000 to 305,000 um2 | `egq` 39,917 um2 (264 x 151.2 um), goal passes; `oqs` 283,434 um2 (1,102 x 257.2 um) | egq-25, oqs-13 |
| partition utilization | 52% (routed window 50 to 54%, placed 48 to 52%) | 51.6% routed, 50.6% placed | egq-25 (`make report-vt-egq`, `make check-floorplan-egq`; CI at 5bd25b9) |
| partition cells | about 24,000 | 28,781 at synthesis (lead grants, registers kept out of memories) | egq-19 |
| top's own cells | about 16,000 | 42,516 placed, most of them bus repeaters, and 12,330 taps | oqs-17 |
| SLVT share | at most 25% at each level | 0% in the routed partition (egq-25), 0.7% in the routed top (oqs-25) | `make report-vt-egq report-vt-oqs`, egq-25, oqs-25 |
| core-clock insertion delay | at most 600 ps across levels (plan: 250 ps in the partition) | across both routed levels 789.1 ps, partition pins at 394.3 to 436.6 ps, the top's registers at 712.8 to 789.1 ps, the partitions' at 654.7 to 755.6 ps (oqs-26); 884.5 ps (oqs-25), 1,124.4 ps (oqs-19); routed partition alone 325.7 ps (egq-25) | `make report-clock`, oqs-26, egq-25 |
| core-clock skew | at most 100 ps (plan: 40 ps in the partition) | across both routed levels 134.3 ps (oqs-26), 221.4 ps (oqs-25), 471.1 ps (oqs-19); routed partition alone 69.4 ps with the SRAM clock pins (egq-25) | oqs-26, egq-25 |
| maximum transition | 80 ps data, 50 ps clock | partition: 3,052 data pins over at SS, worst 349.8 ps on a bus repeater (egq-25); top: 4,526, worst 501.5 ps on a strip repeater (oqs-26) | egq-25, oqs-26 |
| scan shift through every chain | all chains shift | routed partition: 2 chains, 5,218 flops, pass (egq-25); routed top: 8 chains, 24,527 flops, each starting and ending on a top flop by its port, pass (oqs-25) | `make check-scan-shift-egq check-scan-shift-oqs` |
| four-state simulation after reset | no control output unknown | passes on both routed levels (the top of oqs-25 with egq-25's partition netlist), and on both synthesized levels (four-state-01) | `make check-four-state`, oqs-25 |
| clock trunk layers | M5-M6 in `egq`, M6-M7 in `oqs` | partition: 292 pieces off M5-M6 over 541 trunk nets, 866.3 um of 6,803.2 um on M2 to M4 of which 301.9 um pin access (egq-25); top with the trunk routed first: 102 violations, 509.3 um of 10,888.1 um on M2 to M5 of which 151.1 um pin access (oqs-26), 232.3 um beyond pin access in oqs-21 | `make report-trunk-egq report-trunk-oqs`, egq-25, oqs-26 |
| flat timing across levels | setup and hold met | both routed levels: setup -358.1 ps at SS (1,794 endpoints), hold -32.5 ps at FF (848 endpoints) (oqs-26); -408.1 ps and -114.3 ps (oqs-25); routed partition alone: setup -91.3 ps, hold -15.4 ps (egq-24) | `make report-flat-timing`, oqs-26, egq-24 |
| floorplan checks | all rules pass | partition placed: all eight rules pass (egq-25, CI); top placed: seven of eight pass, the chain rule now asking that no chain end in a partition or on a synchronizer stage, and the aspect rule fails at 4.28:1 against about 5:1 (oqs-22) | `make check-floorplan-egq check-floorplan-oqs` |

## Test

    bash .ci/run

It runs the function checks of both levels with mutants and coverage (`signoff run --only lock,design,bench,mutants,coverage`), the partition's flow through detailed placement (`make egq-place`) with its early sign-off and the floorplan check and its self-test, the top's synthesis with its early sign-off, and the reference model's self-test. A run on a clean checkout of 0589688 (with the register read stage of rtl-03) and an empty HOME passed all nine steps, on a machine loaded with the flow runs (the placement alone took 18 minutes). Later commits change documents, run records, the pending list and the layout picture, which CI does not run.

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
- Self-checking testbench of twelve runs, passing on both levels, with 100% line and branch coverage and the mutant bars met, and checks in every run that a lead grant sends its lead cell and that every express cell meets the latency bound (bench-01). Since bench-02 `test=core_reset` also applies core resets shorter than one `hclk` cycle, which the RTL passes since rtl-04.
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
- The top's egress arbiter stands in the south strip, as the pipeline places its grant register, so the grants no longer cross a partition; every scan chain starts and ends on a top flop by its port, and the scan ports carry half a cycle in func; the sdc check passes on the routed top (oqs-22, oqs-25).
- Wires between the strips cross the partitions on M7: with M7 as its top layer the global router gave M7 no track over a partition, so the route runs to M8 with M8 closed (oqs-23). The worst slew of the top fell from 1.989 ns to 471.8 ps (oqs-25).
- Gate-level simulation of the routed top passes (oqs-25).
- The top's tree is estimated with the resistance that extraction gives its wide wire, its pads spread over the band's rows, and its whole trunk routed first on M6-M7; routed, 232.3 um of trunk is left off M6-M7 against 4,965 um before (oqs-21).
- `make check-handoff-sdc` reads each hand-off SDC into a fresh session on the delivered netlist and SPEF and compares the worst slacks with sign-off's, with a self-test; on egq-25 every mode and corner agreed within 1.1 ps.
- `make -j2 signoff` runs from an empty build folder: the top's stamps wait for the partition's abstract and the own checks run after both levels (release-01).

## Open

- Release 1.0 has not been made. The first clean run of `make signoff` (release-01) stopped in the top's global route, on a flow that oqs-21 and oqs-23 have since changed; the next release run starts from a clean checkout.
- The core clock inserts 789.1 ps across the levels against 600 ps, with 134.3 ps of skew against 100 ps, most of it the partition's own 69.4 ps (oqs-26). The spine reaches the farthest partition pin at about 400 ps against the plan's 330 ps once its wide wire is extracted at the narrow wire's resistance (oqs-21), and the partition's own tree takes 325.7 ps against 250 ps (egq-25). Estimated at its extracted resistance, the partition's trunk sees its routed insertion at the tree stage and routes with 56.1 ps of skew, but at twice the hold buffers and 12 ps more setup miss (egq-28), so the flow keeps its estimate for now.
- The top misses setup by 358.1 ps at SS on the register read path, which the arbiter's move south stretched across `u_egq1` and which rtl-03 now splits with a register stage not yet in any layout, and by 85.1 ps on a scan output; hold by 6.0 ps at FF; and 4,526 data pins exceed the slew limit, most of them strip repeaters (oqs-26). Holding the credit limits north did not help the read path (oqs-24). DRC and the function group were not run on a routed top, and the top's sign-off has not stood beside a partition run of its own (levels).
- The partition misses setup by 101.8 ps at SS and hold by 19.7 ps at FF on scan links into port 3's link FIFOs, whose gates are the routed tree's latest leaves, and has 3,052 data pins over the slew limit (egq-25). The slew misses are 54 um repeater nets that the global route takes round the bank columns (egq-26); repair rounds on global-route parasitics made it worse (egq-26), and opening M5 and M6 in the global route left 2,255 routed but cost 24 ps of setup (egq-27).
- The trunk keeps 292 pieces off M5-M6 in the partition (egq-25), and 102 violations at the top, 358.2 um beyond pin access (oqs-26).
- The top is 4.28:1 against "about 5:1" (R23): partitions 292.2 um wide would give 5.02:1 but lengthen the spine by about 100 um against the insertion budget.
- The views' earliest clock-to-output is not modelled (one Liberty arc carries the latest), so hold on paths from the partitions' outputs reads 11 to 31 ps optimistic at the top, and the latest reads up to 4.7 ps early at SS and 9.0 ps at FF on outputs with long pin wires (`make check-views` on egq-25's views; 9 to 25 ps and 4.7 ps on egq-19's, handoff-03); flat timing covers both.
- The core-ready level's source flop (rtl-04) and its crossing entries have not been through a layout or the logic checks (structure, crossings, equivalence, RTL comparison, gate-level runs), which need the final database; the scan stage's new skip pattern has not run either.
