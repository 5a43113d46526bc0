egq-34: read data selects placed by their loads, and hold margin on the link FIFOs' scan inputs
================================================================================================

Two changes to the partition's flow were found from the paths of release-02
and taken through the detailed route, the final stage and sign-off's timing
groups, alone and together. The first places the read data selects by their loads. It
cuts sign-off's setup misses at SS from 244 to 130 endpoints (6.74 to
3.37 ns) and its hold misses at FF from 232 to 136, and meets hold at TT, but
the worst setup path, which it does not touch, came out 6.5 ps worse and the
worst slew 82 ps worse. It stays on a branch (7346fc3) and is not taken on
main, whose partition is the one that the top's runs use. The second, a hold margin on the link FIFO entries' scan
inputs, cleared those inputs but cost setup and left the worst hold path
alone, so it is not kept (reverted in 0bc2b03). A third change, which moved
the schedulers of ports 2 and 3 back to the centre column, spoilt the
placement and was dropped.

Every run started from synthesis or from a stage of the rebuild below, on
four threads for every stage and for the detailed route, beside
other jobs on the machine. The rebuild of main (release-02's flow) gave
release-02's figures at every stage, with the same violation counts after
each iteration of the detailed route. It is the baseline below.

Read data selects
-----------------

The output register's 100 failing endpoints (``dq_data``, -98.4 ps, 3.12 ns
of the final stage's 7.28 ns of TNS) are led by paths from
``fetch_select[0]`` and ``fetch_select[1]``. Each select bit drives the allocator's free map and,
through one inverter, the 512 gates of its bank's share of the output mux in
that bank's channel. Global placement put all four registers by the
allocator at y = 139 um in the north-east, where their other paths had
over 400 ps to spare, and the select of bank 0 ran through eight repeaters
to its inverter at x = 67 um. On the baseline's routed partition, at SS:

.. list-table::
   :header-rows: 1

   * - register
     - into ``dq_data``
     - into the allocator
     - into the register
   * - ``fetch_select[0]``
     - -98.4 ps
     - +432.5 ps
     - +405.5 ps
   * - ``fetch_select[1]``
     - -44.8 ps
     - +461.4 ps
     - +414.5 ps
   * - ``fetch_select[2]``
     - +97.2 ps
     - +464.6 ps
     - +406.0 ps
   * - ``fetch_select[3]``
     - +114.9 ps
     - +508.0 ps
     - +501.6 ps

The global placement stage now puts each register at the centroid of its
loads, each load weighted by the cells it drives, which places it by its mux
inverter, and takes out the 12 repeaters of the old trees, so that the
placement stage's repair builds new ones (on the branch)::

    [INFO FLW-0913] fetch_select\[0\]$_SDFF_PN0_ moved 143.2 um to 81.1 95.1
    [INFO FLW-0913] fetch_select\[1\]$_SDFF_PN0_ moved 143.7 um to 82.1 95.3
    [INFO FLW-0913] fetch_select\[2\]$_SDFF_PN0_ moved 34.5 um to 200.9 107.3
    [INFO FLW-0913] fetch_select\[3\]$_SDFF_PN0_ moved 41.5 um to 204.1 99.4

The output register has no failing endpoint after extraction, with or
without the hold margin below.

Scan links into the link FIFOs (not kept)
-----------------------------------------

The baseline's 358 hold misses at FF in the final stage's view (sign-off
counts 232) are nearly all scan inputs of link FIFO entries (321), in all
four ports. Each entry is clocked through a gate of its own, and the
entries' leaves come out later after routing than the tree stage estimates.
The tree stage repairs every hold path to 15 ps, and the routed partition
then takes this much back on the entries' scan inputs, at FF:

.. list-table::
   :header-rows: 1

   * - port
     - scan inputs
     - median loss
     - 90th percentile
     - largest
     - routed misses
   * - 0
     - 512
     - 2.9 ps
     - 21.3 ps
     - 31.5 ps
     - 71
   * - 1
     - 512
     - 7.1 ps
     - 25.0 ps
     - 32.6 ps
     - 98
   * - 2
     - 512
     - 10.5 ps
     - 18.3 ps
     - 24.8 ps
     - 41
   * - 3
     - 512
     - 6.0 ps
     - 31.2 ps
     - 40.3 ps
     - 111

The other 3,170 scan inputs lose 1.6 ps at the median and 6.2 ps at the 90th
percentile. The tree stage was given a minimum delay of 30 ps on the 2,048
entries' scan inputs before its hold repair, so that they were repaired to
45 ps, 5 ps above the largest loss, with the constraint kept in that stage.
It cost 5,192 hold buffers (3,183 to 8,375) and 381 um2 of cells, which took
the tree stage from 52% to 53% of the core.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (release-02)
     - select move (kept)
     - scan hold margin only
     - both changes
   * - placement: WNS, TNS, cells
     - -5.5 ps, -12.2 ps, 19,729 um2
     - -5.1 ps, -5.1 ps, 19,730 um2
     - (baseline's)
     - (select move's)
   * - tree stage: WNS, TNS, hold buffers, cells
     - -24.4 ps, -110.9 ps, 3,183, 20,135 um2
     - -30.6 ps, -183.4 ps, 3,187, 20,138 um2
     - -24.4 ps, -111.5 ps, 8,376, 20,514 um2
     - -30.7 ps, -183.5 ps, 8,375, 20,516 um2
   * - global route: WNS, TNS, hold, wire
     - -80.0 ps, -2.57 ns, -0.7 ps, 678,574 um
     - -70.7 ps, -1.79 ns, -0.6 ps, 678,993 um
     - -81.5 ps, -2.50 ns, -0.7 ps, 687,930 um
     - -71.6 ps, -1.87 ns, -0.7 ps, 694,325 um
   * - detailed route, no violation after 29 iterations
     - 28 min 21 s
     - 30 min 35 s
     - 30 min 46 s
     - 31 min 35 s
   * - final stage: WNS, TNS, hold
     - -101.8 ps, -7.28 ns, -23.3 ps
     - -108.3 ps, -3.88 ns, -19.0 ps
     - -126.3 ps, -9.84 ns, -23.2 ps
     - -118.9 ps, -4.12 ns, -22.3 ps
   * - failing endpoints, setup and hold at FF (final netlist and SPEF, the flow's constraints)
     - 246, 358
     - 134, 218
     - 294, 72
     - 136, 34
   * - sign-off, setup at SS
     - -101.8 ps, 244 endpoints, 6.74 ns
     - -108.3 ps, 130 endpoints, 3.37 ns
     - not run
     - -118.9 ps, 130 endpoints, 3.49 ns
   * - sign-off, hold at FF
     - -19.7 ps, 232 endpoints
     - -16.8 ps, 136 endpoints, 0.478 ns
     - not run
     - -20.1 ps, 49 endpoints, 0.163 ns
   * - sign-off, hold at TT
     - -4.5 ps, 6 endpoints
     - met
     - not run
     - met
   * - sign-off, data pins over 80 ps at SS
     - 3,052, worst 349.8 ps
     - 3,068, worst 431.9 ps at ``wire37864/A``
     - not run
     - 3,070, worst 505.6 ps at ``wire37882/A``

The failing endpoints of the final stage with the select move are the read
register (``read_meta``, ``read_next``, ``read_addr``, ``read_bank``), the
grant budget into ``pending`` and the queue heads. The worst path is
release-02's, from port 2's scheduler and queue head to ``read_meta[0]``::

    fail setup/func/SS: -0.10829 ns (at least 0), gen_port[2].u_queue.head_lenm1[12]$_SDFFE_PN0P_/QN
         to read_meta[0]$_SDFF_PN0_/D; 130 of 12758 endpoints miss, by 3.366 ns in all
    fail hold/func/FF: -0.016783 ns (at least 0), gen_port[2].u_sched.update_clear[3]$_SDFF_PP0_/QN
         to dq_data[395]$_SDFF_PN0_/SI; 136 of 12758 endpoints miss, by 0.4778 ns in all

Neither change moves that path's cells. It leaves port 2's scheduler in the
east channel at x = 202 um and crosses bank 2 four times, as in release-02,
and the route of its repeaters varies by run. With the hold margin the same
path read -118.9 ps, 7 ps of it a later launch clock, and
the hold margin alone routed it 24.5 ps worse than the baseline and the
output register's paths 25 ps worse, so its hold buffers cost setup. With
the margin no scan input of a link FIFO entry missed hold, but the worst
hold stayed on scan links into other registers, the output and input
registers first (``dq_data[395]``, ``cell_data[1]``), which a margin on those
scan inputs too would have to cover. The branch therefore keeps the select
move alone.

Schedulers moved to the centre column (not taken)
-------------------------------------------------

Global placement leaves the schedulers of ports 2 and 3 (deficits and their
compare and update logic) in the east channel, across bank 2 from their
queue heads, the read register and the quantum registers, while those of
ports 0 and 1 stand in the centre column. Three scripts after global
placement placed the cells of the fan-in cones outside the centre column at
the centroid of the pins they connect to, in 40 rounds:

.. list-table::
   :header-rows: 1

   * - variant
     - cells moved
     - result
   * - cones of the schedulers and queue heads
     - 2,294, 26.3 um on average
     - placement -124.8 ps, TNS -2.00 ns (baseline -5.5 ps, -12.2 ps); the
       deficits settled on the east edge of bank 2
   * - as above, the repeaters on their nets taken out, targets on a macro
       put at its side towards the centre
     - 1,769, 48.6 um on average
     - setup repair at placement stood at -490 ps after 1,000 moves and was
       stopped
   * - cones of the schedulers alone, as above
     - 1,048, 66.6 um on average
     - placement -127.0 ps, TNS -1.38 ns; tree stage -61.5 ps, TNS -1.06 ns
       (baseline -24.4 ps, -0.11 ns); the run was stopped in the global route

The moved logic also drives the queue tails and link FIFOs of ports 2 and 3,
which stay in place, so those paths grew by what the scheduler's paths saved.
The schedulers would have to be placed with their queues, for example in
regions that guide global placement, which was not tried.

Commands
--------

Each variant ran in a build folder of its own::

    make egq-grt EGQ_BUILD=<folder> EGQ_ROUTE_THREADS=4
    make egq-final EGQ_BUILD=<folder> EGQ_ROUTE_THREADS=4
    signoff run signoff/egq.toml --only corners,parasitics,slack,clocks,electrical -j 4 --out <folder>

The stages ran with ``NUM_CORES=4`` in place of the rules' eight. The
slacks by endpoint and the losses above come from OpenROAD sessions that read
each routed database with its SPEF and the functional constraints, and each
tree database with the tree stage's estimate.

Not run
-------

Sign-off ran its timing, corner, parasitic, clock and electrical groups on
the partition with the select move and on the one with both changes. The function, layout (DRC, LVS, IR,
antenna), equivalence and record checks, the abstract, the project's own
checks and the top on this partition were not run. The
hold margin alone was not taken to sign-off.
