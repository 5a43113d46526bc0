Shamal-OQS integration notes
============================

Shamal-OQS (module ``oqs``) sits between the ingress buffer block on its north
side and the egress MAC block on its south side. It takes one 64-byte cell per
``core_clk`` cycle, stores it in one or more of its four egress-queue partitions
(``egq``, hardened once and placed as ``u_egq0`` to ``u_egq3`` from west to east)
and sends one cell per cycle to the MAC under per-port credits. Its registers are
reached over AHB-Lite on ``hclk``. Behaviour at the ports and registers is
specified in *Shamal-OQS interface*, and sizes, budgets and the floorplan are
derived in *Shamal-OQS design plan*. These notes give what chip integration needs
on top of them.

The core is not signed off. Figures below come from the release run of release
1.0 (release-02, commit bde1304) unless another run is named, and the misses that
remain are listed at the end.

Ports and budgets
-----------------

The die is 1,102 x 257.2 um (oqs-13, routed in release-02). The ingress bus is centred on the north
edge, the egress bus on the south edge, and clocks, resets, AHB-Lite and scan are on
the west edge.

Each budget counts from the mean arrival of the port's clock at the core's
registers, not from the clock pin, and the minimum delay is 0 at all ports. An
input budget is the time from that mean arrival by which the neighbour's data
must be stable at the core's pin. An output budget is the time that the neighbour may spend after
the core's pin, wire and setup included. The budgets are timed with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 10 18 34 8 30

   * - edge
     - interface
     - ports
     - budget
     - what it assumes of the neighbour
   * - north
     - ingress, in
     - ``ing_valid``, ``ing_data[511:0]``, ``ing_tag[31:0]``
     - 525 ps
     - The ingress buffer block launches from a register clocked in step with the
       core's registers and reaches the pins within 525 ps, wire and skew included.
       The core keeps 604 ps, which covers the wire to the flow-table macros at the
       centre, since ``ing_tag`` goes to their address pins without a register.
   * - north
     - ingress, out
     - ``ing_ready``, ``ing_slot[4:0]``, ``ing_xoff[7:0]``
     - 465 ps
     - The ingress buffer block captures them in a register within 465 ps of the
       pins, wire and setup included.
   * - south
     - egress, out
     - ``egr_valid``, ``egr_port[3:0]``, ``egr_data[511:0]``, ``egr_tag[31:0]``
     - 525 ps
     - The egress MAC captures them in a register within 525 ps of the pins.
   * - south
     - egress, in
     - ``egr_credit[15:0]``
     - 465 ps
     - The egress MAC launches each credit pulse from a register and reaches the
       pins within 465 ps.
   * - west
     - AHB-Lite, in
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``, ``hresetn``
     - 1.25 ns
     - The fabric takes half of the 2.5 ns ``hclk`` cycle for its logic and
       wire up to the pins.
   * - west
     - AHB-Lite, out
     - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - 1.25 ns
     - The fabric's decoder and response multiplexer take the other half.
   * - west
     - clocks and core reset
     - ``core_clk``, ``hclk``, ``core_rst_n``
     -
     - ``core_rst_n`` is asynchronous and needs only to reach the reset
       synchronizer within one core cycle.
   * - west
     - scan
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 2.5 ns
     - Shift budget of the tester, in and out, at 10 ns. In functional operation
       ``scan_en`` and ``scan_mode`` must be held at 0.

Because the budgets count from the core's registers, the chip's clock tree must
bring the neighbours' port registers to the mean arrival at the core's registers.
The core's insertion delay from ``core_clk`` to its registers is budgeted at
580 ps at SS with derates (limit 600 ps). In release 1.0 the core's registers are
reached at 657.2 to 803.7 ps at SS (the partitions' pins at 396.9 to 429.8 ps,
the partitions' registers at 657.2 to 757.4 ps and the top's at 712.0 to
803.7 ps), which is over that budget and will change.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``core_clk``
     - 859.375 MHz (1.163636 ns)
     - 100 MHz
     - everything but the AHB-Lite slave and its half of the crossing
   * - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``core_clk``
     - 100 MHz
     - the AHB-Lite slave and its half of the register crossing

Both clocks enter on the west edge. Setup uncertainty is 35 ps and hold
uncertainty 8 ps in every mode. The two clocks meet only in the register
crossing, whose paths are bounded to one period of the capturing clock and have
no hold check. A chip-level analysis must keep them asynchronous.

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - resets
   * - ``core_rst_n``
     - active low, asserted asynchronously, released at any time
     - the whole ``core_clk`` domain, the partitions included, through a reset
       synchronizer at the west end
   * - ``hresetn``
     - active low, released synchronously to ``hclk``
     - the AHB-Lite slave alone

Either reset may be applied alone. During a core reset ``ing_ready``,
``ing_xoff`` and ``egr_valid`` are low and ``egr_credit`` is ignored, and cells
that were in the core are lost without being counted. After the release the core
clears the flow table (256 cycles) before ``ing_ready`` rises. The ``hclk`` side
keeps working, and a core-side register access made from two to three ``hclk``
edges after the fall of ``core_rst_n`` until the core is ready again ends with
the two-cycle ERROR response. ``STATUS.CORE_READY`` shows when the core is ready.
A reset of ``hclk`` alone returns the slave to idle while traffic goes on, and a
core-side write that was waiting may still take effect with its own address and
data. The first transfer after ``hresetn`` rises is taken.

