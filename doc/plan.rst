Shamal-OQS design plan
======================

Shamal-OQS is the output-queued switch core of a 16-port automotive Ethernet
switch. The top level ``oqs`` takes one 64-byte cell per ``core_clk`` cycle from
the ingress buffer block on its north side, looks up the flow of the cell, admits
it against per-class limits and broadcasts it to four egress-queue partitions.
Each partition ``egq`` stores the cells of its four egress ports once in banked
SRAM, links them onto per-port class queues and serves the classes by
deficit-weighted round robin. The top grants the egress bus to one port per cycle
and sends one cell per cycle to the egress MAC block on the south side.

The core is built in ASAP7 and closed at 859.375 MHz (1.163636 ns) at SS, 0.63 V,
100 C with the automotive aging derates. The behaviour at the ports and registers
is specified in *Shamal-OQS interface*, which this plan does not repeat.

Data flow
---------

A cell enters at the north pins in the middle of the top. The flow table returns
its destination bitmap and class, admission removes the partitions that are over
their limits, and the result is registered once and driven east and west along the
north strip on a repeated broadcast bus. Every partition taps that bus and takes
the cell when its own ``bc_valid`` is high. Inside a partition the cell moves from
the north edge to the south edge: input register, bank write and linking, bank
read on a grant, output register. The partition outputs are
merged in the south strip and registered once more next to the egress pins.

The ingress frame has 17 slots, so each of the 16 ingress ports gets one cell in
17 cycles, which is 859.375 MHz x 512 bit / 17 = 25.9 Gb/s. The egress side moves
one cell per cycle as well. Slot 16 carries management cells, which need no
lookup, so the flow table is free for register access in that slot.

A partition divides its output buffer into four banks in the manner of
*Quasi-Shared Output Buffered Switch* (Nam, Sung and An), section 2.1. There, one
output buffer is split into several buffers that are written in turn, so each
needs only a fraction of the write rate, and with writes and service both in
round-robin order the occupancies of the buffers never differ by two cells or
more, which lets them act as one shared buffer. Here each bank is a single-port
SRAM, and four banks give one write and one read per cycle because the write is
steered away from the bank being read. The scheduler serves classes and not
banks, so the occupancy bound of section 2.1 does not hold. The allocator
therefore follows section 2.2 of the same paper, which adds per-priority queues:
the write goes to the least-occupied bank, the allocator keeps a count and a free
map for each bank, the linker keeps per-class address queues, and each address
that is served goes back to the allocator. The safety of the one-cycle allocation
rests on the admission guard (`Admission guard`_), not on the banks staying
balanced.

Pipeline and latency
--------------------

Latency is counted from the edge that accepts a cell (E0) to the edge at which the
egress MAC samples it. Each row is one register stage.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - edge
     - level
     - work
   * - E0
     - ``oqs``
     - ingress registers capture the cell, and the flow-table SRAMs sample the
       flow index directly from ``ing_tag``
   * - E1
     - ``oqs``
     - lookup result and admission decision in the broadcast register, pending
       counts of the destination ports incremented
   * - E2
     - ``oqs``, ``egq``
     - egress arbiter grant registered in the south strip, partition input
       register captures the broadcast
   * - E3
     - ``egq``
     - bank and address chosen, cell written, queues linked, reference count set,
       grant registered by the partition
   * - E4
     - ``egq``
     - class chosen for the granted port, read registered (class, address, bank)
   * - E5
     - ``egq``
     - bank and link RAM read
   * - E6
     - ``egq``
     - partition output register (``dq_*``)
   * - E7
     - ``oqs``
     - egress output register next to the south pins
   * - E8
     - MAC
     - cell sampled

A cell for an empty queue, sent through an otherwise idle core, is granted at E2
and sampled at E8, which is 8 cycles. Every cell granted the egress bus ahead of
it adds one cycle, because the arbiter grants one port per cycle. A cell of the
same port granted at E0 also counts as one ahead, since the three-cycle grant
spacing then moves the grant to E3. The count assumes that the port has credit.

With plain round robin the 12-cycle limit holds only while at most four cells
are granted ahead, and a unicast cell that meets a backlog on the other 15 ports
waits for up to 15 grants (23 cycles). The arbiter therefore grants express ports
first. A port becomes express when a unicast cell or a multicast copy is admitted
for it while it has nothing else pending and is ready (credit, no ``gr_hold`` and
``CTRL.EGR_EN``), and stays express until its next grant. Among eligible express
ports the one that became express first is granted, except that a port that can
no longer be sampled within 12 cycles (overdue, from the fifth edge after it
became express) goes behind every port that still can. The round robin over all
eligible ports applies only when no express port is eligible. A port that is not
ready in some cycle stops being express, and its cell waits for a plain grant.
Ports held by credit, ``gr_hold`` or ``CTRL.EGR_EN`` therefore never gather ahead
of later express cells and then release together.

Round robin among the express ports would not bound the latency. An express cell
accepted later, for a port between the last granted port and a waiting one, would
be granted first, and a run of unicast cells, one per cycle to successive idle
ports, could pass a waiting express cell 14 times (23 cycles on an otherwise idle
core). In age order no later express cell can pass a waiting one. The arbiter keeps
the order in an age matrix with one bit for each pair of ports, set when a port
becomes express. The copies of a multicast cell make their ports express at the
same edge, and the lower-numbered port is taken as the older.

The express cells ahead of a new one are bounded as follows. An express port that
is not ready drops out, and at each edge only the ports granted at the two edges
before it are held by the spacing rule, so whenever three or more ports are
express, one of them is eligible and is granted. A cell admitted at E1 can be
granted at E2 to E6 for 8 to 12 cycles, and every port that became express before
E1 is overdue from E6 on, so at E6 no other port ranks ahead of a unicast cell. Its
own port's spacing has ended by E4, since the port had nothing pending at E1. Its
latency is

   8 + (spacing of its own port, 0 to 2) + (express cells of higher rank granted ahead)

which is at most 12 whatever was admitted before it. The two terms overlap,
because a cell granted while the new one waits out its spacing does not delay it.
With the other 15 ports backlogged no other port is express, and the latency is 8
to 10 cycles. The latency run measures it so and prints
``FIGURE express_latency_cycles``. Express grants take priority over every
backlogged port, so those ports wait as long as express cells arrive in every
cycle, which the ingress rate of one cell per cycle allows.

A multicast cell admitted at an edge at which no port is express makes its copies
the oldest express ports, in port order. A copy once granted is no longer
express, so only the ports granted at E0 and E1, before the admission, can be held
by the spacing, and only for the grants registered at E2 and E3. While three or
more copies wait, at most two of them are held, so no grant is lost, and a younger
copy is granted first only while every older one is held. The *k*-th copy in port
order is then granted by E\ *k*\ +1 or E4, whichever is later, and is sampled
within 8 + max(2, *k* - 1) cycles, so the first five within 12. A cell for all 16
ports needs 16 egress cycles under any arbiter that sends one cell per cycle, so
from its sixth copy on 12 cycles cannot be met. Those copies are overdue, and every
later cell that makes a port express is granted ahead of them, which keeps the
12-cycle bound for the later cell and adds one cycle (*j*) to each waiting copy.
Age order alone held a unicast cell admitted one cycle after a cell for all 16
ports for 23 cycles.

The model's random search in one class (200 runs of 120 cycles) finds no unicast
express cell above 10 cycles in unicast traffic (12,420 cells). In traffic with
multicast cells it finds none above 12 among 8,631 unicast express cells, none of
the first five copies of 2,945 bounded multicast cells above 12, and no copy over
8 + max(2, *k* - 1) + *j*. Later copies wait up to 56 cycles there, where age order
alone held them to 23 and let unicast cells take up to 20. With the express ports
sharing the round robin the same search finds unicast cells at up to 21 cycles.

The bound counts grants, while the port's scheduler chooses the cell that a grant
sends. A grant registered at E3 or E4 is decided at E5 or E6 and can see a cell of
another class for the same port accepted at E1 or E2, which deficit-weighted round
robin alone may send first. The express cell, no longer express, then waited for a
plain grant, 26 cycles behind 15 backlogged ports in the model's test. The grant
that follows a cell admitted into a port with nothing else pending therefore sends
that cell (the lead grant of the specification), and an express cell is always
such a cell. The partition finds these cells itself, from a copy of the arbiter's
pending count for each of its ports that it keeps from the admissions and grants
it samples, each one cycle after the arbiter. It registers a lead flag and the
lead cell's class with the grant, and the scheduler then offers only that class.
This costs 61 flip-flops in each partition at ``NUM_CLASSES`` = 4 (four 9-bit
counts, four flags, four class selects and the flag and class kept with the
grant) and no port, where a class carried with each grant would have added
four wires to every partition's grant path in the south strip. A multicast copy
is its port's lead cell by the same rule, also where its port is held by credit
and the copy is not express, and the model's test of that case sends it ahead of
the later cell of another class. The model's random search in four classes
(200 runs of 120 cycles) finds no unicast express cell above 12 cycles (8,218
cells with multicast traffic) or above 10 (12,655 in unicast traffic), and no
express copy over its bound with lead grants. Without them unicast cells take up
to 131 cycles, and copies up to 136 cycles beyond their bound.

