oqs-15: the spine matched to the partition's registers at SS and FF
====================================================================

The spine of oqs-14 aimed the top's registers at the mean of the partition
view's earliest and latest clock-tree paths and matched them with RVT pads at SS
alone. This pass takes the depth from the registers only, matches the groups
to within a few picoseconds, and builds the matching delay so that it scales
from SS to FF as the partition's tree does. All runs took the placement of the
new floorplan (1,102 x 257.2 um, placed on the placed partition's abstract in
a scratch build of oqs-13's flow) and the views of the partition's tree stage
on main's new placement, on three threads. The top's tree stage ran in a scratch
folder with the stage's scripts, writing the database after the tree as well.

Partition view
--------------

The tree-stage view of the partition, as the abstract stage writes it from a
placed or tree database, reads::

    timing_type : min_clock_tree_path;   values("116.33110");
    timing_type : max_clock_tree_path;   values("201.11823");

but the tree itself, measured on the partition's database at SS with the tree
stage's clock wire (M5), takes 239.5 to 270.1 ps to its registers and 203.7 to
222.3 ps to its SRAMs (nominal). The abstract stage leaves the clock ideal when
the source is not the final database, and ``estimate_parasitics`` gives ideal
clock nets no wire, so the paths count the cells alone. A scratch copy of the
abstract stage that sets the clock wire and propagates the clock before the
estimate writes 191.0 and 270.1 ps at SS and 123.6 and 183.3 ps at FF, and those
views were used here. The abstract stage itself was not changed.

.. list-table:: Partition tree, tree stage, measured on its database
   :header-rows: 1

   * - sinks
     - SS, derated
     - FF, derated
   * - registers (5,218)
     - 260.2 to 293.2 ps, middle 276.7 ps
     - 163.3 to 192.4 ps, middle 177.9 ps
   * - SRAM clock pins (12)
     - 221.1 to 241.3 ps
     - 138.5 to 154.1 ps

The view's earliest path is the SRAM branch, as expected. The stage now takes
the latest path, derated, less half the partition's 40 ps skew budget:
1.09 x 270.1 - 20 = 274.4 ps, against the registers' middle of 276.7 ps. The
mean of the earliest and latest, as before, would have given 251.3 ps.

Pads
----

With ``BUFx2_ASAP7_75t_L`` pads stacked at each drop and the remainder put
into the wire of the last pad, the stage matched every group at SS before
legalization::

    [INFO FLW-0936] partition pins 319.5 to 319.7 ps, group means 593.8 to 594.1 ps against 594.1 ps

but the estimate at FF showed the small pads speeding up far more than the
partition's tree (the middle of the partition's registers moves by a factor of
1.56 from SS to FF, the top's registers behind the latest pin by 1.92). The
pads now are ``BUFx12f_ASAP7_75t_SL`` and stand in turn at the drop and 50 um
further along the band, so that each drives a link of wide wire as a spine
buffer does, the farthest pin takes no pad, and the pads are legalized before
the trim::

    [INFO FLW-0930] partition tree 191.0 to 270.1 ps at SS, top registers 274.4 ps behind the partition pins with derate 1.09
    [INFO FLW-0931] spine of 9 buffers over 964.9 um at y 201.21 um, 107.2 um apart
    [INFO FLW-0932] round 2: partition pins at 333.0 ps, pads 24.3 and 25.1 ps, 79 pads added
    [INFO FLW-0932] round 3: partition pins at 333.0 ps, pads 21.8 and 21.8 ps, 12 pads added
    [INFO FLW-0935] south_u_egq1               trimmed with 51.0 um,  -1.4 ps short
    [INFO FLW-0936] partition pins 333.4 to 335.7 ps, group means 607.6 to 610.4 ps against 607.8 ps

A first run of the linked pads let the latest pin of each round set the target.
A pin padded in the first round overtook the farthest one, which was then
padded too, and the pins moved from 319.7 to 359.7 ps. It also timed the pads
in the first round before any of them drove a link, so the groups overshot by up
to 36 ps. Both were mended before the run below.

Across levels
-------------

The figures come from one scratch script on the tree database, one corner a
session, on placement parasitics with the stage's clock wire: the top's pins and
registers by arrival, and the partition's registers as the latest pin plus the
range measured on the partition's database at that corner. The scripts are
``scripts/clock_estimate.tcl`` and, for the partition's ranges,
``scripts/clock_depth.tcl`` with ``DEPTH_CLOCK_LAYER=M5`` (``make
report-clock-depth``, ``make report-clock-estimate``); rerun on the kept
databases they give the partition table and both linked-pad columns again.
The two tree-stage views came from a scratch copy of the abstract stage, whose
clock wire and propagation 4b2f4b7 took into the stage with the tree stage's
present clock wire, so they are not written again as they were.

.. list-table::
   :header-rows: 1

   * - quantity
     - LVT pads, SS
     - LVT pads, FF
     - linked SLVT pads, SS
     - linked SLVT pads, FF
   * - partition clock pins
     - 320.0 to 325.9 ps
     - 189.2 to 200.8 ps
     - 333.4 to 335.7 ps
     - 203.8 to 210.3 ps
   * - means of the top's groups
     - 594.9 to 613.3 ps
     - 338.4 to 352.2 ps
     - 606.1 to 609.1 ps
     - 358.7 to 374.3 ps
   * - top's registers (3,558)
     - 591.8 to 635.5 ps
     - 331.6 to 379.8 ps
     - 595.6 to 640.5 ps
     - 354.5 to 399.7 ps
   * - lead of the top's registers on the partition's middle
     - -1.0 ps
     - 32.9 ps
     - 4.3 ps
     - 20.9 ps
   * - insertion across levels
     - 635.5 ps
     - 393.2 ps
     - 640.5 ps
     - 402.7 ps
   * - skew across levels
     - 55.4 ps
     - 61.6 ps
     - 46.9 ps
     - 48.3 ps

Behind the latest pin the top's registers move by a factor of 1.73 from SS to
FF with the linked pads. They halve the drift between the corners (16.6 ps
against 33.9 ps) and keep the pins within 6.5 ps at FF, where the LVT pads let
the padded pins lead the farthest by 11.6 ps. Of the 20.9 ps left at FF, most is in the two
gated groups (means 358.7 and 362.3 ps against 369.3 to 374.3 ps). The insertion
is over 600 ps because the partition's tree takes 293.2 ps against its 250 ps
and the spine reaches the farthest pin at 333.4 ps against 330 ps. The pins
are 14 ps later than with the small pads, since every branch's first pad now
loads the spine with a ``BUFx12f`` input, and the sixth spine buffer sees 42.8 ps
of transition. The worst register group (``south_u_egq1``, 606.0 to 640.5 ps)
is the leaf tree's own spread.

Ports between the levels at FF, tree database before repair:

.. list-table::
   :header-rows: 1

   * - ports
     - worst hold slack at FF
     - least path delay that hold needs from the launching clock pin
   * - ``bc_*`` into the partitions
     - 62.5 ps (``u_egq1/bc_valid``)
     - -53.0 ps
   * - ``cfg_*`` into the partitions
     - 79.5 ps (``u_egq1/cfg_addr[2]``)
     - -50.6 ps
   * - ``gr_valid``, ``gr_port`` into the partitions
     - 104.7 ps (``u_egq1/gr_port[0]``)
     - -68.0 ps
   * - ``gr_hold`` into the arbiter
     - 144.9 ps
     - -20.8 ps

With the LVT pads, 12 ps further ahead at FF, these were 56.2, 73.3, 99.6 and
147.0 ps. On the database after repair the same script gives the clock figures
above to within 0.1 ps and these slacks to within 1.9 ps, since repair leaves
the clock and puts no buffer on these paths. Even a path of no delay from the
launching clock pin would meet hold at these ports, so at FF no path into them
needs delay of its own.

Repair
------

Setup repair, hold repair with a 15 ps margin and setup repair again then ran
on placement parasitics, as in oqs-14::

    [INFO RSZ-0046] Found 1654 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -70.497 | -34022.125 | u_ingress.cell_data[271]$_DFF_P_/D
        final |       0 |    5093 |            0 |    +0.2% |  15.004 |   0.000 | u_admit.bc_data[310]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 5093 hold buffers.
    worst slack max -264.7
    worst slack min 14.9
    tns max -334.1

Setup started at -545.8 ps. The worst endpoint left is ``scan_out[3]``, fed by
``u_egq3/scan_out[1]``. The view of the partition's tree stage gives that
output 659.2 ps from the clock at its smallest load, against 520.2 ps in the
older view, and the wire from the east end to the west edge adds the rest, so it
is the partition's scan output and not the clock. Next come ``scan_out[1]``
(-17.7 ps) and grants into ``u_egq3`` (-11.2 ps). One data pin (``wire88119/A``,
a repeater from repair) is left at 426.9 ps of transition.

The earlier run with the LVT pads and an older partition view went through the
same repair: setup -331.0 to -50.4 ps, 5,286 hold buffers for 1,660 endpoints,
hold +4.0 ps at the end, and one data pin (``u_egq3/gr_valid``) at 504.6 ps of
transition.

.. list-table::
   :header-rows: 1

   * - figure
     - oqs-14 (old floorplan, egq-14 view)
     - oqs-15
   * - partition clock pins at SS
     - 305.2 to 315.9 ps
     - 333.4 to 335.7 ps
   * - means of the top's groups at SS, against their aim
     - 904.0 to 941.2 ps (ranges) against 908.0 ps
     - 606.1 to 609.1 ps against 607.8 ps
   * - lead of the top's registers at FF
     - not timed
     - 20.9 ps
   * - pads
     - 196 ``BUFx2_ASAP7_75t_R``
     - 113 ``BUFx12f_ASAP7_75t_SL``
   * - setup WNS before and after repair
     - -224.5 and -90.6 ps
     - -545.8 and -264.7 ps (``scan_out[3]``)
   * - hold buffers, hold WNS at the end
     - 8,336, -17.8 ps
     - 5,093, +14.9 ps

Main build's placement
----------------------

The main build's placement of the same floorplan, on the partition's
tree-stage abstract, came out during this pass. The tree alone, without
repair, was run on a copy of it with the same views::

    [INFO FLW-0936] partition pins 333.2 to 335.7 ps, group means 607.5 to 609.7 ps against 607.6 ps

.. list-table::
   :header-rows: 1

   * - quantity
     - SS
     - FF
   * - partition clock pins
     - 333.2 to 335.7 ps
     - 203.7 to 210.1 ps
   * - top's registers (3,558)
     - 590.7 to 649.5 ps
     - 358.3 to 407.5 ps
   * - lead of the top's registers on the partition's middle
     - 4.3 ps
     - 21.1 ps
   * - insertion and skew across levels
     - 649.5 and 58.8 ps
     - 407.5 and 49.2 ps
   * - worst hold slack into ``bc_*``, ``cfg_*``, ``gr_*``
     - 156.4, 193.5 and 132.5 ps
     - 62.4, 78.8 and 80.9 ps

The matching is as on the scratch placement. The skew at SS is the leaf tree of
``south_u_egq1`` again, whose registers span 605.4 to 649.5 ps, 44.1 ps against
the 35 ps of the budget.

Not run or open
---------------

- The runs with repair took a placement made on the placed partition's
  abstract. On the main build's placement only the tree was run.
- The leaf tree of ``south_u_egq1`` spreads its registers over 34.5 to
  44.1 ps, against 35 ps.
- No global or detailed route, so no trunk-layer, flat clock or flat timing
  report. Every figure is on placement parasitics with the wide wire's
  estimate for every clock net, which the leaf trees, drawn at the minimum
  width, will not keep.
- The partition's tree-stage view as the abstract stage writes it has clock
  paths without wire (116.3 to 201.1 ps against 191.0 to 270.1 ps). A top
  built on it aims its registers 77.5 ps early by this stage's rule, and about
  104 ps early by the former mean of both paths.
- The 20.9 ps lead at FF and the 3.4 ps over the top's 330 ps stay open. A
  smaller first pad on each branch would unload the spine.
- The pads' links now take the spine's 0.16 um rule, so that the routed wire
  is the one estimated. That came after the run above and changes no figure
  before routing. A rerun of the tree with it gave the same matching figures
  and put the rule on all 113 pad nets.
