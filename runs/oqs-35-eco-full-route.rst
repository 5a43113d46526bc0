oqs-35: ECO round on oqs-33's routed top with a fresh global route
==================================================================

No repair runs after the top's detailed route, so oqs-33 signed off with
4,741 data pins over the 80 ps slew limit and 364 setup misses. oqs-28 had
found that the detailed router cannot finish once the untouched nets keep
their wires, and the ECO stage was left off (``OQS_ECO=0``).

Change
------

The ECO stage (``flow/oqs/eco.tcl``) repairs slew, setup and hold on the
extracted routed database and legalizes the new and resized cells with every
other cell locked, as before. Its incremental global route of the 13,941
nets that repair touched had not ended after 40 minutes on oqs-33's
database and was stopped. The stage now destroys every signal wire and routes
every net globally again in the route stage's order (clock trunk first under
its rule, then the nets between the strips, then the rest), then detailed
routes from scratch. The detailed route keeps to the signal layers, as the
route stage does: the first run left that out, took 92 nets onto M8, and
failed sign-off's routing check.

Run
---

The stage ran outside make on a copy of oqs-33's ``5_route.odb`` on four
threads, beside other runs, from 17:02 UTC on 2026-12-22. The machine ran out
of memory during its first detailed route, and the kernel stopped it (14.7 GB
resident). The detailed route was then run again from the stage's saved
global route database (``5_3_eco_grt.odb``) on eight threads, with the rest
of the stage's commands unchanged, and again after the layer fix. The global
route ended without overflow after 21 extra iterations; the detailed route
ended with no violation after seven iterations (14,818, 2,499, 1,723, 36, 2,
2, 0) in about 17 minutes. The final stage and the GDS merge followed, and
sign-off ran from a checkout of 317d935 on those files::

    signoff run signoff/oqs.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 5
    signoff run signoff/oqs.toml --only size,structure,placement,equiv,gatesim,grid,power,macros,rtl,lvs,routing,ir,antenna,crossings,levels -j 5

Repair inserted or resized 7,115 cells. The stage's own figures, at SS and
FF with the scan controls free:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair, extracted
     - after repair, estimated
     - after routing, extracted
   * - setup WNS, TNS at SS
     - -183.7 ps, -18.0 ns
     - -158.2 ps, -2.09 ns
     - -142.3 ps, -5.48 ns
   * - hold WNS at FF
     - -27.1 ps
     - +10.0 ps
     - -18.3 ps
   * - pins over the slew limit
     - 4,741
     - 128
     - 2,235

Sign-off against oqs-33:

.. list-table::
   :header-rows: 1

   * - figure
     - oqs-33
     - oqs-35
   * - setup at SS
     - -183.7 ps, 364 endpoints, 18.2 ns
     - -169.6 ps, 222 endpoints, 7.07 ns, worst ``ing_valid`` into
       ``u_flow3.u_macro/ce_in``
   * - output setup at SS
     - -41.9 ps, 4 of 585
     - -27.3 ps, 2 of 585, ``scan_out[6]``
   * - hold at FF
     - -15.6 ps, 6 endpoints
     - -15.4 ps, 12 endpoints, ``u_regs.count_out[4]`` into
       ``u_regs.count_in[0]``'s scan input
   * - data pins over 80 ps of slew at SS
     - 4,741, worst 310.3 ps
     - 2,235, worst 265.3 ps at ``_20938_/B``
   * - clocks
     - 16 of 16 pass
     - fail: clock slew 80.6 ps at TT against 60 ps on 6 of 3,814 clock
       pins, ``u_regs.count_in[0]`` first
   * - power at TT, IR drop
     - 423.0 mW, 0.81% and 0.74%
     - 424.8 mW, 0.81% and 0.74%

Repair's slew gain is half lost in the new route, and the slew that remains
comes from the route's detours, as before. The clock slew failure is new:
the six clock pins of the counters' leaf reach 80.6 ps at TT after the round,
and why its net came out slower in the new route was not found. Because the
clocks check fails where oqs-33 passed, the flow keeps ``OQS_ECO=0``, and the
stage, with the fresh global route and the layer fix, waits for a round that
keeps the clock nets as routed.

The layout subset passed 13 checks, routing among them after the layer fix,
with the level check open as in oqs-33. Not run on this layout: the
project's own checks (flat timing, clock report, trunk layers) and
sign-off's DRC, which was started and stopped after 56 of 578 windows to
free the machine.
