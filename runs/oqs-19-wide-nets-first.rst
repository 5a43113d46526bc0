oqs-19: the wide clock nets routed first, and the top routed on its new floorplan
===================================================================================

The top's global route kept overflow after its 50 extra iterations whenever the
spine's 0.16 um rule (``clock_spine``) was on the tree (oqs-17, oqs-18), and then
took the rule's cost off one net after another and began again. This run mapped
where the overflow lies, changed the route stage, and took the tree database of
oqs-18 (a copy of its ``4_cts.odb``, partitions as the routed views of egq-19)
through the detailed route and the final stage with the flow of this record. The
tree stage was not run again: its stamp was refreshed by hand, since 5af75a6
changed only the form of its clock-wire setting.

Where the overflow lies
-----------------------

The map comes from scratch sessions of the route stage's setup on that
database, after the stage's slew repair (196 buffers in 121 nets), with
``global_route -allow_congestion``, a congestion report and the router's
per-iteration overflow printed. By then 125 nets carry the rule: the nine spine
segments, the two south drops, the four nets that the tree builder's repair
made of those drops, and the 110 links of the matching pads.

.. list-table::
   :header-rows: 1

   * - nets with the rule
     - extra iterations
     - overflow in the router's count
   * - all 125
     - 29, then the rule's cost taken off 12 nets and the count begun again
     - 0.59 to 1.50 million, 1,492,546 at the 29th
   * - none
     - 35
     - 0, in 12 minutes on four threads
   * - the 15 spine and drop nets
     - 9, stopped
     - 7,317 to 236,488, not settling
   * - all 125, routed alone
     - 30, then the cost taken off ``clock_spine_3``
     - 281 after 30 (about three gcell edges), 0 after it

The router counts an edge on which a net with a rule finds no room a hundred
times over, so the first row is about 5,300 edges. The congestion report at the
29th iteration holds 5,317 markers, and 5,309 of them carry a net with the rule:

