rtl-05: a write stage and group read registers in the register block
=====================================================================

The command registers of ``u_regs`` (``command_addr``, ``command_write``,
``command_wdata``) are placed in one strip of the top, while ``credit_limit`` and
the other registers that a command writes or reads are placed near their users in
the other. Both the write decode and the read mux therefore crossed ``u_egq1`` in
the same cycle as their logic. The register stage of rtl-03 cut the read only
after the mux. At the global route of the release run's placement of the top at
9e0d82d (``3_2_place_grt_ends.rpt``, global-route parasitics, clock period
1163.6 ps) both paths still missed by a wide margin::

    u_regs.register_value_q[3]$_DFF_P_/D      required 1087.3 ps, arrival 1397.3 ps, slack -310.0 ps
    u_regs.register_value_q[5..2]             -284.0 to -258.6 ps
    u_regs.credit_limit[154]$_SDFFE_PN1P_/D   slack -253.7 ps
    u_regs.credit_limit[146..166]             -253.2 to -248.0 ps

Change
------

``rtl/oqs_regs.sv`` splits each access so that no cycle holds more than one wire
between the strips and a few gates.

A write registers its group's strobe (``write_ctrl``, ``write_thresh``,
``write_quantum``, ``write_credit``), the register index (``command_addr[5:2]``)
and the data at the end of ``CMD_EXEC``. It then goes to a new state,
``CMD_WRITE``, in which the target loads from these registers and the
acknowledge rises, so the target is written at the edge that raises the
acknowledge. The quantum strobe, index and data drive ``cfg_valid``,
``cfg_addr`` and ``cfg_data`` in place of the former configuration stage, which
loaded the same values at the same edge, so the partitions see a quantum write
in the same cycle as before.

A read registers the value of each group beside its registers at the end of
``CMD_EXEC``: ``admit_value`` and ``pause_value`` (8 to 1), ``quantum_value``
(8 to 1), ``credit_value`` (16 to 1 by ``command_addr[5:2]``), ``counter_value``
(4 to 1) and ``occupancy_value`` (4 to 1). A new state, ``CMD_SELECT``, merges
them by the decoded address into ``register_value_q``, and ``CMD_READ`` loads
``read_data`` from it and raises the acknowledge, as in rtl-03. The value
returned is the one selected in ``CMD_EXEC``, as before. The control bits go
straight into the merge. No port, register, field or reset value changes.

.. list-table:: Core cycles from the edge that loads the command registers to the edge that raises the acknowledge
   :header-rows: 1

   * - access
     - before rtl-03
     - rtl-03 to rtl-04
     - this change
   * - register write
     - 1
     - 1
     - 2
   * - register read
     - 1
     - 2
     - 3
   * - flow-table write
     - 2 to 18
     - 2 to 18
     - 2 to 18
   * - flow-table read
     - 3 to 19
     - 3 to 19
     - 3 to 19

The AHB-Lite wait states were counted by a scratch copy of the bench that prints
each transfer's wait states, on ``test=registers``, ``test=thresholds`` and
``test=core_reset`` with OKAY responses. They grow by less than one ``hclk``
cycle on average, since a core cycle is 0.47 of an ``hclk`` cycle.

.. list-table:: ``hclk`` wait states of core-side transfers
   :header-rows: 1

   * - transfer
     - before (RTL 178d73d)
     - after (845528d)
   * - register write (188)
     - 5 to 8, mean 5.66
     - 6 to 8, mean 6.03
   * - register read (385 and 384)
     - 6 to 8, mean 6.14
     - 6 to 9, mean 6.67

The interface gives no number of wait states, and now says that it is not
fixed. A written register still takes effect before the write's response, and a
quantum reaches the partitions at the same edge as before.

Checks
------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 2``
at both levels, then ``make oqs-synth OQS_BLACKBOX=rtl`` and
``signoff run signoff/oqs.toml --early build/oqs/1_2_yosys.v``. The lock is not
applicable outside the shared checkout. The figures before the change come from
the same commands on a copy of aa0e494, whose RTL is that of 178d73d (rtl-04).

