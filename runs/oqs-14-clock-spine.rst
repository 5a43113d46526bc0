oqs-14: the top's clock spine, built by script
==============================================

The first tree of the top (oqs-11) was left to the tree builder, which
balanced the top's registers against the partitions' clock pins with the
insertion of the partition's view. It reached the pins early and the top's
own registers far later, so flat insertion and skew across both levels came
to 2,067.1 and 847.3 ps after routing. Hold repair on that tree stopped at
its buffer limit (RSZ-0060) after 10,648 buffers, and the stage has since
run without timing repair.

The tree stage now builds the spine of the plan (Clocking, Top spine) by
script: a root buffer at the ``core_clk`` pin, ``BUFx12f_ASAP7_75t_SL``
buffers every 107.2 um along the north strip, the partition pins on the
spine, and the top's registers in eight groups (six by strip and partition
column, two clock gates) whose leaf trees hang off the spine behind pads. The
pads match the pins to the farthest one and each group to the pins plus the
mean depth of the partition's tree, 592.1 ps, read from the slow view of
egq-14. Setup and hold repair run after the tree again. Both runs below took
oqs-11's placed database (old floorplan, partitions 264 x 138.24 um) and the
abstract of egq-14, on three threads.

Tree
----

The first run (commit c91c45d) balanced the branches, but the transition at
the sixth and seventh spine buffers read 40.6 and 51.5 ps, against 32 to 35
ps elsewhere. The tree builder had moved the north drops towards their leaf
trees, up to 70 um along the strip and 23 um north, and the first pad of each
branch, placed beside its drop, hung on the spine at that distance, on the
neighbouring segment. Each drop now goes back to its tap after the tree is
built (commit c459214). The second run::

    [INFO FLW-0930] partition tree 354.6 to 731.8 ps at SS, top registers 592.1 ps behind the partition pins with derate 1.09
    [INFO FLW-0931] spine of 9 buffers over 964.9 um at y 173.24 um, 107.2 um apart
    [INFO FLW-0932] round 1: partition pins at 369.8 ps, pad 20.0 ps, 11 pads added
    [INFO FLW-0932] round 2: partition pins at 315.9 ps, pad 41.0 ps, 108 pads added
    [INFO FLW-0932] round 3: partition pins at 315.9 ps, pad 25.9 ps, 70 pads added
    [INFO FLW-0932] round 4: partition pins at 315.9 ps, pad 26.4 ps, 7 pads added

The first round's pads replace the drops' inputs on the spine, and the pins
move from 369.8 to 315.9 ps, so the target is taken afresh in each round.

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - pads
     - arrival at SS, derated
   * - ``u_egq0`` to ``u_egq3`` clock pins
     - 1 each
     - 9, 6, 2, 0
     - 315.6, 307.6, 305.2, 315.9 ps
   * - north strip, columns of ``u_egq0`` to ``u_egq3``
     - 9, 1,298, 668, 4
     - 30, 23, 22, 20
     - 904.0 to 941.2 ps
   * - south strip, columns of ``u_egq1`` and ``u_egq2``
     - 321, 222
     - 22, 21
     - 897.8 to 911.7 ps
   * - clock gates of ``u_admit`` and ``u_ingress``
     - 528 and 512 behind the gates
     - 20, 21
     - 903.6 to 932.6 ps

The groups aim at 315.9 + 592.1 = 908.0 ps. The spine's steps take 33 to 37
ps with 32 to 35 ps of transition at every spine buffer. The heads in the
south strip see 44 and 47 ps at the end of their drops across the
partitions, under the 50 ps limit but with little room. 196 pads were
placed.

Across levels
-------------

