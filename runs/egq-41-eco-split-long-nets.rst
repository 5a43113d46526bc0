egq-41: slew in the partition's ECO round, larger drivers and split routes
==========================================================================

After egq-40's upsizing, 503 pins stay over the slew limit on the extracted
parasitics. Read after the upsizing on egq-36's routed partition (a probe
script, OpenSTA at SS): they lie on 463 nets, 432 of them with one load,
driven by buffers of drive 10 to 24 (287 BUFx12f, 102 BUFx24), with a route
of 128 um at the median and 216 um at most. Their wire, not their driver, is
slow. The round got a second step that puts a buffer half way between the
driver and the load of each such single-load net (``eco_split_long_nets``
in ``flow/common/eco.tcl``, off by default); legalization moves a buffer that
falls on an SRAM to the nearest free site. ``repair_design`` is left out
(egq-40), and the nets to route get guides from a global route of the nets
without wires instead of the incremental route, which did not end in
egq-40: the global router routes only nets without wires, 5,338 nets in 25
to 45 seconds.

The report reader of both steps (``eco_slew_violators``) checks that it read
as many pins as OpenSTA counts; it passed on egq-39's final database (1,859
of 1,859) and failed there once one violator line's slew column was made
unreadable (1,858 of 1,859).

Settings of both variants: three rounds of upsizing, two sizes a round;
split buffers BUFx12f SLVT; hold repair as in the default round; full global
route with 100 congestion iterations; detailed route on four threads; each on
a copy of egq-36's build folder.

Variant A: the rule nets from new guides
----------------------------------------

The wires of the touched nets and of the 149 rule nets were destroyed before
the global route, which routed the rule nets first in the route stage's
order and then the touched nets.

- Upsizing: 2,320 swaps, 1,868 pins over the limit to 503; 432 nets split,
  67 pins over with the new halves estimated; 655 hold buffers. 2,920 cells
  changed, 5,338 nets to route.
- Detailed route: 21,754 violations after the first pass (3,001 in egq-39),
  none after 30 iterations, 38 min 21 s on four threads beside two other
  routes.
- After the second swap stage (its own extraction): setup +22.5 ps, hold
  -48.2 ps at SS and -98.7 ps at FF, 604 pins over the slew limit, 20,484 um2
  of cells (53%).
- ``make report-clock FLAT_LEVEL=egq``: 384.1 ps of insertion and 149.5 ps
  of skew (egq-39: 274.9 ps and 61.7 ps). The worst hold path's capture
  clock took 87 ps through ``clktrunk_centre`` and 140 ps through
  ``clktrunk_2`` at FF: the trunk, routed again from guides that did not see
  the kept wires, lost its room.

Not taken.

Variant B: the rule nets keep the route stage's guides
------------------------------------------------------

The same, but the global route runs with the rule nets' wires in place (so
that it routes the touched nets alone), and the rule nets lose their wires
only after it, keeping the route stage's guides (``flow/egq/eco.tcl``, with
``egq_eco_full_global_route 1``).

- The same upsizing, splitting and hold repair; 5,338 nets to route, 45 s
  of global route.
- Detailed route: 20,170 violations after the first pass, none at the end.
- After the second swap stage: setup +20.1 ps, hold +3.3 ps at FF, 634 pins
  over the slew limit.

``signoff run signoff/egq.toml --only routing,corners,parasitics,slack,electrical,clocks,lvs -j 4``:
routing, LVS, corners, parasitics and clocks pass (clock slew 29.8 ps);
setup +20.7 ps at SS and hold +8.5 ps at FF, so slack passes; electrical
stays open on slew with 634 data pins over 80 ps at SS (493 at TT, 461 at
FF), worst 270.0 ps at ``wire40286/A``, against egq-39's 1,859 (808, 580)
and 330.1 ps. ``make report-clock FLAT_LEVEL=egq``: 277.5 ps of insertion,
67.3 ps of skew. ``make report-vt-egq``: SLVT 6.4%, utilization 52.5%.

The whole sign-off of variant B, ``signoff run signoff/egq.toml -j 4``, gives
``SIGNOFF FAIL egq``: 26 checks pass, DRC, LVS, routing, IR drop (0.81%,
5.7 mV), power (95.5 mW), equivalence, gate-level simulation and mutants
among them; electrical is open on slew alone (634 pins at SS); ``record``
fails because ``runs/signoff.csv`` holds release-02's setup, hold and cell
area (6,512.2 um2 against 6,167.8 um2 recorded, beyond its 123 um2 band).

Outcome
-------

Variant B is the partition's default (d3ec5ac: ``flow/egq/settings_eco.tcl``
with the settings above, the round pinned to four threads, as it ran here).
The committed settings file differs from the run's only in its comments, and
the rules pin the four threads that the run was given on make's command line.
The top has not been built on this partition.
