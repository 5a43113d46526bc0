Shamal-OQS interface
====================

Shamal-OQS (top module ``oqs``) accepts one 64-byte cell per ``core_clk`` cycle
from the ingress buffer block, stores each admitted cell once in every egress-queue
partition that serves one of its destination ports, and sends one cell per cycle to
the egress MAC block. Its registers are reached over AHB-Lite on ``hclk``. This
document states what is seen at the ports and registers of ``oqs`` and of the
partition ``egq``, in enough detail to verify either from it. Sizes and the
reasons behind them are derived in the plan.

Cycles are ``core_clk`` cycles unless stated otherwise. A signal is sampled on the
rising edge of its clock. Edge E0 is the edge at which a cell is accepted, and
edge E\ *n* lies *n* cycles later.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``NUM_CLASSES``
     - 4 (legal 4 to 8)
     - traffic classes per egress port; class codes at or above it are dropped
   * - ports
     - 16
     - egress ports 0 to 15; partition *p* serves ports 4\ *p* to 4\ *p*\ +3
   * - sources
     - 17
     - ingress ports 0 to 15 and the management source 16
   * - buffer
     - 256 cells
     - per partition, in 4 banks of 64
   * - guard
     - 192
     - partition count above which no further cell enters that partition
   * - longest packet
     - 24 cells
     - 1,536 bytes, enough for a 1,522-byte tagged frame

Port widths and register layouts do not change with ``NUM_CLASSES``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     -
     - core clock, 859.375 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously, released at any time
   * - ``hclk``
     - in
     -
     - fabric clock, at most 400 MHz, asynchronous to ``core_clk`` and at any ratio
       to it
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``ing_valid``
     - in
     - core
     - a cell is offered in this cycle
   * - ``ing_data[511:0]``
     - in
     - core
     - cell payload, byte 0 in bits 7:0
   * - ``ing_tag[31:0]``
     - in
     - core
     - cell tag, see `Cell tags`_
   * - ``ing_ready``
     - out
     - core
     - the core takes a cell offered in this cycle
   * - ``ing_slot[4:0]``
     - out
     - core
     - frame slot of this cycle, 0 to 16
   * - ``ing_xoff[7:0]``
     - out
     - core
     - bit *c* high while class *c* is at or over its pause threshold in any partition
   * - ``egr_valid``
     - out
     - core
     - a cell is on the egress bus
   * - ``egr_port[3:0]``
     - out
     - core
     - egress port of the cell
   * - ``egr_data[511:0]``
     - out
     - core
     - cell payload as received
   * - ``egr_tag[31:0]``
     - out
     - core
     - egress tag, see `Cell tags`_
   * - ``egr_credit[15:0]``
     - in
     - core
     - bit *q* high for one cycle returns one cell of room in port *q*'s MAC FIFO
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan chains; ``scan_out`` is 0 in the RTL and is wired by scan insertion

Cell tags
---------

A cell from ingress port *s* (slot 0 to 15) carries a port tag. The flow index
selects a flow-table entry, which gives the destination ports and class.

.. list-table:: Port cell tag (``ing_tag``, slots 0 to 15)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``FLOW``
     - flow-table index
   * - 15:10
     - ``LENM1``
     - valid bytes in the cell, minus one (1 to 64 bytes)
   * - 16
     - ``SOP``
     - first cell of a packet
   * - 17
     - ``EOP``
     - last cell of a packet
   * - 31:18
     -
     - ignored

A management cell (slot 16) carries its own destinations and class and is not
looked up.

.. list-table:: Management cell tag (``ing_tag``, slot 16)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``DEST``
     - destination port bitmap
   * - 18:16
     - ``CLASS``
     - traffic class
   * - 24:19
     - ``LENM1``
     - valid bytes minus one
   * - 25
     - ``SOP``
     - first cell of a packet
   * - 26
     - ``EOP``
     - last cell of a packet
   * - 31:27
     -
     - ignored