.. list-table::
   :header-rows: 1

   * - figure
     - before (aa0e494)
     - after (845528d)
   * - design, ``oqs`` and ``egq``
     - 14 of 14, not run
     - 14 of 14, 14 of 14
   * - bench items, ``oqs`` and ``egq``
     - 16 of 16, not run
     - 16 of 16, 15 of 15
   * - line and branch coverage, ``oqs``
     - 100% (892 lines), 100% (331 branches)
     - 100% (904 lines), 100% (330 branches)
   * - line and branch coverage, ``egq``
     - not run
     - 100% (394 lines), 100% (142 branches)
   * - mutants, ``oqs``
     - 28 of 30, 19 of 20; survivors 9, 25 and control 108
     - 28 of 30 (one more proved equivalent), 19 of 20; survivors 9, 25 and control 107
   * - mutants, ``egq``
     - not run
     - 30 of 30 (two more proved equivalent), 20 of 20
   * - ``test=workload``, cells per 1,000 cycles in and out
     - 1,000 and 1,000
     - 1,000 and 999
   * - ``bench_window_start_ns``
     - 3,165.5
     - 3,185.3
   * - empty-queue and express latency
     - 8 and 10 cycles
     - 8 and 10 cycles
   * - synthesized top, cells and area
     - 19,844, 3,910.3 um2
     - 19,932, 3,943.4 um2
   * - flip-flops of the synthesized top
     - 3,694 and 5 with an asynchronous clear
     - 3,792 and 5
   * - early sign-off of the synthesized top
     - sdc 23 of 23, constrained 12 of 12, exceptions 3 of 3; 360 excepted endpoints (rtl-04)
     - the same; 360 excepted endpoints

The survivors of ``oqs`` are those of rtl-04. Control mutant 107 is the former
108, which holds ``u_admit.packet_rst_n`` at 1, renumbered because the draw now
holds one mutant fewer in ``oqs_regs.sv``. The one mutant that falls in the
changed code holds ``state[2]`` at 1 in the comparison of ``CMD_WRITE``,
``CMD_READ`` and ``CMD_FLOW_READ``. It turns the comparison with ``CMD_WRITE``
into one with ``CMD_FLOW_READ``, which lies in the same case item, so it was
proved equivalent and replaced. The partition's survivor 28 of rtl-04 was caught
in this draw. The workload's traffic starts 19.8 ns later, after its register
writes, and its window of 4,000 cycles then holds 1 to 4 cells fewer at the
egress, 999 against the limit of 995. The 98 new flip-flops are the group value
registers (83), the write stage less the configuration stage that it replaces
(13, synthesis keeps ``write_quantum`` under the name ``cfg_valid``), and two
more state flip-flops, since synthesis encodes the eight states one-hot.

Each check on a bad input
-------------------------

The sign-off draw put no mutant into the new stages that the bench had to catch,
so two faults were made by hand in scratch copies of the RTL and run on the
unchanged bench:

- ``CMD_EXEC`` going straight to ``CMD_READ``, so that a read returns the merge
  of the groups' values of the cycle before, fails ``test=registers``::

      ERROR at core cycle 2389 (2780000): register 00000100 reads 01e20160, expected 00220122
      BENCH FAIL

- ``cfg_valid`` driven by the threshold strobe in place of the quantum strobe
  fails ``test=case +case=latency,dwrr``::

      ERROR at core cycle 3570 (4156000): case: port 5 at cycle 73 sent tag 00004471 word 01040000, expected tag 000023ff word 01030000
      BENCH FAIL

Not run
-------

- No layout carries the change. The physical flow was not run beyond synthesis,
  so the new paths have no placed or routed timing yet, and the figures above
  from 9e0d82d are the last that measure the register block.
- The early run judges lock, sdc, constrained, exceptions and taps. Structure,
  crossings, equivalence, the RTL comparison and gate-level runs need the final
  database and the partition's Liberty view, which this checkout does not have.
  ``read_data`` and ``acknowledge`` keep their names, so the crossing entries of
  ``signoff/oqs.toml`` still name them.
- The four-state and scan shift simulations were not run.