No routed database was made, so ``make report-clock`` was not run. The
figures below come from one scratch script on each tree database at SS with
placement parasitics: the top's register and SRAM clock pins by arrival, and
the partition's registers as each pin's arrival plus the earliest and latest
clock-tree paths of the view, scaled by 1.09. The tree of oqs-11 is read
with the narrow clock wire of its stage, the new one with the wide wire.
The script is ``scripts/clock_estimate.tcl`` (``make report-clock-estimate``
with ``ESTIMATE_INSIDE="386.541 797.617"``, the view's paths times 1.09), which
gives the second run's column again from that run's kept tree database; the
oqs-11 column (``ESTIMATE_CLOCK_LAYER=M6``) was not rerun, since its database
is not kept.

.. list-table::
   :header-rows: 1

   * - quantity
     - oqs-11 tree
     - second run, after repair
   * - partition clock pins
     - 749.1 to 873.3 ps
     - 305.8 to 322.1 ps
   * - top registers (3,558)
     - 1,566.8 to 2,010.6 ps
     - 929.2 to 976.5 ps
   * - top SRAM clock pins (4)
     - 1,680.0 to 1,839.1 ps
     - 908.1 to 920.3 ps
   * - partition registers, from the view
     - 1,135.7 to 1,670.9 ps
     - 692.3 to 1,119.8 ps
   * - insertion across levels
     - 2,010.6 ps
     - 1,119.8 ps
   * - skew across levels
     - 874.9 ps
     - 427.5 ps

The estimate for oqs-11 agrees with its routed flat report (2,067.1 and 847.3
ps). On the new tree the top's registers sit inside the partition's own
spread, so what is left of the skew is the partition's tree (377 ps in its
view, 411 ps derated). Repair and legalization moved the pins by up to 6 ps
and the top's registers by up to 35 ps against the tree's own figures. The
spine reaches the pins at 305.8 to 322.1 ps, within the 330 ps of the budget.

Repair
------

Setup repair, hold repair with a 15 ps margin and setup repair again then
ran on placement parasitics. In the second run hold repair finished::

    [INFO RSZ-0046] Found 1989 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -131.113 | -99384.469 | u_ingress.cell_field[3]$_DFF_P_/D
        final |       3 |    8336 |            0 |    +0.4% |  15.020 |   0.000 | u_ingress.cell_data[468]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 8336 hold buffers.

and the stage ended at::

    worst slack max -90.6
    worst slack min -17.8
    tns max -575.8

The first run ended at -78.1 ps, -28.2 ps and -590.4 ps with 8,481 hold
buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - oqs-11 tree stage
     - oqs-14 tree stage
   * - setup WNS before repair
     - -615.1 ps
     - -224.5 ps
   * - setup WNS, TNS at the end
     - -615.5 ps, -101.4 ns (no repair)
     - -90.6 ps, -0.58 ns
   * - hold endpoints before repair
     - 2,813 still short after the buffer limit
     - 1,989, worst -131.1 ps
   * - hold buffers
     - 10,648, stopped at the limit (RSZ-0060)
     - 8,336, all endpoints met on placement parasitics
   * - hold WNS at the end
     - -451.5 ps (no repair)
     - -17.8 ps, after legalization

The worst setup endpoint left is ``u_egq1/core_rst_n`` (-91.5 ps), and the
worst at the start was ``u_egq2/scan_in[1]``. Both are paths into a partition
whose early registers are clocked about 215 ps before the top's. Where the
hold buffers stand was not broken down. The pads are RVT and take 26 ps at SS but 11 ps at FF,
while the partition's tree scales less between the corners, so the top's
registers move earlier against the partition's at FF. One data pin
(``wire85724/A``) is left at 387 ps of transition, a repeater of the buses as
in oqs-11.

What was not run
----------------

The global route, detailed route and extraction were not run on this tree,
so the trunk-layer report, the flat clock report and flat timing have no new
figure. The global route as it stands takes every non-default rule off before
routing, which would take the spine's rule off too. The estimate of the wide
wire's capacitance is not checked by extraction, and the kit's extraction
rules give the minimum width only. The partition views are those of
egq-14, whose tree spreads its registers over 377 ps, so the skew across
levels cannot meet 100 ps until the partition's tree is rebuilt.
