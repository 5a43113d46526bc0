egq-39: the partition's ECO round with the clock's rule nets routed again
=========================================================================

egq-38's ECO round met hold, but its detailed route left 51 spacing
violations beside the clock's wide wires that sign-off's routing check found
and the router's own count did not. This run found why and routed the round
again.

Cause
-----

Read on egq-38's databases before and after the round's detailed route
(``5_5_eco_grt.odb``, ``5_5_eco_route.odb``) with OpenROAD's ``check_drc``,
``write_def`` and the wire decoder:

- The violations are between new signal wires and the M5 and M6 wires of the
  nets with the ``clock_trunk`` rule (0.12 um on M5, 0.16 um on M6). One of
  them: ``_01108_``, routed by the round on M5 at x = 103.068 um, lies 24 nm
  from the 0.12 um wire of ``gen_port[1].u_queue.u_fifo.gen_entry[5].entry_clk``;
  the technology's spacing table asks 72 nm beside a wire wider than
  0.025 um.
- The detailed router, started on a database that holds routes, does not
  see the width that a rule gives a kept wire: ``check_drc`` on the round's
  own database found none of the violations, and found them once the same
  wires were written as explicit shapes (special wires with the decoded
  boxes). That representation is not exact (on egq-36's database, which
  sign-off's routing check passes, it marked 190 places in the same window),
  so it served only to show that the width is what the router missed. The
  router therefore routed to the narrow width and counted none.
- It also writes every rule net back without the taper flags of the
  segments that reach a pin: all 145 rule nets that the round did not route
  again lost them (2,396 tapered elements in the DEF before the route, 1,097
  after), so that those segments took the rule's width in the database.

Sign-off's own routing check needs no change: it reads the wires as written
and found real spacing errors.

Change
------

The ECO round (``flow/egq/eco.tcl``, ``flow/oqs/eco.tcl``) now destroys the
wires of the nets with a non-default rule together with those of the touched
nets (``eco_rule_nets`` in ``flow/common/eco.tcl``), and the detailed router
routes them again from their guides, as in the route stage, where it knows
their width and tapers. A check stops the stage if any of them has no guide
(``eco_require_guides``); on this run's ``5_5_eco_grt.odb`` it passes the
149 rule nets and fails once the guides of one of them are destroyed
(``clktrunk_root_out``). The round is on by default at both levels
(``EGQ_ECO=1``, ``OQS_ECO=1``).

Run
---

``make EGQ_BUILD=... EGQ_ECO=1 egq-abstract egq-final`` on a copy of egq-36's
build folder, so that the stages from the first swap stage on ran (eight
threads for the route). The stage script was edited while this run's round
was in its detailed route, which broke the stage's reading of its own script
after the route had been written (``5_5_eco_route.odb``); the stage's last
steps (antenna check, fill, ``5_5_eco.odb``) were run again on that database
by a separate script, and the chain went on with ``make ... -o 5_5_eco.odb``.
The edits added options that are off (``flow/egq/settings_eco.tcl``), so the
round ran as the committed stage runs. Then ``signoff run signoff/egq.toml
-j 4`` on the result, and the project's reports on it.

Repair inserted 639 hold buffers (1,304 cells changed, 2,563 touched nets
and 149 rule nets routed again). The detailed route began with 3,001
violations (1,159 in egq-38, which kept the rule nets), was at 4 after its
fourth iteration and at none after its 29th, 13 min 25 s on eight threads,
13.1 GB at its peak. The second swap stage made three swaps.

.. list-table::
   :header-rows: 1

   * - step (the stages' own figures, scan controls free)
     - setup at SS
     - hold at FF
     - pins over the slew limit
   * - first swaps (``5_4_vt``, as egq-36)
     - +21.0 ps
     - -21.5 ps, 304 endpoints
     - 1,868
   * - hold repair, on its estimate
     - +21.0 ps
     - +10.0 ps
     - 1,861
   * - after the route, second swaps (``5_6_vt``)
     - +20.5 ps
     - +7.1 ps
     - 1,862

Sign-off
--------

``SIGNOFF FAIL egq``: 25 checks pass, routing, DRC and LVS among them. Slack
passes at every corner and in both modes (setup +20.2 ps at SS, hold
+11.0 ps at FF, +23.0 ps at TT) and fails only on its pending item, since
nothing fails under the row ``egq:slack`` any more; the row is removed.
Electrical stays open on slew: 1,859 data pins over 80 ps at SS (808 at TT,
580 at FF), worst 330.1 ps at ``wire39186/A``. ``record`` fails because
``runs/signoff.csv`` holds release-02's setup and hold figures. Power
95.1 mW, IR drop 0.80% (5.6 mV), clock slew 29.0 ps.

Project reports on the result: ``make report-clock FLAT_LEVEL=egq`` 274.9 ps
of insertion and 61.7 ps of skew at SS (egq-36 282.4 ps and 63.8 ps);
``make report-vt-egq`` SLVT 5.5%, utilization 51.9%; ``make
report-trunk-egq`` 294 violations off M5-M6 (egq-36 292), 6,811.5 um of
trunk, 305.4 um of it pin access.

Outcome
-------

The round is on by default. The partition's slack item is closed; its
electrical item stays open.