Credits and MAC room
~~~~~~~~~~~~~~~~~~~~

The egress MAC reassembles by source and class, and a MAC may return the credits
of a packet only once the packet is complete. A source's packets of one class
leave a port in order, so the MAC holds at most one open packet for each of the 17
sources and each class on each port, 17 x ``NUM_CLASSES`` packets. The longest
packet is 24 cells (1,536 bytes, which holds a 1,522-byte tagged frame), so an
open packet holds at most 23 cells. The open packets then hold at most
17 x ``NUM_CLASSES`` x 23 cells, and the limit is set one above that,

   17 x ``NUM_CLASSES`` x 23 + 1 = 1,565 cells at ``NUM_CLASSES`` = 4 (3,129 at 8).

A port stops only when its outstanding count reaches the limit. Open packets
cannot hold that many cells, so at least one outstanding cell then belongs to a
packet that is complete, or was closed by a later start cell of its source and
class, and its credit returns. The port therefore never stops for good.
``CREDIT[q].LIMIT`` resets to this value and is 12 bits wide, and so are the
outstanding counters. With the earlier 8-bit field even the largest limit,
255, is below the 16 x 23 = 368 cells that 16 sources in one class can leave open
on one port. The model's incast test shows it: with 16 sources interleaving 24-cell
packets in four classes to one port, 371 cells are outstanding at the peak, and a
limit of 255 stops the port for good.

The round-robin pointer of the egress arbiter follows the update rule of *A
scheduling algorithm based on an input-buffered crossbar* (Xuan and Wang),
section 2. There, after each round the highest priority becomes the lowest and the
next one the highest, so that every requester reaches the highest priority in
turn and none is starved. The arbiter applies the rule at the port it has just
granted, by either rule, so without express grants a port that stays eligible is
granted after at most 15 grants to other ports.

Three loops must close in one cycle and cannot be pipelined: the admission
counters (read, compare, update), the allocation in the partition (bank counts and
first-free indices read, bank chosen, both updated) and the pending, credit and
express state of the arbiter.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - contents
   * - ingress
     - input registers with clock-gated data, slot counter, ``ing_ready`` and
       ``ing_slot``
   * - lookup
     - 1,024-entry flow table in four ``fakeram7_256x32`` macros selected by
       index bits [9:8], cleared by hardware after a core reset, register access
       in slot 16 only
   * - admission
     - ``occ[p][c]`` and ``tot[p]`` for each partition, per-source open packet
       state, drop counters, ``ing_xoff``
   * - broadcast
     - the E1 register and the repeated bus along the north strip
   * - egress arbiter
     - pending count, 12-bit outstanding count and express flag for each port,
       the age matrix of the express ports (one bit for each pair of ports),
       round-robin pointer, the last two grants for the spacing rule, and its own
       copies of the core reset register, one for each group of four ports
   * - egress mux
     - OR chains (``u_egq0`` into ``u_egq1``, ``u_egq3`` into ``u_egq2``) joined
       at the centre in the E7 register. Each partition gates its own output
       with its valid (``dq_data`` and ``dq_tag`` are 0 while ``dq_valid`` is
       low), so the chains OR plainly and ``dq_valid`` only selects the port
   * - registers
     - AHB-Lite slave on ``hclk``, the four-phase crossing to ``core_clk``, the
       command sequence with its write stage and read groups (`Register
       access`_), the core-ready level's source flip-flop and synchronizer, and
       the ``cfg_*`` pipeline that carries quanta east to the partitions
   * - reset
     - ``core_rst_n`` synchronizer at the west end and its distribution registers

Admission guard
~~~~~~~~~~~~~~~

An allocation can fail only when every bank that is not being read is full. A
bank is read only when it holds a cell, so failure needs three full banks
(3 x 64 = 192 entries) plus at least one entry in the fourth, which is 193
entries. The top lets a cell into partition *p* only while ``tot[p]`` is 192 or
less, so the partition holds at most 192 entries before each write and the
least-occupied bank that is not being read always has a free entry.

The top counts an entry from the cycle after admission, before the partition
writes it at E3, and stops only when the free report arrives, after the partition
has already released the entry. The top registers the free reports once more
before they reach the counts, because the reports of the far partitions would
otherwise cross the die and close the admission loop in the same cycle. An entry
then stays counted one cycle longer, which only makes admission slightly more
conservative. Cells reach a partition in admission order, so
every entry occupied in the partition at the write of a cell was counted in
``tot[p]`` when that cell was admitted. The top count is therefore an upper bound
of the partition count at every write, and the partition needs no check of its
own. A multicast cell takes one entry in each partition, whatever the number of
its local ports, and the reference count (3 bits, up to four ports) frees it
after the last copy.

Register access
~~~~~~~~~~~~~~~

A core-side access reaches ``core_clk`` through the four-phase handshake. The
request passes two synchronizer stages at the west end and one more register,
and the command registers (``command_addr``, ``command_write``,
``command_wdata``) then load the held address, write flag and data, which they
keep until the next request. The command registers are placed in one strip,
while the credit limits and other registers that a command writes or reads are
placed near their users in the other, and a wire between the strips crosses
``u_egq1``. A cycle that holds the address decode as well as that wire does not
fit. At the global route of the release run's placement of the top at 9e0d82d
the read missed by 310.0 ps into ``register_value_q`` and the write by 253.7 ps
into ``credit_limit`` (rtl-05). The command sequence is therefore cut so that no
cycle holds more than one such wire and a few gates. The credit limits' read,
with its mux beside the limits and ``credit_value`` placed back in the strip of
the command registers, still held the wire twice in one cycle and missed by
329.9 ps at SS after routing (oqs-31), so its mux is selected by a copy of the
index that loads a cycle earlier, and a read takes one cycle more (rtl-06).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - work of the cycle, registered at its end
   * - ``CMD_EXEC``
     - The address is decoded. A write registers the strobe of its group
       (``write_ctrl``, ``write_thresh``, ``write_quantum`` or ``write_credit``),
       the register index and the data. Every read group but the credit
       limits selects its value by its own mux beside its registers, and
       ``credit_index`` loads ``command_addr[5:2]``
   * - ``CMD_WRITE``
     - the addressed register loads from the write stage, and the acknowledge
       rises
   * - ``CMD_FETCH``
     - ``credit_value`` takes one of the 16 credit limits by ``credit_index``,
       beside the limits in the other strip (rtl-06)
   * - ``CMD_SELECT``
     - the group values are merged by the decoded address into
       ``register_value_q``
   * - ``CMD_READ``
     - ``read_data`` loads ``register_value_q``, and the acknowledge rises
   * - ``CMD_FLOW``
     - waits for slot 16 and then reads or writes the flow table. A write raises
       the acknowledge
   * - ``CMD_FLOW_READ``
     - ``read_data`` loads the flow-table word, and the acknowledge rises
   * - ``CMD_DONE``
     - waits for the request to fall, then clears the acknowledge

The write stage can be placed between the strips, so a target loads from a wire
and a 4-to-16 decode. A target loads at the edge that raises the acknowledge, so
every write has taken effect before its response. The quantum group's strobe,
index and data are also ``cfg_valid``, ``cfg_addr`` and ``cfg_data``, which one
more register at the top carries east to the partitions. ``read_data`` is the
crossing's held read data and feeds the AHB-Lite slave at the west end. It loads
in ``CMD_READ`` from ``register_value_q``, so that wire too starts at a register
(rtl-03).

.. list-table:: Core cycles from the edge that loads the command registers to the edge that raises the acknowledge
   :header-rows: 1

   * - access
     - cycles
   * - register write (``CTRL``, ``THRESH``, ``QUANTUM``, ``CREDIT``, read-only and reserved addresses)
     - 2
   * - register read
     - 4
   * - flow-table write
     - 2 to 18, waiting for slot 16
   * - flow-table read
     - 3 to 19, waiting for slot 16

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - contents
   * - cell buffer
     - four banks, each two ``fakeram7_64x256`` macros side by side for 512 bits
       by 64 cells, 256 cells in all, addressed as {bank, index}
   * - allocator
     - occupancy count, 64-bit free map and registered first-free index for each
       bank, choice of the least-occupied bank that is not read in the write
       cycle
   * - linker
     - for each port the class queues (head, tail, count, head cell metadata) in
       registers, a ``fakeram7_256x32`` link RAM and a 16-entry pending-link FIFO
   * - reference counts
     - 3 bits for each of the 256 entries, set to the number of local
       destination ports, free report (``fr_valid``, ``fr_class``) on the last
       dequeue
   * - scheduler
     - DWRR over the classes of the granted port; for each port a copy of the
       arbiter's pending count, a lead flag and the lead cell's class