A core reset starts the outstanding credit counts of all ports again at 0, so the
egress MAC must empty or reset its FIFOs for the core together with it. Cells
that the MAC still holds from before the reset would otherwise take room that the
core no longer counts.

Credits and reassembly
----------------------

The core sends a cell to port *q* only while fewer than ``CREDIT[q].LIMIT`` of
its cells are outstanding. The MAC returns one cell of room with a one-cycle
pulse on ``egr_credit[q]``, and the core counts the pulse at the edge that ends
its cycle. A pulse and a grant for the same port in one cycle cancel, and a pulse
that finds the count at 0 is ignored.

Packets of different sources and classes interleave on a port, so the MAC must
reassemble by port, source (``egr_tag`` bits 12:8) and class (bits 15:13). A
packet that the admission guard cut short arrives without its end cell, and the
MAC must close it at the next start cell of the same source and class. Packets
must not exceed 24 cells (1,536 bytes).

The MAC's room for each port must hold at least 17 x ``NUM_CLASSES`` x 23 + 1
cells, 1,565 at the delivered ``NUM_CLASSES`` of 4, and ``CREDIT[q].LIMIT``
must not exceed that room. Its reset value is 1,565. A MAC with that room that
returns a packet's credits when the packet is complete, or when it is closed by
the next start cell of its source and class, never stops a port. A smaller limit
can stop a port for good, and it is the integrator's choice.

Power
-----

The core has one supply, VDD and VSS at 0.70 V typical (0.63 V at SS). It takes
them on M9: 52 VDD and 52 VSS shapes, each 1.6 um wide over the full height of
the outline, in pairs 1.0 um apart either side of lines on a 21.077 um pitch
(274 / 13 um) that take in the partitions' centre lines (*Shamal-OQS design
plan*, power grid). M8 and M9 form the top's mesh and carry only power, and M7
straps take the supply down to the partitions' M6 pins.

The drop limit of 3% per rail is shared between the levels, because the
partition's drop adds to the top's:

.. list-table::
   :header-rows: 1

   * - level
     - IR-drop share
     - measured, VDD and VSS (not final)
     - run
   * - ``egq``, from its M6 pins
     - 1.0%
     - 0.57% and 0.60%
     - release-02
   * - ``oqs``, from its M9 shapes
     - 2.0%
     - 1.10% and 1.18%
     - release-02

The analysis takes an ideal supply at each M9 shape, so the chip must feed each
shape from its bump array, and drop above the M9 shapes is outside the core's 3%.
The SRAMs are counted at 6 mW for each ``fakeram7_64x256`` and 2 mW for each
``fakeram7_256x32``. At TT on the sustained workload, a partition draws 94.5 mW
(135 mA at 0.70 V, egq-16) and the whole core 423.6 mW (605 mA, oqs-12), the top's
own logic about 45 mW of it. These are estimates, since the SRAMs have only a
typical view.

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz.
Each clock gate's test enable is ``scan_en``. Every flip-flop is scanned except the
synchronizer stages. Each chain starts and ends on a top flop, the one nearest
its port. Chains 0 to 3 hold three lockup latches each, on ``core_clk``, where
they pass from the top's clock tree into a partition, from one partition to the
next and back to the top.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in`` to ``scan_out``)
     - clock
     - contents
     - flops (oqs-22)
     - ``scan_out`` (oqs-22)
   * - 0
     - ``core_clk``
     - a top flop, chain 0 of ``u_egq0`` and ``u_egq1``, a top flop
     - 5,220
     - as shifted in
   * - 1
     - ``core_clk``
     - a top flop, chain 1 of ``u_egq0`` and ``u_egq1``, a top flop
     - 5,220
     - as shifted in
   * - 2
     - ``core_clk``
     - a top flop, chain 0 of ``u_egq2`` and ``u_egq3``, two top flops
     - 5,221
     - inverted
   * - 3
     - ``core_clk``
     - a top flop, chain 1 of ``u_egq2`` and ``u_egq3``, two top flops
     - 5,221
     - inverted
   * - 4 to 6
     - ``core_clk``
     - a third of the top's other flops each
     - 1,181, 1,181 and 1,180
     - inverted, inverted, as shifted in
   * - 7
     - ``hclk``
     - the AHB-Lite slave and the ``hclk`` half of the crossing
     - 103
     - inverted

The kit's scan flops have only an inverted output, so a chain inverts when it
holds an odd number of flops. The counts above, and so the inversions, follow
the placement of each build, and ``make check-scan-shift-oqs`` reports them.
A full load takes 5,221 cycles, about 52 us at 100 MHz. The chains were
flushed in simulation on the placed top of oqs-22 with the partition netlist
of egq-25.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into
``build/handoff/egq/`` and ``build/handoff/oqs/``. They are built, not committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, the top's with the partitions merged
   * - ``LEVEL.lef``
     - abstract with pins and blockages
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, one corner to a session
   * - ``LEVEL.v``
     - netlist without physical-only cells
   * - ``LEVEL.spef``
     - parasitics extracted by the final stage
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode

