# Shamal-OQS

Shamal-OQS is the output-queued switch core of a 16-port automotive Ethernet switch. It takes one 64-byte cell per cycle from the ingress buffer block, looks up its flow, admits it per packet against per-class limits and stores it once in each egress-queue partition that serves one of its destination ports. Each partition links its cells onto per-port class queues and serves them by deficit-weighted round robin, and the top sends one cell per cycle to the egress MAC block under per-port credits, with cells that find their port idle granted first. The partition `egq` is hardened once and placed four times in the top `oqs`, on ASAP7 at 859.375 MHz, with end-of-life aging derates at the slow corner.

![Top oqs routed (release 1.0, run release-02): the four partitions in a row, the strips north and south, and the flow-table macros at the north centre](doc/images/oqs_routed.png)

The routed top of release 1.0 (run release-02, M4 to M7, drawn by `make picture-oqs`): the four partitions in a row with 10 um channels, the flow-table macros against the north edge 60 um either side of the centre, admission and lookup between them, the egress arbiter and register in the south strip, and the wires between the strips crossing `u_egq1` on M7. The routed partition of egq-25, which release-02 repeats, is in `doc/images/egq_routed.png`.

The specification is in `doc/interface.rst` (ports, registers and behaviour) and `doc/plan.rst` (pipeline, units, floorplan, clocking and budgets), the notes for chip integration in `doc/integration.rst`, and the design review in `doc/design_review.rst`. The class count `NUM_CLASSES` is 4 (run sizing-01).

## Release 1.0

