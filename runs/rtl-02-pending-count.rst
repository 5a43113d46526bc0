rtl-02: the partition's pending count, formed ahead of the grant
===============================================================

The partition's worst setup path in egq-22 ran from ``gr_port[0]`` to the
pending count of a port (-85.4 ps at SS, 30 of the 87 failing endpoints). The
pin gives the partition about 400 ps after its 700 ps input budget, and the
path spent four repeaters on the wire from the pin and then eight gates::

    gr_valid (in) -> wire11131 -> wire45440 -> wire45439 -> place36674
      -> NAND2 -> NAND2 -> OR3 -> OR4 -> OR3 -> OA21 -> XOR2 -> AND2 -> pending[7]/D

Cause
-----

The count is incremented when a cell arrives for its port and decremented when
the port is granted, and was written as an ``if``/``else if`` of
``pending + 1`` and ``pending - 1``. Yosys's ``opt_share`` merged the two
adders, whose outputs fed one multiplexer, into one ``$alu`` whose operand is
chosen by the grant (``A = {8{dec}, 1}``), so the late grant entered the carry
chain. A dump of the partition's ``$alu`` cells after ``synth -run :fine`` and
``opt -full`` showed the merged cell at ``rtl/egq.sv:181`` for each of the four
ports.

Change
------

f21cadd forms ``pending_up`` and ``pending_down`` for each port from the
register alone, and selects between them and the old value with AND-OR terms
of the increment and decrement conditions. The same dump then holds two adders
a port with constant operands and no merged operator anywhere in the
partition. Function is unchanged:

.. list-table::
   :header-rows: 1

   * - run (``signoff run --only lock,design,bench,mutants,coverage -j 2``)
     - result
   * - ``egq``
     - 5 passed: bench 15 of 15, mutants, coverage (express latency 10 cycles)
   * - ``oqs``
     - 5 passed: bench 16 of 16, mutants, coverage

Effect
------

The partition was synthesized and built again from this commit (egq-24, with
the third tree). Its area at synthesis is 17,337 um2 as before, and after
placement 19,729 um2 (51%). At global route the grant ports no longer lead the
worst paths: WNS is -69.4 ps, from a scheduler deficit register to a queue's
head length, and the paths into the pending counts are not among the ten
worst. The routed and signed-off figures are in the partition's run records.
