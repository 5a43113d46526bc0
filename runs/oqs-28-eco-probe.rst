oqs-28: ECO round on the routed top (probe)
===========================================

The top's ECO stage (``flow/oqs/eco.tcl``, commit 8caf754) ran on copies of
release-02's routed top (``5_route.odb``) on four threads, in scratch folders
and outside make. The stage extracts the routed database, repairs on the
extracted parasitics, legalizes the new and resized cells with every other
cell locked, and routes again with ``global_route -start_incremental`` and
``-end_incremental``, so that only the nets whose pins changed lose their
wires. Figures are the stage's own, with the flow's derates, at SS and FF.

Variant A repaired slew, setup (bounded) and hold. Its first run also carried
a hold uncertainty of 38 ps at the partitions' clock pins, which was taken out
of the stage afterwards, so its FF hold before repair reads as variant B's.
Variant B repaired hold only.

.. list-table::
   :header-rows: 1

   * - figure
     - before, extracted
     - A, after repair
     - B, after repair
   * - setup WNS, TNS at SS
     - -770.0 ps, -187.8 ns
     - -285.1 ps, -61.5 ns
     - -770.0 ps, -192.2 ns
   * - hold WNS at FF
     - -39.1 ps (156 endpoints)
     - +2.3 ps
     - +10.0 ps
   * - pins over the slew limit
     - 4,753
     - 84
     - 4,753
   * - cells changed, nets to route again
     -
     - 8,463, 16,139
     - 786, 1,566

Variant A inserted 7,043 buffers in 6,289 nets for slew. Its incremental
global route of 16,139 nets had not ended after 18 minutes and was stopped.

Variant B inserted 8 hold buffers. Its incremental global route took 7
seconds, but the detailed route, with every untouched net keeping its wires,
counted violations faster than it removed them::

    Completing 10% with 70158 violations.
    elapsed time = 00:03:06, memory = 11020.39 (MB).
    Completing 20% with 1436125 violations.
    elapsed time = 00:09:13, memory = 15416.18 (MB).
    Completing 30% with 1594120 violations.
    elapsed time = 00:10:40, memory = 15380.08 (MB).

It was stopped there. This is the growth that the partition showed in egq-21
and egq-23 whenever nets entered the detailed router with their wires, so the
top's round can only be routed as egq-23's variant B was: every wire
destroyed and every net's guides kept, which is a full detailed route of the
top (69 minutes in release-02). Not run: that route, extraction after the
round and sign-off. The final stage therefore keeps reading the detailed
route's database (``OQS_ECO=0``), and the stage now destroys every wire
after its incremental global route, keeping the guides (not run since).