Release 1.0 is commit bde1304. Its figures come from one run of `make -j2 signoff SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder, begun on 9e0d82d and, after the top's route stage stopped on a trunk pin under a strap crossing, continued on bde1304 in the same build folder, where make redid only the stages whose inputs had changed (run release-02, `runs/release-02-release-1.0.rst`). **Neither level is signed off.** The partition's sign-off gives `SIGNOFF OPEN egq`, open on slack and slew, and the top's gives no verdict: its checks of slack, slew and clocks ended open and 23 others passed, and its DRC and the level and goal checks after it had not ended when the run was stopped at 20:10, with DRC through 88 of its 578 windows after 64 minutes on four cores. Every miss stands in `signoff/pending` with its figure and cause, and the design is not signed off while any does. The figures in the table below are release-02's and nothing else's.

| target | limit | measured in release-02 (commit bde1304) |
|---|---|---|
| ingress and egress throughput | at least 995 cells per 1,000 cycles | 1,000 and 1,000 at both levels (`test=workload`; the top's from its bench logs) |
| empty-queue latency | at most 12 cycles | 8 through an idle core and at most 12 over the bench's runs, express 10, at both levels (the top's from its bench logs) |
| bench runs, both levels | all pass | 12 of 12 at each level, on RTL and on the synthesized and routed netlists (gate-level, four seeds each) |
| line and branch coverage | 90% each | 100% and 100% at both levels |
| mutants | 26 of 30, 14 of 20 in control | `egq` 30 of 30 and 20 of 20; `oqs` passes, survivors 9 and 25 and control survivor 108 |
| setup at SS, `egq` | met | -101.8 ps, 244 of 12,758 endpoints, `gen_port[2].u_sched.deficit[15]` to `read_meta[0]` |
| hold, `egq` | met at every corner | -19.7 ps at FF (232 endpoints, scan links into port 3's link FIFO), -4.5 ps at TT (6) |
| setup at SS, `oqs` | met | -770.0 ps, 870 of 9,787 endpoints, from `u_regs.command_addr[14]` through the register read mux into `u_regs.register_value_q[0]`, -358.1 ps at TT and -140.5 ps at FF on the same path; output setup -102.8 ps on `scan_out[6]` (6 of 585) |
| hold, `oqs` | met at every corner | -22.8 ps at FF (59 of 9,783 endpoints, `u_egq1/gr_hold[3]` to `u_arbiter.hold[7]` first); met at SS (+12.5 ps) and TT (+9.8 ps) |
| flat timing across both levels | setup at SS and hold at FF met | setup -770.0 ps (1,784 endpoints), hold -66.8 ps (1,269 endpoints) (`make report-flat-timing`) |
| core-clock insertion and skew across levels | at most 600 ps and 100 ps | 803.7 ps and 146.5 ps at SS; partition pins 396.9 to 429.8 ps, the partitions' registers 657.2 to 757.4 ps, the top's 712.0 to 803.7 ps (`make report-clock`) |
| port skew and clock slew | sign-off's limits | `egq` 28.1 ps and 30.0 ps, pass; `oqs` port skew passes, clock slew 259.4 ps at TT on `scan_lockup_0_1/CLK` (1 of 3,710 pins) |
| maximum transition | 80 ps data, 50 ps clock | `egq` 3,052 data pins over at SS, worst 349.8 ps; `oqs` 4,753 data pins over at SS, worst 1.115 ns at `wire92000/A` on the register read path |
| detailed route | no violation | `egq` none, 53 min on 8 threads; `oqs` none after 7 iterations, 69 min on 8 threads |
| DRC, LVS | clean | `egq` DRC and LVS pass; `oqs` LVS passes (7 of 7 items); DRC did not finish |
| static IR drop | 1.0% in `egq`, 2.0% in `oqs` | `egq` 0.57% on VDD and 0.60% (4.23 mV) on VSS; `oqs` 1.10% (7.70 mV) on VDD and 1.18% (8.27 mV) on VSS; IR passes at both levels |
| power at TT, `test=workload` | | `egq` 93.8 mW; `oqs` the power check passes (4 of 4 items); its total was not read out of the unfinished run |
| die area | `egq` 38,000 to 40,500 um2, `oqs` 225,000 to 305,000 um2 | `egq` 39,917 um2 (264 x 151.2 um), `oqs` 283,434 um2 (1,102 x 257.2 um), inside its range by the outline; the partition's goal check passes and the top's was not reached |
| partition utilization | 52% (routed window 50 to 54%) | 51.6% (`make report-vt-egq`) |
| SLVT share | at most 25% at each level | 0.0% in `egq`, 0.7% in `oqs` (`make report-vt-egq report-vt-oqs`) |
| clock-trunk layers | M5-M6 in `egq`, M6-M7 in `oqs`, apart from pin access | `egq` 292 violations, 866.3 um of 6,803.2 um on M2 to M4, 301.9 um of it pin access; `oqs` 73 violations, 309.1 um of 10,930.1 um on M2 to M5, 137.3 um of it pin access (`make report-trunk`) |
| scan shift through every chain | all chains shift | pass: 2 chains of 2,609 flops in `egq`; 8 chains of 24,560 flops at the top, four of them through the partitions (`make check-scan-shift-egq check-scan-shift-oqs`) |
| four-state simulation after reset | no control output unknown | pass on the synthesized netlists of both levels (`make check-four-state`), and on release-02's routed netlists when run again on main (114a937) |
| floorplan checks | all rules pass | `egq` 8 of 8; `oqs` 7 of 8, the aspect rule failing at 4.28:1 against about 5:1 (`make check-floorplan-egq check-floorplan-oqs`) |
| partition views against the routed partition | within 2 ps | fail: the earliest clock-to-output is not modelled, 1,078 values beyond 2 ps at SS (`make check-views`) |

## Since release 1.0

Main has moved on from release 1.0 in the RTL, the bench and both levels' flows. The table above stays release-02's.

### The top on rtl-08 (egq-43, oqs-45)

rtl-08 (97dd1dd) changes how the egress arbiter ranks express ports that can no longer be granted in time; the interface specification gives the rule and the latency bounds (section "Egress arbiter and credits"), and `runs/rtl-08-overdue-express.rst` the cases that test them. egq-43 signed off egq-42's partition again on it. The top's layout on it is oqs-45, built by the flow of a2a498d: the floorplan stage splits the egress OR4 gates into the two chains that the egress unit describes (c9b8751); the tree stage counts each matching pad at its estimate plus its mean routed excess and moves registers off clock nets that also feed leaf buffers (93d9042); the ECO round tunes the matching pads on the extraction by making the pads of early branches a slower flavour of the same cell (a2a498d) and repairs setup on its worst endpoint, without buffer removal, before hold (a961b7c, cea1ca4). Its whole sign-off ran with `--record`, so `runs/signoff.csv` holds its figures. The runs are recorded in `runs/oqs-42-top-rtl08.rst` to `runs/oqs-45-clock-tune.rst`. `flow/oqs/retired/eco_branch_registers.tcl` is the ECO round's register move that oqs-43 ran at 864379d; the flow no longer runs it. 09ae172, after oqs-45's run, restores the order in which the ECO round deletes the rule nets' wires, which a2a498d had changed to no effect; its ECO round, second swap stage and final stage, run again from oqs-45's swap stage, gave the same netlist, DEF, extraction (but its date) and stage reports. ad79ef4 moves the reader of the partition view's clock-tree depth, which the tree stage and the tuning had each held, into `flow/oqs/partition_view.tcl`; the tuning then printed the same result on oqs-45's swap-stage database, and the tree stage was not run again. The figures below are egq-43's (97dd1dd) and oqs-45's unless named.

![Top oqs routed (oqs-45, rtl-08), M4 to M7: the four partitions in a row and the strips north and south](doc/images/oqs45_routed.png)

| target | limit | measured |
|---|---|---|
| `egq` sign-off | SIGNOFF PASS | `SIGNOFF OPEN egq`: 27 checks pass, DRC, LVS, routing, slack, clocks, IR drop, power, gate-level simulation, equivalence, bench (15 of 15), coverage and mutants among them; open only on electrical (634 slew pins, its pending row); `record` written (egq-43) |
| `oqs` sign-off | SIGNOFF PASS | `SIGNOFF OPEN oqs`: 26 checks pass, DRC (578 of 2,886 windows, 3,414 s), LVS, routing, IR drop, power, clocks, crossings, equivalence, gate-level simulation, bench and mutants among them; open on slack (setup), electrical (slew) and levels (the partition's run is not PASS); nothing fails; `record` written (oqs-45) |
| empty-queue latency | at most 12 cycles, and the specification's bounds for later multicast copies | every probe cell into an empty queue within its bound: 12 cycles at most for unicast cells and the first five copies of a cell, 24 for the sixteenth copy; express 10 (`test=latency`, sign-off's bench at both levels) |
| bench, coverage, mutants | all pass, 90%, 26 of 30 and 14 of 20 | 16 of 16 runs at the top and 15 of 15 for the partition; 100% of lines and branches; `oqs` survivors 9 and 24, `egq` survivor 1 (continuous-integration run on a2a498d, egq-43, oqs-45) |
| setup at SS, `oqs` | met | -10.1 ps on 1 of 10,088 endpoints, `u_reset_sync.q` to `ready_level`, 410 um apart; met at TT and FF (oqs-43: -20.9 ps on 6) |
| hold, `oqs` | met at every corner | met, +11.4 ps at FF |
| maximum transition, `oqs` | 80 ps data | 1,132 pins over at SS (547 at TT, 408 at FF), worst 272.7 ps at `ahb_hrdata[3]` (oqs-43: 1,181) |
| clocks, `oqs` | sign-off's limits | every item passes (16 of 16) |
| flat timing across both levels | setup at SS and hold at FF met | setup -12.6 ps on 3 endpoints, the worst `scan_out[4]` from chain 4's last flop; hold -0.2 ps (1 endpoint) (`make report-flat-timing`; oqs-43 setup met and hold -3.8 ps) |
| core-clock insertion and skew across levels | at most 600 ps and 100 ps | 727.4 ps and 115.8 ps at SS, the latest at `u_admit.freed_class[0]`, the earliest in `u_egq3` (`make report-clock`; oqs-43 758.2 ps and 138.9 ps, oqs-40 744.7 ps and 129.9 ps) |
| clock-trunk layers, `oqs` | M6-M7 apart from pin access | 116 violations, 408.2 um of 10,669.3 um off M6-M7, 147.1 um of it pin access (`make report-trunk-oqs`; oqs-43 116 and 697.2 um, oqs-40 100 and 509.2 um) |
| power at TT, IR drop, `oqs` | IR 2.0% | 425.5 mW with each partition at its own run's 95.1 mW; 0.81% (5.69 mV) |
| SLVT share, scan shift, four-state, floorplan | 25%; pass | SLVT 4.8%; scan shift passes 8 chains of 24,710 flops; the four-state check passes; floorplan 7 of 8, the aspect rule at 4.28:1 |

### Express multicast copies, and ports that are not ready (rtl-07, egq-42, oqs-40)

rtl-07 (569fb49) mends the egress arbiter at two cases that missed the 12-cycle limit for a cell into an empty queue: a multicast copy never made its port express, so a cell for ports 0 and 5 sent as `CTRL.EGR_EN` returned with 14 ports backlogged waited for round robin (up to 22 cycles), and a port held by credit, `gr_hold` or `CTRL.EGR_EN` kept its express age, so twelve ports whose credits returned together went ahead of a later cell for an idle port (18 cycles). Every copy admitted for a ready port with nothing else pending now makes it express, copies of one cell in port order, and a port that is not ready stops being express. The interface specification states the rule and its bound, 8 + *s* + *a* cycles, once, with the conditions under which it gives 12 cycles and the bound 8 + max(2, *k* - 1) of a cell's *k*-th copy. A unicast cell admitted while copies of an earlier multicast cell still waited could take longer than 12 cycles (up to 23), which rtl-08 mends. The bench's empty-queue figure now covers every copy of every probe cell into an empty queue, whatever is granted ahead, and `test=latency` holds both cases, which fail on 8ac65aa's RTL. Release 1.0's figure of at most 12 cycles came from the earlier, filtered check. The partition's RTL is unchanged.

egq-42 rebuilt the partition from an empty build folder at 569fb49 and ran its whole sign-off; it repeats egq-41's figures. oqs-40 built the top on egq-42's views from synthesis with the flow of 329080e, whose ECO round also routes again the net of a pin that the round's detailed route had found without an access point (DRT-1231), and ran the top's whole sign-off. The figures below are these two runs' (`runs/egq-42-rebuild-rtl07.rst`, `runs/oqs-40-top-rtl07.rst`).

| target | limit | measured |
|---|---|---|
| `egq` sign-off | SIGNOFF PASS | `SIGNOFF FAIL egq`: 27 checks pass, DRC, LVS, routing, slack, clocks, IR drop, gate-level simulation and mutants among them; open on electrical (slew); `record` fails because `runs/signoff.csv` holds release-02's figures and no `bench_late_copy_latency_cycles` (egq-42) |
| `oqs` sign-off | SIGNOFF PASS | `SIGNOFF FAIL oqs`: 25 checks pass, DRC (578 windows, 4,145 s), LVS, routing, IR drop, power, crossings, equivalence, gate-level simulation, bench and mutants among them; open on slack (setup), electrical (slew) and levels (the partition's run is not PASS); `clocks` failed only on the pending row `oqs:clocks`, whose miss is gone, and passes 16 of 16 with the row removed (`signoff run --only clocks` on the same build); `record` fails as in the partition (oqs-40) |
| empty-queue latency | at most 12 cycles | 12 over every copy of every probe cell into an empty queue, the sixth and later copies of a cell 23 at most against 8 + max(2, *k* - 1); express 10 (`test=latency`, both levels' bench in egq-42 and oqs-40) |
| bench, coverage, mutants | all pass, 90%, 26 of 30 and 14 of 20 | 16 of 16 runs at the top and 15 of 15 for the partition; 100% of lines and branches; `oqs` 28 of 30 and 20 of 20 (survivors 9 and 24), `egq` 29 of 30 and 19 of 20 (survivors 1 and control 94) (continuous-integration run on 569fb49) |
| setup and hold, `egq` | met at every corner | setup +20.7 ps at SS, hold +8.5 ps at FF (egq-42) |
| maximum transition, `egq` | 80 ps data | 634 pins over at SS (493 at TT, 461 at FF), worst 270.0 ps at `wire40286/A` (egq-42) |
| setup at SS, `oqs` | met | -90.6 ps on 12 of 9,992 endpoints, `ing_tag[9]` into `u_flow3.u_macro/ce_in` (oqs-40; without the ECO round -60.1 ps on 19) |
| hold, `oqs` | met at every corner | met (oqs-40; without the ECO round -8.5 ps at FF on 17) |
| maximum transition, `oqs` | 80 ps data | 2,193 pins over at SS (1,460 at TT, 1,223 at FF), worst 277.1 ps at `wire88604/A` (oqs-40) |
| clocks, `oqs` | sign-off's limits | every item passes (oqs-40) |
| flat timing across both levels | setup at SS and hold at FF met | setup -53.6 ps (9 endpoints), hold -2.3 ps (8 endpoints) (`make report-flat-timing`, oqs-40 on egq-42) |
| core-clock insertion and skew across levels | at most 600 ps and 100 ps | 744.7 ps and 129.9 ps at SS, the latest at `reset_copy_n[2]` (`make report-clock`, oqs-40); the partition's tree 277.5 ps and 67.3 ps (egq-42) |
| clock-trunk layers | M5-M6 in `egq`, M6-M7 in `oqs`, apart from pin access | `egq` 326 violations, 6,831.7 um of trunk, 298.1 um of pin access (egq-42); `oqs` 100 violations, 509.2 um of 11,426.6 um off M6-M7, 152.4 um of it pin access (oqs-40) |
| power at TT, IR drop | IR 1.0% in `egq`, 2.0% in `oqs` | `egq` 95.1 mW, 0.81% (egq-42); `oqs` 425.6 mW with each partition at its own run's 95.1 mW, 0.81% (5.7 mV) (oqs-40) |
| SLVT share | at most 25% at each level | 6.4% in `egq` (egq-42), 8.4% in `oqs` (oqs-40) |
| scan shift, floorplan checks | pass | scan shift passes both levels' chains (2 of 5,218 flops, 8 of 24,662); floorplan `egq` 8 of 8, `oqs` 7 of 8 with the aspect rule at 4.28:1 (egq-42, oqs-40) |

The same build without the top's ECO round (`OQS_ECO=0`, final stage on the first swaps) gave `SIGNOFF FAIL oqs` with 24 checks passing, DRC and LVS among them, setup -60.1 ps on 19 endpoints and hold -8.5 ps at FF on 17: the round closes hold and costs setup 30 ps on the same `ing_tag` paths, where its hold buffers sit. At the top's placement `ready_level` lay 410 um east of the reset synchronizer, and its data input, which reads `reset_sync_n`, read -340.6 ps at global route through a chain of 45 small repeaters; it met setup after routing. `make check-views` fails as before (1,078 earliest values beyond 2 ps at SS), and the four-state check passes on the routed netlists.

The routed partition of egq-42 is `doc/images/egq42_routed.png` and the routed top of oqs-40 `doc/images/oqs40_routed.png` (`make picture-oqs`); the top's worst setup path, with its eight hold buffers, is in `runs/oqs-40-worst-setup.txt`.

### The ECO round on by default (egq-39, egq-41, oqs-39)

Both levels now end with an ECO round after the threshold-voltage swaps (`EGQ_ECO=1`, `OQS_ECO=1`, c5aec0c): hold repair on the swap stage's extraction (in the partition since d3ec5ac after two slew steps, egq-41 below), a route of the touched nets with every other wire kept, and swaps again. Earlier rounds left spacing violations beside the clock's wide wires that the detailed router did not count (egq-38, oqs-37). The cause: the detailed router, started on a routed database, reads a kept wire of a non-default rule at the layer's own width, so it routed new wires 24 nm beside 0.12 um clock wires where the technology asks 72 nm, and it wrote those nets back without the taper flags of their pin segments. The round now destroys the rule nets' wires with the touched nets' and routes them again from their guides (`eco_rule_nets` in `flow/common/eco.tcl`). egq-39 ran the round on egq-36's build and the partition's whole sign-off on it, and `make egq-final egq-abstract` at c5aec0c in another build folder gave the same DEF, netlist, LEF and Liberty. oqs-39 built the top on egq-39's views from the floorplan on, with the flow of c5aec0c, and ran the top's whole sign-off.

| target | limit | measured |
|---|---|---|
| `egq` sign-off | SIGNOFF PASS | `SIGNOFF FAIL egq`: 25 checks pass, routing, DRC and LVS among them; open on electrical (slew); slack failed only on its pending row, which is removed; `record` fails because `runs/signoff.csv` holds release-02's figures (egq-39). With d3ec5ac's round: 26 pass, open on electrical, `record` failing (egq-41) |
| setup and hold, `egq` | met at every corner | met: setup +20.2 ps at SS, hold +11.0 ps at FF and +23.0 ps at TT (egq-39; egq-36 hold -16.3 ps at FF on 153 endpoints) |
| maximum transition, `egq` | 80 ps data | 1,859 pins over at SS (808 at TT, 580 at FF), worst 330.1 ps at `wire39186/A` (egq-39); 634 at SS (493, 461), worst 270.0 ps, with d3ec5ac's round (egq-41) |
| partition tree at SS | 250 ps insertion, 40 ps skew planned | 274.9 ps, 61.7 ps (`make report-clock FLAT_LEVEL=egq`, egq-39) |
| power at TT, IR drop, `egq` | IR 1.0% | 95.1 mW; 0.80% (5.6 mV) (egq-39) |
| setup at SS, `oqs` | met | -57.2 ps on 11 of 9,994 endpoints, `ing_tag[0]` into `u_flow2.u_macro/addr_in[0]` (oqs-39) |
| hold, `oqs` | met at every corner | met (oqs-39; oqs-36 -14.9 ps at FF on 249 endpoints) |
| maximum transition, `oqs` | 80 ps data | 2,478 pins over at SS, worst 311.3 ps at `_29303_/B2` (oqs-39) |
| clocks, `oqs` | sign-off's limits | 14 of 16 items pass; clock slew 66.9 ps at TT on `u_admit.occ[40]/CLK`, 10 of 3,814 pins over 60 ps (oqs-39) |
| flat timing across both levels | setup at SS and hold at FF met | setup -18.2 ps (7 endpoints), hold -4.6 ps (3 endpoints) (`make report-flat-timing`, oqs-39; oqs-36 -1.7 ps and -16.3 ps on 773) |
| core-clock insertion and skew across levels | at most 600 ps and 100 ps | 744.1 ps and 134.1 ps at SS, the latest at `u_admit.freed_class[5]` (`make report-clock`, oqs-39) |
| clock-trunk layers | M5-M6 in `egq`, M6-M7 in `oqs`, apart from pin access | `egq` 294 violations, 6,811.5 um of trunk, 305.4 um of pin access (egq-39); `oqs` 126 violations, 484.3 um of 11,176.5 um off M6-M7, 158.0 um of it pin access (oqs-39) |
| SLVT share | at most 25% at each level | 5.5% in `egq` (egq-39), 6.6% in `oqs` (oqs-39) |

oqs-39's whole sign-off run gives `SIGNOFF FAIL oqs`: 24 checks pass, DRC (578 of the die's 2,886 windows, 55 minutes on eight cores), LVS, routing, IR drop (0.74%, 5.2 mV), equivalence, gate-level simulation, the RTL comparison, crossings, structure, sdc, mutants and the die-area goals among them; slack and electrical are open and the level check open on the partition's pending slew; clocks fail on the clock slew above, for which `signoff/pending` now has a row; `record` fails because `runs/signoff.csv` holds release-02's figures. Its power figure, 45.4 mW, leaves the partitions out: the partition's GDS in that build folder was written again by an identical rebuild (only the GDS header's date differs), so no partition run had judged it and sign-off took the partitions' Liberty power alone. The same build without the top's round read setup -48.2 ps on 9 endpoints, hold -6.9 ps at FF on 4, and the same clock slew, so the clock slew comes with the top's tree on the new views and the round closes hold for 9 ps more setup miss on the same input paths.

The routed partition of egq-39 is `doc/images/egq39_routed.png` (the final stage's picture) and the routed top of oqs-39 `doc/images/oqs39_routed.png` (`make picture-oqs`); the worst paths are in `runs/oqs-39-worst-setup.txt` and `runs/egq-39-worst-setup.txt` (met, +20.2 ps).

Two probes of slew in the partition's round followed. egq-40 made the drivers of nets over the limit larger, which took 1,868 pins to 503 on the extracted parasitics, but `repair_design` after it buffered 1,520 nets for little gain and the incremental global route of 7,066 nets did not end (`repair_design` stays off). egq-41 split the long single-load nets that stay over the limit by a buffer half way and routed the touched nets from a global route of the nets without wires, keeping the rule nets' guides: routing, LVS, slack and clocks pass, and slew falls to 634 pins at SS (worst 270.0 ps). Both steps are the partition's default since d3ec5ac (`flow/egq/settings_eco.tcl`, the round on four threads as egq-41 ran it), and its whole sign-off gives `SIGNOFF FAIL egq` with 26 checks passing, DRC and LVS among them, electrical open on slew alone, and `record` failing on `runs/signoff.csv`'s release-02 figures (power 95.5 mW, IR drop 0.81%, setup +20.7 ps, hold +8.5 ps at FF, cell area 6,512.2 um2 against 6,167.8 recorded). The top's figures in this section are oqs-39's, on egq-39's partition; oqs-40 above builds it on egq-42's, which repeats egq-41.

### Threshold-voltage swaps after routing (egq-36, oqs-36)

Both levels now end their route with a stage of threshold-voltage swaps (2766794, `flow/common/vt_swap.tcl`). The kit's RVT, LVT and SLVT flavours of a cell have the same outline, pins and obstructions, so the stage changes no wire: on the extracted database it makes each cell on a path that misses setup one flavour faster, then each driver of a net over the slew limit, under a hold guard and a 20% SLVT cap, and in the partition it first makes every clock cell SLVT. egq-36 rebuilt the partition from an empty build folder (release-02's netlist and routes, then the swaps) and ran its whole sign-off; oqs-36 built the top on it at d8876f3's top flow and ran sign-off's timing subset (`--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`) and the project's clock and flat-timing reports. Main's flow now follows the swaps with the ECO round of the section above, so these builds are no longer main's default.

| target | limit | measured |
|---|---|---|
| `egq` sign-off | SIGNOFF PASS | `SIGNOFF FAIL egq`: 26 checks pass; open on slack (hold) and electrical (slew); `record` fails on the setup figure, which `runs/signoff.csv` holds from release-02 (egq-36) |
| setup, `egq` | met | met at SS, TT and FF, +20.5 ps at SS (egq-36; release-02 -101.8 ps on 244 endpoints) |
| hold, `egq` | met at every corner | -16.3 ps at FF on 153 scan links, `gen_port[2].u_sched.update_clear[3]` into `dq_data[395]`'s scan input; met at TT (egq-36) |
| maximum transition, `egq` | 80 ps data | 1,868 pins over at SS, worst 328.0 ps at `wire39186/A` (egq-36; release-02 3,052) |
| partition tree at SS | 250 ps insertion, 40 ps skew planned | 282.4 ps, 63.8 ps (`make report-clock FLAT_LEVEL=egq`, egq-36; release-02 325.7 ps, 69.4 ps) |
| SLVT share | at most 25% at each level | 5.6% in `egq` (egq-36), 6.7% in `oqs` (oqs-36) |
| setup at SS, `oqs` | met | -21.9 ps on 9 of 9,994 endpoints, `ing_tag[1]` into `u_flow2.u_macro/addr_in[1]` (oqs-36; oqs-33 -183.7 ps on 364) |
| hold, `oqs` | met at every corner | -14.9 ps at FF on 249 endpoints, `u_ingress.cell_data[172]` into `u_admit.bc_data[172]` (oqs-36) |
| maximum transition, `oqs` | 80 ps data | 2,518 pins over at SS, worst 289.5 ps at `place63243/A` (oqs-36; oqs-33 4,741) |
| clocks, `oqs` | sign-off's limits | all 16 items pass (oqs-36) |
| clock-trunk layers | M5-M6 in `egq`, M6-M7 in `oqs`, apart from pin access | `egq` as release-02 (292 violations, 866.3 um off M5-M6), `oqs` 95 violations, 440.8 um of 11,397.5 um off M6-M7, 159.5 um of it pin access (`make report-trunk`, oqs-36) |
| flat timing across both levels | setup at SS and hold at FF met | setup -1.7 ps (1 endpoint), hold -16.3 ps (773 endpoints) (`make report-flat-timing`, oqs-36) |
| core-clock insertion and skew across levels | at most 600 ps and 100 ps | 738.9 ps and 130.3 ps at SS, the latest at `u_admit.bc_data[130]` (`make report-clock`, oqs-36; oqs-33 792.4 ps and 153.2 ps) |

oqs-36's routed top is drawn in `doc/images/oqs36_routed.png` (`make picture-oqs`), and its worst setup path and egq-36's worst hold path, copied from sign-off's reports, are in `runs/oqs-36-worst-setup.txt` and `runs/egq-36-worst-hold.txt`. egq-36's routed picture (`make egq-final`) is byte for byte `doc/images/egq_routed.png`, since the swaps change no wire.

The swaps are found on the extracted database and made on the routed one in a session of their own (`flow/common/vt_apply.tcl`): an extraction rewrites the order of every net's wire segments, and the GDS stream of a database written after it lost ten short M2 segments, which sign-off's LVS found (egq-36). The same reordering explains why every earlier ECO round with kept wires exploded in its detailed route: on the database as routed, an ECO round's 639 hold buffers routed clean in nine iterations, against over two million violations on the extracted one (egq-37). That round met the partition's hold, but its route left 51 spacing violations beside the clock's wide wires, which sign-off's routing check finds (egq-38). The top's round, written the same way, met hold at every corner and left setup -15.2 ps on 2 endpoints, and its route left one spacing violation beside the clock spine's wide wire (oqs-37). egq-39 found the cause and mended both rounds (above). On oqs-36 sign-off's layout and logic subset (`--only size,structure,placement,equiv,gatesim,grid,power,macros,rtl,lvs,routing,ir,crossings,levels`) passes 13 checks, routing and LVS among them (power 425.4 mW at TT, IR drop 0.74% and 0.81%), with the level check open because the partition's run is not PASS. Not run on these builds: the top's DRC, and the project's scan shift, four-state and floorplan checks.

### Earlier on main (oqs-33)

oqs-33 rebuilt both levels from an empty build folder at 317d935: the partition on release-02's flow, where it repeats release-02's figures, and the top on rtl-06's RTL with the registers of the credit read and of admission's grant requests held where their paths want them. It ran the partition's whole sign-off (`SIGNOFF OPEN egq`, open on slack and slew, as release-02) and four subsets of the top's (`signoff run --only`, not a whole run). The commits after 317d935 change the ECO stage, which is off by default, and move the global route's order into `flow/oqs/route_order.tcl`; the route stage run again on oqs-33's tree database gives the same slack, hold and iteration count.

| target | limit | measured in oqs-33 (commit 317d935) |
|---|---|---|
| setup at SS, `oqs` | met | -183.7 ps, 364 of 9,994 endpoints, `u_flow3.u_macro/rd_out[18]` into `u_admit.admitted_unicast`; met at TT and FF; output setup -41.9 ps on `scan_out[3]` (4 of 585) |
| hold, `oqs` | met at every corner | -15.6 ps at FF (6 endpoints, `u_egq2/fr_class[1]` into `u_admit.freed_class[5]`) |
| port skew and clock slew, `oqs` | sign-off's limits | all 16 clock items pass |
| maximum transition, `oqs` | 80 ps data | 4,741 data pins over at SS, worst 310.3 ps at `_20351_/C` in the south strip |
| DRC, `oqs` | no marker | none in the judged rules on 578 of 2,886 windows, 64 min on four cores |
| top logic and layout checks | pass | size, structure, crossings, placement, equivalence, gate-level simulation, power (423.0 mW at TT), grid, RTL comparison, macros, LVS, routing and IR drop (0.81%, 0.74%) pass; levels open while the partition's own run is OPEN |
| flat timing across both levels | setup at SS and hold at FF met | setup -183.7 ps (1,186 endpoints), hold -42.2 ps (1,288 endpoints, `ing_valid` into `u_flow2`) |
| core-clock insertion and skew across levels | at most 600 ps and 100 ps | 792.4 ps and 153.2 ps at SS |
| clock-trunk layers, `oqs` | M6-M7 apart from pin access | 80 violations, 334.1 um of 12,181.1 um off M6-M7, 172.2 um of it pin access |
| detailed route, `oqs` | no violation | none after 5 iterations, 16 min 51 s on 8 threads |

- bench-02 added core resets shorter than one `hclk` cycle to `test=core_reset`, and release 1.0's RTL fails them: `STATUS.CORE_READY` reads 1 again for one `hclk` cycle during the flow-table clear. rtl-04 (178d73d) launches the core-ready level from a flop of its own, cleared at once by `core_rst_n`, and the run passes at both levels.
- rtl-05 (845528d) pipelines the register block, whose read and write paths cross `u_egq1` and are the top's worst setup paths in release-02. Register writes now take 2 core cycles and reads 3.
- rtl-06 (7be1a7e) clears `ready_level` from the reset synchronizer's output, so that `core_rst_n` reaches synchronizer stages only, which the crossings check of oqs-31's routed top asked for, and selects the credit limits' mux by a copy of the index loaded a cycle earlier beside the limits, so that no cycle of a read crosses `u_egq1` twice. Register reads now take 4 core cycles. The crossings check passes on the scanned and on the routed top (oqs-32).
- The top's global placement holds two groups of registers where their paths want them (317d935): `credit_value` beside the last gate of the credit mux, and admission's grant requests (`port_admitted`, `admitted_unicast`) among the arbiter's gates that read them. The credit read and the arbiter's grant logic left the worst paths, and sign-off's setup went from -238.9 ps on 607 endpoints to -183.7 ps on 364 (oqs-33). `ready_level` in the west end with `admitted_unicast` halfway read -261.1 ps at the final stage and was not taken (oqs-34).
- The top's ECO stage now routes every net again, globally in the route stage's order and then in detail on the signal layers. On oqs-33's routed top it took setup to -169.6 ps on 222 endpoints and the slew misses from 4,741 to 2,235 pins, but six clock pins of the counters' leaf reach 80.6 ps at TT against 60 ps, so the flow keeps `OQS_ECO=0` (oqs-35).
- The top's placement moves the first register of each core reset copy halfway between the synchronizer and the copy's second register, with the old repeaters taken out and the inverters on the path beside their drivers (53acce3, 3e7a691): the placer had left some first hops most of the die's width (oqs-31, -293.5 ps).
- bench-03 (2ab2815) adds pairs of cells in consecutive slots to `test=latency`, which kills partition mutant 28 that rtl-04's shift of the traffic had let survive.
- The top's tree stage moves each scan lockup latch to the nearest leaf buffer of an ungated drop tree, through a buffer half way where that is over 40 um (04e3bbf), since the tree builder had hung them on upper nets up to 156 um from their driver. The route stage uses one test of a trunk net, the trunk-layer report's, for both its strap-crossing move and its trunk rule (e61fffc), and repairs hold once more after its slew pass (e23cc8b).
- The four-state check now runs on the routed netlists where they exist, and passes on release-02's (114a937). `make report-slew-estimate` compares a routed level's slew with its placement estimate.
- oqs-27 built the top on main's RTL with signal wire estimates fitted to release-02's extraction and a 40 ps hold margin in the tree stage. Both cost more than they gave before routing (26,494 more cells, 15,030 hold buffers, setup -149.7 ps and hold -118.1 ps after the tree on the estimate), and the global route stopped with 46 overflow at the south centre, so both were taken back (a00483c).
- oqs-29 built the top again on main's RTL with release-02's estimates. It places with every endpoint met on its estimate and routes globally without overflow, but at the global route it reads -1,475.3 ps from `u_regs.command_addr[2]` into `u_regs.credit_value[0]`: placement put rtl-05's new read stage of the credit limits on the other side of `u_egq1` from its mux, so the path crosses the partition twice. `credit_value` needs to stand in the south strip with the credit limits. The run was left at its global route.
- oqs-30 held the credit limits' read stage in the south strip with the arbiter. It took the credit path out of the worst list but filled the south strip's centre, where the global route then needed 49 minutes and sent the partitions' `dq_data` nets round the strips, up to 11 times their length (-519.9 ps at global route), so it was taken back (44ed458).
- The top's route stage routes the 90 nets between the strips first and alone, and keeps their M7 tracks in the main route (a59c806): among the strips' other nets the global router had sent 32 of them down the channels, over 1.5 times their length (oqs-29), alone they run straight over the partitions. On oqs-29's placement the global route went from -1,475.3 ps to -271.2 ps, and oqs-31 routed that placement to sign-off's timing checks (-329.9 ps at SS, `runs/oqs-31-crossing-nets-first.rst`).
- oqs-28 tried an ECO round on release-02's routed top with an incremental route. The detailed route explodes once untouched nets keep their wires (1.59 million violations at 30% of the first pass), as in the partition's egq-21 and egq-23, so the round needs a full detailed route (oqs-35).
- Probes of the partition that were not taken: slew repair aimed at 55% of the limit (egq-29), the whole trunk routed first on M5-M6 (egq-30), slew and hold repair with an incremental global route on the routed partition (egq-31), the long nets routed first (egq-32: -22.2 ps at global route, but the detailed route still at 50 violations after 3 h 20 min, unfinished) the same with the first pass's wires counted in the main pass (egq-33: routed without violation in 50 min, but -250.7 ps after extraction against release-02's -101.8 ps), and the read data selects placed by their loads (egq-34: 130 setup misses against 244, but the worst path 6.5 ps worse, kept on a branch).

With these, both levels pass `signoff run --only lock,design,bench,mutants,coverage` (rtl-05, bench-03), and the synthesized top passes its early sign-off.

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
| 7be1a7e | `ready_level` is cleared by the reset synchronizer's output, which `core_rst_n` clears at once, instead of by `core_rst_n`; the credit limits' mux is selected by `credit_index`, a copy of `command_addr[5:2]` loaded a cycle earlier, and a read passes a new state `CMD_FETCH`, so it takes 4 core cycles | oqs-31: sign-off's crossings check failed on `core_rst_n` reaching `ready_level`, which feeds the `hclk` domain, and the top's worst setup path (-329.9 ps at SS) crossed `u_egq1` twice in one cycle, from the command registers to the credit mux and back to `credit_value`; rtl-06 |
| 569fb49 | every copy admitted for a ready port with nothing else pending makes the port express, unicast or multicast, copies of one cell in port order; a port that is not ready stops being express; `admitted_unicast` is gone from admission and the arbiter | bench (`test=latency`) and model: a cell for ports 0 and 5 after `CTRL.EGR_EN` returned with 14 ports backlogged took up to 22 cycles, and a cell for an idle port after twelve held credits returned together took 18, against the 12-cycle limit; rtl-07 |
| 97dd1dd | an express port that has waited five edges without a grant (`express_wait`) is overdue and ranks behind every express port that is not | bench (`test=latency`) and model: a unicast cell into an empty queue one cycle after a cell for all 16 ports took 23 cycles, and one to three cycles after a cell for 6 to 15 other ports 13 to 22, because copies that could no longer make 12 cycles went ahead of it; rtl-08 |

## Test

    bash .ci/run

It runs the function checks of both levels with mutants and coverage (`signoff run --only lock,design,bench,mutants,coverage`), the partition's flow through detailed placement (`make egq-place`) with its early sign-off and the floorplan check and its self-test, the top's synthesis with its early sign-off, and the reference model's self-test. A run on a clean checkout of 9c3768c and an empty HOME passed all nine steps in about 23 minutes, as did runs on 46af0c8, e23cc8b, 37e1e9f and e4e80b4 (20 to 27 minutes), and on 3e7a691 (about 30 minutes at low priority beside both levels' flows and the partition's sign-off). On 39a2d6d (the partition loading the SLVT views) it passed all nine in about 12 minutes at low priority beside the top's ECO round and a sign-off subset, on 7eb4e6d in about 14 minutes, on 2a69775 (the ECO round on by default) in about 12 minutes beside the top's flow, on b9fd51d (the ECO procedures' shared violator reader and parasitics set-up) in about 15 minutes, and on 569fb49 (rtl-07's arbiter, bench and model) in about 26 minutes at low priority beside the partition's flow, on 1cbfd38 (oqs-40's pending rows) in about 27 minutes beside the top's sign-off, on 4588546 (rtl-08's arbiter, bench, model and documents) in about 22 minutes at low priority beside the top's flow, on 93440cf (oqs-41's record, README and pending rows) in about 20 minutes beside a trial placement of the top, and on c9b8751 (the egress chains split at the top's floorplan) in about 14 minutes at low priority beside the top's detailed route. On 7032015 (the top's ECO round with setup repair and the branch-register move, oqs-43's pending rows) it passed all nine in about 12 minutes at low priority beside the top's sign-off, and on 864379d (the ECO round calling the shared clock-pin test) in about 40 minutes. On a2a498d (the tree stage's pad timing and branch-register move, the ECO round's pad tuning) it passed all nine in about 14 minutes at low priority beside the top's sign-off, on fcff431 (oqs-45's records and documents, after 09ae172) in about 17 minutes, and on ad79ef4 (the shared reader of the partition view's clock-tree depth) in about 20 minutes. Later commits change only the README.

## Build

    make egq-place        # synthesis, floorplan, global placement and placement of the partition
    make egq-cts egq-grt  # clock tree and global route
    make egq-route        # detailed route and fill
    make egq-final        # final database, netlist, SPEF and GDS
    make egq-abstract     # LEF and slow, typical and fast Liberty views for the top, one corner a session
    make oqs-place        # the top on the partition's abstract (EGQ_ABSTRACT_SOURCE=3_place or 4_cts before the partition is routed)
    make oqs-route        # the top's clock tree, global and detailed route
    make oqs-final        # the top's final database, netlist, SPEF and GDS with the partition's GDS merged
    make egq-vt oqs-vt    # threshold-voltage swaps on the routed level, which the final stages take (EGQ_VT=1, OQS_VT=1 by default)
    make egq-eco oqs-eco  # hold repair after the swaps, a route of the touched nets and the clock's rule nets with every other wire kept, and swaps again; the final stages take it (EGQ_ECO=1, OQS_ECO=1 by default; egq-39, oqs-39); at the top the round first tunes the clock's matching pads on the extraction and repairs setup on the worst endpoint (oqs-45)
    make handoff          # GDS, LEF, Liberty at three corners, netlist, SPEF and one SDC a mode for each level, in build/handoff
    make signoff          # both levels to GDS, the sign-off command and the project's own checks

Each stage writes a database under `build/` and is redone when the content of its inputs changes. Run records are in `runs/`, one table for each level (`runs/egq.csv`, `runs/oqs.csv`), the sign-off figures in `runs/signoff.csv`, a short record of each run that decided something, the clock-trunk layer report of the release run (`runs/release-02-trunk-layers.txt`) and the worst setup paths of earlier sign-off runs (`runs/egq-25-worst-setup.txt`, `runs/oqs-20-worst-setup.txt`, `runs/oqs-43-worst-setup.txt`).

The project's own checks (`make own-checks`, which `make signoff` runs after both levels): `make check-floorplan-egq check-floorplan-oqs` (utilization with a window for the placed and one for the routed partition, the top's aspect ratio, keep-outs, pin sides, macro orientation, layers, chains, scan enable), `make check-scan-shift-egq check-scan-shift-oqs`, `make check-four-state`, `make report-trunk` (clock-trunk layers of both levels), `make report-vt-egq report-vt-oqs` (SLVT share and utilization), `make report-clock` (flat skew and insertion delay), `make report-flat-timing` and `make check-views` (the partition's slow and fast views against the routed partition). `make report-clock-estimate-error` times the routed top's clock on the tree stage's placement estimate and on its extraction and gives each clock cell's share of the difference, and each pad's on average (`ERROR_DB` names another database; it fails on one without a tree, as it did on oqs-43's placed database). `python3 scripts/strip_cuts.py build/oqs/6_final.def` counts the top's routed horizontal wires across cuts of its strips. `make report-slew-estimate SLEW_LEVEL=egq|oqs` compares a routed level's slew with its placement estimate, with the stage's own wire values or those given in `SLEW_WIRE_RC`. `make check-handoff-sdc` reads each hand-off SDC into a fresh session on the delivered netlist and SPEF and compares the worst slacks with sign-off's. Each has a self-test that feeds it a bad input (`make check-floorplan-selftest check-selftest-sims report-selftest`, `tests/cases/handoff_sdc_selftest.sh`). The floorplan self-test (with a placed partition lifted to 53% for the stage windows), the simulation, trunk-layer, Vt and hand-off SDC self-tests were seen to fail their bad inputs; the aspect rule fails on the top's own 4.28:1 outline. The view check's self-test shifts one setup value and one clock-to-output arc of the slow view and saw both fail (handoff-03). The clock and flat-timing self-tests feed only missing files; both scripts were seen to fail on the routed partition of egq-14, whose insertion, skew, setup and hold were over their limits.

## Tools

- `signoff`, the installed sign-off command, which is the project's sign-off
- OpenROAD-flow-scripts with its ASAP7 platform, for synthesis, and OpenROAD and OpenSTA for the project's own stages
- Yosys with `read_slang`, Verilator for the testbench, Icarus Verilog for the four-state and scan shift simulations, KLayout for the layout pictures and GDS, ImageMagick's `convert` to reduce a picture for this page
- Python 3 for the reference model, the case generator and the checks

## Closed

- Interface specification, plan with its derived sizes and budgets, integration notes, and the review tables with covering runs for R1 to R5, R8 to R10, R13 to R18, and R24 and R27 of the review of the changed plan.
- Reference model with its self-test, and the cases `dwrr`, `latency`, `mixed` and `guard` generated from it.
- RTL of both levels at full size, with all 52 SRAMs behind wrappers, frozen at 5675eeb, with the changes since listed above.
- Self-checking testbench of twelve runs, passing on both levels on RTL and on the synthesized and routed netlists, with 100% line and branch coverage and the mutant bars met (release-02; on main rtl-05 and bench-03).
- Both levels route without violation from one `make signoff` in an empty build folder, and the partition's sign-off passes DRC, LVS, IR drop, power, gate-level simulation, equivalence, the RTL comparison, structure, crossings, clocks, sdc and the function checks (release-02).
- The top's sign-off passes routing, LVS, IR drop, gate-level simulation, equivalence, the RTL comparison, structure, crossings, sdc, constraints, exceptions, power and the function checks with mutants (release-02).
- Scan shift passes through every chain of both routed levels, the four-state simulation on the synthesized and on the routed netlists of both levels, and SLVT stays under 1% at each level (release-02).
- The partition's outline sized on the routed design at 52% (264 x 151.2 um), routed at 51.6%, inside the die-area goal (release-02).
- The partition's abstract carries derated setup and hold values, one corner a session and without driving cells (handoff-02, handoff-03). The hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, and a stand-alone SDC for `func` and `shift`) build with `make handoff`, and `make check-handoff-sdc` reads each SDC into a fresh session on the delivered netlist and SPEF and agrees with sign-off's worst setup and hold within 1.1 ps at both levels, in both modes at SS and FF (release-02).
- The top's egress arbiter stands in the south strip, every scan chain starts and ends on a top flop by its port, the wires between the strips cross the partitions on M7, the spine's trunk is routed first on M6-M7, and cells on trunk nets are kept off strap crossings (oqs-21, oqs-22, oqs-23, release-02).
- A core reset shorter than one `hclk` cycle is a full core reset (bench-02, rtl-04 on main).
- The partition meets setup at every corner and hold at TT, and the top's setup misses fall to 9 endpoints, with threshold-voltage swaps after routing that change no wire (egq-36, oqs-36).
- An ECO round that keeps the routed wires converges when the database keeps the router's order of wire segments (egq-37), and routes clean once the clock's rule nets are routed again with the touched nets (egq-39, oqs-38, oqs-39).
- The partition meets setup and hold at every corner: its sign-off's slack check passes (egq-39). The top meets hold at every corner (oqs-39).
- The top's sign-off reached a verdict in one whole run (oqs-39).
- Every copy admitted for a ready port with nothing else pending is express, copies of one cell in port order, and a port that is not ready stops being express; the bench holds every copy of every probe cell into an empty queue to 12 cycles, the sixth and later copies of a cell to 8 + max(2, *k* - 1), including a multicast cell sent as `CTRL.EGR_EN` returns with 14 ports backlogged and cells after twelve held credits return together (rtl-07, egq-42, oqs-40).
- The top meets every clock item of its sign-off again (oqs-40).
- Every unicast cell into an empty queue is sampled within 12 cycles whatever was admitted before it: express ports that can no longer make 12 cycles rank behind those that can, and the bench sends unicast cells one to three cycles after multicast cells (rtl-08, egq-43).
- The top routes on rtl-08 with the egress chains split again at the floorplan, no global-route overflow (oqs-42, oqs-43), and its sign-off passes DRC, LVS, routing, IR drop, power, gate-level simulation, equivalence, bench, mutants and every clock item (oqs-43).
- The matching pads of the top's clock are timed at their routed delay in the tree stage and tuned on the extraction in the ECO round, which brings the clock's insertion and skew across the levels below oqs-40's (727.4 ps and 115.8 ps), and the top meets setup into the flow-table SRAMs (oqs-45).


## Open

Each miss of release 1.0 stands in `signoff/pending` with its figure and cause, apart from the short core reset, which main has fixed.

- Top setup: -10.1 ps at SS on 1 endpoint, `u_reset_sync.q` into `ready_level`, which is placed 410 um east of the reset synchronizer; its placement is left to chance (oqs-45; oqs-43 -20.9 ps on 6, the `ing_tag` inputs into the flow-table SRAMs, which oqs-45 meets). The tuning of the matching pads made the `north_u_egq0` group, which holds the reset synchronizer and chain 4's far flops, 48 ps later, to its target, and that path lost the slack that the early group had given it. Taking back hold buffers where setup fails and hold has room is not tried.
- Flat timing across both levels: setup -12.6 ps at SS on 3 endpoints, the worst `scan_out[4]` from chain 4's last flop `reset_early_n[13]` in that same group, which the top's own timing meets because its port budgets count from a top register and flat timing's from a partition register; hold -0.2 ps at FF (1 endpoint, `ing_valid` into `u_flow1`) (oqs-45 on egq-42; oqs-43 setup met and hold -3.8 ps).
- The 12-cycle latency covers every unicast cell into an empty queue and the first five copies of a multicast cell admitted while no port is express; later copies and copies admitted while other express ports wait have the longer bound that the interface specification gives (section "Egress arbiter and credits"), which has no limit while cells into empty queues arrive in every cycle (56 cycles in the model's random search).
- Surviving mutants without a better test: `oqs` 9 and 24, `egq` 1 (continuous-integration runs on c9b8751 and a2a498d, oqs-43 and oqs-45; the run on 569fb49 also had the partition's control 94); the reasons given for `oqs`' two were not proved.
- Slew: 634 data pins over 80 ps in the partition, with the ECO round's slew steps (egq-41, egq-42), and 1,132 at the top (oqs-45), nets routed round the SRAM columns. The 634 pins left were not analysed, and the slew steps were not run at the top.
- Clock: 727.4 ps of insertion and 115.8 ps of skew across the levels at SS against 600 ps and 100 ps (oqs-45; oqs-43 758.2 ps and 138.9 ps, oqs-40 744.7 ps and 129.9 ps, release-02 803.7 ps and 146.5 ps). The earliest registers are in `u_egq3`, whose pin takes no pad and reaches its first cell at 400.4 ps against 416.0 to 419.0 ps for the others; four top branches stay up to 32.5 ps behind their target, since the tuning can only slow pads (`north_u_egq1`, `south_u_egq2` and both data gates). The partition's tree takes 277.5 ps with its clock cells SLVT (egq-42) against the plan's 250 ps, and the spine's share is over its 330 ps (oqs-21, egq-28).
- Clock-trunk layers: 326 violations in the partition, most on the link FIFOs' gate outputs and their links to the leaf buffers, drawn on M2 to M4, which a trunk-first pass cannot hold under the M6 strap rows (egq-30, egq-42); 116 at the top, 261.1 um beyond pin access (oqs-45; 100 and 356.8 um in oqs-40). The route stage leaves 104, 66 of them pieces under 1 um, and 26 pieces on M2 to M5 in the middle of pads' links, up to 39.3 um of M4; the ECO round adds 12 on the clock's rule nets that it routes again (3 to 10 um of M5 at a pin of `clock_spine_0_net`, `clock_spine_2_net`, `clock_spine_8_net` and `clock_drop_south_u_egq1_net`), drawn by its detailed route from the route stage's own guides. Neither was analysed further.
- The top's outline is 4.28:1 against about 5:1 (design review R23).
- The partition's views carry only the latest clock-to-output, so hold through the partitions' outputs reads up to 27.1 ps optimistic at the top (`make check-views`, egq-42; 30.2 ps in release-02); flat timing covers it.
- Release 1.0's RTL fails `test=core_reset` with core resets shorter than one `hclk` cycle (bench-02); main fixes it (rtl-04).
- The top's level check stays open while the partition's own run is not PASS (oqs-45 on egq-42, egq-43).
- Release 1.0's top has a clock slew of 259.4 ps at TT on the clock pin of one scan lockup latch; on main the tree stage moves every lockup latch next to a leaf buffer (04e3bbf).