Entry *t* of a port's link RAM holds the link from cell *t* to the next cell of the
same queue, with the class, length, source and flags of that next cell. An
enqueue behind tail *t* is one write of entry *t*, and an enqueue into an empty
queue writes registers only. A dequeue of head *h* that has a successor is one
read of entry *h*.

Grant spacing
~~~~~~~~~~~~~

The new head of a queue comes from the link RAM read. A grant registered by the
top at edge *g* reaches the partition at *g* + 1, the class is chosen at *g* + 2 and
the link RAM is read at *g* + 3. The read data loads the head registers at
*g* + 4. The class choice for the next grant to the same port is made in the cycle
before its own edge *g'* + 2 and must see the new head, so *g'* + 1 must not come
before *g* + 4. The top therefore grants a port at most once in three cycles. The
same rule lets the deficit of the served class settle before the next choice.

Pending-link FIFO
~~~~~~~~~~~~~~~~~

Each link RAM does one access per cycle and a read has priority, because a read
serves a grant that is already on its way to the egress bus. An enqueue writes a
link unless its class queue is empty at the start of the cycle, even when the same
cycle's decision takes the queue's only cell. The write enters the port's
pending-link FIFO when it meets a read or the FIFO holds an entry, so later
enqueues of that port queue behind it, and the FIFO drains one entry in every
cycle in which the RAM is not read. Every link read compares its address with the
FIFO entries and takes the newest match.

At most one enqueue per port arrives per cycle, so the FIFO can grow only in a
cycle with a read, by one entry. ``gr_hold[q]`` is registered with the FIFO's
count, so it is high exactly while the FIFO holds 12 or more entries. Suppose the
FIFO reaches 12 entries at edge *h*. ``gr_hold[q]`` rises at *h*, the top's
register follows at *h* + 1, and the arbiter grants the port no more from
*h* + 2. The reads still to come are those of grants registered at *h* - 2 to
*h* + 1, and the three-cycle spacing allows at most two grants in those four
cycles. The FIFO therefore peaks at 14 entries, and a depth of 16 leaves two
spare.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - use
     - count
     - power for IR drop
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - cell buffer, two per bank
     - 8 per partition, 32 in all
     - 6 mW
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - link RAMs, flow table
     - 4 per partition and 4 in the top, 20 in all
     - 2 mW

Every macro is instantiated through ``ram_64x256`` or ``ram_256x32``. The kit gives
the macros a typical timing view only, so they take a 10% derate in place of the
5% OCV, and every timing and power figure that depends on them is an estimate.

Class count
-----------

``NUM_CLASSES`` (4 to 8) is the one parameter that moves the size. It sets the
number of class queues and deficits for each port in the partition and the number
of admission counters and thresholds in the top. Port widths, register layouts
and throughput stay the same for every legal value.

The first synthesis ran at ``NUM_CLASSES`` = 8 and at 4, and the value nearest
the planned 24,000 instances a partition was kept. The outline confirms the
choice. At 8 classes the synthesized partition takes 797 um2 more (18,167
against 17,370 um2 with its SRAMs, sizing-01). Grown by the frozen design's
factor from synthesis to routing (4,120 to 6,525 um2 of cells in egq-14), that
is about 1,260 um2 more after routing, 21,640 um2 in all. At 52% this needs
41,620 um2 of core, or 74 rows of the 264 um wide partition, and the outline
would be 264 x 162 um (42,768 um2), above the die-area goal of 38,000 to
40,500 um2. At 4 classes the outline is 264 x 151.2 um (`Partition outline`_),
so ``NUM_CLASSES`` is 4.

.. list-table:: Partition at its first synthesis (``make egq-synth``, run sizing-01)
   :header-rows: 1

   * - ``NUM_CLASSES``
     - ``egq`` instances
     - ``egq`` standard-cell area (um2)
   * - 8
     - 37,522
     - about 4,690
   * - 4
     - 30,703
     - about 3,890

Clocking
--------

``core_clk`` enters at the west edge. The top spine runs east along the north
strip on wide M6, with drops on M7 to the clock pin of each partition (north edge
centre) and to the register groups of the top. The branches to the nearer
partitions carry matching delay. The spine buffers are SLVT. Each partition
builds its own tree from an LVT or SLVT trunk on M5 and M6 down to the leaf
clusters. The trunks of both levels stay on these layers apart
from pin access, and a report of the project checks that.

The clock pin of ``u_egq3`` lies 12 + 3 x (264 + 10) + 132 = 966 um from the west
edge. An RVT spine over that length at the 50 ps clock transition limit takes
about 460 ps, and a partition tree about 250 ps, which is over the 600 ps limit.
SLVT buffers on the wide spine bring the budget to the partition pins
down to 330 ps.

.. list-table::
   :header-rows: 1

   * - quantity
     - top, to the partition pins
     - inside the partition
     - sum
     - limit
     - margin
   * - insertion delay (SS, derated)
     - 330 ps
     - 250 ps
     - 580 ps
     - 600 ps
     - 20 ps
   * - skew
     - 50 ps
     - 40 ps
     - 90 ps
     - 100 ps
     - 10 ps

The skew budget of the top covers the spread between the partition pins and the
registers of the top. It is shared out as below. The register groups are matched
to the middle of the partition's registers, so a group's own spread adds to the
flat skew only where it reaches past the partition's registers. The figures are
the estimate across levels of run oqs-15 after the tree stage, derated, with the
partition's tree-stage view.

.. list-table::
   :header-rows: 1

   * - share of the top's 50 ps
     - budget
     - SS
     - FF
   * - partition clock pins, against each other
     - 5 ps
     - 2.3 ps
     - 6.5 ps
   * - means of the register groups, against each other
     - 10 ps
     - 3.0 ps
     - 15.7 ps
   * - registers of one group, earliest to latest
     - 35 ps
     - 34.5 ps
     - 29.7 ps

At FF the groups' means also lead the middle of the partition's registers by
13.9 to 29.5 ps (3.3 to 6.3 ps at SS), and the flat skew is 48.3 ps (46.9 ps at
SS). The 100 ps limit is taken to count the macro clock pins, so each level's
share covers its SRAM clock pins as well as its registers.

``hclk`` exists only in the top and clocks the AHB-Lite slave and the
``hclk`` half of the crossing at the west end. It is asynchronous to ``core_clk``.
In shift mode every clock runs at 10 ns. Clock gates are ``ICGx1_ASAP7_75t_R``
cells in the ``clock_gate`` wrapper, with the test enable on ``scan_en``, and the
partition tree below resizes them.

Partition tree
~~~~~~~~~~~~~~

The partition's tree is placed by ``flow/egq/clock_trunk.tcl`` from the placed
registers. A root ``BUFx24`` stands at the clock pin on the north edge, so that
the driver of the pin sees only that buffer, and drives one wire to a hub at the
centroid of the free registers. Each branch starts with a head buffer at the hub,
and the heads stand side by side, so that every long wire of the tree has a
driver of its own. All clock cells are LVT, and each buffer stands at the
centroid of what it drives, pushed out of the macro halos. Every register
branch is five cells deep from the root buffer to the register, except the large
gates, which have six. The SRAM branch has four before its balance buffers.

.. list-table::
   :header-rows: 1

   * - branch
     - cells below the root buffer
   * - free registers (1,866)
     - head ``BUFx16f``, 4 and then 4 ``BUFx16f`` down to 16 taps, leaf ``BUFx16f``
   * - small gates (72)
     - 8 heads ``BUFx16f``, gate buffers ``BUFx16f`` of up to 8 gates within 30 um, gate ``ICGx5``, leaf ``BUFx16f``
   * - ``u_cell_gate`` and ``u_dq_gate``
     - head ``BUFx16f``, gate ``ICGx8DC``, a ``BUFx24`` beside the gate, 4 ``BUFx24`` taps, leaf ``BUFx16f``
   * - SRAMs (12)
     - head ``BUFx16f``, 4 group buffers ``BUFx16f``, one ``BUFx12f`` at the clock pin

A leaf buffer drives up to 24 registers, and a group wider than 45 um (width
plus height) is halved again, because a link FIFO entry spreads its 32 registers
over up to 70 um. The script resizes the small gates to ``ICGx5_ASAP7_75t_L``
and the large ones to ``ICGx8DC_ASAP7_75t_L``. Both keep the pins and function of
``ICGx1_ASAP7_75t_R`` (a posedge precontrol clock gate), so the swap changes the
drive and the threshold voltage and nothing else. At SS the ``ICGx8DC`` clock
pin has 5.75 fF against 2.13 fF for ``ICGx5`` (5.56 and 2.06 fF in RVT), so
only the two large gates use it. A large gate cannot drive
its four taps across the outline by itself (121 ps of slew at their inputs in
a trial of egq-20), so a ``BUFx24`` stands beside it.

