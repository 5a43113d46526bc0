# Shamal-OQS

Shamal-OQS is the output-queued switch core of a 16-port automotive Ethernet switch. It takes one 64-byte cell per cycle from the ingress buffer block, looks up its flow, admits it per packet against per-class limits and stores it once in each egress-queue partition that serves one of its destination ports. Each partition links its cells onto per-port class queues and serves them by deficit-weighted round robin, and the top sends one cell per cycle to the egress MAC block under per-port credits, with cells that find their port idle granted first. The partition `egq` is hardened once and placed four times in the top `oqs`, on ASAP7 at 859.375 MHz, with end-of-life aging derates at the slow corner.

![Top oqs routed (run oqs-19): the four partitions in a row, the strips north and south, and the flow-table macros at the north centre](doc/images/oqs_routed.png)

The top routed on its new floorplan (run oqs-19, drawn by the final stage): the four partitions in a row with 10 um channels, the flow-table macros against the north edge 60 um either side of the centre, admission and lookup between them, and the egress register in the south strip. The routed partition of egq-19 is in `doc/images/egq_routed.png`, the placed top of oqs-17 in `doc/images/oqs_placed.png` and the placed partition of the former outline (egq-11) in `doc/images/egq_placed.png`.

The specification is in `doc/interface.rst` (ports, registers and behaviour) and `doc/plan.rst` (pipeline, units, floorplan, clocking and budgets), the notes for chip integration in `doc/integration.rst`, and the design review in `doc/design_review.rst`. The class count `NUM_CLASSES` is 4 (run sizing-01).

## RTL freeze

The RTL is frozen at commit 5675eeb. Later RTL changes need a reason from a report, a review or a failing test. The four-state simulation of the partition's netlist, once thought to need one, was mended in synthesis instead (run four-state-01). The changes made since the freeze are below. A packed `packet_class` in admission (1f65ddb) was reverted, because the RTL comparison's misses in oqs-12 came from the partitions' scan inputs (oqs-16) and synthesis no longer takes arrays as memories (four-state-01).

| commit | change | reason |
|---|---|---|
| aeb1f8d | every partition assertion waits for a first reset (`reset_seen`, which synthesis drops) | oqs-12: the top's gate-level runs stopped at the first edge on `one_class_enqueued`, because the partitions' reset pipeline starts at random values |
| a6699b7 | lead grants: the grant after a cell admitted into a port with nothing else pending sends that cell; the partition keeps its own copy of the pending counts, and no port changes | design review R18: an express cell lost its grant to a later cell of another class (26 cycles in the model) |
| f21cadd | the partition's pending count per port forms its up and down values ahead of the grant, which only selects | egq-22: synthesis had merged the two adders into one whose operand waited for the grant ports, the partition's worst setup path (-85.4 ps at SS); rtl-02 |

## Targets and results