.. list-table:: Egress tag (``egr_tag``), and the partition's ``bc_tag`` and ``dq_tag`` in bits 15:0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``LENM1``
     - as received
   * - 6
     - ``SOP``
     - as received
   * - 7
     - ``EOP``
     - as received
   * - 12:8
     - ``SRC``
     - ingress source, 0 to 15, or 16 for a management cell
   * - 15:13
     - ``CLASS``
     - class of the packet, taken at its start cell
   * - 31:16
     -
     - 0

The payload and the fields ``LENM1``, ``SOP`` and ``EOP`` pass unchanged. Bytes
beyond the length are carried as received.

Both buses carry a 32-bit tag, wider than the formats need. The ingress formats
end at bit 26, so ``ing_tag[31:27]`` is never read. The egress tag holds only the
16 bits that the partitions carry in ``dq_tag``, so ``egr_tag[31:16]`` is tied
to 0.

Ingress
-------

``ing_ready`` is low during a core reset and while the flow table is cleared after
it (`Resets`_), and while ``CTRL.ING_EN`` is 0. Otherwise it is high: the core never
back-pressures a cell, and drops what it cannot store. A cell is accepted at an edge
where ``ing_valid`` and ``ing_ready`` are both high.

The slot counter starts at 0 in the first cycle in which ``ing_ready`` is high
after a core reset, and then counts 0, 1, ..., 16, 0, ... in every cycle, whatever
``ing_ready`` does later. ``ing_slot`` shows it, and is 0 before it starts. A cell
accepted in slot *s* belongs to source *s*. Cells of one packet from one source
arrive in order, and a source sends its packets one after another.

Admission
---------

Admission works per packet and per destination partition. For each source the
core keeps the destination bitmap and class of the packet that it has open. The
core also keeps, for each partition *p*, a count ``occ[p][c]`` of its buffer entries
of each class *c* and their total ``tot[p]``. An entry is counted from the cycle after
the cell is admitted (cells in flight included) until its free report reaches the
counts. The partition registers ``fr_valid`` at the edge after the one at which it
chooses the entry's last copy, the top registers the report once more, and the
counts fall at the edge after that. For a last copy chosen at E4 the report is on
``fr_valid`` from E5 and the counts fall at E7, so the admission registered at E7
still counts the entry and the one registered at E8 does not.

A start cell (``SOP`` = 1) opens a packet:

1. A port cell reads flow-table entry ``FLOW``. If the entry's ``VALID`` bit is 0,
   or its ``CLASS`` is ``NUM_CLASSES`` or more, the packet is dropped and its cells
   are counted in ``DROP_MISS``. A management cell takes ``DEST`` and ``CLASS`` from
   its tag, and a class code of ``NUM_CLASSES`` or more is dropped in the same way.
2. Each partition *p* that serves a destination port is kept when
   ``occ[p][c]`` is below ``THRESH[c].ADMIT`` and ``tot[p]`` is 192 or less.
   The destination ports of the other partitions are removed.
3. The resulting bitmap is stored as the source's open packet.

A continuation cell (``SOP`` = 0) takes the stored bitmap and class and never
reads the flow table. Each partition in the bitmap whose ``tot[p]`` is above 192 is
removed, from this cell and from the stored bitmap. The packet stays cut in that
partition until its source's next start cell, even when ``tot[p]`` falls to 192 or
less before its next cell. Its ports receive it without its end cell, and the
egress MAC closes it at the next start cell from the same source and class. A cell
whose bitmap is left empty is dropped and counted in ``DROP_FULL``, unless it
belongs to a packet counted in ``DROP_MISS``. An end cell (``EOP`` = 1) closes the
packet, and a continuation cell with no open packet is dropped and counted in
``DROP_FULL``. A start cell that arrives while a packet is open replaces it.