``u_cell_gate`` takes its enable from the ``bc_valid`` port. Its clock arrives
at 85.6 ps, 158.1 ps before the mean register arrival (243.7 ps) that the port
budgets count from, and the ``bc_valid`` budget carries that lead. The path
from ``bc_valid`` to the gate's enable has 107.8 ps of slack after the tree
stage's repair (egq-20). On the root wire the gate was clocked a head earlier
still.

Wire
^^^^

Trunk nets (nets of the tree that drive only buffers and gates) take the wide
rule ``clock_trunk``: 0.12 um on M5 and 0.16 um on M6, the first width after the
minimum in the kit's width tables, at the 0.072 um spacing that the kit asks of
a wide wire. M1 to M4 keep their minimum width for pin access. The leaf nets
route with the signals at minimum width.

The estimate before routing follows the rule. It takes M6 for horizontal and M5
for vertical trunk wire, each at a fifth of the platform's resistance and a
quarter more capacitance for the wider plate, since the kit's extraction rules
cover the minimum width only.

.. list-table::
   :header-rows: 1

   * - wire
     - resistance (ohm/um)
     - capacitance (fF/um)
   * - M5, minimum width (platform)
     - 19.3
     - 0.172
   * - M6, minimum width (platform)
     - 11.9
     - 0.176
   * - M5, 0.12 um (estimate)
     - 3.86
     - 0.214
   * - M6, 0.16 um (estimate)
     - 2.37
     - 0.220
   * - platform default for clock wire
     - 51.4
     - 0.145
   * - platform default for signal wire
     - 32.3
     - 0.173

A head wire longer than 150 um gets a repeater at its middle. A ``BUFx16f``
that drives a wire of length L with two ``BUFx16f`` loads (about 4 fF) at its
end sees an Elmore delay of R L (C L / 2 + 4 fF). At 150 um of wide M5 this is
579 ohm x 20.1 fF = 11.6 ps, which adds about 26 ps of ramp to the buffer's own
30 ps, about 40 ps at the far end. The same 11.6 ps is reached after 64 um of
minimum-width M5 and 35 um of the platform's default clock wire.

The estimate sees the layers as follows. The tree stage and the global route
stage read the platform's RC first, whose clock wire is the 51.4 ohm/um default,
and then replace it with the values above. In a session on egq-18's tree the
estimate moved with every change of the clock wire values at buffer inputs
(57 pins over 50 ps on M5, 67 on the platform default, 45 on M6), and with
the signal wire values at register and SRAM clock pins only. The trunk nets
are therefore estimated as clock wire and the leaf nets as signal wire. The
global router's estimate takes the layer of each routed segment, and by the
tool's source it divides the resistance of a net with a wider rule by the width
ratio but keeps the minimum-width capacitance, so it sees about a fifth less
trunk capacitance than the placement estimate. egq-18's 98.2 ps at the tree stage was the M5
estimate of buffer inputs at the far end of gate heads with up to 11 loads,
not the platform default.

Balance and SRAMs
^^^^^^^^^^^^^^^^^

Once the tree is placed, every leaf buffer that reaches its registers more than
25 ps before the latest leaf gets a ``BUFx2`` in front of it, and again in each of
up to four rounds. The SRAM buffers are treated alike with a lead of 10 ps, so
that the SRAM clock pins lie within 35 ps of the latest leaf. The skew limit is
taken to count the SRAM clock pins, so the partition's 40 ps skew share covers
them too.

The lead buys little hold, because a flip-flop's clock-to-output at FF (29 to
53 ps) covers most of the SRAMs' 50 ps hold and the 8 ps uncertainty. At FF the
SRAM clock pins arrive after the registers that feed them (132.4 ps against
114.3 ps for ``read_bank[2]``, egq-20), and the worst hold at an SRAM input
after the tree stage's repair is +8.5 ps at FF (``we_in`` of ``u_bank2_lo``). Hold repair puts a
buffer directly in front of 63 of the 2,280 SRAM inputs.

Results
^^^^^^^

The figures below are those of run egq-20 at SS with the derates, on main's
placement, on placement parasitics after the tree stage's repair and on
global-route parasitics. Insertion is the latest register or SRAM clock pin, and
skew the spread over both.

.. list-table::
   :header-rows: 1

   * - branch
     - tree stage
     - global route
   * - free registers
     - 232.9 to 256.8 ps
     - 232.6 to 257.7 ps
   * - small gates
     - 231.4 to 256.0 ps
     - 232.6 to 261.3 ps
   * - ``u_cell_gate``
     - 231.6 to 256.5 ps
     - 235.3 to 258.5 ps
   * - ``u_dq_gate``
     - 234.6 to 244.2 ps
     - 237.7 to 247.0 ps
   * - SRAM clock pins
     - 228.0 to 230.9 ps
     - 227.9 to 232.0 ps
   * - insertion delay and skew
     - 256.8 ps and 28.8 ps
     - 261.3 ps and 33.4 ps
   * - clock input pins over 50 ps
     - 21, worst 70.4 ps
     - 23, worst 69.4 ps
   * - hold buffers
     - 3,244
     -
   * - WNS and hold
     - -32.5 ps and +8.5 ps
     - -71.6 ps and +7.1 ps, no overflow