Figures name the run in `runs/` that made them and the commit of the RTL or flow that the run used. The design is not signed off, and no release has been made. The partition was rebuilt on its new outline, with its tree built by script, and routed (egq-19, flow and RTL of f41880e with 11bb2ae); its sign-off run (egq-22) passes 24 checks and stays open on routing (four M4 violations), slack (setup -85.4 ps at SS) and slew. The top has a new floorplan, grid and spine (oqs-13 strips and grid, oqs-14 and oqs-15 spine) and is built to placement and its tree (oqs-17); no routed top exists on the new floorplan, so the top's figures from oqs-11 and oqs-12 below describe the former floorplan. Every miss stands in `signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| ingress throughput | at least 995 cells per 1,000 cycles | 1,000 | bench `test=workload`; sign-off egq-22 |
| egress throughput | at least 995 cells per 1,000 cycles | 1,000 | bench `test=workload`; sign-off egq-22 |
| empty-queue latency | at most 12 cycles | 8 through an idle core, 12 with four cells granted ahead, 10 for an express cell with 15 ports backlogged and a later cell of another class for its port | bench `test=workload`, `test=latency`, RTL a6699b7, bench 9eb4cbc (bench-01) |
| bench runs (12), both levels | all pass | 12 of 12, with the lead-grant and express-latency checks of every run | `signoff run --only design,bench,mutants,coverage`, RTL f542b3d, bench 9eb4cbc (bench-01); egq-22 |
| line and branch coverage | 90% each | 100% and 100% at both levels | bench-01; egq-22 |
| mutants, `oqs` | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; two survivors change `packet_class` of a source with no open packet | RTL f542b3d, bench 9eb4cbc (bench-01) |
| mutants, `egq` | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | bench-01; egq-22 |
| gate-level runs | all pass | partition routed: 24 of 24 items (egq-22); top: 12 of 12 on the synthesized netlists (rtl-01), no routed top of this RTL | egq-22, rtl-01 |
| core clock, `egq` routed | setup and hold met at every corner | setup -85.4 ps at SS (87 of 12,758 endpoints, the grant ports into the scheduler's pending registers), +82.5 ps at TT, +140.3 ps at FF; hold +26.0 ps at SS, +0.6 ps at FF (egq-14: -817.7 and -112.5 ps) | sign-off egq-22 on egq-19 |
| core clock, `oqs` | setup and hold met | new floorplan: placed WNS -134.7 ps, TNS -0.48 ns; after the tree and its repair -16.9 ps and hold +14.8 ps with 3,849 hold buffers, on a tree-stage view of the partition whose latency was too short (oqs-17). Former floorplan, routed: setup -843.7 ps at SS, hold -423.9 ps (oqs-12) | oqs-17, oqs-12 |
| partition detailed route | no violation | 4 M4 spacing violations at the bank columns, 26 minutes on 12 threads (82 in egq-14) | egq-19 |
| top global route | no overflow | new floorplan: no overflow at the default iteration count on a scratch copy with every non-default rule taken off (oqs-13); in the flow, with the spine's 0.16 um rule on 17 nets, overflow was left after 50 extra iterations and the run was stopped (oqs-17). Former floorplan: 3,611 after 15 extra iterations (oqs-11) | oqs-13, oqs-11 |
| top detailed route | no violation | not run on the new floorplan; former: 2,949 after two iterations (oqs-11) | oqs-11 |
| DRC, LVS, antennas | clean | partition: DRC passes (0 violations, SRAMs as black boxes), LVS passes by tracing metal to the cells' pins (the kit has no LVS deck), no antenna rules for the kit; top (former floorplan): 255 LVS shorts and 408 DRC markers from a cut detailed route | egq-22, oqs-12 |
| static IR drop | 1.0% in `egq`, 2.0% in `oqs` | partition 0.520% (3.64 mV) with ideal supplies on its 28 M6 pin shapes a rail; top: new grid estimated at 0.79% on VDD and 0.81% on VSS on the placed top with OpenROAD's analysis (oqs-13, not sign-off's check); former grid 4.97% (oqs-12) | egq-22, oqs-13, oqs-12 |
| power | | partition 93.9 mW at TT on `test=workload`; top 423.6 mW with the partitions (former floorplan) | egq-22, oqs-12 |
| die area | `egq` 38,000 to 40,500 um2, `oqs` 225,000 to 305,000 um2 | `egq` 39,917 um2 (264 x 151.2 um), goal passes; `oqs` 283,434 um2 (1,102 x 257.2 um) | egq-22, oqs-13 |
| partition utilization | 52% (routed window 50 to 54%) | 51.8% routed, 51% placed | egq-19 (`make check-floorplan-egq`, `make report-vt-egq`) |
| partition cells | about 24,000 | 28,781 at synthesis (lead grants, registers kept out of memories) | egq-19 |
| top's own cells | about 16,000 | 42,516 placed, most of them bus repeaters, and 12,330 taps | oqs-17 |
| SLVT share | at most 25% at each level | 0% in the routed partition; 0% in the placed top (oqs-17); 0.9% in the routed top of oqs-11 | egq-19, oqs-17 |
| core-clock insertion delay | at most 600 ps across levels (plan: 250 ps in the partition) | routed partition alone 310.4 ps (egq-19; 801.7 ps in egq-14); third tree 261.3 ps at global route (egq-20, scratch); across levels, estimate at the top's tree stage 640.5 ps (oqs-15); on the routed partition's views the top's registers land at 600 to 669 ps (oqs-18); no routed top on the new partition | `make report-clock FLAT_LEVEL=egq`, egq-19 |
| core-clock skew | at most 100 ps (plan: 40 ps in the partition) | routed partition alone 39.4 ps with the SRAM clock pins (egq-19; 387.7 ps in egq-14), port skew 20.5 ps (egq-22); across levels, estimate 46.9 ps at the top's tree stage (oqs-15) | egq-19, egq-22, oqs-15 |
| maximum transition | 80 ps data, 50 ps clock | partition: 2,763 data pins over at SS, worst 302.4 ps on a bus repeater; clock slew 30.3 ps | egq-22 |
| scan shift through every chain | all chains shift | routed partition: 2 chains, 5,218 flops, pass (egq-19); top: 8 chains, 24,283 flops, pass on the routed top of oqs-11 | `make check-scan-shift-egq check-scan-shift-oqs` |
| four-state simulation after reset | no control output unknown | passes with the routed partition of egq-19 inside the synthesized top, and on both synthesized levels (four-state-01); no routed top of this flow | `make check-four-state`, egq-19 |
| clock trunk layers | M5-M6 in `egq`, M6-M7 in `oqs` | routed partition: 6,549.4 um of trunk, 147.8 um off M5-M6 beyond pin access in 113 pieces (482 um in egq-14); routed top of oqs-11: 516 um off M6-M7 | `make report-trunk-egq`, egq-19 |
| flat timing across levels | setup and hold met | routed partition alone: setup -84.3 ps at SS, hold +0.6 ps at FF (egq-19); both routed levels: not run on the new floorplan (oqs-11: setup -1,120.9 ps, hold -360.6 ps) | `make report-flat-timing`, egq-19 |
| floorplan checks | all rules pass | partition routed: all eight rules pass, 51.8% (egq-19); top placed on the new floorplan: seven of eight pass, the aspect rule fails at 4.28:1 against about 5:1 (oqs-17) | `make check-floorplan-egq check-floorplan-oqs` |

