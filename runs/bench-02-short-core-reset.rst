bench-02: core resets shorter than one hclk cycle
=================================================

The interface specification lets ``core_rst_n`` fall and rise at any time and
gives it no shortest width, but no run had applied a pulse shorter than one
``hclk`` cycle. ``test=core_reset`` now ends with eight pulses of 625 ps, a
quarter of an ``hclk`` cycle, each in mid-traffic. Four fall 150, 600, 1,050 and
1,500 ps after an ``hclk`` edge and rise before the next one. The other four fall
50, 220, 390 and 560 ps before an edge and rise after it. The bench already has
the twelve runs that sign-off allows, so the pulses join ``test=core_reset``,
which the partition's bench runs as well because it builds the whole top. The
RTL is that of 5991d76, unchanged, and the bench that of 6d69eb6.

Checks
------

Each transfer is judged by the ``hclk`` edge of its address phase, counted from
the fall. Half of the pulses read ``STATUS`` at every edge. The other half make a
core-side write at the first edge after the release.

.. list-table::
   :header-rows: 1

   * - port or register
     - when
     - expected
   * - ``STATUS.CORE_READY``
     - edges 1 and 2
     - 1
   * - ``STATUS.CORE_READY``
     - from edge 4 until 256 cycles after the release
     - 0
   * - ``ID``, ``PARAM``
     - every edge
     - OKAY and their values
   * - core-side write or read
     - from edge 1 until 256 cycles after the release
     - the two-cycle ERROR response
   * - ``ing_ready``, ``ing_slot``, ``ing_xoff``, ``egr_valid``, ``egr_credit``
     - from 4 cycles after the fall until ``ing_ready`` rises
     - as for a long reset
   * - core-side read
     - the first ``hclk`` edge after ``ing_ready`` is seen high
     - OKAY
   * - ``THRESH[2]``, ``QUANTUM[1]``, ``CREDIT[5]``, a flow entry
     - then
     - reset values, after writes before the pulse and ERROR writes during the reset
   * - ingress
     - first cycle of ``ing_ready``
     - the offered cell is taken
   * - traffic
     - after the last pulse
     - the epoch check of every cell, the credits and the counters

Result
------

The RTL fails. Three of the four pulses that read ``STATUS`` at every edge fail
in the same way, and the first one stops the run::

    ERROR at core cycle 12900 (15015000): STATUS.CORE_READY read 1 again at hclk
    edge 5 after a short core reset fell, after reading 0 at edge 3, 246 cycles
    before the flow-table clear could end
    BENCH FAIL

A scratch copy of the bench printed the level's registers before each edge. For
that pulse ``core_rst_n`` fell at 14,941,770 ps and rose at 14,942,395 ps, and
``u_lookup.table_ready`` fell at the third ``core_clk`` edge after the fall, at
14,945,178 ps.

.. list-table::
   :header-rows: 1

   * - ``hclk`` edge
     - time (ps)
     - ``table_ready``
     - ``u_ready_sync`` stages 1, 2
     - ``core_ready``
   * - 1
     - 14,944,120
     - 1
     - 0, 0
     - 1
   * - 2
     - 14,946,620
     - 0
     - 1, 0
     - 1
   * - 3
     - 14,949,120
     - 0
     - 0, 1
     - 0
   * - 4
     - 14,951,620
     - 0
     - 0, 0
     - 0
   * - 5
     - 14,954,120
     - 0
     - 0, 0
     - 1

The pulse clears ``u_ahb.u_ready_sync`` and releases it 625 ps later, while
``table_ready`` is still 1, because the synchronous core reset clears it only at
the third ``core_clk`` edge after the fall. The first ``hclk`` edge after the
release samples that stale 1, so the level rises again for one ``hclk`` cycle, and
after the two further stages ``STATUS.CORE_READY`` reads 1 at the fifth edge. The
plan's argument that the flow-table clear keeps the level low holds only for a
pulse that outlasts ``table_ready``. In the pulses with accesses, the flow-table
read whose address phase met the raised level waited one cycle instead of ending
at once, and then ended with ERROR. No register changed, because the core takes a
command only once ``table_ready`` is high. The pulse that passed fell 390 ps before
an edge, and there ``table_ready`` had fallen 146 ps before the first edge after
the release.

The interface specification now says that a pulse of any width is a full core
reset and that the level stays low from its fall until the clear has ended.

Each check on a bad input
-------------------------

The inputs were scratch copies outside the repository, built with sign-off's
Verilator flags and run with ``+test=core_reset``.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``u_ready_sync`` made a plain ``sync_cell``, so the level clears only through
       its synchronizer, with the short pulses run first
     - ``STATUS.CORE_READY still read 1 at hclk edge 4 after a short core reset
       fell``
   * - the same, in the committed order
     - the older falling-edge check fails first: ``STATUS.CORE_READY read 00000001
       at hclk edge 4 after core_rst_n fell``
   * - RTL 5991d76
     - the failure above, the run's listed miss
   * - the level into ``u_ahb`` also held low by ``reset_sync_n``,
       ``reset_early_n[5]`` and ``reset_lookup_n``
     - passes, so the check asks no more than the specification

The last input only shows that a design can pass. Its gate puts a combinational
term in front of a synchronizer, so it is not offered as the repair.

Function checks
---------------

``signoff run signoff/NAME.toml --only design,bench,mutants,coverage -j 2``:

.. list-table::
   :header-rows: 1

   * - figure
     - before (9e0d82d)
     - this bench on RTL 5991d76
     - this bench, scratch copy with the level held low
   * - bench items, ``oqs``
     - 16 of 16
     - 15 of 16, ``test=core_reset`` fails
     - 16 of 16
   * - bench items, ``egq``
     - not run
     - 14 of 15, ``test=core_reset`` fails
     - not run
   * - RTL simulation time of all runs, ``oqs``
     - 19.2 s
     - 18.0 s, the failing run stops at 15 us
     - 20.1 s (``test=core_reset`` 2.1 s)
   * - line and branch coverage, ``oqs``
     - not run
     - not judged, a run fails
     - 100% (888 lines), 100% (329 branches)
   * - mutants, ``oqs``
     - not run
     - not judged, a run fails
     - 28 of 30, 19 of 20

The survivors in the scratch copy are 9 and 25, as in rtl-03, and 109, which
holds ``u_admit.packet_rst_n`` at 1 for ``packet_class``. The rows
``*:bench:run/test=core_reset``, ``*:coverage:run`` and ``*:mutants:run`` in
``signoff/pending`` list the miss at both levels. With them the runs of both
levels end SIGNOFF PARTIAL with bench, coverage and mutants open.

Not run
-------

Gate-level runs, the lock check and every layout check were not run. The
partition's coverage and mutants were run only on the failing bench.
