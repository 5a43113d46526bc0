oqs-45: the top's matching pads tuned on the extraction
=======================================================

oqs-44 (``runs/oqs-44-pads-routed-delay.rst``) counted each matching pad at
its estimate plus 4.0 ps, but the routed excess differed by branch: the
partition pins came out at 365.1 to 418.4 ps and the skew across the levels
at 161.1 ps. The excess depends on each link's route, which the tree stage
cannot see, so the match is finished on the routed database.

Changes (a2a498d)
-----------------

- ``flow/oqs/clock_tune.tcl``, run by the ECO round before it sets up the
  parasitics for repair: on the swap stage's extraction, each branch's mean
  arrival at SS (a partition pin, or the registers behind a group's or a
  clock gate's pads) is read against its target, the latest partition pin
  for a pin and that pin plus the middle of the partition's registers
  (248.4 ps from the view, derated, as in the tree stage) for the top's
  branches. The pads of an early branch are made one flavour slower at a
  time (``BUFx12f_ASAP7_75t_SL`` to ``_L`` to ``_R``, the same outline and
  pins, so no wire changes) while that brings the branch closer. The
  constraints are read again after it, so that the port budgets count from
  the registers' mean arrival after the tuning. Placed after the parasitics
  were set up, the first try stopped in setup repair with ``EST-0104``
  (inconsistent parasitics state).
- The untouched rule nets' wires were deleted after the round's incremental
  global route instead of before it. This changed nothing (the guides of the
  four nets below are the same on the route stage's, oqs-44's and oqs-45's
  databases, and the trunk report is the same as oqs-44's); 09ae172 restores
  the earlier order. Run again on 09ae172 from oqs-45's swap stage in a copy
  of the build folder, the ECO round, the second swap stage and the final
  stage gave a byte-identical netlist and DEF, the same extraction but for
  its date line, and the same stage reports.

Run
---

``make oqs-final`` on main from oqs-44's build folder: the ECO round, the
second swap stage and the final stage only (8 threads for the route). Then
``make signoff-oqs SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a2a498d, so
``runs/signoff.csv`` holds the top's figures of this run, and the project's
own checks.

- Tuning (FLW-0967, excerpts in ``runs/oqs-45-excerpts.txt``): 36 pads made
  ``_L``; ``u_egq0``'s pin from 364.7 to 416.0 ps and ``u_egq2``'s from 400.5
  to 416.8 ps against 417.5 ps; the groups ``north_u_egq0``, ``north_u_egq3``,
  ``south_u_egq0`` and ``south_u_egq1`` from 618.1 to 658.7 ps to 665.2 to
  667.5 ps against 665.9 ps. ``north_u_egq1`` (693.9 ps), ``north_u_egq2`` (671.3 ps), ``south_u_egq2``
  (678.6 ps) and the two data gates (677.1 and 698.4 ps) stay late, since
  pads can only be slowed.
- ECO round: setup -77.0 ps at SS before repair, -7.5 ps after the worst
  endpoint's repair; hold +10.0 ps at FF after hold repair. Second swap
  stage: setup -10.1 ps on 1 endpoint, hold +5.3 ps at FF.

Sign-off
--------

``SIGNOFF OPEN oqs`` (not signed off): 26 checks pass, DRC (578 of the die's
2,886 windows, 3,414 s), LVS, routing, IR drop (0.81%, 5.69 mV), power
(425.5 mW), clocks (16 of 16), crossings, equivalence, gate-level simulation,
the bench (16 of 16) and mutants among them; open on slack, electrical and
levels; nothing fails. ``--record`` wrote the top's 20 figures into
``runs/signoff.csv``.

- Setup at SS: -10.1 ps on 1 of 10,088 endpoints, ``u_reset_sync.q`` into
  ``ready_level/D``, 410 um apart. The ``north_u_egq0`` group, which holds
  the reset synchronizer, came 48 ps later with the tuning, to its target.
  The ``ing_tag`` inputs into the flow-table SRAMs, oqs-43's worst, meet.
- Hold: met at every corner, +11.4 ps at FF.
- Data pins over 80 ps at SS, TT, FF: 1,132, 547, 408, worst 272.7 ps at
  ``ahb_hrdata[3]`` (oqs-43: 1,181, 544, 397).
- Clocks: every item passes (16 of 16).

The project's own checks
------------------------

- ``make report-clock``: 727.4 ps of insertion and 115.8 ps of skew at SS
  (oqs-44 728.3 ps and 161.1 ps, oqs-43 758.2 ps and 138.9 ps, oqs-40
  744.7 ps and 129.9 ps). Pins at their first cell: ``u_egq0`` 416.0 ps,
  ``u_egq1`` 417.6, ``u_egq2`` 419.0, ``u_egq3`` 400.4; the top's registers
  657.2 to 727.4 ps, the partitions' 611.6 to 693.6 ps. The earliest register
  is in ``u_egq3``, which takes no pad; the latest is
  ``u_admit.freed_class[0]`` in the late ``north_u_egq1`` group.
- ``make report-trunk-oqs``: 116 violations, 408.2 um of 10,669.3 um off
  M6-M7, 147.1 um of it pin access, the same figures as oqs-44.
- ``make report-flat-timing``: setup -12.6 ps at SS on 3 endpoints, the
  worst ``scan_out[4]`` from ``reset_early_n[13]``, chain 4's last flop in
  the ``north_u_egq0`` group, whose output budget counts in flat timing from
  a register inside ``u_egq0``; hold -0.2 ps at FF on 1 endpoint
  (``ing_valid`` into ``u_flow1``). oqs-43: setup met, hold -3.8 ps.
- ``make report-clock-estimate-error``: 105 pads, 3.87 ps a pad over the
  estimate on average.
- SLVT 4.8%; scan shift passes 8 chains of 24,710 flops; the four-state
  simulation passes; the floorplan check passes 7 of 8, the aspect rule at
  4.28:1. The routed picture is ``doc/images/oqs45_routed.png``.

Not done
--------

- Setup into ``ready_level`` and flat setup into ``scan_out[4]``: both paths
  start in the group that the tuning made later, and neither was repaired;
  the ECO round repairs setup on the worst endpoint only.
- The late top branches (up to 32.5 ps) and ``u_egq3``'s pin 16 to 19 ps
  ahead of the others: only a slower pad can be tuned here.
- The trunk-layer violations: 104 from the route stage, 12 from the ECO
  round's detailed route of the rule nets.
