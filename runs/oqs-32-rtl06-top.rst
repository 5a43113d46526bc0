oqs-32: both levels rebuilt, the top on rtl-06 with the reset copies placed
==========================================================================

The build machine was replaced, and every database with it, so both levels
were built again from an empty build folder on main. The partition's stages
are release-02's and came out equal to it. The top carries rtl-06 (the
credit limits' read selected by ``credit_index``, ``ready_level`` cleared by
the reset synchronizer's output) and the placement of the core reset's copies
(53acce3, 3e7a691), and otherwise oqs-31's flow.

Partition
---------

``make egq-final egq-abstract`` from 07:33 to 09:20 UTC on 2026-12-22, with
the detailed route on eight threads, then
``signoff run signoff/egq.toml -j 4 --out build/signoff/egq`` beside the top's
flow::

    SIGNOFF OPEN egq (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

The detailed route's violations after each iteration, the final stage's
slack (-101.8 ps, TNS -7.28 ns, hold -23.3 ps) and sign-off's figures equal
release-02's: setup -101.8 ps at SS (244 of 12,758 endpoints), hold -19.7 ps
at FF (232) and -4.5 ps at TT (6), 3,052 data pins over 80 ps of slew at SS,
worst 349.8 ps at ``wire39186/A``, die area 39,917 um2. Power at TT reads
94.4 mW (release-02: 93.8 mW), because bench-03 changed the workload's
traffic. DRC, LVS, IR drop, gate-level simulation, equivalence and the rest
passed.

Top, placement to global route
------------------------------

``make oqs-final`` on 3e7a691 from 09:48 UTC, on four threads and the detailed
route on eight. Synthesis came from ``make oqs-synth OQS_BLACKBOX=rtl`` of
the same RTL, which gives the same netlist. The placement stage moved the 14
first registers of the reset copies to 75.9 to 469.9 um from the
synchronizer, each as far from its second register, took out 29 repeaters
of the old paths and put 15 inverters beside their drivers.

.. list-table::
   :header-rows: 1

   * - figure
     - oqs-29 (oqs-31 from the tree on)
     - oqs-32
   * - placement, trial global route: setup WNS, TNS at SS
     - -380.4 ps, -54.2 ns, ``u_regs.credit_value[10]`` first
     - -255.6 ps, -40.4 ns, ``scan_out[3]`` first; no ``credit_value`` or
       ``reset_early_n`` among the 200 worst endpoints
   * - tree stage: setup, hold (placement estimate)
     - -28.2 ps, -25.6 ps
     - -14.1 ps, -32.2 ps
   * - global route: setup WNS, TNS at SS, hold
     - -271.2 ps, -11.6 ns, -12.7 ps
     - -114.9 ps, -11.1 ns, -5.5 ps
   * - global route: worst paths
     - ``u_reset_sync.q`` to ``reset_early_n[10]``, -271.2 ps; ``ing_tag[5]``
       into ``u_flow2``; ``credit_value[0]`` -153.1 ps
     - ``u_admit.admitted_unicast`` to ``u_arbiter.gr_valid[2]``, -114.9 ps;
       ``scan_en`` to ``reset_copy_n[3]`` (held constant in sign-off's modes),
       -103.3 ps; ``ing_tag[0]``
   * - global route overflow
     - none
     - none; 89 nets between the strips routed first

A scratch copy of the top, placed on an abstract written from the partition's
global placement, showed the first version of the reset placement failing on
its register names and on the repeaters that global placement had put on the
paths, and then the synchronizer's output inverter 420 um east of it, where
``reset_early_n[8]`` read -213.3 ps at the trial global route. Those runs
decided 3e7a691 and gave no other figure here.

Detailed route, extraction and sign-off
---------------------------------------

The detailed route ended with no violation after seven iterations (14,424,
2,091, 1,411, 59, 1, 1, 0) in 46 minutes on eight threads (oqs-31: eight, 54
minutes), and the final stage read -238.9 ps of setup and -44.4 ps of hold on
its own extraction, with the scan controls free (oqs-31: -329.9 ps, -29.3 ps).
Sign-off then ran in two subsets with output folders of their own, side by
side::

    signoff run signoff/oqs.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/signoff-oqs32
    signoff run signoff/oqs.toml --only size,structure,placement,equiv,gatesim,grid,power,macros,rtl,lvs,routing,ir,antenna,crossings -j 6 --out build/signoff-oqs32-layout

The first passed corners, parasitics, clocks (16 of 16), constrained,
exceptions and sdc, and ended open on slack and electrical. The second passed
all its checks, crossings among them (11 of 11 items), with antenna not
applicable. ``make report-flat-timing``, ``make report-clock`` and
``make report-trunk-oqs`` read the same databases, with this run's partition.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - oqs-31
     - oqs-32
   * - setup at SS
     - -329.9 ps, 645 of 9,984 endpoints (61 ns in all)
     - -238.9 ps, 607 of 9,994 endpoints (53.5 ns in all)
   * - setup at TT, FF
     - +44.6 ps, +141.6 ps
     - 0.0 ps, +90.5 ps
   * - output setup at SS
     - -83.7 ps on ``scan_out[3]`` (7 of 585)
     - -47.2 ps on ``scan_out[6]`` (2 of 585)
   * - hold at FF
     - -13.5 ps, 78 endpoints
     - -4.7 ps, 6 endpoints, ``u_egq1/fr_class[0]`` into ``u_admit.freed_class[2]``
   * - hold at SS, TT
     - +18.7 ps, +7.2 ps
     - +36.7 ps, +23.7 ps
   * - data pins over 80 ps of slew at SS
     - 4,784, worst 296.8 ps
     - 4,706, worst 296.0 ps at ``_20321_/C``
   * - crossings
     - fail, ``reset/core_rst_n#3``
     - pass
   * - power at TT, IR drop on VSS and VDD
     - 420.7 mW, 0.80% and 0.74%
     - 422.9 mW, 0.81% and 0.74%
   * - flat timing, setup at SS and hold at FF
     - -329.9 ps (1,594 endpoints), -25.3 ps (988)
     - -238.9 ps (1,493 endpoints), -28.3 ps (1,199)
   * - core-clock insertion and skew across levels at SS
     - 789.1 ps, 136.2 ps
     - 793.6 ps, 142.6 ps; partition pins 392.7 to 442.9 ps
   * - clock trunk off M6-M7
     - 99 violations, 515.1 um of 11,234.2 um (156.1 um pin access)
     - 93 violations, 412.1 um of 12,257.0 um (158.8 um pin access)

The reset copies left the worst list. The credit limits' read still leads
(``runs/oqs-32-worst-setup.txt``), now with one crossing: ``credit_index`` and
the mux sit in the south strip, and the mux's 16-to-1 tree with its repeaters
takes about 0.75 ns at SS before the wire up to ``credit_value`` in the north
strip, 1.22 ns of data path in all. ``credit_value`` placed beside the mux, so
that the wire falls in ``CMD_SELECT``, was not tried. The admission counts
into the arbiter's outstanding counts follow (-220.2 ps at the final stage's
own extraction).

Not run on this layout: sign-off's DRC, levels and goals, and the function
checks, which ran on the RTL (rtl-06); no ECO round. The picture
``doc/images/oqs32_routed.png`` was drawn by
``make picture-oqs PICTURE_OUT=doc/images/oqs32_routed.png``.
