oqs-41: the top on rtl-08's RTL stops at global route
=====================================================

The top was built from synthesis on rtl-08's RTL (97dd1dd) and egq-42's views
with ``make oqs-final`` in main's build folder, with the flow of 2764721: the
flow-table SRAMs' own clock buffers beside their clock pins, and hold repaired
first without ``-allow_setup_violations``. No attempt reached the detailed
route, so the top has no layout and no sign-off on rtl-08; oqs-40 (rtl-07's RTL)
stays the latest.

Flow-table changes, judged on oqs-40's placement
------------------------------------------------

oqs-40's setup misses were ``ing_tag`` paths into the far flow-table SRAMs
(``u_flow2``, ``u_flow3``, at x = 611 and 629 um), with eight hold buffers on the
stem that they share with the near ones. Read in sign-off's FF run of oqs-40,
``u_flow3``'s clock pin arrived 48.5 ps after the register that stands at the
registers' mean (derates taken out), 49.6 ps of it on the wire from its own buffer, which stood at its parent up
to 60 um away and drove the 25 fF pin with a slew of 112 ps. The far SRAMs' hold
slack at FF was 55 to 82 ps on those paths and the near ones' 20 to 45 ps, so the
stem's buffers served the near SRAMs only.

Both changes ran from oqs-40's placement through the clock tree and global
route in scratch folders, and a probe read the ``ing_tag`` paths into the four
SRAMs at placement parasitics (the same probe on oqs-40's own global-route
database for reference):

.. list-table::
   :header-rows: 1

   * - flow
     - worst ``ing_tag`` setup at SS
     - worst ``ing_tag`` hold at FF
     - SRAM clock pins at SS
   * - oqs-40
     - -202.7 ps
     - -34.1 ps
     - 1,718.6 to 1,791.6 ps
   * - hold first where setup allows
     - -77.2 ps
     - -65.3 ps
     - unchanged
   * - both changes
     - -73.6 ps
     - -45.2 ps
     - 1,707.5 to 1,755.2 ps

Hold at FF then falls to the later repair passes, whose effect on the routed
top was not seen.

Attempts on rtl-08
------------------

- Placement: the trial global route read -249.3 ps, on ``ready_level`` as in
  oqs-40. The tree stage read setup -12.9 ps and hold +14.7 ps on its estimate.
- Global route 1: the trunk pass stopped with one gcell short on M7, where
  ``clkbuf_0_u_admit.data_clk``, the gate's tree root, had its output under an
  M6/M7 strap crossing. The move of trunk cells off strap crossings now takes
  output pins too (4588546), and the rerun's trunk pass routed clean.
- Global route 2: the main pass left 34 gcells one track short, all in the south
  strip from x = 540 to 580 um, under the mouth of the channel between
  ``u_egq1`` and ``u_egq2``; the nets in them are the partitions' ``dq_data``,
  ``egr_data`` and the arbiter's ``ahead`` bits. Let through by a limit of 60
  (4588546, reverted in 5284dc6), the pass detoured nets round them: the stage
  read -807.5 ps at SS (TNS -189,168.5 ps), ``u_egq2/dq_data[43]`` to
  ``u_egress.egr_data[43]`` with 1.38 ns of wire, and -602.1 ps on
  ``u_arbiter.granted_1[10]`` to ``u_arbiter.gr_port[4]``. The detailed route was
  stopped in its first pass.
- The arbiter's region, which holds its fan-in cone in the upper half of the
  south strip at its centre, holds 5,656 cells on rtl-08 against 5,067 on
  rtl-07 (the overdue rank). Widened from 240 um to 270 um the main pass left 592
  gcells short, at 320 um 165, and narrowed to 200 um 1,215, each time in the
  same place (x = 540 to 580 um, y up to 60 um, at 200 um up to 100 um, into the
  channel). The region's width moves the overflow but does not remove it, and
  none of the three widths was kept.

The main pass's final congestion tables at 240, 270 and 200 um and the two worst
paths of the run with its 34 gcells let through are in
``runs/oqs-41-global-route.txt``.

The placement-stage congestion estimate in the south strip's centre (x = 500 to
600 um) read 410 gcells of overflow at 270 um against 198 on oqs-40's placement.

Not done
--------

The south strip's centre needs room for the larger arbiter beside the egress
path: the arbiter logic or the egress logic placed elsewhere, or the strip made
taller. No detailed route, no ECO round and no sign-off of the top ran on rtl-08,
so the top's setup (oqs-40: -90.6 ps on 12 endpoints) has no new figure, and the
flow-table changes are judged only at global route on oqs-40's placement.