The tree meets the skew share with the SRAM clock pins counted (28.8 ps after
the tree stage, 33.4 ps at global route) and misses the other two. Insertion is
256.8 ps and 261.3 ps against 250 ps, 48.2 ps below egq-18 at global route.
The balance delays every branch to the latest, and the large gates, six cells
deep, are among the latest.
At global route 23 clock input pins stay over 50 ps (worst 69.4 ps). Of the 15
worst, 12 lie in the subtree of ``u_cell_gate``, whose 512 registers spread over
the whole outline, one at an SRAM group buffer and two at gate buffers. The
global router needs 33 extra iterations to clear the overflow that the wide rule
brings (15.5 minutes on 4 threads, 3.6 minutes for egq-18's tree) and ends
without overflow. The same tree without the rule reaches 341.6 ps and 63 pins
over 50 ps (worst 161.7 ps) at global route, so the rule stays.

Among all the other nets the wide trunk finds too few free tracks, and on the
netlist of the new pending count the one-pass global route was still at extra
iteration 59 of 100 after 40 minutes (egq-24). The global route therefore takes
the 153 nets with the wide rule first and alone, then keeps their guides on M5
and M6 free with obstructions as wide as the wire and its spacing while the other
nets are routed, and takes the obstructions off before the detailed route, as the
top does for its spine. The wide pass takes 17 s and the rest ends without
overflow after 8 extra iterations.

Top spine
~~~~~~~~~

The spine starts at a ``BUFx24_ASAP7_75t_SL`` beside the ``core_clk`` pin and runs
east at mid-height of the band between the north edges of the partitions and the
halos of the flow-table macros. ``BUFx12f_ASAP7_75t_SL`` buffers stand at equal
steps of at most 120 um up to the easternmost branch. In the outline of
1,102 x 257.2 um that is nine steps of 107.2 um over 964.9 um at y = 201.21 um,
10 um above the partitions' clock pins. The stage finds the pin, the
partitions, their clock pins, the band and the sinks in the database, so the
spine follows the floorplan.

The width table of the kit allows 0.032 um on M6 and M7 and then 0.16 um, so a
wire of double width cannot be drawn. The spine and the drops to the south strip
use the rule ``clock_spine`` instead: 0.16 um on M6 and M7 at 0.072 um, the
spacing that the kit asks of any wire wider than 0.033 um. Drawn, that wire has
a fifth of the narrow wire's resistance, but the kit's extraction rules hold one
width for each layer, and extraction, in the final stage and in sign-off alike,
gives the wide wire the narrow wire's resistance. On the routed top of oqs-19,
twelve wide nets that lie on M6 and M7 alone extract at 11.8 ohm/um plus about
200 ohm of vias and at 0.15 fF/um (oqs-21). The estimate therefore takes
13.5 ohm/um and 0.155 fF/um for every clock net, what the spine's 107 um segments
extract with their vias. The rule stays on the spine and the south drops, whose
room the route keeps for them. The tree builder applies no rule of its own
(``-apply_ndr none``).

The step was chosen for the 50 ps clock transition limit when the wide wire was
estimated at 2.37 ohm/um, with 33 to 38 ps a step and 32 to 43 ps of transition
at the next buffer (oqs-15). At extraction's resistance a step of 107.2 um loads
a ``BUFx12f_ASAP7_75t_SL`` with about 17 fF of wire and 1,450 ohm, whose own
ramp grows with the square of the length. At SS with derates each step then
takes 40 to 49 ps, and the transition at the next buffer is 46 to 66 ps, and
72 ps at the sixth buffer, whose segment feeds six branches (oqs-21). A larger
buffer moves these by 2 to 5 ps only, so the limit asks for a shorter step.

.. list-table::
   :header-rows: 1

   * - branch
     - drop
     - matched by
   * - partition clock pin
     - the pin hangs on the spine segment above it, 10 um away on M7
     - pads up to the farthest partition's pin, which takes none
   * - top registers, north strip
     - a ``BUFx12f_ASAP7_75t_SL`` on the spine for each partition column, with
       the leaf tree below it
     - pads ahead of the drop
   * - top registers, south strip
     - a ``BUFx24_ASAP7_75t_SL`` on the spine driving M7 across the partition
       to a ``BUFx12f_ASAP7_75t_SL`` head among the registers, with the leaf
       tree below the head
     - pads ahead of the drop
   * - clock gate
     - a drop to the gate's clock pin, and a leaf tree below the gate
     - pads ahead of the drop, timed at the gated registers

The registers of a partition are clocked after its pin by the partition's own
tree, so the top's registers must be clocked later than the pins by the same
depth. The stage reads the latest insertion behind the partition's clock pin
(its maximum clock-tree path) from the partition's slow view and scales it by
the late cell derate of the SS constraints (1.09), which the partition's cells
carry in flat timing. The earliest path of the view belongs to the SRAM branch,
which leads the registers on purpose, so the registers' middle is taken as that
latest path less half the partition's 40 ps skew budget. The view must time the
tree with propagated clocks and the tree stage's clock wire. Without them the
clock nets have no wire, and the tree-stage view of oqs-15 reads 116.3 to
201.1 ps where its tree takes 191.0 to 270.1 ps. For that tree the depth is
274.4 ps, against 276.7 ps for the middle of its registers measured on the
partition's own database (260.2 to 293.2 ps at SS, derated).

Each branch is delayed by pads until the mean arrival at its registers (or its
pin) equals the farthest pin's arrival, plus that depth for the top's registers.
The pads are ``BUFx12f_ASAP7_75t_SL``, and a branch's pads stand in turn at its
drop and 50 um further along the band towards the middle of the die, so that
every pad but the last drives 50 um of wire as a spine buffer does. Their links
are drawn at the minimum width, since the rule would buy them no delay once
extracted. Each pad also takes the next row of the band in turn, two cell rows
apart, so that the links spread over the band's gcell rows. In the spine's row,
up to 39 links overlapped at one x at the centre of the die (oqs-19). The pads
are added in rounds, two a branch first to time a pad that drives a link, then
whole pads of about 22 ps, because a pad's delay is known only once it stands in
the tree. What is left under a pad goes into wire: once the pads are legal, the
last pad of each branch is moved along the band away from the pad before it,
timed at 10 um and then moved in proportion, up to 80 um. A branch that ends the
rounds more than half a pad late first gives back its last pad. At SS on
placement parasitics the pins then lie within 2.9 ps of each other and the means
of the groups within 19.1 ps, because one group is late after legalization, and
the top's registers span 649.9 to 763.1 ps (oqs-21).

The tree builder can leave a register far from its cluster (200 um in oqs-18,
where it saw 381.7 ps of clock slew once routed). A register further than the
cluster diameter of 40 um from its leaf buffer moves to a buffer of the same
branch and depth within 40 um. Failing one, the strays of that leaf buffer that
lie within 40 um of each other get a twin of it beside them, fed from the same
net, and a leaf buffer left without a register is removed. Before that, a
register that the tree builder hung on a net that also feeds leaf buffers
moves to the nearest of those buffers, one level deeper, so that the net feeds
buffers only and is routed with the trunk (in oqs-42 two such registers saw
99.1 and 79.0 ps of clock slew at TT).

The pads are chosen so that the match holds at FF nearly as well as at SS. From
SS to FF the middle of the partition's registers
moves from 276.7 to 177.9 ps behind its pin (each derated at its own corner), by
a factor of 1.56. A pad that drives a link of wire scales as a spine step
does, close to that factor, where a small pad on a short wire speeds up by about
a quarter more. With ``BUFx2_ASAP7_75t_L`` pads stacked at the drop, the top's
registers lead the partition's middle by 1.0 ps at SS and 32.9 ps at FF, and the
padded pins lead the farthest by up to 11.6 ps at FF. With the linked pads the
lead is 4.3 ps at SS and 20.9 ps at FF, and the pins lie within 6.5 ps at FF.
Most of the rest is in the two gated groups, whose means lead at FF (358.7 and
362.3 ps against 369.3 to 374.3 ps for the other groups) and not at SS.

The short paths between the levels meet hold at FF with that lead. On the tree
stage before repair, the worst hold slack at FF is 62.5 ps into ``bc_*``,
79.5 ps into ``cfg_*`` and 104.7 ps into ``gr_valid`` and ``gr_port`` of the
partitions, and 144.9 ps from ``gr_hold`` into the top (oqs-15). Even a path of
no delay from the launching clock pin would meet hold at these ports with
20.8 ps to spare, so they need no hold delay of their own at FF, and the
partition's budgets for them need no hold term beyond the view.

With extraction's wire the spine reaches the farthest pin at 404.0 ps, 74 ps
over the 330 ps of the budget (oqs-21). With the partition's routed tree
(256.3 to 325.7 ps behind its pin at SS, egq-25) the estimated insertion across
levels is 763.1 ps at SS against 600 ps, and the skew 113.2 ps. Routed, the
spine reaches the farthest pin at 404.7 ps, as estimated, but each pad's link
extracts with about 160 ohm and 3.3 fF of vias and row change that the estimate
does not see, so each pad is 3 to 6 ps slower than timed. The padded pins then
reach up to 451.7 ps, and the insertion across levels is 905.8 ps with 241.3 ps
of skew (oqs-21, ``make report-clock``). Both levels must come down: the
partition's tree to its 250 ps, and the spine by a shorter step or a faster
wire, and the pads must be timed with their links' fixed part.

The tree stage therefore counts each pad at its estimate plus a fixed excess
(``oqs_clock_pad_routed_extra``, 4.0 ps at SS), both in the rounds that add
pads and in the arrivals that the trim and the match compare. The excess is
the mean of the 124 pads of oqs-43, whose routed database read 3.95 ps a pad
extracted over the tree stage's estimate of the same database (``make
report-clock-estimate-error``): a 49.7 um link on M6 extracted at 12.95 fF and
790 ohm against the estimate's 7.7 fF and 671 ohm. Counted at its estimate
alone, a pin with 12 pads came out 47 ps behind the farthest pin, which takes
none, and the groups, with 6 to 19 pads each, up to 60 ps behind the
partitions' middle.

The excess depends on each link's route, though: in oqs-44, whose tree
counted it, ``u_egq0``'s 11 pads came out 1.1 ps late in all and the pins
spread from 365.1 to 418.4 ps. The top's ECO round therefore finishes the
match on the extraction of the routed database (``flow/oqs/clock_tune.tcl``):
each branch's mean arrival, at its partition pin or at the registers behind
its pads, is read against its target, the latest partition pin for a pin and
that pin plus the middle of the partition's registers for the top's groups
and gates, and the pads of an early branch are made one flavour slower at a
time (``_SL`` to ``_L`` to ``_R``, the same outline and pins, so that no wire
changes) while that brings the branch closer. Pads can only be slowed, so a
branch that the tree left late stays late.

The trunk nets (the spine, the drops, the pads' links and the upper levels of
each leaf tree) are clock nets that clock no register directly, and the nets to
the partitions' clock pins count with them. They keep to M6 and M7, and wire
off those layers is then only the via stacks down to the cell pins and to the
partitions' M5 clock pins.

The global router's clock layer range does not hold them there: in oqs-19, 43 of
the 125 wide nets and 8 of the other trunk nets had more than 20 um of guide below
M6, and the detailed router drew them there at the minimum width. Routed among
all the other nets, the wide nets also found no room on about 5,300 gcell edges,
because a wire of 0.16 um at 0.072 um spacing takes five of the six M6 or M7
tracks that a gcell of 0.57 um offers after the layer adjustment. The global
route therefore routes the whole trunk first and alone, with its signal layers
held to M6 and M7. The trunk nets without the wide rule take a rule of minimum
width for that pass, which is how the pass selects them, and lose it before the
detailed route. That pass must end without overflow. The trunk's guides on M6
and M7 are then kept free by obstructions as wide as each wire and its spacing
while the other nets are routed, and that route must end without overflow too.
The obstructions are removed before the detailed route, which draws each trunk
net inside its own guides. On egq-25's views no trunk net keeps more than a
gcell of guide below M6, and the routed trunk keeps 232.3 um off M6 and M7
beyond pin access, short runs of the detailed router at pins and the ``hclk``
port's own net, against 4,965 um in oqs-19 (oqs-21, ``make
report-trunk-oqs``).

Resets
------

``core_rst_n`` is asynchronous at the pin. It passes through ``sync_cell_clear`` at
the west end, which is cleared at once and released through two stages, and is
then carried by register stages to the units of the top and to the partitions.
Every flip-flop outside the synchronizers and the source of the core-ready level
resets synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
At most two register stages lie between the synchronizer and any flip-flop that
it resets, so the reset acts at the third edge after the fall, within the four
cycles allowed.

The ``hclk`` domain uses ``hresetn`` directly as a synchronous reset, because AHB
releases it synchronously, so the first transfer after its release is taken.

