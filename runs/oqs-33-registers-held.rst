oqs-33: registers held where their paths want them
==================================================

oqs-32's worst path was the credit limits' read. ``credit_value`` loads from a
16-to-1 mux beside the 192 ``credit_limit`` registers in the south strip, but
timing-driven placement had put its 12 registers in the north strip, by the
register block's read mux, so the mux tree and the wire across ``u_egq1``
fell in one cycle (1.22 ns of data path, -238.9 ps at SS). The admission
counts into the arbiter followed.

Cause
-----

A scratch top was placed on an abstract of the partition's placed database
(``3_place.odb``) with the first change only, and the trial global route of
the placement stage was read path by path. The credit read left the
violators, and the arbiter's cycle led, from ``u_admit.admitted_unicast`` to
``u_arbiter.after_last[4]`` at -154.5 ps::

    u_admit.admitted_unicast$_SDFF_PN0_/QN     71.3    71.3
    place81120 ... place81118 (5 repeaters)   320.8   392.1
    _33457_ (OR3x4) ... _25863_ (OAI22x1)     854.8  1246.9
    required 1092.5, slack -154.5

Admission registers its grant requests (``port_admitted[15:0]`` and
``admitted_unicast``) in the north strip, and only the arbiter, held at the
centre of the south strip, reads them. The wire across the partition then
came first in the arbiter's longest cycle: the grant, the round-robin pointer
and the pending and outstanding counts.

Change
------

Global placement (``flow/oqs/global_place.tcl``, 317d935) now moves two groups
of registers after the reset copies, with the repeaters on their paths taken
out for the placement stage to buffer again:

- the 12 ``credit_value`` registers beside the gate that drives each data
  input, the last stage of the mux, about 195 um south;
- the 17 grant requests to the middle of the gates that each one feeds, 171 to
  208 um south, with the inverter behind each output beside it.

.. list-table::
   :header-rows: 1

   * - trial global route of the placement stage, setup at SS
     - WNS
     - TNS
     - first endpoints
   * - oqs-32 (real abstract)
     - -255.6 ps
     - -40.4 ns
     - ``scan_out[3]``
   * - scratch, credit registers held
     - -154.5 ps
     - -23.0 ns
     - ``u_arbiter.after_last``, 109 ``outstanding`` endpoints
   * - scratch, both groups
     - -172.7 ps
     - -2.35 ns
     - ``scan_out[3]``, then ``u_regs.admit_limit``
   * - oqs-33, both groups (real abstract)
     - -255.5 ps
     - -1.82 ns
     - ``scan_out[3]``, ``scan_out[4]``, then ``u_regs.admit_limit`` at -66.4 ps

Run
---

The partition was built again from an empty build folder first
(``make egq-final egq-abstract``, 14:40 to 15:07 UTC on 2026-12-22) and came
out equal to release-02, as in oqs-32: its whole sign-off read
``SIGNOFF OPEN egq``, open on slack (-101.8 ps at SS, -19.7 ps at FF) and
electrical, 27 passed.

The top was ``make oqs-final`` on 317d935 from 15:28 UTC, on four threads and
the detailed route on eight. The global route needed 24 extra iterations and
ended without overflow. The detailed route ended with no violation after five
iterations (14,252, 2,073, 1,463, 49, 0) in 16 min 51 s. Sign-off ran the
timing checks on the routed top::

    signoff run signoff/oqs.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/signoff-oqs33

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - oqs-32
     - oqs-33
   * - setup at SS
     - -238.9 ps, 607 of 9,994 endpoints
     - -183.7 ps, 364 of 9,994 endpoints (18.2 ns in all)
   * - setup at TT and FF
     - met
     - met
   * - output setup at SS
     - -47.2 ps on ``scan_out[6]`` (2 of 585)
     - -41.9 ps on ``scan_out[3]`` (4 of 585)
   * - hold at FF
     - -4.7 ps, 6 endpoints
     - -15.6 ps, 6 endpoints, ``u_egq2/fr_class[1]`` into ``u_admit.freed_class[5]``
   * - data pins over 80 ps of slew at SS
     - 4,706, worst 296.0 ps
     - 4,741, worst 310.3 ps at ``_20351_/C``
   * - clocks, corners, parasitics, constraints
     - pass
     - pass
   * - final stage: setup, TNS, hold (scan controls free)
     - -238.9 ps, -52.4 ns, -44.4 ps
     - -183.7 ps, -12.2 ns, -41.1 ps
   * - flat timing: setup at SS, hold at FF
     - -238.9 ps (1,493), -28.3 ps (1,199)
     - -183.7 ps (1,186), -42.2 ps (1,288), ``ing_valid`` into ``u_flow2``
   * - core-clock insertion and skew across levels (``make report-clock``)
     - 793.6 ps, 142.6 ps
     - 792.4 ps, 153.2 ps
   * - clock trunk off M6-M7 (``make report-trunk-oqs``)
     - 93 violations, 412.1 um of 12,257.0 um
     - 80 violations, 334.1 um of 12,181.1 um (172.2 um pin access)

Neither the credit read nor the arbiter's grant logic is among the worst
paths now. They are:

- ``u_flow3.u_macro/rd_out[18]`` into ``u_admit.admitted_unicast``, -183.7 ps:
  the register moved south, and its own cycle, which counts the cell's ports
  after the flow table's read, now carries the wire;
- ``u_regs.write_index[2]`` into the threshold and credit limits, -157 ps:
  the index decode is shared by limits in both strips and sits between them,
  so each write crosses twice;
- ``egr_credit`` into the outstanding counts, -154 ps, behind four hold
  buffers on the port;
- ``ready_level``'s data input from the reset synchronizer, -93.8 ps, placed
  410 um east of it by the lookup.

Of the 364 endpoints, 164 are outstanding counts, 34 credit limits, 27
``bc_data`` pins of ``u_egq0`` and 15 admission limits.

Layout checks and DRC
---------------------

Copies of the routed top's files (``1_2_yosys.v``, ``6_final.*``) were
signed off from a checkout of 317d935 beside the flow, in three subsets::

    signoff run signoff/oqs.toml --only size,structure,placement,equiv,gatesim,grid,power,macros,rtl,lvs,routing,ir,antenna,crossings -j 4
    signoff run signoff/oqs.toml --only drc -j 4
    signoff run signoff/oqs.toml --only power,ir,levels -j 4

All 13 checks of the first passed, antenna not applicable. Its power and IR
figures (45.2 mW) left the partitions out, because that copy had no
partition sign-off to read their power from, so the third subset ran them
again with the partition's run beside it: power 423.0 mW at TT with each
``egq`` at the 94.44 mW of its own run, IR drop 0.81% and 0.74%, both passing.
The level check stays open, since the partition's own run says OPEN.

DRC ran the kit's deck on 578 of the die's 2,886 windows in 64 minutes and
found nothing in the judged rules (516,322 markers lie in the 18 rules that
sign-off does not judge, which stock blocks break too). Its only failure was
the pending row ``oqs:drc``, under which nothing failed any more, and the row
was removed. The last DRC of a routed top before this was oqs-12's, with 408
markers from a detailed route cut to two iterations.

The worst setup path is copied in ``runs/oqs-33-worst-setup.txt``. The
picture ``doc/images/oqs33_routed.png`` was drawn by
``make picture-oqs PICTURE_OUT=doc/images/oqs33_routed.png``.