The counts used are those at the start of the cycle. An admission and a free
report of one partition in one cycle both take effect. Each admitted cell takes one
buffer entry in every partition in its bitmap, however many of that partition's
ports it goes to. ``ing_xoff[c]`` is registered from the counts at the start of
each cycle, so it follows them by one cycle. It is high while ``occ[p][c]`` is
``THRESH[c].PAUSE`` or more for some *p* (always, where ``PAUSE`` is 0). Bits at or
above ``NUM_CLASSES`` are 0.

Every accepted cell is either sent to each port of its final bitmap or counted in
exactly one drop counter.

Queues and scheduling
---------------------

Each egress port has one first-in first-out queue for each class. Cells of one
port and class leave in the order in which they were accepted. Cells of one
packet leave in order and, unless the guard cut the packet, all of them leave.
Packets of one source in different classes can interleave on a port, so the egress
MAC reassembles by source and class, which ``egr_tag`` carries. Every cell of a
packet carries the class taken at its start cell, and a source's packets of one
class leave a port in order, so the MAC has at most one open packet for each
source and class on each port.

On each grant the port's scheduler picks a class by deficit-weighted round robin.
The scheduler of port *q* holds a class pointer ``ptr`` and a deficit ``def[c]`` for
each class, all 0 after reset. The effective quantum of class *c* is
``QUANTUM[c]``, or 64 where the register holds less. The length of a cell is
``LENM1`` + 1.

1. Let *c* be ``ptr``. If queue *c* holds a cell and ``def[c]`` is at least the
   length of its head cell, class *c* is served.
2. Otherwise the pointer moves to the first class after *c* in circular order
   (*c* + 1, ..., ``NUM_CLASSES`` - 1, 0, ..., *c*) whose queue holds a cell,
   ``def`` of that class grows by its quantum, and that class is served. If queue *c*
   is empty, ``def[c]`` becomes 0.
3. The served class's ``def`` falls by the length of the cell sent. If its queue
   then holds no cell that the decision could see, its ``def`` becomes 0.

A queue holds the cells that were accepted four or more cycles before the edge at
which the decision is registered (a cell accepted at E0 can be chosen at E4 at the
earliest). Because the egress bus shows a decision four cycles after it is made,
a testbench can replay the scheduler from what it sent and what it saw leave.

A cell admitted at E1 for port *q* while no other cell is pending for *q* (the
pending count of `Egress arbiter and credits`_ without this cell, less a grant to
*q* at E1, is zero) is the lead cell of *q*. This holds for a multicast copy as
for a unicast cell. The first grant to *q* after E1 is the lead grant, and a
grant at E1 is not. The
decision of the lead grant applies steps 1 to 3 with every queue of *q* other than
the lead cell's class taken as empty, so it sends the lead cell. If the pointer is
at another class, that class's ``def`` becomes 0, the pointer moves to the lead
cell's class and its ``def`` grows by its quantum. Every cell admitted for *q*
before the lead cell has been sent on an earlier grant, so the lead cell is at the
head of its queue. Other grants follow steps 1 to 3 as they stand.

Egress arbiter and credits
--------------------------

For each port the core counts the cells admitted for it and not yet granted
(pending) and the cells granted and not yet returned by ``egr_credit`` (outstanding).
A cell admitted at E1 counts as pending from E1. Port *q* is eligible in a cycle when

- its pending count is not zero,
- its outstanding count is below ``CREDIT[q].LIMIT``,
- the partition's ``gr_hold`` bit for *q* was low in the previous cycle (the top registers it),
- ``CTRL.EGR_EN`` is 1, and
- *q* was not granted in either of the two previous cycles.

