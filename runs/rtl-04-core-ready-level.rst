rtl-04: the core-ready level from one core_clk flip-flop
========================================================

Run bench-02 showed that a ``core_rst_n`` pulse shorter than one ``hclk`` cycle
lets ``STATUS.CORE_READY`` read 1 again for one ``hclk`` cycle while the core is
still in reset. ``u_ahb.u_ready_sync`` is cleared at once by ``core_rst_n`` and
sampled ``u_lookup.table_ready``, which the lookup's synchronous reset clears
only at the third ``core_clk`` edge after the fall (``u_reset_sync``, then
``reset_early_n[5]``, then ``reset_copy_n[5]``, which is ``reset_lookup_n``). A
625 ps pulse releases the synchronizer before that, and the next ``hclk`` edge
takes the old 1. The same failure was seen again on this branch before the
change::

    ERROR at core cycle 12900 (15015000): STATUS.CORE_READY read 1 again at hclk
    edge 5 after a short core reset fell, after reading 0 at edge 3, 246 cycles
    before the flow-table clear could end
    BENCH FAIL

Fix
---

``rtl/oqs.sv`` has a new ``core_clk`` flip-flop, ``ready_level``, which
``core_rst_n`` clears asynchronously and which otherwise loads ``table_ready``
AND ``reset_sync_n`` AND ``reset_lookup_n``. Its output is the only input of
``u_ahb.u_ready_sync``, with no logic between them. The scratch repair of
bench-02 put the same terms in front of the synchronizer as a gate. Here the
gate sits in front of a ``core_clk`` flip-flop and is timed as an ordinary
``core_clk`` path, and the ``hclk`` side samples one flip-flop that can't glitch.

Let E be the first ``core_clk`` edge at which ``reset_early_n`` has taken the
fall, normally the first edge after it. ``reset_sync_n`` is low before E and
E+1, because the reset synchronizer needs an edge with ``core_rst_n`` high for
its first stage and another for its second. ``reset_lookup_n`` is low before
E+2 and E+3, and ``table_ready`` before E+3 and every later edge until the clear
has ended. Every edge from the fall to the end of the clear therefore finds one
input low. An edge too close to the fall for the pipeline to take it still finds
``core_rst_n`` low, since a reset pulse must be wider than the flip-flop's
sampling window.
Whenever ``core_rst_n`` is released, ``reset_sync_n`` is still low, so the
release of the new flip-flop's clear can only leave it at 0.

The flip-flop (``ready_level$_DFF_PN0_``, a ``DFFASRHQNx1``) has no scan twin.
``oqs_scan_skip`` in ``flow/oqs/settings.tcl`` now also matches
``^ready_level\$``. ``oqs_scan_end_skip`` is unchanged, because it chooses chain
ends only among swapped flip-flops. In ``signoff/oqs.toml`` the core-ready
synchroniser's source is ``ready_level`` instead of ``u_lookup.table_ready``,
and a reset entry lists ``core_rst_n`` into ``ready_level``. No ``[[allow]]``
was added, and ``signoff/egq.toml`` names neither signal.

Edge timeline
-------------

The values below are those after each edge. They were printed by a scratch copy
of the bench that reads the design's registers, as in bench-02, on the first two
short pulses of ``test=core_reset``. "Loads" names the input that is low before
the edge.

Pulse between two ``core_clk`` edges (fall at 14,961.770 ns, release at
14,962.395 ns):

.. list-table::
   :header-rows: 1

   * - edge
     - time (ns)
     - ``reset_sync_n``
     - ``reset_early_n[5]``
     - ``reset_lookup_n``
     - ``table_ready``
     - ``ready_level``
   * - fall
     - 14,961.770
     - 0
     - 1
     - 1
     - 1
     - 0, cleared
   * - C1
     - 14,962.638
     - 0
     - 0
     - 1
     - 1
     - 0, loads ``reset_sync_n``
   * - C2
     - 14,963.802
     - 1
     - 0
     - 0
     - 1
     - 0, loads ``reset_sync_n``
   * - C3
     - 14,964.966
     - 1
     - 1
     - 0
     - 0
     - 0, loads ``reset_lookup_n``
   * - C4
     - 14,966.130
     - 1
     - 1
     - 1
     - 0
     - 0, loads ``reset_lookup_n`` and ``table_ready``
   * - C5 to C260
     -
     - 1
     - 1
     - 1
     - 0
     - 0, loads ``table_ready``

Pulse across a ``core_clk`` edge (fall at 16,581.570 ns, release at
16,582.195 ns):

.. list-table::
   :header-rows: 1

   * - edge
     - time (ns)
     - ``reset_sync_n``
     - ``reset_early_n[5]``
     - ``reset_lookup_n``
     - ``table_ready``
     - ``ready_level``
   * - C1
     - 16,581.762
     - 0
     - 0
     - 1
     - 1
     - 0, held by ``core_rst_n``
   * - C2
     - 16,582.926
     - 0
     - 0
     - 0
     - 1
     - 0, loads ``reset_sync_n``
   * - C3
     - 16,584.090
     - 1
     - 0
     - 0
     - 0
     - 0, loads ``reset_sync_n`` and ``reset_lookup_n``
   * - C4
     - 16,585.254
     - 1
     - 1
     - 0
     - 0
     - 0, loads ``reset_lookup_n`` and ``table_ready``
   * - C5 to C261
     -
     - 1
     - 1
     - 1
     - 0
     - 0, loads ``table_ready``

