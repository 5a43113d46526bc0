egq-14: the partition detail-routed, to GDS
===========================================

``make egq-route egq-final egq-abstract`` carried egq-12's global route (WNS
-869.4 ps on its parasitics, no overflow) through detailed routing, fill, the
final database and the abstract for the top, with the committed stages of
flow 8466078 and c869e3a. The detailed route ran on 12 threads and took 82
minutes, iteration 0 alone 16 minutes::

    iteration    0       1      2     3    4 to 59
    violations   21,333  4,786  3,655  144  6, then 5, then 4

It stopped after iteration 60, since nothing changed, with four M4 spacing
violations, one in each bank column, between the lower macro and the upper
macro's ``rdata[0]`` wire at y = 69.12 um::

    violation type: Metal Spacing
        srcs: inst:u_bank0_lo.u_macro net:u_bank0_hi.rdata\[0\]
        bbox = (34.2940, 69.1200) - (34.3300, 69.1680) on Layer M4

The antenna check found no violation, and fill placed 78,862 fillers and decaps
of both threshold voltages (the stage now takes the platform's list, which
ended egq-13's attempt). The routed wire is 685,166 um with 655,911 vias, 52%
of it on M2 and M3. The final stage's first attempt stopped on a helper of the
platform that the stage does not load (``find_physical_only_masters``); the
stage now lists those cells itself.

On the extracted parasitics (final stage, one RC corner)::

    worst slack max -817.7
    worst slack min -548.2
    tns max -382814.3
    max slew place28804/A 1218.30 (limit 80)
    setup skew 405.7, from 801.7 ps source latency at cell_data[20] to 425.6 ps at u_bank3_lo

The worst path is the same dequeue output as egq-15 found at global route,
``dq_data`` launched late from the gated branch, and slews up to 1.2 ns remain on
bus repeaters that the global route sent round the banks. Hold is not
repaired after routing.

The abstract was written from this database, one corner a session. Its LEF is
byte for byte the one written from the placed partition; the slow view gives
a clock tree path of 355 to 378 ps (minimum) and 732 to 765 ps (maximum),
against 0 and 1,646 ps from the placed partition's unbuffered clock net.

The project's own scripts on the routed partition:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make report-clock FLAT_LEVEL=egq``
     - fails: insertion 801.7 ps (limit 600), skew 387.7 ps (limit 100)
   * - ``make report-flat-timing FLAT_LEVEL=egq``
     - fails: setup WNS -817.7 ps at SS (1,658 endpoints), hold WNS -106.6 ps at FF (915 endpoints)
   * - ``make report-trunk-egq``
     - fails: 291 trunk nets, 8,014.7 um, 482 um off M5-M6 in 157 pieces (379 um on M4, the largest 78 um on a root delay net)
   * - ``make report-vt-egq``
     - passes: SLVT 0%, utilization 57.2% against the plan's 52%
   * - ``make check-scan-shift-egq`` (routed netlist)
     - passes: 2 chains, 5,157 scan flops, 2,643 shift cycles
   * - ``make check-floorplan-egq``
     - fails utilization only (57.2% against 50 to 57%); routing layers, chains and scan enable pass
   * - ``make check-four-state FOUR_STATE_EGQ=build/egq/6_final.v``
     - fails: 148 failed checks, ``egr_data`` unknown on cells to several ports