Port *q* is ready in a cycle when it meets the second, third and fourth of these
conditions (credit, a low ``gr_hold`` bit and ``CTRL.EGR_EN``). A port becomes
express at E1 when the cell admitted at E1 has that port in its final bitmap,
unicast cell and multicast copy alike, the port has no other cell pending (its
pending count without this cell, less a grant to it at E1, is zero), and the port
is ready in the cycle that begins at E1. It stays express until its grant while it
stays ready. In any cycle in which it is not ready it stops being express, and its
cell then waits as that of a plain port, so a port held by credit, ``gr_hold`` or
``CTRL.EGR_EN`` keeps no place ahead of ports that become express later. A grant at
E1 to a port that becomes express at E1 does not end its express state. Its age as
an express port counts from E1, and of ports that become express at the same edge
the lower-numbered one is the older. An express port that has not been granted by
E1 + 5 is overdue from the cycle that begins at E1 + 5, because a grant registered at
E1 + 6 or later is sampled more than 12 cycles after E0.

In every cycle in which a port is eligible exactly one port is granted. If an
express port is eligible, the grant goes to the eligible express port that became
express first among those that are not overdue, and to the overdue one that
became express first when every eligible express port is overdue. If no express
port is eligible, the grant goes to the first
eligible port after the last granted port, in increasing order with wrap-around
(port 0 first after reset). Every grant moves the last granted port, express
grants included.

A grant registered at E2 puts its cell on the egress bus at E7, so a cell accepted
at E0 into an empty queue of an idle core is sampled by the MAC at E8: a latency
of 8 cycles. Every cell granted ahead of it while it is eligible adds one cycle,
and so does a cell of its own port granted in the two cycles before its own could
be (the three-cycle spacing).

An express port is granted ahead of every port that is not express, however many
are backlogged. A port that is not overdue is granted ahead of every overdue port,
and ahead of every port that became express after it. An express cell is always
its port's lead cell (`Queues and scheduling`_), so the express grant sends it,
even when the decision already sees a later cell of another class for the port.

The latency rule covers a cell into an empty queue, which is a unicast cell or
multicast copy admitted for a port that has no other cell pending and is ready,
and whose port stays ready until its grant. Until it is overdue, such a cell is
sampled by the MAC at most 8 + *s* + *a* cycles after E0. Here *s* (0 to 2) is
the spacing of its own port, and *a* counts the express ports granted ahead of
it: the older ports that are not overdue, and the lower-numbered copies of its
own cell. The two terms overlap, because a port granted while the cell waits out
its spacing does not delay it.

A unicast cell into an empty queue is sampled within 12 cycles, whatever cells
were admitted before it. Its spacing has ended by E1 + 3, and every port that
became express before E1 is overdue from E1 + 5, so the cell is granted at E1 + 5
at the latest. For a multicast cell admitted at an edge at which no port is
express, its first five express copies in port order are sampled within
8 + max(2, *k* - 1) cycles for the *k*-th copy, which is 12 cycles at most. Its
sixth and later copies are overdue before their grant and are sampled within
8 + max(2, *k* - 1) + *j* cycles, where *j* counts the ports that became express
after E1 and were granted before the copy. With no later cell into an empty
queue *j* is 0, and the sixteenth copy is sampled within 23 cycles. The copies of
a multicast cell admitted while other express ports wait meet 8 + *s* + *a* and
can take more than 12 cycles.

With the other 15 ports backlogged and no other express cell an express cell
takes 8 to 10 cycles. While cells into empty queues arrive in every cycle, ports
that are not express get no grant and overdue ports get none either, so *j* has
no bound.

Packets must not exceed the longest packet of `Parameters`_. The egress MAC's room
for port *q* must then be at least 17 x ``NUM_CLASSES`` x 23 + 1 cells (1,565 at
``NUM_CLASSES`` = 4 and 3,129 at 8), and ``CREDIT[q].LIMIT`` must not exceed that
room. A MAC that returns the credits of a packet only when the packet is complete,
or closed by the next start cell of its source and class, then never stops a port.
A ``LIMIT`` below that value can stop a port for good, and choosing it is the
integrator's responsibility.

