oqs-40: the top on rtl-07's RTL and egq-42's partition
=====================================================

The top was built from synthesis on rtl-07's RTL (569fb49; the placement's
register count of d9c3df4) and egq-42's views, with ``make oqs-final`` in
main's build folder, and its whole sign-off ran with ``signoff run
signoff/oqs.toml -j 8``. The same build's first swap stage was also taken to the
final stage without the ECO round (``OQS_ECO=0``, in a copy of the build
folder) and signed off in a worktree of d9c3df4, whose lock check is not
applicable there.

Stages
------

- Placement: the trial global route read -338.5 ps, on one register:
  ``ready_level`` lay 410 um east of the reset synchronizer, and its data input,
  which ANDs ``reset_sync_n`` with ``table_ready`` and ``reset_lookup_n``, was
  repaired on the placement's estimate into a chain of 45 BUFx2 and BUFx3 cells
  7.5 um apart. The global route read -340.6 ps (TNS -7.27 ns) on the same
  path; after the detailed route and the swaps the path met setup.
- Detailed route: 14,520 violations after the first pass, none at the end,
  34 min 25 s on eight threads.
- First swap stage: setup -59.9 ps at SS (19 endpoints), hold -19.6 ps at FF
  (369), 2,208 pins over the slew limit; 5,611 swaps.
- ECO round: hold repair found 732 endpoints and inserted 134 buffers; 984
  cells changed and 1,964 nets to route. The first detailed route stopped in
  its second iteration::

      [ERROR DRT-1231] Pin u_admit.bc_data\[438\]$_DFF_P_/SE does not have access point

  on a scan-enable leaf net that the round had not touched, beside new cells.
  329080e routes the nets of listed pins again with the touched nets
  (``oqs_eco_access_pins``), and the rerun ended with no violation, 23 min 5 s
  on eight threads.
- Second swap stage: setup -87.5 ps (12 endpoints), hold +1.6 ps at FF, 2,193
  pins over the slew limit; 94 swaps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - without the round
     - oqs-40 (ECO round, main's default)
   * - verdict
     - ``SIGNOFF FAIL oqs``: 24 pass, DRC (5,379 s beside the other run) and LVS among them; open slack, electrical, levels; failed ``record`` and ``clocks``, the latter only on the pending row ``oqs:clocks``, which that checkout still held
     - ``SIGNOFF FAIL oqs``: 25 pass, DRC (578 windows, 4,145 s), LVS, routing, IR drop (0.81%), power (425.6 mW) among them; open slack, electrical, levels; failed ``record`` and ``clocks``, the latter only on the pending row ``oqs:clocks``
   * - setup at SS
     - -60.1 ps on 19 of 9,992, ``ing_tag[2]`` into ``u_flow2.u_macro/addr_in[2]``
     - -90.6 ps on 12 of 9,992, ``ing_tag[9]`` into ``u_flow3.u_macro/ce_in``
   * - hold
     - -8.5 ps at FF on 17, ``u_ingress.cell_data[25]`` into ``u_admit.bc_data[25]``
     - met at every corner
   * - data pins over 80 ps at SS, TT, FF
     - 2,208, 1,456, 1,222
     - 2,193, 1,460, 1,223, worst 277.1 ps at ``wire88604/A``
   * - clocks
     - every item passes
     - every item passes

Every clock item passes, so the pending row ``oqs:clocks`` (oqs-39's clock
slew at ``u_admit.occ[40]``) is removed; ``signoff run --only clocks`` on the
same build then passes 16 of 16. The power check now counts each
partition with the 95.13 mW of egq-42's own run, since that run judged the
partition GDS of this build.

The project's own checks on oqs-40: ``make report-flat-timing`` reads setup
-53.6 ps at SS (9 endpoints, ``u_flow3``'s SRAM first) and hold -2.3 ps at FF
(8); ``make report-clock`` 744.7 ps of insertion and 129.9 ps of skew, the
latest register ``reset_copy_n[2]``; the trunk-layer report 100 violations,
509.2 um of 11,426.6 um of trunk off M6-M7, 152.4 um of it pin access; SLVT
8.4%; scan shift passes 8 chains of 24,662 flops; the floorplan check passes 7
of 8 rules, the aspect rule failing at 4.28:1.  ``make check-four-state`` passes on the routed netlists, and ``make check-views`` fails as before (1,078 earliest values beyond 2 ps at SS, 21 latest; 69 latest at FF).

The ECO round's hold repair again puts its buffers on the ``ing_tag`` paths
into the flow-table SRAMs, which setup needs (-60.1 ps without the round,
-90.6 ps with it). The worst path, copied from sign-off's report into
``runs/oqs-40-worst-setup.txt``, carries eight BUFx2 hold buffers of about
32 ps each, one of them from the round; its hold slack at FF was not read. Taking back hold buffers where setup fails and hold has room
is still not tried.
