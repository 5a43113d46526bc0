oqs-29: the top on main's RTL with release-02's estimates (placement and tree)
=============================================================================

The top was built again from synthesis at a00483c, which holds main's RTL
(rtl-04, rtl-05), release-02's wire estimates and hold margin, and the
lockup-latch rule, the shared trunk test and the route stage's hold pass of
oqs-27. It ran in a worktree of its own with the partition's databases and
views of release-02, through ``make oqs-cts`` and then ``make oqs-grt`` on four
threads, from 00:53 on 2026-12-22.

.. list-table::
   :header-rows: 1

   * - figure
     - release-02
     - oqs-27
     - oqs-29
   * - own cells after placement, cell area
     - 41,706, 6,199 um2
     - 68,200, 8,314 um2
     - 42,250, 6,291 um2
   * - setup WNS after placement, placement estimate
     - -4.3 ps
     - -113.9 ps
     - 0.0 ps
   * - setup WNS after placement, trial global route
     - -310.0 ps, ``u_regs.register_value_q[3]``
     - not run
     - -380.4 ps, ``u_regs.credit_value[10]``
   * - hold buffers of the tree stage
     - 6,916
     - 15,030
     - 6,247 (1,655 endpoints)
   * - setup WNS, hold WNS after the tree stage
     - -23.6 ps, -28.1 ps
     - -149.7 ps, -118.1 ps
     - -28.2 ps, -25.6 ps
   * - placement and tree stage time
     - 20 and 35 minutes
     - 56 and 74 minutes
     - 21 and 21 minutes

On the placement estimate every endpoint meets. The placement stage's trial
global route, which release-02 read at -310.0 ps on the register read path
across ``u_egq1``, reads -380.4 ps now, and the worst 200 endpoints there are
the arbiter's outstanding and pending counts (151 of them, down to -130.4 ps)
and the twelve bits of ``u_regs.credit_value``::

    -380.4 u_regs.credit_value[10]$_DFF_P_/D
    -345.2 u_regs.credit_value[7]$_DFF_P_/D
    -339.8 u_regs.credit_value[9]$_DFF_P_/D
    -226.3 u_arbiter.after_last[3]$_SDFFE_PN0P_/D

rtl-05 gives the credit limits a read stage of their own, ``credit_value``, a
16-to-1 mux selected by ``command_addr[5:2]``. The credit limits stand in the
south strip and the command registers do not, so the select still crosses
``u_egq1`` and the mux in the same cycle. A copy of the select registered
beside the credit limits, or the command registers placed with them, is the
next change this points to; neither has been made.

The tree stage moved all twelve lockup latches, five to a leaf buffer 12.1 to
29.3 um away and seven through a buffer half way (51.1 to 97.1 um).

Global route
------------

The route stage moved 54 cells off strap crossings, its hold pass inserted
285 buffers at 275 endpoints, the trunk pass routed 165 trunk nets and 176
nets with a non-default rule, and the main global route ended without
overflow at 14.27% of the resources (release-02: 14.07%), at 02:08. On the
global route's parasitics::

    worst slack max -1475.3
    worst slack min -30.3
    tns max -146113.0
    wire89312/A                            80.00 1675.34 -1595.34 (VIOLATED)

Release-02 read -952.6 ps and -29.8 ps at the same point. The worst path runs
from ``u_regs.command_addr[2]`` into ``u_regs.credit_value[0]`` and crosses
``u_egq1`` twice, once to the credit limits' mux (571.8 ps into
``wire89435``) and once back to ``credit_value`` (791.7 ps into
``wire89312``)::

     1   75.5   30.7   36.2  692.7 v wire89436/Y (BUFx6f_ASAP7_75t_R)
     1    1.4   53.7  571.8 1264.6 v wire89435/Y (BUFx6f_ASAP7_75t_R)
    ...
     1   87.4   31.9   38.0 2003.4 v wire89313/Y (BUFx6f_ASAP7_75t_R)
     1    1.4   71.6  791.7 2795.0 v wire89312/Y (BUFx6f_ASAP7_75t_R)

So placement put the new read stage on the other side of the partition from
the mux that feeds it, and rtl-05's stage only helps once ``credit_value``
stands in the south strip with the credit limits (a placement rule, as the
arbiter's) and only the select crosses. Not run: that change, the detailed
route, extraction and sign-off; the run was left at its global route.

``doc/images/oqs29_placed.png`` is the placement stage's own picture
(``flow/oqs/place.tcl``, ``save_image``, reduced to 1,200 pixels with
ImageMagick): cell density over the four partitions, densest in the north
strip round the flow-table macros and in the south strip under the centre.
No routed picture exists for oqs-27 or oqs-29.