A grant increases the port's outstanding count at its grant edge, and a pulse on
``egr_credit[q]`` decreases it at the edge that ends the pulse's cycle, so the
first grant that the returned credit allows is registered one edge later. A grant
and a pulse at one edge leave the count unchanged. A pulse is ignored when the count
is 0 at the start of its cycle, even if a grant at the same edge raises it. Lowering ``CREDIT[q].LIMIT`` below the outstanding count stops grants to
*q* until enough credits return. ``egr_valid`` is high for one cycle per cell, and
``egr_port``, ``egr_data`` and ``egr_tag`` are 0 when it is low.

Registers
---------

The register file is an AHB-Lite slave on ``hclk``. Every access is taken as a
32-bit word access at ``ahb_haddr[15:2]`` (``ahb_hsize`` and ``ahb_haddr[1:0]``
are ignored). Transfers with ``ahb_htrans`` IDLE or BUSY get a zero-wait OKAY.
NONSEQ and SEQ transfers are taken alike, so only ``ahb_htrans[1]`` is read. ID,
PARAM and STATUS live in the ``hclk`` domain and answer without wait states. Every
other address is core-side: the access crosses to ``core_clk`` by a four-phase
request and acknowledge, and the data phase is extended with
``ahb_hreadyout`` = 0 until it completes. The number of wait states is not
fixed. It depends on the phase between the two clocks, and a flow-table access
also waits for slot 16. While the core is not ready
(``STATUS.CORE_READY`` = 0), a core-side access ends with the two-cycle ERROR
response, and so does one that is waiting when the core becomes not ready.
``STATUS.CORE_READY`` and the ERROR decision read the same synchronized level
(`Resets`_). A core-side
write or read takes effect at most once. Reserved addresses read 0 and ignore
writes. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F515301
     - identification
   * - 0x0004
     - ``PARAM``
     - RO
     - 0x00041004
     - [7:0] ``NUM_CLASSES``, [15:8] ports (16), [23:16] partitions (4)
   * - 0x0008
     - ``CTRL``
     - RW
     - 0x3
     - [0] ``ING_EN``: ``ing_ready`` may rise; [1] ``EGR_EN``: the arbiter may grant
   * - 0x000C
     - ``STATUS``
     - RO
     - 0x0
     - [0] ``CORE_READY``
   * - 0x0100 + 4\ *c*
     - ``THRESH[c]``
     - RW
     - 0x01000100
     - [8:0] ``ADMIT``, [24:16] ``PAUSE``, for class *c* = 0 to 7
   * - 0x0140 + 4\ *c*
     - ``QUANTUM[c]``
     - RW
     - 0x40
     - [11:0] DWRR quantum of class *c* in bytes
   * - 0x0180 + 4\ *q*
     - ``CREDIT[q]``
     - RW
     - 17 x 23 x ``NUM_CLASSES`` + 1 (0x61D)
     - [11:0] ``LIMIT``, cells that port *q* may have outstanding
   * - 0x0200
     - ``CNT_IN``
     - RO
     - 0
     - cells accepted
   * - 0x0204
     - ``CNT_OUT``
     - RO
     - 0
     - cells sent on the egress bus
   * - 0x0208
     - ``DROP_MISS``
     - RO
     - 0
     - cells dropped for an invalid flow entry or a class code of ``NUM_CLASSES`` or more
   * - 0x020C
     - ``DROP_FULL``
     - RO
     - 0
     - cells dropped with no destination left, or with no open packet
   * - 0x0240 + 4\ *p*
     - ``OCC[p]``
     - RO
     - 0
     - [8:0] ``tot[p]`` of partition *p* = 0 to 3
   * - 0x1000 + 4\ *i*
     - ``FLOW[i]``
     - RW
     - 0 (cleared)
     - [15:0] ``DEST``, [18:16] ``CLASS``, [31] ``VALID``, [30:19] stored only; *i* = 0 to 1023