In a long reset ``ready_level`` is held by ``core_rst_n`` itself, and the
pipeline has cleared ``table_ready`` long before the release. Counted from the
first ``core_clk`` edge after the release, ``reset_sync_n`` rises at edge 2,
``reset_lookup_n`` at edge 4 and ``table_ready`` at edge 260, after the 256
cycles of the clear. ``ready_level`` follows at edge 261, and the ``hclk``
synchronizer and its two further stages pass it on.

On the ``hclk`` side of the first pulse, ``u_ready_sync`` reads 0 in both stages
at every edge, and the level read by the ``hclk`` logic is 0 from the second
edge after the fall until the clear has ended. Before the change the same
pulse (then at 14,941.770 ns) gave stage 1 a 1 at the first ``hclk`` edge, and
the level read 1 again at the fourth.

Checks
------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 2``
at both levels, and ``make oqs-synth OQS_BLACKBOX=rtl`` with
``signoff run signoff/oqs.toml --early build/oqs/1_2_yosys.v``. The lock is not
applicable outside the shared checkout. The figures before the change are those
of bench-02 and of the same commands on a copy of f5682d5.

.. list-table::
   :header-rows: 1

   * - figure
     - before (RTL 5991d76)
     - after (178d73d)
   * - ``test=core_reset``
     - fails at both levels, message above
     - passes at both levels
   * - bench items, ``oqs`` and ``egq``
     - 15 of 16, 14 of 15
     - 16 of 16, 15 of 15
   * - line and branch coverage, ``oqs``
     - not judged
     - 100% (892 lines), 100% (331 branches)
   * - line and branch coverage, ``egq``
     - not judged
     - 100% (394 lines), 100% (142 branches)
   * - mutants, ``oqs``
     - not judged
     - 28 of 30, survivors 9 and 25; 20 of 20 and 19 of 20 in two runs
   * - mutants, ``egq``
     - not judged
     - 29 of 30, 20 of 20, survivor 28
   * - ``ing_ready`` after the release of a core reset
     - 270 to 272 cycles
     - 271 to 273 cycles
   * - ``bench_window_start_ns`` of ``test=workload``
     - 3,162
     - 3,165.5
   * - synthesized top, cells and area
     - 19,706, 3,901.3 um2
     - 19,844, 3,910.3 um2
   * - flip-flops with an asynchronous clear
     - 4
     - 5
   * - flip-flops matched by ``oqs_scan_skip``
     - 10
     - 11, the new one being ``ready_level``
   * - early sign-off of the synthesized top
     - sdc 23 of 23, constrained 12 of 12, exceptions 3 of 3; 356 excepted endpoints
     - the same; 360 excepted endpoints

Both mutant draws meet their bars, and none of them falls on ``ready_level``.
The survivors of ``oqs`` are those of rtl-03. The top was run twice, before and
after the pending rows were removed. Its control mutant 108, which holds
``u_admit.packet_rst_n`` at 1, was proved equivalent in the first run and left
undecided, so a survivor, in the second, as in the CI run of bc2206b. The partition's survivor 28 holds
``count[c] == 8'd1`` at 0 in ``egq_queue.sv`` (``head_addr``). bench-01 caught it,
and the partition's RTL has not changed since, but the bench and the time at
which ``ing_ready`` rises have. It was not looked into further. The rise of the
level one cycle later moves every run's traffic by a few nanoseconds. Synthesis
maps the whole top afresh, so the combinational cells differ by more than the
new flip-flop and its gate. The figures that ``runs/signoff.csv`` holds move by
less than 2%.

Each check on a bad input
-------------------------

- ``test=core_reset`` fails on RTL 5991d76 (bench-02), and failed again on this
  branch before the change with the message above.
- The scan-skip pattern was applied to the flop names of the synthesized top
  with ``tclsh``. The former pattern leaves ``ready_level$_DFF_PN0_`` among the
  flip-flops to swap, and the scan stage would stop on it, since a
  ``DFFASRHQNx1`` has no scan twin. The new one leaves none.

Not run
-------

- No layout carries the change. The physical flow was not run beyond
  synthesis, so scan insertion did not run with the new pattern.
- The early run judges lock, sdc, constrained, exceptions and taps. Structure,
  crossings, equivalence, the RTL comparison and gate-level runs read the final
  database and the partition's Liberty view, which this checkout does not have,
  and failed at once for that reason. The new crossing entries are therefore
  not yet checked by sign-off. In the synthesized netlist ``ready_level`` has its
  clear on ``core_rst_n`` and its output passes one inverter (the cell has only
  ``QN``) to ``u_ahb.u_ready_sync.stage1``, which is its only load.
- The four-state and scan shift simulations were not run.
