egq-23: ECO round on the routed partition, routed again in full
===============================================================

The ECO stage ran on a copy of egq-19's routed partition in a scratch build
through ``make -o BUILD/5_route.odb egq-final`` on six threads, so that only
the ECO, final, GDS and picture steps ran, with the chain of fb5d1a0 (the final
stage reading ``5_3_eco.odb``, now ``EGQ_ECO=1``) and the routing of f923d1f.
Figures marked "stage" are the ECO stage's own extraction (SS and FF with the
flow's derates). The others are from ``signoff run signoff/egq.toml --only
timing,routing -j 4`` on the final database of variant B below, which took
10.5 minutes.

Repair
------

Repair is the same in every routing variant below, because the stage is
deterministic up to the route::

    [INFO RSZ-0034] Found 1950 slew violations.
    [INFO RSZ-0038] Inserted 2001 buffers in 1872 nets.
        final |       0 |     105 |        8 |      0 |    23 |    +0.0% |  -81.422 | ...
    [INFO RSZ-0032] Inserted 176 hold buffers.
    [INFO RSZ-0038] Inserted 1 buffers in 5 nets.
    [INFO FLW-0932] eco: 3502 cells changed, 5897 nets to route again

Legalization moved the 3,502 new and resized cells (average 0.6 um, at most
33.3 um) with the other 46,401 locked. On egq-19 the round changes about a
ninth of the nets, against a third on egq-14 (egq-21).

.. list-table::
   :header-rows: 1

   * - figure (stage)
     - before, extracted
     - after repair, changed nets estimated
   * - setup WNS / TNS, SS
     - -84.1 ps / -2.50 ns
     - -112.5 ps / -2.49 ns
   * - hold WNS, SS / FF
     - +27.1 / -4.6 ps
     - +29.9 / +10.0 ps
   * - endpoints failing setup, hold
     - 87, 8
     - 41, 0
   * - pins over the slew limit
     - 2,764 (worst 302.4 ps, ``wire47032/A``)
     - 12 (worst 110.1 ps, ``clksram_0/A``)
   * - cell area
     - 20,221 um2
     - 20,444 um2

Routing
-------

Four ways of routing the repaired database were tried.

.. list-table::
   :header-rows: 1

   * - variant
     - global route
     - detailed route (six threads)
   * - A: signal wires destroyed, 908 untouched clock nets keep their wires,
       every net global routed again
     - 1 min 20 s, no overflow
     - 67,311 violations after iteration 0, then ``DRT-0206`` (connectivity)
   * - B: every wire destroyed, every net global routed again
     - 2 min 3 s, no overflow, 29.3% of resources
     - 4 violations (the M4 ones below), 38 min 31 s with pin access
   * - C: every wire destroyed, untouched nets keep their guides, the 5,897
       changed nets global routed alone
     - 6 s, no overflow
     - 16,650, 5,581, 4,728, 1,810, 1,466, 1,383, 1,381 after iterations 0 to
       6, stopped after 47 minutes
   * - D: as C, with the old wires as blockages while the changed nets are
       global routed
     - still removing overflow at extra iteration 18 after 4 minutes, stopped
     - not run

Variant A stopped on the kept clock nets themselves::

    Completing 30% with 22834 violations.
    Completing 100% with 67311 violations.
    Error: clktrunk_1_0_3_out 11 pin not visited #guides = 114
    [ERROR DRT-0206] checkConnectivity error.

Of its 908 clock nets with wires, 77 were reported with pins not reached, so
the router cannot be trusted with kept wires once their nets get new guides.
The stage therefore destroys the clock's wires too (variant B). The global
route of C knew nothing of the untouched nets' guides, so the changed nets
were guided through full regions; its violations (shorts on M2 and M6 most
of all) fell too slowly for the time of this run.

Why egq-21 exploded
-------------------

The violation count of iteration 0 rises with the number of nets that enter
the detailed router with wires. With none (B) the router counted 2,190 at 30% of
iteration 0, as egq-19's full route did (2,214). With 908 (A) it counted
22,834, about 23 more for each net with wires. egq-21 entered with the wires
of 41,897 nets and counted 709,228 at 30%, about 17 for each, and removing
their guides did not change it. Nets with wires are not ripped up in
iterations 0 to 2, so whatever the router counts on them stays. What exactly
it counts was not found: a ``check_drc`` of the legalized database with its
old wires was stopped for memory (17 GB on two threads beside other runs).

Variant B: after routing
------------------------