.. list-table::
   :header-rows: 1

   * - where
     - markers
   * - M6, gcell row at y = 201.21 um (the spine's row, with the M6 strap pair at 201.25 to 201.92 um)
     - 1,103
   * - M6, gcell row at y = 206.91 um (the next strap pair, 206.65 to 207.32 um)
     - 730
   * - M6, the other rows from y = 191 to 217 um
     - 2,303
   * - M7, in the north strip at x = 400 to 950 um and over ``u_egq1`` and ``u_egq2`` at x = 500 to 600 um, where the south drops' repeaters ``net87894`` and ``net87896`` appear in 283 and 348 markers
     - 1,173
   * - ordinary overflow, beside the inner west flow-table macro (x = 486 to 490 um, y = 213 to 217 um)
     - 8

The broadcast bus that shares the band is not the cause: without the rule the
same nets route clean, and with it only eight markers carry no wide net. The
rule is. A wire of 0.16 um at 0.072 um spacing takes five tracks of 0.064 um,
and a gcell of 0.57 um holds about nine M6 or M7 tracks, six after the layer
adjustment of 0.25, so the router seats one wide wire in a gcell row and none
in a row with an M6 strap pair. The spine stands in such a row, and every pad
stands beside the spine, so the wide nets crowd into the same rows: up to 39 of
them overlap at one x at the centre (x = 540 to 560 um, the drops of
``north_u_egq1``, ``north_u_egq2``, both clock gates, both south drops and
the pins of ``u_egq1`` and ``u_egq2``) and 22 over ``u_egq0``'s column
(x = 90 to 130 um, its 20 pads). Routed among 51,000 other nets, even the 15
spine and drop nets alone did not settle. Routed alone, the 125 nets nearly fit.

Taking the rule off the pads' links would leave 15 wide nets, but it breaks the
match of the branches. With narrow M6 links the pads' chains take, at SS with
the derates on placement parasitics:

.. list-table::
   :header-rows: 1

   * - branch
     - pads
     - wide links
     - narrow links
     - added
   * - ``north_u_egq0``
     - 20
     - 470.4 ps
     - 523.0 ps
     - 52.7 ps
   * - ``north_u_egq2``
     - 10
     - 249.9 ps
     - 282.9 ps
     - 33.1 ps
   * - ``u_egq0`` (pin)
     - 10
     - 259.4 ps
     - 286.1 ps
     - 26.7 ps
   * - ``u_egq2`` (pin)
     - 3
     - 81.9 ps
     - 92.0 ps
     - 10.1 ps

against 5 ps between the pins and 10 ps between the groups' means in the plan's
skew budget, so every link keeps its rule. The other seven branches add 18.7 to
34.9 ps.

Fix
---

``flow/oqs/global_route.tcl`` routes the wide nets first. Every other net is
marked special, so that the router skips it, and the 125 nets are routed alone
(30 extra iterations, congestion allowed in this pass only). Their guides are
kept, and on M6 and M7 each guide gets an obstruction five tracks wide down
its middle, so that the route of the other nets, with the wide nets marked
special in turn, leaves their room free. That route runs as before, with the
router's 50 extra iterations and no congestion allowed, so the stage still
stops on overflow. The obstructions are taken off after it, and each wide net
keeps its guides and its rule for the detailed router. The router's region
adjustment was tried for the reservation first: on gcells without capacity it
wraps round (``GRT-0114 Underflow in reduce: cap, reducedCap: 0, 65535``) and
raised M7's resources to 40,857,584, more than twenty times the layer's.

::

    [INFO FLW-0940] 125 nets with a non-default rule routed first
    [INFO GRT-0014] Routed nets: 125
    [INFO GRT-0303] Global routing runtime = 00:15:16
    [INFO FLW-0941] 535 guide boxes of the wide nets kept free
    M6             2046951        346803           16.94%             0 /  0 /  0
    M7             1801521         10816            0.60%             0 /  0 /  0
    Total         18032749       2769832           15.36%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 50883
    [INFO GRT-0303] Global routing runtime = 00:03:56

In the wide pass the router still took the cost of the rule off 70 of the 125
nets in 17 restarts of its iterations (five spine segments, the two drop
repeaters and 63 pad links), which changes only its own count: every one of the
125 nets keeps its rule and its guides in ``5_1_grt.odb``, and the detailed
router draws them wide. The route of the other nets ended without overflow
after 30 of its 50 extra iterations.

Results
-------

The route stage then ran as committed, the detailed route on eight threads with
no iteration cap, and the final stage with the rename described below::

    [INFO DRT-0199]   Number of violations = 16395.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 1920.
    [INFO DRT-0199]   Number of violations = 1262.
    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.         (iteration 7)
    [INFO DRT-0267] cpu time = 06:03:00, elapsed time = 01:03:51
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - oqs-18 (tree database, route stage before)
     - oqs-19
   * - global route
     - overflow left after 50 extra iterations, the rule's cost taken off 12 nets and the count begun again; not finished
     - wide nets alone in 15 min 16 s; the other nets without overflow after 30 of 50 extra iterations, 3 min 56 s
   * - WNS, TNS and hold at global route
     -
     - -809.0 ps, -32.57 ns, -10.9 ps
   * - detailed route
     - not run
     - no violation after 8 iterations, 63 min 51 s; no antenna violation; 1,594,663 um of wire, 545,495 vias
   * - WNS, TNS and hold, final stage (extracted, both corners)
     -
     - -824.2 ps, -59.69 ns, -193.7 ps
   * - worst data slew, final stage
     -
     - 1,988.7 ps at ``wire92947/A``
   * - across levels at SS (``make report-clock``)
     - estimate at the tree stage: registers 600 to 669 ps
     - insertion 1,124.4 ps, skew 471.1 ps; partition pins 424.8 to 471.5 ps, the top's registers 653.3 to 1,124.4 ps, the partitions' 697.9 to 802.1 ps
   * - flat timing (``make report-flat-timing``)
     -
     - setup -829.4 ps at SS (993 endpoints, TNS -131.93 ns), hold -193.7 ps at FF (1,875 endpoints, TNS -83.06 ns)
   * - clock-trunk layers (``make report-trunk-oqs``)
     -
     - 11,314.9 um of trunk in 166 nets, 4,965 um of it off M6-M7 in 440 pieces beyond pin access
   * - cell area
     - 167,819 um2
     - 167,850 um2 (60%)

The worst setup path runs from the arbiter's grant register
``u_arbiter.gr_port[2]`` in the north strip to ``u_egq1/gr_port[0]`` on the
partition's south edge. The register is clocked at 780.4 ps through the twelve
pads of ``north_u_egq1``, the grant arrives at 2,116.6 ps after crossing the
partition, and the partition's pin is clocked at 362.2 ps with 222.6 ps of
setup from its view. That is the arbiter's place beside admission and the
clocking of the levels, which oqs-13 and oqs-18 already show, and not the
route. The worst slew is the repeater chain ``net92946`` that crosses
``u_egq1`` on M7 between the strips.

The final stage first wrote the netlist and SPEF with the spine's nets named
after their buffers (``clock_spine_1`` is both), because 6a0bd3b had dropped
the rename once the scan nets no longer needed it. Sign-off's netlist reader
stopped on it (``Cannot add cell `\clock_drop_north_u_egq0' because a signal
with the same name was already created``), and the final report had read no
parasitics for those nets (hold -65.9 ps, TNS -26.30 ns). The final stage now
renames such nets again (129 of them), and the figures above are from that run.

The layout picture (``doc/images/oqs_routed.png``) was drawn from
``6_final.odb`` by OpenROAD's ``save_image`` with M4 to M7 shown, offscreen,
and reduced to 1,200 pixels and 32 colours with ImageMagick's ``convert``.

Trunk layers
------------

The detailed router drew whole pad links on M4 and M2, at the minimum width,
since the rule covers M6 and M7 only::

    trunk nets 166, routed 166
    trunk wire 11314.9 um
      M2 629.1 um, M3 177.1 um, M4 3204.5 um, M5 954.4 um, M6 5504.9 um, M7 844.9 um
      net87894 M5 240.148 um 12 piece(s), over pin access, reaches no pin
      clock_spine_3_net M4 106.308 um 1 piece(s), over pin access
      clock_pad_u_egq0_8_net M4 97.812 um 1 piece(s), over pin access
    FAIL trunk layers oqs: 440 violation(s) off M6-M7

The guides put them there. In the wide pass 45 of the 125 wide nets got more
than 20 um of guide below M6 (34 of the 70 whose cost the router softened, and
11 others), although the clock layer range of the route is M6-M7:
``clock_pad_u_egq0_8`` has 110.6 um of M4 guide and ``clock_pad_north_u_egq1_10``
57.6 um of M2. In the single-pass route of the map without the rule the same
links kept to M6. Those links are therefore narrow wire where the tree stage
timed wide wire, which shifts the match of their branches by a few picoseconds
a link (see the table of pads above).

Not run or open
---------------

- The wide pass leaves 45 wide nets with guides below M6, and the trunk
  report fails on 4,965 um. Holding the wide pass to M6 and M7 alone (its
  signal layers set to the clock range, in a scratch copy of the stage) stops
  the router in that pass (``GRT-0228 Horizontal edge usage exceeds the maximum
  allowed. (153, 351) usage=1206 limit=800``, at x = 87 um, y = 200 um, where
  ``north_u_egq0``'s 20 pad links overlap), so the pads' links have to be
  spread over rows by the tree stage before the trunk can keep to its layers.
  The trunk-first route with the trunk held as special wiring through the
  detailed route (egq-18) was not taken up.
- The flat clock report puts the partition pins at 424.8 to 471.5 ps against
  the 330 ps of the budget and the top's registers as late as 1,124.4 ps
  (``u_arbiter.gr_port[1]``). How much of that is the pad links drawn narrow
  on M4 and M2, and how much the extracted spine, was not broken down.
- The tree stage was not run again, so the top's registers are aimed for the
  partition's tree of egq-19 as in oqs-18, and the hold buffers are those of
  oqs-18's repair.
- Sign-off of this database is in oqs-20.

Project checks on the routed levels
-----------------------------------

Run afterwards on this database, with egq-19's netlist for the partitions
whose views the top was built on:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-four-state`` (both routed netlists)
     - passes: 498 core cycles and 232 ``hclk`` cycles checked after reset,
       6 cells in, 9 out
   * - ``make report-vt-oqs``
     - SLVT share 0.7%, utilization 59.9% of the core with the partitions
   * - ``make check-scan-shift-oqs``
     - passes: 8 chains, 24,527 scan flops, 5,282 shift cycles (311 s)
