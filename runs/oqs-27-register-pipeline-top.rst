oqs-27: the top on main's RTL, with fitted wire estimates
========================================================

The top was built again from synthesis on main's RTL (the core-ready level of
rtl-04 and the register pipeline of rtl-05), on the routed partition of
release-02 (egq-25), in a build folder that took the partition's stage
databases and views from release-02 unchanged. Four flow changes went in
with it:

- The placement estimate of signal wires takes 0.040 kohm/um and
  0.190 fF/um in place of the M4 to M7 layer average, and repair before
  routing aims 20% under the slew and capacitance limits (484eca2). ``make
  report-slew-estimate`` on release-02 gives the reason: over the 44,873 pins
  with more than 50 ps of routed slew, the routed slew was 1.20 times the
  estimate at the median with the layer average (1.72 at the 90th
  percentile), 1.13 with the platform's values and 1.04 with these, and
  4,623 of the 4,751 pins over 80 ps had been estimated at or under 72 ps.
- Each lockup latch moves from the upper net of a drop tree that the tree
  builder hung it on to the nearest leaf buffer of an ungated drop tree,
  through a buffer half way where that is over 40 um (04e3bbf).
- The strap-crossing move and the trunk rule of the route stage share one
  test of a trunk net, the trunk-layer report's (e61fffc).
- The tree stage repairs hold to 40 ps instead of 15 ps (873ea5c), and the
  route stage repairs hold once more to 15 ps after its slew pass (e23cc8b).

The stages ran through ``make oqs-cts`` and ``make oqs-final`` on four
threads, beside the scratch runs of oqs-28, from 21:15 on 2026-12-21. The
route stage's hold pass (e23cc8b) was added after the tree stage had ended,
and make then went on from the tree database.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure (placement estimates, SS and FF)
     - release-02
     - oqs-27
   * - own cells after placement, cell area
     - 41,706, 6,199 um2
     - 68,200, 8,314 um2
   * - buffers from the first slew pass of placement
     - 2,218 in 1,002 nets
     - 5,655 in 3,144 nets
   * - setup WNS after placement
     - -4.3 ps
     - -113.9 ps, ``u_arbiter.hold[6]`` to ``scan_out[1]``
   * - hold buffers of the tree stage
     - 6,916 (1,847 endpoints)
     - 15,030 (4,877 endpoints)
   * - buffers removed by the tree stage's last setup pass
     - 105
     - 1,262
   * - setup WNS, hold WNS after the tree stage
     - -23.6 ps, -28.1 ps
     - -149.7 ps, -118.1 ps
   * - placement and tree stage time
     - 20 and 35 minutes
     - 56 and 74 minutes

The register paths of release-02 are gone from the worst list: after
placement the worst path is a scan output's, from the last flop of chain 1 in
the arbiter through seven repeaters to a port buffer, whose last link crosses
a partition and reads 304 ps on the fitted estimate. The next are
``u_regs.command_addr[3]`` into ``u_regs.credit_value[*]`` (-107.3 ps), the
new read-select stage of rtl-05. The fitted values overstate the long buses,
which route on M6 and M7 at about a third of their resistance: the path from
``u_egq0/dq_data[45]`` to ``u_egress.egr_data[45]``, which met with 106.5 ps
to spare once routed in release-02, read up to -464 ps during placement
repair here. Repair chased these, and the top grew by 26,494 cells.

With 40 ps of margin the tree stage's hold repair inserted 15,030 buffers, a
chain of them on the flow tables' address pins, which took setup to
-538.4 ps at ``u_flow3.u_macro/addr_in[0]``. The last setup pass removed
1,262 buffers to recover it, hold buffers among them, and left FF hold at
-118.1 ps. The route stage's own hold pass found 37 endpoints under 15 ps and
inserted 87 buffers.

All twelve lockup latches moved: seven to a leaf buffer 7.1 to 39.1 um away,
five through a buffer half way (45.4 to 89.0 um).

Global route
------------

The strap-crossing move took 70 cells, and the trunk pass routed 186 trunk
nets and 205 nets with a non-default rule without overflow. The main global
route then ran its 50 extra iterations, about two minutes each, and stopped
with overflow left (01:17 on 2026-12-22)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3441796       1179650           34.27%             1 /  0 / 15
    M4             3285289        764705           23.28%             2 /  0 / 26
    M6             2044872        215122           10.52%             2 /  0 /  5
    Total         19075315       3011771           15.79%             5 /  0 / 46
    [ERROR GRT-0116] Global routing finished with congestion.

Release-02's global route had none, with 14.07% of the resources in use. The
41 overflowing gcells stand at the south edge of the centre, in two columns at
x = 562.6 to 574.0 um and 638.4 um from y = 0 to 14 um, among the egress
pins on the south edge under the egress register.

Outcome
-------

Not taken. The fitted wire values and the 40 ps hold margin each cost more
than they gave before routing, and together they left the top unroutable at
the south centre. Both were set back to release-02's values (a00483c). The
lockup-latch rule, the shared trunk test and the route stage's hold pass stay.
The run gave no routed figure: not run were the detailed route, extraction,
sign-off and the project's own checks.