## Test

    bash .ci/run

It runs the function checks of both levels with mutants and coverage (`signoff run --only lock,design,bench,mutants,coverage`), the partition's flow through detailed placement (`make egq-place`) with its early sign-off and the floorplan check and its self-test, the top's synthesis with its early sign-off, and the reference model's self-test. A run on a clean checkout of 4e5758a with an empty HOME passed all nine steps in about 21 minutes, on a machine loaded with the flow runs (the placement alone took 18). Later commits change documents, run records, the pending list, the clock-wire settings of the stages after placement, which CI does not run, and the floorplan self-test, whose CI step passes on a placed partition at 6183b35.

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

Each stage writes a database under `build/` and is redone when the content of its inputs changes. Run records are in `runs/`, one table for each level (`runs/egq.csv`, `runs/oqs.csv`), the sign-off figures in `runs/signoff.csv`, and a short record of each run that decided something.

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
- The partition's sign-off run passes DRC, LVS, IR drop (0.520%), power, gate-level simulation, equivalence, RTL comparison, crossings, clocks and the function checks (egq-22).
- The top's structure, crossing, equivalence and RTL comparison checks pass on the databases of oqs-12 (oqs-16), with every constant output, unread input and clock crossing listed with its reason and scheme.
- The four-state simulation passes with the routed partition inside the synthesized top, since synthesis keeps register arrays out of yosys memories (four-state-01, egq-19).
- The partition's abstract carries derated setup and hold values, within 0.01 ps of the derated flat partition on every input of egq-19 (handoff-02, handoff-03); the hand-off views and stand-alone SDC build with `make handoff` and reproduce sign-off's worst slacks (handoff-01).

## Open

- The partition misses setup by 85.4 ps at SS on the grant ports into the scheduler's pending registers, has 2,763 data pins over the slew limit on bus repeaters, and keeps four M4 violations at its bank columns (egq-22). The ECO round repairs on the extracted database and its full route of the partition now converges, but sign-off then reads setup -143.2 ps at SS, hold -35.8 ps at FF and 2,003 slew pins, so the final stage keeps the detailed route's database (egq-23). The M4 violations need a 0.048 um step between the two macros of each bank column, because the upper macro's `rd_out[0]` pin lies inside the lower macro's wide-metal keep-out.
- The partition's tree inserts 310.4 ps routed against the plan's 250 ps (R19). A third tree with a wide trunk rule reaches 261.3 ps at global route but keeps 23 clock pins over 50 ps (egq-20, scratch) and is in the flow from this commit, not yet routed.
- The trunk keeps 147.8 um off M5-M6 in the routed partition (egq-19); the route stages do not hold the trunk's layers. Routing the trunk first and holding it as special wiring worked on a trial (egq-18) but is not in the flow.
- The top has not been routed on its new floorplan. Its global route had no overflow on a scratch copy with every non-default rule taken off (oqs-13), but in the flow, with the spine's wide rule, it kept overflow after 50 iterations and was stopped (oqs-17); that run also took a tree-stage view of the partition whose latency was too short, which the abstract stage now fixes. The spine estimate across levels is 640.5 ps of insertion against 600 ps (oqs-15). Every figure of the top's sign-off (slack, clocks, electrical, IR, LVS, routing, DRC, levels, gate-level simulation) stands from the former floorplan (oqs-12) until a new run.
- The top is 4.28:1 against "about 5:1" (R23): partitions 292.2 um wide would give 5.02:1 but lengthen the spine by about 100 um against the insertion budget.
- The views' earliest clock-to-output is not modelled (one Liberty arc carries the latest), so hold on paths from the partitions' outputs reads 9 to 25 ps optimistic at the top, and the latest reads up to 4.7 ps early on outputs with long pin wires (`make check-views` on egq-19's views, handoff-03); flat timing covers both.
- No run tests a core reset shorter than one `hclk` cycle.
- Release 1.0 has not been made: it waits for sign-off runs of both levels on one clean build.
