rtl-07: express multicast copies, and express ports that are not ready
=====================================================================

Two legal cases missed the 12-cycle limit for a cell into an empty queue, at
``NUM_CLASSES`` = 4 and 8, and the bench did not see them, because its figure
took only probe cells with at most four grants ahead and failed a latency over
12 only for unicast cells.

- A multicast copy never made its port express, since the arbiter's
  ``arrival`` required ``admitted_unicast``. A cell for ports 0 and 5, sent
  when ``CTRL.EGR_EN`` returned to 1 with 14 other ports backlogged, waited for
  its round-robin turn: 16 and 21 cycles, and 22 in another round.
- A port stayed express, and kept its age, while credit, ``gr_hold`` or
  ``CTRL.EGR_EN`` kept it from a grant. Twelve ports held at a
  ``CREDIT[q].LIMIT`` of 1 got their credits back at one edge, and a cell for
  port 15, idle and with credit, accepted one or two edges later waited behind
  all twelve: 18 and 17 cycles.

Change
------

A port is ready in a cycle when its outstanding count is below its limit, its
registered ``gr_hold`` bit is low and ``CTRL.EGR_EN`` is 1. Every copy admitted
for a ready port with nothing else pending makes the port express, unicast or
multicast, and a port that is not ready in some cycle stops being express. Of
ports that become express at the same edge the lower-numbered one is the older
(a prefix OR over the eligible arrivals blocks the higher ones).
``admitted_unicast`` and its logic in the admission unit are gone. The interface
specification states the rule and the bound 8 + *s* + *a* once, with the two
conditions under which it gives 12 cycles and the bound 8 + max(2, *k* - 1) of
the *k*-th copy. A cell for all 16 ports needs 16 egress cycles whatever the
arbiter, so a cell admitted while such copies wait can take longer than 12
cycles; the specification says so. The partition is unchanged.

Bench and model
---------------

The bench's arbiter replay follows the new rule, with the port's readiness
sure, possible or excluded from the credit, ``gr_hold`` and ``CTRL.EGR_EN``
ranges that it already kept; where readiness is unknown it counts the case and
does not judge it. ``FIGURE empty_queue_latency_cycles`` is now taken over every
copy of every probe cell that made its port express, whatever is granted ahead,
and the run fails on any such copy over 12 cycles, except the sixth and later
copies of one cell, which are held to 8 + max(2, *k* - 1) and printed as
``FIGURE late_copy_latency_cycles``. ``test=latency`` gained multicast probes into
a backlog, both cases above (the first three times, 3, 9 and 20 cycles after
``CTRL.EGR_EN`` is 1; the second one and two edges after the credits), and probes
for port 13 after twelve held ports, or one multicast cell for them, get their
credits back together. A probe sent at once after a cell for all 16 ports met
its copies still waiting and took 13 cycles, outside both conditions, so the
probes now start 12 cycles after the bench's drain.

The same bench on the RTL of 8ac65aa (``test=latency``)::

    ERROR EGR_EN off, then 3 cycles on: cell 3433 into the empty queue of port 0 took 16 cycles, over 12
    ERROR EGR_EN off, then 3 cycles on: cell 3433 into the empty queue of port 5 took 21 cycles, over 12
    ERROR EGR_EN off, then 9 cycles on: cell 4074 into the empty queue of port 0 took 22 cycles, over 12
    ERROR EGR_EN off, then 20 cycles on: cell 4715 into the empty queue of port 0 took 19 cycles, over 12
    ERROR credits of ports 1 to 12 back together, 1 edges later: cell 4740 into the empty queue of port 15 took 18 cycles, over 12
    ERROR credits of ports 1 to 12 back together, 2 edges later: cell 4765 into the empty queue of port 15 took 17 cycles, over 12
    BENCH FAIL

The replay's order check also fails that RTL in ``test=multicast`` and
``test=workload`` (a port granted while an older express port was eligible).

.. list-table:: ``test=latency``
   :header-rows: 1

   * - case
     - 8ac65aa
     - this change
   * - ports 0 and 5 after ``CTRL.EGR_EN`` returns
     - 16 and 21, 22 and 11, 19 and 8 cycles
     - 8 and 9 cycles in each round
   * - port 15 after twelve credits return together
     - 18 and 17 cycles
     - 8 and 8 cycles
   * - port 13 after held ports get their credits
     - 19 and 17 cycles (unicast rounds)
     - 8 cycles in all four rounds
   * - ``empty_queue_latency_cycles``
     - 12 (filtered figure)
     - 12
   * - ``late_copy_latency_cycles``
     -
     - 23

Over the run the replay held 1,638 express copies to their own bound, 1,474
unicast cells to 12 cycles and 74 multicast copies to 8 + max(2, *k* - 1); none
was left unjudged for unknown readiness, and 15 ports stopped being express. Of
the probe copies, 127 were held to 12 cycles and 11 later copies to their own
bound; 8 went into queues that were not empty.

``signoff run signoff/oqs.toml --only bench,mutants,coverage`` on the changed
tree: bench 16 of 16, coverage 100% of lines (901) and branches (331), mutants
28 of 30 and 20 of 20 in control. The two survivors are ``release_valid`` of
``u_egq3``'s reference count stuck at 1 (mutant 9; the idle read address is 0,
and the term that it enables is for another entry) and an address bit of one
reset write to ``packet_class`` in ``u_admit`` (mutant 24; the class is read only
after a start cell has written it). Neither was proved unable to change an
output. The partition's bench (``signoff/egq.toml --only bench``), which builds
the whole top, passed 15 of 15.

The reference model follows the same rule. Its new tests (the two cases, the
copies of a cell for all 16 ports against 8 + max(2, *k* - 1), a unicast cell
behind two waiting express ports, ports held by ``CTRL.EGR_EN``) fail on its
previous rule (22 cycles and 18 cycles in the two cases). Its random searches
now record each express copy against its bound; the figures are in the plan's
Pipeline and latency section. The committed cases of ``tests/cases`` were
written again from the model; three copies orders in ``latency`` and the
expectations of ``mixed`` and ``guard`` changed.