The core-ready level starts at one ``core_clk`` flip-flop at the top,
``ready_level``, which the reset synchronizer's output ``reset_sync_n`` clears
at once and which otherwise loads ``table_ready`` AND ``reset_sync_n`` AND
``reset_lookup_n``. ``core_rst_n`` clears ``reset_sync_n`` at once, so it clears
the level at once too, while the raw reset reaches only synchronizer stages, as
sign-off's reset scheme asks (rtl-06: cleared by ``core_rst_n`` itself, the flop
read as a first stage that fed the ``hclk`` domain). Its output goes
straight into a two-stage ``hclk`` synchronizer that ``core_rst_n`` also clears at
once, so the level is set only through those two stages when the core has left
reset and cleared the flow table. The lookup's synchronous reset clears
``table_ready`` only at the third ``core_clk`` edge after the fall, and a pulse
shorter than one ``hclk`` cycle can release the synchronizer before that, so the
synchronizer must never sample ``table_ready`` itself (bench-02). Let E be the
first ``core_clk`` edge at which the reset pipeline has taken the fall, normally
the first edge after it. Then ``reset_sync_n`` is low before edges E and E+1,
``reset_lookup_n`` before E+2 and E+3, and ``table_ready`` before E+3 and every
later edge until the clear ends, so ``ready_level`` loads 0 at every edge from the
fall to the end of the clear, however short the pulse. An edge that comes too soon
after the fall for the pipeline to take it still finds ``reset_sync_n`` low,
which holds the flip-flop cleared. ``reset_sync_n`` rises at a ``core_clk`` edge
two edges after ``core_rst_n`` is released, so the release of the flop's clear is
timed as any synchronous signal's, and the flop's input is still 0 at that edge,
because ``reset_lookup_n`` is low for two edges more, so the release can't leave it
at 1. It has no scan twin and stays off the chains, like
the synchronizers. After the clear ``ready_level`` rises one cycle after
``table_ready``.

The cleared level can fall at any moment of an ``hclk`` cycle, so it passes two
more ``hclk`` stages that the core reset does not clear, and every ``hclk`` user
(bus state machine, request, ``STATUS.CORE_READY``) reads only their output.
Without them a fall just before an ``hclk`` edge could reach some of these
flip-flops and not others. The level then falls in the ``hclk`` domain two to
three edges after ``core_rst_n`` and stays low until the flow-table clear of 256
cycles has ended. The level that the ``hclk`` logic reads also returns to
``core_clk`` through a two-stage synchronizer and one more register, and
``ing_ready`` stays low until it arrives, so that a core-side access made once the
first cell is accepted is answered OKAY. No simulation can show metastability
itself. The testbench only checks that the level read by the ``hclk`` logic
changes just after an ``hclk`` edge, and that an access waiting across such a
fall ends with a proper ERROR response. The held address, write data and read data
of the crossing have no reset and load only at their own handshake step.

The egress arbiter takes its reset from its own copies of the core reset register,
one for each group of four ports, kept through synthesis, and its registers that
are loaded before use have no reset. No reset net then spans the south strip inside
the one-cycle grant path.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

A partition holds eight ``fakeram7_64x256`` (8 x 1,556.1 = 12,448.8 um2) and four
``fakeram7_256x32`` (4 x 351.1 = 1,404.5 um2), 13,853 um2 of macros. The outline
is sized on the frozen design as routed, because the cells grow by half between
synthesis and routing (4,120 um2 of cells as synthesized in egq-14, 6,525 um2 with
taps, clock tree and repair after routing). The routed cells and macros take
20,378 um2, and 52% utilization needs 39,188 um2 of core. The width stays at the
264 um of the partition's slot in the top's row, which leaves 261.84 um of core
inside the 1.08 um margins, so the core needs 149.66 um of height. 69 rows of
2.16 um give 149.04 um, and the outline is 264 x 151.2 um (39,917 um2 of die,
52.2% of the core at egq-14's area).

The 52% target and its window of 2 points either way apply to the routed
partition. One row changes the utilization by 0.75 points, so the outline itself
can only be set to within 0.4 points. The rest covers the cells that the clock
tree and repair add or remove from one run to the next.

The placed partition lacks those cells, so it is held to a window lower by their
usual amount. The frozen design grew by 784 um2 between placement and routing
(19,611 um2 or 55.1% placed in egq-11, 20,395 um2 or 57.2% routed in egq-14, on
the 35,625 um2 core of the former 264 x 138.24 um outline). On the 39,017 um2
core of this outline the same growth is 2.0 points, so the placed window is 50%
within 2 points (48 to 52%). The floorplan check takes a database in which most
signal nets carry wires as routed and any other as placed, and applies the
window of that stage. CI runs it on the placed partition, which takes 50.6% on
the flow of 599f451 (``make check-floorplan-egq``).

Banks 0 and 2 are mirrored so that their pins face east, and banks 1 and 3 are
placed as drawn with their pins facing west. Each bank is a column of two macros,
the high half one M4 pitch (0.048 um) above the low half. The low half's M4
obstruction covers its whole outline and, as a wide shape, wants 0.072 um of
spacing, so with the halves abutted every wire on the high half's lowest pin
(``rd_out[0]``, 0.048 um above the edge) broke M4 spacing (four violations in
egq-14, egq-19 and egq-22, cause found in egq-23).
The logic channels lie between banks 0 and 1 and between banks 2 and 3, so each
pair of banks faces one channel, and the link RAMs and queue logic sit in the
centre column. Broadcast, free-report, configuration, clock and reset pins are on
the north edge, and grant, hold and dequeue pins on the south edge.

Top outline
~~~~~~~~~~~

The four partitions stand in a row, ``u_egq0`` to ``u_egq3`` from west to east,
with 10 um channels, which stays inside the 12 um limit. They span
4 x 264 + 3 x 10 = 1,086 um. A west end of 12 um holds the AHB-Lite slave, the
synchronizers and the clock entry, and the east end is 4 um, so the width is
1,102 um. The height is the 151.2 um of the partitions plus a south strip of
40 um and a north strip of 66 um, 257.2 um in all. The outline is
1,102 x 257.2 um (283,434 um2), at 4.3:1. The flow-table macros alone fill 44 um
of the north strip, so with partitions of 151.2 um no outline with room for the
buses reaches 5:1. The die lies inside the goal of 225,000 to 305,000 um2.
The floorplan check reads "about 5:1" as 4.5:1 to 5.5:1 and fails this outline,
which stays a listed miss (design review R23).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - north strip, 66 um
     - flow-table macros against the north edge, two on each side of the
       ingress pins; ingress registers, lookup and admission between them; the
       broadcast bus east and west in a 20 um band under the macros; clock spine
   * - south strip, 40 um
     - egress arbiter at the centre in the upper half, egress register and pins
       below it, OR chains and grants
   * - west end
     - AHB-Lite registers, synchronizers, clock entry and scan ports, in the west
       ends of both strips

The ingress pins are centred on the north edge and the egress pins on the south
edge. Clocks, resets, AHB-Lite and scan are on the west edge. M1 to M6 over a
partition belong to the partition, so the east-west wires of the top run on M2,
M4 and M6 in the strips, and signals between the strips cross the partitions on
M7.

Each strip is sized from the wires that cross a vertical cut of it against the
horizontal tracks of that cut. After the global router's layer adjustment of
0.25 and the M6 straps, a strip offers about 42 tracks a micron of height on
M2, M4 and M6 together (22 to 26 in each 0.57 um cell of the router in oqs-11).
Over a flow-table macro only M6 passes, at about 10.5 a micron. The wires at the
worst cuts come from the global route of oqs-11.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - strip
     - worst cut
     - wires across it
     - tracks
   * - north, 66 um
     - through a flow-table macro
     - about 880: the broadcast bus (537 wires), configuration (21), free
       reports (8), the outer macro's pins (106) and admission
     - 20 um of band under the macros (840) and M6 over the other 46 um (480),
       about 1,320, 67% used
   * - south, 40 um
     - the egress register at the centre
     - about 1,260 in oqs-11: the dequeue bus (531 wires), the egress
       register's inputs and outputs and the repeaters
     - about 1,680, 75% used

The north strip of oqs-11 was 56 um, with the macros in the bus's path and only
10 um under them, and overflowed by 1,522 over the two inner macros. The
macros now stand 60 um from the centre line, so that the ingress registers and
admission have 120 um between them, and only the flow index, the read data and
the register port reach them.

Few signals cross between the strips, and they cross the partitions on M7.
The egress arbiter's grant register is stage E2 and feeds the ``gr_*`` pins on
the south edge of every partition, so the arbiter stands at the centre of the
south strip, in its upper half, and its grants, the partitions' holds and the
egress credits stay in the strip. Global placement holds the arbiter's
registers and the logic in front of them in a region 240 um wide there, and
releases it before legalization, as it does the west end. Left free, the
timing-driven placer kept the arbiter beside admission, and its grants crossed
a partition to their pins (oqs-20). The lower half of the strip is left to the
egress register, its OR chains and the buffers of the egress pins, because the
placer keeps every other cell out of a region. What crosses instead is
admission's registered ``port_admitted`` (16 wires) into
the arbiter's one-cycle grant loop, the credit limits, the scan enable,
scan links and reset wires. The placer puts the 192 credit-limit registers
beside the arbiter, so the limits reach it locally, and the register block's
write address and data and its read path cross instead (oqs-22). Both crossings
start and end at registers, the write stage on one side and the credit limits
and their read group's value on the other (`Register access`_).

In oqs-11 the chains crossed the partitions once for every 10 um band that
held flops in both strips. With the global route overflowing elsewhere, four
crossing wires (two scan links, a branch of the scan enable and one grant)
were routed on M3 through ``u_egq1`` and ``u_egq2``, where the partition leaves
no track, which gave 940 of the overflow in the columns at x = 430 to 454 um
and 673 um. The chains are now ordered as described under `Scan`_.

The global router takes no M7 track over a partition while M7 is the top layer
of its range, and until oqs-23 it sent every crossing wire to a channel or to a
partition's edge on M3 and M5. The route stage therefore gives the global
router M2 to M8 with no capacity on M8, and the detailed router keeps M2 to M7.

The OR chains let only one dequeue bus (531 wires) cross any cut of the south
strip. Two buses side by side (1,062 wires) would take 63% of the strip before
the egress register and the repeaters. Synthesis maps each bit's two chains
and their join into one OR4 gate at the egress register, which brings all four
partitions' buses to the centre: 1,384 routed wires crossed the strip at x =
565 um in oqs-40, and rtl-08's larger arbiter tipped that place into overflow
(oqs-41). The floorplan stage therefore splits each OR4 whose four inputs come
from the four partitions into the west chain's OR2, the east chain's OR2 and
the OR2 that joins them (528 gates: 512 data and 16 tag bits), and the placer
puts each chain's gate beside its partitions, the west chain's under
``u_egq1`` (x = 294 to 542 um) and the east chain's under ``u_egq2`` (568 to
816 um) in oqs-43: 1,029 routed wires crossed the strip at x = 565 um in
oqs-42, whose global route had no overflow (``scripts/strip_cuts.py``).