Unused fields read 0. Counters are 32 bits and wrap. ``THRESH`` and ``QUANTUM``
of classes at or above ``NUM_CLASSES`` hold and read back what is written, and
have no effect. A written register takes
effect for every admission decision and grant after the write's response, and a
quantum within 8 cycles after it. Its effect on cells already admitted or queued is
free to come a few cycles earlier or later. Writes to ``THRESH``, ``QUANTUM``,
``CREDIT`` and ``CTRL`` may be made in mid-traffic.

The flow table is read by the lookup in slots 0 to 15 and by register access only in
slot 16, so a lookup and a register access never meet. A flow-table access waits
for the next slot 16, up to 17 cycles. A write to an entry in mid-traffic takes
effect for start cells accepted after the write's response; for cells accepted
before it, the old or the new entry may be used.

Resets
------

``core_rst_n`` resets the core domain: every queue, buffer, count, counter,
core-side register and pending transfer. It has an effect within 4 cycles of its
fall, and from then until ``ing_ready`` rises again ``ing_ready``, ``ing_xoff`` and
``egr_valid`` are low and ``egr_credit`` is ignored. Cells accepted before it and not
yet sent are lost, and are not counted. ``egr_valid`` may still be high in the first
4 cycles after the fall. After the release the core clears all 1,024 flow-table
entries (256 cycles) and raises the core-ready level. ``ing_ready`` rises once
the level has reached the ``hclk`` logic and been seen back in the core, so that a
core-side access made when the first cell is accepted is answered OKAY. It rises
more than 263 ``core_clk`` cycles plus three ``hclk`` cycles, and at most 265
``core_clk`` cycles plus four ``hclk`` cycles, after the release of ``core_rst_n``.
The reset synchronizer, the level's ``hclk`` synchronizer and the ``core_clk``
synchronizer on its way back can each add one cycle of their clock when their
first stage resolves late.

The core-ready level is cleared at once by ``core_rst_n``, and passes two further
``hclk`` stages, which ``core_rst_n`` does not clear, before any ``hclk`` logic
reads it. ``STATUS.CORE_READY`` and the ERROR response therefore follow a fall of
``core_rst_n`` after two to three ``hclk`` edges. A core-side access that starts in
that window waits, and then ends with the two-cycle ERROR response. The flow-table
clear keeps the level low for far longer than three ``hclk`` cycles after every core
reset. A pulse of any width, even one shorter than an ``hclk`` cycle that falls and
rises between two ``hclk`` edges, is a full core reset, and the level stays low from
its fall until the clear has ended. The ``hclk`` domain keeps working during a core
reset.

``hresetn`` resets the ``hclk`` domain alone: the AHB-Lite slave returns to idle
with ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = OKAY, and traffic goes on. A
core-side transfer that was waiting is abandoned on the bus. It may still take
effect in the core, but only with the address and data of that transfer, and
before any later transfer takes effect. The first transfer after ``hresetn``
rises, in the first ``hclk`` cycle, is taken. ``hresetn`` does not clear the
core-ready level, so ``STATUS.CORE_READY`` and core-side accesses are unaffected
by it.