The full route converged, but repair had been judged on the old route's
parasitics, and the clock was routed anew. Both slack and slew came out worse
than before the round::

    eco after routing, extracted
      slow  setup   -143.1 ps  hold     18.1 ps  setup tns   -11065.8 ps
      fast  setup    122.4 ps  hold    -41.2 ps  setup tns        0.0 ps
      endpoints failing setup 216, hold 464
      pins over the slew limit 2009, over the capacitance limit 0

The worst setup path ends at ``u_link0.u_macro`` and the worst hold paths at
the SRAM ``u_bank3_hi.u_macro``. The fillers and decaps (``CORE_SPACER`` in the
kit) must come out before the round, because legalization needs their sites,
and 89,991 were placed again after the route. The route itself needs nothing
else from them: egq-19's route also ran without fill.

Sign-off on variant B::

    fail setup/func/SS: -0.14315 ns (at least 0), gen_port[0].u_queue.u_fifo.level[2]$_SDFF_PN0_/QN
         to u_link0.u_macro/wd_in[11]; 216 of 12758 endpoints miss, by 10.81 ns in all
    fail hold/func/FF: -0.035767 ns (at least 0), cell_data[429]$_DFF_P_/QN
         to u_bank3_hi.u_macro/wd_in[173]; 432 of 12758 endpoints miss, by 6.727 ns in all
    fail slew/func/SS: 2003 pins over; worst wire38934/A 0.3315 ns (at most 0.08)
    SIGNOFF PARTIAL egq (not signed off): 6 passed; open: routing, slack, electrical

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - egq-22 (egq-19's route)
     - egq-23 (ECO round, variant B)
   * - setup at SS
     - -85.4 ps, 87 endpoints
     - -143.2 ps, 216 endpoints
   * - hold at TT / FF
     - met / +0.6 ps
     - -5.2 ps (17) / -35.8 ps (432)
   * - data pins over 80 ps at SS
     - 2,763 (worst 302.4 ps)
     - 2,003 (worst 331.5 ps)
   * - router violations
     - 4
     - 4
   * - clock latency, skew, port skew (SS)
     - 260.3, 36.7, 20.5 ps
     - 268.1, 64.9, 40.2 ps
   * - clock slew
     - 30.3 ps
     - 34.2 ps
   * - wire length
     - 580,117 um
     - 591,650 um
   * - detailed route
     - 26 min on 12 threads
     - 38.5 min on 6 threads, the stage about 52 min

The clock check passes (port skew 40.2 ps against 58 ps). The project's own
reports on the same database: ``make report-clock FLAT_LEVEL=egq`` gives
338.7 ps of insertion and 69.8 ps of skew (egq-19: 310.4 and 39.4 ps), with
the SRAM clocks 66.1 ps apart, and ``make report-trunk-egq`` fails with 145
pieces off M5-M6, 682 um beyond pin access (egq-19: 113 pieces, 147.8 um),
since the route stages do not hold the trunk to its layers and the new
route strays further.

Since the round ends worse than the route it starts from, the final stage
takes the detailed route's database unless ``EGQ_ECO=1`` is given (d16fca5).
The round needs a route that keeps the untouched nets where the extraction saw
them. Variant D is the next trial: it keeps their guides as C does and lets the
changed nets' global route see the old wires, but its overflow was still
falling when it was stopped. Its congestion iterations (100, against 10 in
egq-21) may need to come down for the time to stay within that of a full route.

M4 spacing at the bank columns
------------------------------

The four violations are the same in every route (egq-14, egq-19, B)::

    violation type: Metal Spacing
        srcs: inst:u_bank0_lo.u_macro net:u_bank0_hi.rdata\[0\]
        bbox = (34.2940, 75.6000) - (34.3300, 75.6480) on Layer M4

The two macros of each bank column abut at y = 75.6 um, with no halo between
them (floorplan stage). The kit's 64x256 macro has ``rd_out[0]`` on M4 at
0.048 to 0.072 um above its lower edge, and an M4 obstruction over its whole
outline. That obstruction is wide metal, and the technology's spacing table
asks 0.072 um from wide M4 to any other shape, so every wire that reaches the
upper macro's ``rd_out[0]`` lies 0.048 um from the lower macro, 0.024 um short.
No route setting, blockage or ECO route can mend it, since the pin itself
sits inside the keep-out. It needs the upper macro of each column at least
0.024 um higher (one 0.048 um placement step), which changes the macro
placement and was left to the floorplan stage.

Not run or unchecked
--------------------

Variant D's route, a second repair round on B's routed database, the
``check_drc`` probe, sign-off's groups other than timing and routing, the top's
ECO stage (which still keeps the old wires of untouched nets)
and the project's own checks other than the two named above.
