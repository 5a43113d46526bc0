egq-43: the partition's sign-off on rtl-08's tree, with its figures recorded
============================================================================

The partition's RTL and layout are egq-42's; rtl-08 changes only the top's
arbiter, the bench and the model. egq-42's build folder was signed off again at
97dd1dd with ``signoff run signoff/egq.toml -j 4 --record``, which writes this
run's figures into ``runs/signoff.csv`` in place of release-02's. The bench,
coverage and mutants are rtl-08's, since the partition's bench builds the whole
top.

``SIGNOFF OPEN egq``: 27 checks pass, DRC (1,227 s), LVS, routing, slack, clocks,
IR drop, power, gate-level simulation, equivalence, the RTL comparison, bench
(15 of 15), coverage and mutants among them. Electrical is open on slew, as its
pending row says: 634 data pins over 80 ps at SS (493 at TT, 461 at FF), worst
270.0 ps at ``wire40286/A``. ``record`` was not compared, since the run wrote the
file.

.. list-table::
   :header-rows: 1

   * - figure in runs/signoff.csv
     - release-02
     - egq-43
   * - setup slack
     - -101.8 ps
     - +20.7 ps
   * - hold slack
     - -19.7 ps
     - +8.5 ps
   * - cell area
     - 6,167.8 um2
     - 6,512.2 um2
   * - power
     - 93.8 mW
     - 95.1 mW
   * - late copy latency
     - not measured
     - 24 cycles

The bench's measurement window lies 455 ns later than in release-02's run
(3,617.1 to 8,273.1 ns, against 3,162 to 7,818); the cause was not traced.
Survivor 1 of the mutants stays without a better test.