No port accepts a transfer while the logic behind it is in reset. The held address,
write data and read data of the crossing have no reset and load only at their own
handshake step, so a reset of one side never changes what the other side samples.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - an enqueue write and a dequeue read on one link RAM in one cycle
     - an enqueue writes a link unless its class queue is empty at the start of
       the cycle (a cell that the same cycle's decision takes still counts). The
       read goes first. The write enters the port's pending-link FIFO when it meets
       a link read or the FIFO holds an entry, and the FIFO drains one entry in
       every cycle without a link read. A read whose address is in the FIFO takes
       the newest matching entry.
   * - a decision that takes the only cell of a port's class queue, and the next
       cell of that class entering the queue at the same edge
     - the entering cell becomes the head of the queue. Two unicast cells of one
       port and class, accepted one cycle apart by an idle core, meet in this way
       and leave after 8 and 10 cycles
   * - a bank write and a bank read in one cycle
     - never on one bank: the allocator skips the bank being read
   * - an admission and a free report of one partition in one cycle
     - both apply to ``occ`` and ``tot``
   * - a lookup and a flow-table register access
     - never in one cycle (slots 0 to 15 and slot 16)
   * - a credit pulse and a grant on one port in one cycle
     - both apply; the outstanding count is unchanged
   * - a register write and traffic
     - as in `Registers`_; the order is otherwise free
   * - an AHB access and a core reset
     - ERROR response, also for a waiting transfer, from two to three ``hclk``
       edges after the fall of ``core_rst_n``
   * - a flow-table write and an open packet of that flow
     - the open packet keeps the bitmap and class of its start cell
   * - express and plain ports in one cycle
     - an eligible express port is granted first
   * - two eligible express ports in one cycle
     - the one that is not overdue is granted; of two that are both overdue or
       both not, the one that became express first
   * - two ports that become express at the same edge
     - the lower-numbered one is the older, and is granted first while both are
       eligible
   * - a lead cell and a later cell of another class for one port, both visible
       to the decision of the lead grant
     - the lead cell is sent
   * - two AHB transfers
     - in order; the second waits in its address phase while the first is extended

Partition ``egq``
-----------------

The partition is hardened once and placed four times. All of its ports are on
``core_clk`` and it has no register access of its own.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronous reset, active low, driven by a top register
   * - ``bc_valid``
     - in
     - a cell for this partition
   * - ``bc_dest[3:0]``
     - in
     - local destination ports of the cell
   * - ``bc_data[511:0]``, ``bc_tag[15:0]``
     - in
     - payload and tag
   * - ``fr_valid``, ``fr_class[2:0]``
     - out
     - registered at the edge after the last copy's class and address are chosen:
       one buffer entry of that class was freed
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[15:0]``
     - in
     - configuration write; address 0 to 7 sets ``QUANTUM`` of that class (bits 11:0)
   * - ``gr_valid``, ``gr_port[1:0]``
     - in
     - grant for local port ``gr_port``
   * - ``gr_hold[3:0]``
     - out
     - registered with the FIFO's count: bit *q* is high in exactly the cycles in
       which port *q*'s pending-link FIFO holds 12 or more entries. A link write
       enters the FIFO when it meets a link read or the FIFO holds an entry
       (`Where requests meet`_)
   * - ``dq_valid``, ``dq_port[1:0]``, ``dq_data[511:0]``, ``dq_tag[15:0]``
     - out
     - registered dequeued cell; port, data and tag are 0 when ``dq_valid`` is low
   * - ``scan_en``, ``scan_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan; ``scan_out`` is 0 in the RTL

The top's register at E1 drives ``bc_*``, which the partition registers at E2. The
cell is written and linked at E3. A grant registered by the top at E2 is registered
by the partition at E3, the class and address are chosen at E4, the bank and link
RAM are read at E5, and ``dq_*`` is registered at E6. The top registers the egress
bus at E7. Every ``bc_valid`` cell must fit: the top's guard holds the partition's
count at 192 or less before each write. Every grant must find a cell queued for that
port, and the top grants a port at most once in three cycles.

The partition's ports carry no lead or express signal, so the partition finds lead
cells from what it samples. A cell sampled with ``bc_valid`` and
``bc_dest[q]`` high at edge *n* is the lead cell of port *q* when the cells sampled
for *q* before edge *n* are as many as the grants for *q* sampled at or before edge
*n* (counted from reset). Its lead grant is the first grant for *q* sampled at edge
*n* + 1 or later. The arbiter sees a cell one cycle before the partition and
registers its grants one cycle before the partition samples them, so this is the
rule of `Queues and scheduling`_ seen at the partition's ports. The lead grant's
decision is registered at E4 like any other.
