oqs-44: the top's tree with each pad counted at its routed delay
================================================================

oqs-43 (``runs/oqs-43-eco-branch-registers.rst``) read 758.2 ps of insertion
and 138.9 ps of skew across the levels at SS, 116 trunk-layer violations and
flat hold -3.8 ps, all worse than oqs-40. Read on oqs-43's routed database:

- ``make report-clock`` put the partition pins at 407.7 ps (``u_egq3``, no
  pad), 424.0 ps (``u_egq2``, 3 pads), 455.1 ps (``u_egq0``, 12 pads) and
  457.5 ps (``u_egq1``, 9 pads), which the tree stage had matched at 408.0 to
  411.0 ps; the latest register, ``reset_copy_n[2]``, hangs on a stray twin
  behind the ``north_u_egq2`` group's 10 pads.
- ``make report-clock-estimate-error ERROR_DB=<oqs-43>/6_final.odb``
  (``scripts/clock_estimate_error.tcl``, added here) times the clock of the
  routed database twice at SS, on the tree stage's placement estimate with
  its clock wire and on the extraction, and gives each clock cell the part
  of the difference that its own stage adds. The 124 pads read 3.95 ps each
  over the estimate (group pads 3.60, pin pads 4.31, gate pads 4.92 on
  average), the spine 0.69 ps a buffer, the leaf buffers 3.67 ps. A pad's
  link of 49.7 um on M6 extracted at 12.95 fF and 790 ohm against the
  estimate's 7.7 fF and 671 ohm. The script fails on a database without a
  tree (the placed database: ``no clock buffer``).

The plan had named the cause at oqs-21 (each pad 3 to 6 ps slower than
timed) without a mend. The rise from oqs-40 to oqs-42 was not traced further
than this: oqs-40's database is no longer at hand, and its tree-stage log
gives the same pad counts within one or two a branch.

Changes (93d9042, cea1ca4)
--------------------------

- The tree stage counts each pad at its estimate plus
  ``oqs_clock_pad_routed_extra`` (4.0 ps), in the rounds, the late-pad
  removal, the trim and the reports.
- The tree stage moves registers off clock nets that also feed leaf buffers
  (``u_regs.credit_limit[31]`` 7.6 um, ``u_egress.egr_data[200]`` 4.1 um), in
  place of the ECO round; the round's block is kept outside the flow in
  ``flow/oqs/retired/eco_branch_registers.tcl``.
- The ECO round's setup repair leaves buffer removal out: its first move, a
  hold buffer off ``ing_tag[8]`` into ``u_flow2.u_macro/ce_in``, stopped the
  round with ``RSZ-0074`` (no tree from the incremental global route for
  ``hold78490/Y``).

Run
---

``make oqs-final`` on main from oqs-43's placement (every stage before the
tree stage unchanged), 8 threads for the routes.

- Tree stage: 105 pads (124 in oqs-43); estimated with the excess, the pins
  at 408.0 to 415.8 ps and the groups' means at 656.5 to 666.5 ps against
  656.5 ps.
- Global route: no overflow, 1,429,171 um; detailed route clean in 21 min.
- ECO round (second try, with buffer removal left out): setup -75.8 ps at SS
  before repair, -2.1 ps after the worst endpoint's repair, -2.5 ps and hold
  +10.0 ps at FF after hold repair. Second swap stage: setup -4.2 ps on 1
  endpoint, hold +4.9 ps at FF (stage extraction).

The sign-off was started and stopped after its first three checks (lock,
grid, corners passed), since the clock report below called for oqs-45.

The project's own checks
------------------------

- ``make report-clock``: 728.3 ps of insertion (oqs-43 758.2 ps) and
  161.1 ps of skew (138.9 ps) at SS. The pins came out at 365.1 ps
  (``u_egq0``), 401.3, 403.5 and 418.4 ps (``u_egq1``): ``u_egq0``'s 11 pads
  took 1.1 ps in all over their estimate, not 44 ps, and ``u_egq1``'s 7 pads
  2.6 ps. Its registers from 567.1 ps are the earliest; the latest is
  ``u_admit.freed_class[0]`` at 728.3 ps.
- ``make report-clock-estimate-error`` on the second swap stage's database:
  105 pads, 3.78 ps a pad on average, ``u_egq0``'s from -1.6 to 3.3 ps.
  The excess depends on each link's route, so one figure cannot match every
  branch.
- ``make report-trunk-oqs``: 116 violations, 408.2 um of 10,669.3 um off
  M6-M7, 147.1 um of it pin access (261.1 um beyond it). The route stage's
  database read 104; the ECO round added 12, on ``clock_spine_0_net``,
  ``clock_spine_2_net``, ``clock_spine_8_net`` and
  ``clock_drop_south_u_egq1_net``, rule nets that it routes again, each with
  3 to 10 um of M5 at a pin.
- ``make report-flat-timing``: setup met at SS, hold -2.8 ps at FF on 1
  endpoint (``ing_valid`` into ``u_flow1.u_macro``).
- SLVT 4.9%; scan shift passes 8 chains of 24,710 flops; the four-state
  simulation passes; the floorplan check passes 7 of 8, the aspect rule at
  4.28:1.