Power and layers
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock trunks
     - grid
     - IR drop budget
   * - ``egq``
     - M1-M6
     - M5-M6
     - M1 and M2 rails, M5 and M6 straps, power pins on M6
     - 1.0% of VDD per rail
   * - ``oqs``
     - M1-M7
     - M6-M7
     - M1 and M2 rails, M5 and M6 straps in the strips, M7 straps to the
       partition pins, M8 and M9 mesh fed from a bump array
     - 2.0% of VDD per rail

The partition is analysed from its M6 pins and the top down to those pins, so the
two drops add along the path from a bump to a cell. The limit of 3% per rail is
split as 1.0% in the partition and 2.0% in the top, which is 7 mV and 14 mV at the
0.70 V of the typical corner where the drop is analysed. The top takes the larger
share because its straps are long and carry the current of all four partitions.
The SRAM power for the analysis is 6 mW for each ``fakeram7_64x256`` and 2 mW for
each ``fakeram7_256x32``, 56 mW of macros in each partition and 8 mW in the top.

A partition draws 94.5 mW at the typical corner on the workload (egq-16), which
is 135 mA on each rail, and the top with its partitions 423.6 mW (oqs-12), which
leaves 45 mW (65 mA) for the top's own cells and flow-table macros, most of it
in the north strip at the centre. Sign-off feeds the grid at its M9 straps as
ideal supplies, and loads each partition as a current into the middle of each
of its M6 pins. The partition's M6 straps stand in pairs every 5.4 um, and 28
pairs fit in its core (29 would span 151.87 um against 149.04 um), so each of
the 28 pins on a rail carries 4.82 mA of the 135 mA. The placed partition of
599f451 has 28 pins on each rail.
All of a partition's current therefore leaves along its vertical centre line,
and the M7 to M9 grid is placed on those lines. Its pitches divide the
partitions' pitch of 274 um, so every partition sees the same grid.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - layer
     - width (um)
     - pitch of a net (um)
     - placement
   * - M6
     - 0.288
     - 5.4
     - straps in the strips; over a partition its own pins, VSS 0.384 um below
       VDD
   * - M7
     - 0.544
     - 5.48 (274 / 50)
     - a VSS and a VDD strap 0.096 um apart, either side of each centre line
   * - M8
     - 0.8
     - 5.4
     - a VSS and a VDD strap 0.56 um apart over every pair of partition pins,
       each overlapping its own pin, so that its V6 and V7 arrays nearly stack
   * - M9
     - 1.6
     - 21.077 (274 / 13)
     - a VSS and a VDD strap 1.0 um apart, either side of each centre line

The wires have 0.38 ohm a square on M6 and 0.401 on M7 to M9, and a cut has
8.2 ohm on V6 and V7 and 6.3 ohm on V8. For one partition pin, with its 4.82 mA,
the path and its share of the drop are about:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - resistance (ohm)
     - drop (mV)
   * - M6 pin, about 0.2 um from the middle to the V6 array
     - 0.26
     - 1.25
   * - V6 array at a 78 nm cut pitch (7 x 4 cuts)
     - 0.29
     - 1.40
   * - M7, about 0.3 um from V6 to V7
     - 0.22
     - 1.06
   * - V7 array (7 x 10 cuts)
     - 0.12
     - 0.58
   * - M8, about 1 um to the M9 strap
     - 0.5
     - 2.41
   * - V8 array (7 x 14 cuts)
     - 0.06
     - 0.29

which is 7.0 mV (1.0%) against the top's 14 mV. A drop analysis of the
placed top of oqs-13, with these powers, gives 0.79% on VDD and 0.81% on VSS,
an estimate, since sign-off's own check needs a routed top. The grid of oqs-12 had its
M7 straps at 10.8 um and M8 at 21.6 um, not placed from the partitions. There
the current ran up to 7 um along the M6 pins to the nearest M7 strap (17 mV of
the 34.8 mV), then along M7 to an M8 strap, and the drop reached 4.97%.

Threshold voltages
------------------

RVT is the primary threshold voltage, for flip-flops and bus repeaters. LVT serves
timing repair. SLVT goes to the clock spine and trunks and to the worst paths. At
the planned counts the 25% limit allows 6,000 SLVT cells in a partition and 4,000
among the top's own cells. The repeaters of the broadcast and dequeue buses are
at least 6,000 cells, more than the whole SLVT allowance of the top, and RVT
repeaters meet the bus budgets, so they stay RVT. The share is measured for each
level over its own cells after routing.

SLVT reaches the worst paths after routing, in a stage of threshold-voltage
swaps on the routed database (``flow/common/vt_stage.tcl``). The
kit's RVT, LVT and SLVT flavours of a cell have the same outline, pins and
routing obstructions, and their layouts differ only in the implant layers, so
a swap keeps every wire and needs no new route. On extracted parasitics the
stage makes each cell on a path that misses setup (with 10 ps of margin) one
flavour faster, then each driver of a net over the slew limit, round by round,
and keeps a swap only while every hold check through the cell keeps 10 ps and
no hold check ends worse than before. Swaps to SLVT stop at 20% of the level's
cells, under the 25% limit. In the partition every cell that drives a clock net,
the clock gates among them, is made SLVT first, which lowers the tree's
insertion and skew together. The top's tree, balanced to the partitions'
insertion, keeps its flavours.

Constraints
-----------

The constraints are written for each level and mode, and every mode is timed at
SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - ``func``
     - ``shift``
   * - clocks
     - ``core_clk`` 1.163636 ns, ``hclk`` 2.5 ns (top only), asynchronous
     - every clock 10 ns
   * - case analysis
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - ``scan_en`` = 1, ``scan_mode`` = 1
   * - port budgets
     - ingress, egress, AHB-Lite and scan ports
     - scan ports
   * - clock crossings
     - bounded by ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``
     - none

In every mode the uncertainty is 35 ps for setup and 8 ps for hold.
OCV is 5% early and late on cells and nets. At SS an aging derate adds 4% late on
cell delays and 2% late on net delays. Maximum transition is 80 ps on data nets
and 50 ps on clock nets. Port drivers are ``BUFx4_ASAP7_75t_R`` and port loads
10 fF.

