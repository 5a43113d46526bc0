bench-03: a queue's only cell chosen as the next cell enters
============================================================

The partition's mutant run of rtl-04 left one survivor, which this run
reproduced on the same RTL (178d73d) and bench (6d69eb6)::

    PASS  mutants      2 of 2 items passed, 417 s
            note: survivor 28 (all): rtl/egq_queue.sv:155: 'count[c] == 8'd1' stuck
            at 0 in 'deq_select[c] && count[c] == 8'd1', in the logic of
            gen_port[0].u_queue.head_addr

Sign-off mutates the partition's RTL as one flattened ``egq``, which stands for
all four partitions in the top's bench. The mutated netlist applies this mutant
to ``count[2]`` of ``gen_port[0]``, so it changes class 2 of ports 0, 4, 8 and
12.

Cause
-----

The term decides a meeting at one queue. A grant's class decision takes the
only cell of a port's class queue at the edge at which the next cell of that
class enters the queue. No link read follows the dequeue of a single cell
(``offer_next`` is low), so the entering cell must be loaded as the head from
the enqueue. With the term held at 0 the head stays at the cell just sent and
the count stays at 1. The port's next grant for the class then reads the freed
entry again, and the entering cell is lost. The interface specification implied
the outcome only through queue order, and its table of meetings now states it.

No run aimed at this meeting. A scratch copy of the bench counted it at every
queue (enqueue, dequeue and a count of 1 in one class at one edge) over the
twelve runs. It happened 612 times on 53 of the 64 queues, but never on class 2
of a partition's port 0. Unicast flows give port *q* the class
(*q* + 3 x variant) mod ``NUM_CLASSES``, so ports 0, 4, 8 and 12 get classes 0
and 3 from the flows of ``test=workload`` and class 2 only from multicast and
management cells.

bench-01 caught the same mutant (number 29 in the draw of 9eb4cbc, whose
``egq.sv`` predates f21cadd) by chance, in ``test=workload``::

    ERROR at core cycle 3987 (4641000): cell 1824 left port 8 twice

The current bench built with the top's RTL of 5991d76 fails in the same way at
the same cycle, and the scratch count finds one meeting in class 2 at port 8 in
that run. With the RTL of rtl-04 it passes. The bench change of bench-02 touches
only ``test=core_reset``. rtl-04 raises ``ing_ready`` one cycle later, and the
bench draws random numbers in every cycle, so every run's random traffic after
the flow-table clear changed (``bench_window_start_ns`` went from 3,162 to
3,165.5), and that single meeting went with it.

New check
---------

``test=latency`` now sends, for every port and every class, two single-cell
packets in consecutive slots into the idle core, from flows that the run writes
for each port and class. The first cell is granted at its E2 and chosen at its
E4, which is the edge at which the second is linked. The block fails unless the
two cells are accepted one cycle apart, the first leaves after 8 cycles and the
second after 10 (8 plus the port's spacing of two cycles). Every other check of
the run applies to these cells as well. The scratch count now finds the meeting
on all 64 queues in ``test=latency`` alone. The bench keeps its twelve runs.

Results
-------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 2``
on RTL 178d73d. The figures before are those of this run's reproduction at
``egq`` (``--only design,bench,mutants``) and of rtl-04.

.. list-table::
   :header-rows: 1

   * - figure
     - before (bench 6d69eb6)
     - after (bench 2ab2815)
   * - mutants, ``egq``
     - 29 of 30, 20 of 20, survivor 28
     - 30 of 30, 20 of 20, mutant 28 caught by ``test=latency``
   * - mutants, ``oqs``
     - 28 of 30, 19 of 20 and 20 of 20 in two runs (rtl-04)
     - 28 of 30, 19 of 20, survivors 9, 25 and 108
   * - bench items, ``egq`` and ``oqs``
     - 15 of 15, 16 of 16
     - 15 of 15, 16 of 16
   * - line and branch coverage, ``egq``
     - 100% (394 lines), 100% (142 branches) (rtl-04)
     - 100% (394 lines), 100% (142 branches)
   * - line and branch coverage, ``oqs``
     - 100% (892 lines), 100% (331 branches) (rtl-04)
     - 100% (892 lines), 100% (331 branches)
   * - cells checked in ``test=latency``
     - 2,214
     - 2,358
   * - queues with the meeting, over all runs (scratch count)
     - 53 of 64, 612 meetings
     - 64 of 64, 671 meetings
   * - RTL simulation time of all runs, ``egq``
     - 19.2 s
     - 21.2 s

Mutant 28 now stops ``test=latency`` at the pair for port 0 in class 2::

    ERROR at core cycle 3774 (4394000): cell 32 left port 0 twice

The bench's duplicate check fires before the block's own latency check, because
the freed entry still holds the first cell. The survivors at ``oqs`` are those
of rtl-04. Control mutant 108 was left undecided, so it counts as a survivor,
as in the second run of rtl-04. The figures of ``test=workload`` are unchanged.

Each check on a bad input
-------------------------

Scratch copies of the bench, run as ``test=latency`` on the unchanged RTL:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the second cell of each pair two slots after the first
     - ``bench: the pair for port 0 class 0 was not taken in consecutive cycles``
   * - the first cell expected after 9 cycles
     - fails on the first pair, cell 28 on port 0
   * - the second cell expected after 11 cycles
     - fails on the first pair, cell 29 on port 0
   * - mutant 28 (above)
     - fails on the pair for port 0 in class 2

Not run
-------

The lock check is not applicable outside the shared checkout. Gate-level runs
and every layout check were not run. The ``oqs`` mutants were not rerun on the
earlier bench, so that row's figures before are rtl-04's. The reference model
was not changed and its self-test was not run.