The partition's LEF and Liberty are the abstract on which the top is built and
signed off (``make egq-abstract``).

The SDC files are generated by ``flow/common/handoff_sdc.tcl`` from the project's
constraints and derates and source no other file. They hold the clocks, the
uncertainties, the port budgets, 5% OCV early and late on cells and nets, the
aging derate at the slow corner (4% late on cell delays, 2% on net delays, in every
mode), 10% on the typical-only SRAMs, and the 80 ps data and 50 ps clock
transition limits. The aging derate applies when the session holds the kit's SS
libraries. The port budgets refer to the clock pin of one register, the one
nearest the mean clock arrival of the routed level at SS and FF, through
``-reference_pin``. The files are meant for the routed netlists with their SPEF,
and name that pin, so they change with each new layout. Read into a fresh
session on the delivered netlist and SPEF, they gave the sign-off's worst setup
and hold slack at SS and FF to within 7 ps, with shift read as described below
(run handoff-01). ``make check-handoff-sdc`` repeats that comparison for both
levels, both modes and both corners, with the libraries of the sign-off run, and
fails on a difference over 10 ps. On the partition of egq-25 the four pairs
agreed within 1.1 ps.

The kit's ICG cells carry a ``when`` condition on their clock arc, and OpenSTA
passes no clock edge through them while ``scan_en`` is held at 1. With the stock
sequential Liberty the registers behind the clock gates are then untimed in
shift, which hid the partition's hold misses there (run handoff-01). Shift must
be timed with the condition taken out of the ICG arcs, as sign-off does.

``write_timing_model`` sets the derates aside, so the models it writes are
nominal. The user's derates reach a model's clock-to-output arcs as they reach
any cell's, but not its setup and hold values, which hold the block's clock
latency and input paths. The partition's abstract therefore carries derated
check values: after the model is written, each input pin's worst setup and hold
is measured without and with ``flow/common/derate.tcl``, and the value in the
Liberty is shifted by the difference. Its clock-to-output arcs stay nominal and
must be derated by the user, as the top's constraints do.

``make check-views`` holds the partition's slow and fast views to the routed
partition, one corner a session. It times ``build/egq/6_final.v`` flat with its
SPEF and the functional constraints less their driving cells, reads the view in a
one-instance shell with the top's derates, and compares the setup and hold value
of every input edge and the earliest and latest clock-to-output of every output
edge, with the clock at the partition's pin at 0. It fails when a value differs by
more than 2 ps or is found on one side only, and writes its tables and logs into
``build/reports/views/``. On the views of egq-19 every setup and hold value agrees
to 0.01 ps, and the check fails on the outputs (run handoff-03):

.. list-table::
   :header-rows: 1

   * - view value against the flat partition
     - SS
     - FF
     - effect at the user
   * - earliest clock-to-output, every output
     - 16.2 to 25.0 ps late
     - 9.4 to 15.3 ps late
     - hold through the outputs optimistic by as much
   * - latest clock-to-output, outputs with long wires to their pins
     - up to 3.4 ps early
     - up to 4.7 ps early
     - setup through them optimistic by as much

A model has one clock-to-output time for each output edge, the latest, which the
user's early derate scales, so the earliest arrival cannot be carried. Both stand
as misses. The top's own models, written by ``flow/common/handoff_views.tcl``,
still carry nominal check values and are not checked this way. Flat timing across
both levels (``make report-flat-timing``) has none of these errors.

The clock-trunk layers of both routed levels are reported by ``make
report-trunk`` into ``build/reports/``, which fails unless both are clean.

Misses
------

The following are open in release 1.0, each with its figure and cause in the
sign-off pending list.

.. list-table::
   :header-rows: 1

   * - miss
     - level
     - run
   * - setup: the partition -101.8 ps at SS, the top -770.0 ps at SS on the
       register read path; the register block has been pipelined since
       (rtl-05)
     - both
     - release-02
   * - hold: the partition -19.7 ps at FF, the top -22.8 ps at FF, flat
       across both levels -66.8 ps
     - both
     - release-02
   * - clock insertion delay and skew across the levels, 803.7 ps and
       146.5 ps against 600 ps and 100 ps
     - both
     - release-02
   * - transition limit on data pins: 3,052 in the partition, 4,753 in the
       top
     - both
     - release-02
   * - clock-trunk wire off its layers: 292 violations in the partition, 73
       at the top
     - both
     - release-02
   * - the top's sign-off stopped before its DRC ended, 88 of 578 windows
       checked, and before its level and goal checks
     - top
     - release-02
   * - a core reset shorter than one ``hclk`` cycle lets ``STATUS.CORE_READY``
       read 1 for one ``hclk`` cycle during the flow-table clear; fixed on
       main (rtl-04), not in release 1.0
     - top
     - bench-02
   * - the top's aspect ratio, 4.28:1 against about 5:1
     - top
     - release-02
   * - the views' earliest clock-to-output, not modelled
     - partition views
     - release-02