The data paths of the ``hclk`` to ``core_clk`` crossing are bounded by one period
of the capturing clock. The held value is sampled only after the request or
acknowledge has passed two synchronizer stages, so one period leaves a full cycle
of margin.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, so the clock
insertion delay does not enter them. The budgets of the top are fixed by the
requirements.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay
     - output delay
     - left inside, input
     - left inside, output
   * - ``ing_*``
     - ``func``
     - 525 ps
     - 465 ps
     - 604 ps
     - 664 ps
   * - ``egr_*``
     - ``func``
     - 465 ps
     - 525 ps
     - 664 ps
     - 604 ps
   * - ``ahb_*``
     - ``func``
     - 1.25 ns
     - 1.25 ns
     - 1.215 ns
     - 1.215 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``func``
     - 581.8 ps
     - 581.8 ps
     - 546.8 ps
     - 546.8 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``func``
     - 1.25 ns
     - 1.25 ns
     - 1.215 ns
     - 1.215 ns
   * - ``scan_*``
     - ``shift``
     - 2.5 ns
     - 2.5 ns
     - 7.465 ns
     - 7.465 ns

The time left inside is the period less the delay and the setup uncertainty. In
functional mode the scan ports carry no data, but the scan flip-flops' SI pins
are still timed, so each scan port gets half a cycle of its chain's clock. For
``core_clk`` that is the least the specification's limits allow (0.58 ns). On
the ingress side it includes the wire from the north pins to the flow-table
macros at the centre, which sample ``ing_tag`` at E0 with no register in between.
The minimum delay is 0 at every port.

The partition budgets follow from the pipeline. The broadcast gets one cycle from
the E1 register of the top to the E2 register of the partition, the grant one
cycle from E2 in the south strip to E3, and the dequeued cell one cycle from the
E6 register of the partition to the E7 register of the top. ``gr_hold`` and the
free reports are registered in the partition and registered again in the top
before any logic reads them, so each has one cycle from register to register. This subsection will be completed from the partition constraints when they
land. Still to come are the input delays of ``bc_*``, ``cfg_*``, ``gr_valid`` and
``gr_port``, the output delays of ``fr_*``, ``gr_hold`` and ``dq_*``, and for each
of these the share of the cycle left to the wire of the top.

Scan
----

Every flip-flop except those of the synchronizers and ``ready_level`` is on a scan
chain. The partition has 2 chains, whose scan pins are on its north edge. The top
has 8: chains 0 to 3 each pass through one chain of two neighbouring partitions
(``u_egq0`` and ``u_egq1``, or ``u_egq2`` and ``u_egq3``), chains 4 to 6 hold
the other ``core_clk`` flip-flops of the top and chain 7 its ``hclk``
flip-flops. The global placement stage stitches the chains on the placed
flip-flops.

The scan ports are on the west edge beside the south strip, and in functional
mode each has half a cycle of its chain's clock outside (`Port budgets`_).
Every chain therefore starts and ends on the free top flip-flop nearest its
port, and never on a synchronizer stage. The west end holds no ``core_clk``
flip-flop outside the synchronizers, so the ends are the first ``core_clk``
flip-flops east of it, 299 to 441 um from the ports in oqs-22. A partition's
scan output comes about 510 ps into the cycle (the clock-to-output of its
view), so on the way back from the second partition a chain takes a top
flip-flop every 300 um along the north strip. A lockup latch on ``core_clk``
stands wherever a chain passes from one clock tree to another, three in each of
chains 0 to 3, and is placed by the next scan input, so that the skew between
the trees meets half a cycle of hold margin. The tree builder hangs the
latches on upper nets of the drop trees, one of them 156 um from its driver
with 259.4 ps of clock slew in release-02, so the tree stage moves each to the
nearest leaf buffer of an ungated drop tree, through a buffer half way where
that is over 40 um (oqs-27, oqs-29). Chains 4 to 6 each take every
third of the remaining flip-flops of each strip, out along the strip on every
other one of them and back on the rest, first in the south strip and then in
the north.

Chains 0 to 3 are the longest, at 5,220 and 5,221 flip-flops in oqs-22, which
take about 52 us to load at 100 MHz. The chains as stitched are listed in the
integration notes.

Verification
------------

The interface specification and the reference model in ``model/`` come before the
RTL. The self-checking top-level testbench is written from the specification and
checks every cell and packet end to end: order within each port and class, counted
drops only, no duplicates, the latency rule and the credit rules. The partition is
tested where it stands, inside the top.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``test=workload``
     - sustained load of one cell per cycle, prints
       ``FIGURE ingress_cells_per_kcycle`` and ``FIGURE egress_cells_per_kcycle``
       over the steady-state window, gives the activity for power
   * - ``test=latency``
     - cells through an idle core with one to four competing cells and with
       multicast copies; unicast and multicast cells into empty queues while
       other ports are backlogged; a cell for ports 0 and 5 after
       ``CTRL.EGR_EN`` returns to 1 with 14 ports backlogged; and cells into
       empty queues after twelve ports held at a ``CREDIT[q].LIMIT`` of 1 get
       their credits back at one edge; unicast cells into empty queues one to
       three cycles after a cell for 6, 10 or 15 other ports or for all 16,
       sent without a pause between. Every copy admitted for a ready port with
       nothing else pending must be sampled within 12 cycles, except the sixth
       and later express copies of one cell, which are held to
       8 + max(2, *k* - 1) + *j* cycles. Prints ``FIGURE empty_queue_latency_cycles``
       over the copies held to 12 cycles, ``FIGURE late_copy_latency_cycles``
       over the later copies, and ``FIGURE express_latency_cycles`` for a
       unicast cell with the other 15 ports backlogged
   * - ``test=incast``
     - sustained incast on one port while a second class starts
   * - ``test=core_reset``
     - AHB accesses during a core reset, in mid-traffic and in the first cycle
       after it, a counter read across a core reset, and a core reset that falls
       just before an ``hclk`` edge while a core-side access waits
   * - ``test=hclk_reset``
     - ``hresetn`` during a flow-table write, and a write and a read in the first
       cycle after ``hresetn`` rises
   * - ``test=thresholds``
     - whole packets while a class count crosses its threshold in mid-packet, and
       a packet cut by the guard at its third cell that stays cut after the count
       falls
   * - ``test=credits``
     - credit pulses and limits, the MAC model's reassembly by port, source and
       class, interleaved packets of one source in two classes to a port short
       of credits, and an incast of 24-cell packets with credits returned only
       for whole packets at the reset limit
   * - ``test=registers``
     - reset values and fields of every register, ``CREDIT`` included, and a
       flow-table entry rewritten in the middle of a 24-cell packet
   * - ``test=misses``
     - invalid flow entries, and class codes 4 to 7, at and above ``NUM_CLASSES``

The goals are at least 995 cells per 1,000 cycles in and out and at most 12
cycles of empty-queue latency. Sign-off runs the testbench on the RTL and the
netlists, coverage, mutants, equivalence, clock-domain crossings, timing in both
modes at SS and FF, physical checks, IR drop, DRC and LVS for each level. The
project adds its own scripts for a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing, skew and insertion delay across both levels, utilization, the SLVT share
and the clock-trunk layers.

As built
--------

Release 1.0 (commit bde1304) was built by the release run release-02, one
``make signoff`` begun on 9e0d82d in an empty build folder and continued on
bde1304 after its first top route stopped. The structures are those derived
above. Their figures in that run:

.. list-table::
   :header-rows: 1

   * - item
     - partition ``egq``
     - top ``oqs``
   * - outline
     - 264 x 151.2 um, 39,917 um2
     - 1,102 x 257.2 um, 283,434 um2
   * - standard cells, utilization
     - 46,397 placed, 51.6%
     - 49,458 placed outside the partitions, 59.9% with the partitions as macros
   * - SLVT share
     - 0.0%
     - 0.7%
   * - detailed route
     - no violation, 53 min on 8 threads
     - no violation after 7 iterations, 69 min on 8 threads
   * - clock arrival at SS
     - partition pins 396.9 to 429.8 ps; registers 260 to 330 ps after their partition's pin
     - top registers 712.0 to 803.7 ps; 803.7 ps of insertion and 146.5 ps of skew across both levels, against 600 ps and 100 ps
   * - clock-trunk wire off its layers
     - 866.3 um of 6,803.2 um, 301.9 um of it pin access, 292 violations
     - 309.1 um of 10,930.1 um, 137.3 um of it pin access, 73 violations
   * - static IR drop (share)
     - 0.57% VDD, 0.60% VSS (1.0%)
     - 1.10% VDD, 1.18% VSS (2.0%)
   * - setup at SS, hold at FF
     - -101.8 ps, -19.7 ps
     - -770.0 ps, -22.8 ps; flat across both levels -770.0 ps and -66.8 ps
   * - data pins over 80 ps at SS
     - 3,052
     - 4,753

The clock and timing targets are missed at both levels, as the sign-off pending
list records. The partition's tree and the top's spine each take more than their
share of the insertion budget, and the top's register access paths, which cross
a partition, set its setup figure; the register block has been pipelined since
(rtl-05).

References
----------

- Seung Yeob Nam, Dan Keun Sung and Yoon-Young An, *Quasi-Shared Output Buffered
  Switch*, sections 2.1 and 2.2.
- Xuan Eryong and Wang Yunzhu, *A scheduling algorithm based on an input-buffered
  crossbar*, Radio Engineering, 2010, no. 1, section 2.
