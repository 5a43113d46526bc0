rtl-06: the core-ready level's clear and the credit limits' read
===============================================================

Two faults of oqs-31's routed top are fixed in the RTL.

Sign-off's crossings check failed on the reset entry of ``ready_level``, the
``core_clk`` source of the core-ready level (rtl-04)::

    reset/core_rst_n#3: core_rst_n -> ready_level: stage 1 of 2 (ready_level)
    must feed one flip-flop of its own clock and nothing else, and feeds
    u_ahb.u_ready_sync.stage1

The flop was cleared by ``core_rst_n`` itself. Sign-off's reset scheme lets the
raw reset reach synchronizer chains only, so it read the flop as the first stage
of one, and that stage feeds the ``hclk`` domain.

The worst setup path at SS was the credit limits' read, -329.9 ps (oqs-31,
``runs/oqs-31-worst-setup.txt``). The command registers lie in the north strip
and the limits and their 16-to-1 mux in the south strip, and the placer put
``credit_value`` back in the north strip, so one cycle carried the wire over
``u_egq1`` twice, 1.41 ns of data path in a 1.16 ns cycle.

Change
------

``ready_level`` is cleared by ``reset_sync_n``, the output of the reset
synchronizer, which ``core_rst_n`` clears at once. The level therefore still
falls at once with the core reset, and the raw reset reaches the two
synchronizers only. ``reset_sync_n`` rises at a ``core_clk`` edge, two edges
after the release of ``core_rst_n``, so the release of the flop's clear is timed
as a synchronous signal, and the flop's input is still 0 then because
``reset_lookup_n`` stays low for two more edges. The flop keeps its place off the
scan chains. The crossing entry for ``ready_level`` goes, and the two remaining
reset entries name the shift mode as well as the functional one.

The credit mux is selected by ``credit_index``, four flops that load
``command_addr[5:2]`` in every cycle and drive only that mux, so they sit beside
the limits. A read goes from ``CMD_EXEC`` to a new state, ``CMD_FETCH``, in
which ``credit_value`` loads from the mux, and then to ``CMD_SELECT`` as before.
No cycle of the read holds the wire between the strips more than once, whichever
strip ``credit_value`` is placed in. Register writes and flow-table accesses
are unchanged, and the state register is four bits wide.

.. list-table:: Core cycles from the edge that loads the command registers to the edge that raises the acknowledge
   :header-rows: 1

   * - access
     - rtl-05
     - this change
   * - register write
     - 2
     - 2
   * - register read
     - 3
     - 4
   * - flow-table write, read
     - 2 to 18, 3 to 19
     - 2 to 18, 3 to 19

The interface gives no number of wait states. The ``hclk`` wait states of each
transfer were not counted for this change.

Checks
------

``signoff run signoff/oqs.toml --only design,bench,coverage,mutants -j 4`` on
7be1a7e's RTL, ``make oqs-synth OQS_BLACKBOX=rtl`` and the early run on its
netlist, and sign-off's crossings check on the scanned top (``2_6_scan.odb``)
of a scratch floorplan whose partition abstract was written from this session's
placed partition (``EGQ_ABSTRACT_SOURCE=3_gpl``), with the layout files of a
scratch copy of ``signoff/oqs.toml`` pointed at it. The partition's RTL is
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - rtl-05 (oqs-31)
     - this change
   * - design, bench, coverage
     - 14 of 14, 16 of 16, 100% and 100%
     - 14 of 14, 16 of 16, 100% and 100%
   * - mutants
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20; survivors 25 and control 107
   * - ``test=workload``, cells per 1,000 cycles in and out
     - 1,000 and 999
     - 1,000 and 999
   * - empty-queue and express latency
     - 8 and 10 cycles
     - 8 and 10 cycles
   * - early sign-off of the synthesized top
     - sdc 23 of 23, constrained 12 of 12, exceptions 3 of 3
     - the same; 356 excepted endpoints (rtl-05: 360)
   * - crossings on the scanned top
     - fail, ``reset/core_rst_n#3`` (on the routed top)
     - 13 of 13 items pass

The first crossings run of the change, with the reset entries still limited to
the functional mode, failed on the unlisted shift-mode crossings of
``core_rst_n`` into both synchronizers, which the next commit lists.

The survivors are those of rtl-05: 25 changes an address bit of a write into
``u_admit.packet_class``, and control mutant 107 holds ``u_admit.packet_rst_n``
at 1. The only mutant of the draw in ``oqs_regs.sv`` (11, ``state[2]`` stuck
at 1 in the acknowledge's case item) was caught. None fell in the new code.

Each check on a bad input
-------------------------

Since the draw put no mutant into the new stage, two faults were made by hand in
scratch clones of 7be1a7e and run on the unchanged bench
(``signoff run signoff/oqs.toml --only bench -j 2``):

.. list-table::
   :header-rows: 1

   * - fault
     - bench
   * - a read goes from ``CMD_EXEC`` straight to ``CMD_SELECT``
     - fails 3 of 16 items: ``test=registers`` (register 0x180 reads 0x0d6, expected 0xe66), ``latency`` and ``mixed``
   * - ``credit_index[0]`` held at 0
     - fails 2 of 16 items: ``test=registers`` (register 0x194 reads 0x61d, expected 0xa5c) and ``latency``
