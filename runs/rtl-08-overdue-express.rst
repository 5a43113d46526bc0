rtl-08: express ports that can no longer make 12 cycles go behind
=================================================================

After rtl-07 every copy admitted for a ready port with nothing else pending made
the port express, and the grant went to the oldest eligible express port. A
unicast cell into an empty queue admitted while copies of an earlier multicast
cell still waited then went behind all of them. A single-cell packet for all 16
ports accepted at edge 1417, and one for port 0 from another source at 1418,
gave the grants at 1419 to 1434 to the 16 copies, and the unicast cell was
sampled at 1441, 23 cycles after its acceptance. One to three cycles after a cell
for 6 to 15 other ports the unicast cell took 13 to 22 cycles. On 8ac65aa the
same cells took at most 10 cycles.

A cell admitted at E1 can be granted at E2 to E6 for 8 to 12 cycles, so a port
still express at E6 and later misses 12 cycles whatever is done. Copies that had
reached that point were granted ahead of a cell that could still make it.

Change
------

Each port counts the edges since it became express (``express_wait``, three
bits, set to 1 at the arrival and held at 5). An express port whose count is 5
is overdue, and every express port that is not overdue ranks ahead of every
overdue one. Within each rank the oldest goes first as before, ports that become
express at the same edge in port order. The grant logic gains one term per port.
The interface specification states the rule, the bound 8 + *s* + *a* while a
cell is not overdue, 12 cycles for every unicast cell into an empty queue, 12
for the first five copies of a multicast cell admitted while no port is express,
and 8 + max(2, *k* - 1) + *j* for the *k*-th copy from the sixth on, *j* counting
the later express ports granted ahead of it. *j* has no bound while cells into
empty queues arrive in every cycle, and the specification says so.

Bench and model
---------------

The bench's arbiter replay ranks express ports by (overdue, age), holds every
unicast express cell whose port stays ready to 12 cycles, and adds *j* to the
bound of the sixth and later copies. ``test=latency`` sends a unicast cell into
an empty queue one, two and three cycles after a cell for 6, 10 and 15 other
ports (bitmaps 0x0FC0, 0xE07F, 0xFFF7) and after a cell for all 16 (port 0, the
first served), each pair sent without a drain between. The same bench on
52d26e9's RTL (``test=latency``)::

    ERROR port 5, accepted at E0 + 1 of a cell for ports 0fc0: cell 193 into the empty queue of port 5 took 13 cycles, over 12
    ERROR port 12, accepted at E0 + 1 of a cell for ports e07f: cell 199 into the empty queue of port 12 took 17 cycles, over 12
    ERROR port 12, accepted at E0 + 2 of a cell for ports e07f: cell 201 into the empty queue of port 12 took 16 cycles, over 12
    ERROR port 12, accepted at E0 + 3 of a cell for ports e07f: cell 203 into the empty queue of port 12 took 15 cycles, over 12
    ERROR port 3, accepted at E0 + 1 of a cell for ports fff7: cell 205 into the empty queue of port 3 took 22 cycles, over 12
    ERROR port 3, accepted at E0 + 2 of a cell for ports fff7: cell 207 into the empty queue of port 3 took 21 cycles, over 12
    ERROR port 3, accepted at E0 + 3 of a cell for ports fff7: cell 209 into the empty queue of port 3 took 20 cycles, over 12
    ERROR port 0, accepted at E0 + 1 of a cell for ports ffff: cell 211 into the empty queue of port 0 took 23 cycles, over 12
    ERROR port 0, accepted at E0 + 2 of a cell for ports ffff: cell 213 into the empty queue of port 0 took 22 cycles, over 12
    ERROR port 0, accepted at E0 + 3 of a cell for ports ffff: cell 215 into the empty queue of port 0 took 21 cycles, over 12
    BENCH FAIL

The replay's new order check also fails that RTL in ``test=multicast``,
``test=core_reset`` and ``test=hclk_reset`` (an overdue port granted while a
younger port that was not overdue was eligible). Each new bench check was seen
to fail once on a bad RTL: the old RTL with the order check turned off in a
scratch copy, and the new RTL with the age order reversed among overdue ports.

On this change ``test=latency`` prints::

    express copies: 1788 held to their own bound, 1561 unicast to 12 cycles, 219 multicast to 8 + max(2, k - 1) + j, 0 unjudged with ready unknown, 15 stopped being express, 92 granted overdue; 0 grant orders unjudged
    empty-queue probes: 195 copies held to 12 cycles, 92 later copies to 8 + max(2, k - 1) + j, 0 unjudged with ready unknown, 0 whose port stopped being ready, 12 into queues not empty
    FIGURE empty_queue_latency_cycles 12
    FIGURE express_latency_cycles 10
    FIGURE late_copy_latency_cycles 24

The unicast probes take 12, 11 and 10 cycles at one, two and three cycles after
the multicast cell, for every bitmap. The sixteenth copy of the cell for all 16
ports now takes 24 cycles, one more than before, because port 0's unicast cell
goes ahead of it (*j* = 1). Every other bench test passes, and sign-off's bench
check passes 16 of 16 at the top and 15 of 15 in the partition.

The model ranks express ports the same way. Its tests of both cases fail on the
old order (23 cycles, and 11 to 22 for the other bitmaps), as does the random
search. In one class (200 runs of 120 cycles, with multicast traffic) the search
finds no unicast express cell above 12 cycles among 8,631, none of the first five
copies of 2,945 bounded multicast cells above 12, and no copy over its bound with
*j*; later copies wait up to 56 cycles, where age order alone held them to 23 and
let unicast cells take up to 20. ``tests/cases`` were regenerated: ``latency``
from cycle 285 on and ``mixed`` at cycles 23 to 29, where a unicast cell for port
2 now takes 8 cycles and not 12.

.. list-table:: unicast cell into an empty queue after a multicast cell
   :header-rows: 1

   * - case
     - 52d26e9
     - this change
   * - one cycle after a cell for all 16 ports, port 0
     - 23 cycles
     - 12 cycles
   * - one to three cycles after a cell for 15 other ports
     - 22, 21, 20 cycles
     - 12, 11, 10 cycles
   * - one to three cycles after a cell for 6 other ports
     - 13, 12, 11 cycles
     - 12, 11, 10 cycles

Not checked here: the change's effect on the top's layout, which oqs-41 records.
