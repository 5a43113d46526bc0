egq-40: slew in the partition's ECO round, larger drivers and repair
=====================================================================

egq-39's round leaves 1,859 data pins over the slew limit. Read on egq-36's
routed partition with its extraction (OpenSTA at SS, a probe script): the
1,167 nets over the limit are driven by buffers of drive 2 to 6 in all but
a few cases (707 BUFx3, 260 BUFx2, 110 BUFx5), and replacing each such
driver by a BUFx12f of the same threshold voltage took the count from 1,868
pins to 513 with every wire kept. The round got a step that makes such
drivers larger, two sizes a round while a round still fixes pins
(``eco_upsize_slew_drivers`` in ``flow/common/eco.tcl``, off by default).

Run
---

On a copy of egq-36's build folder, with the round set to three rounds of
upsizing, then ``repair_design`` for the rest, then hold repair, and the
incremental global route limited to 10 congestion iterations with overflow
allowed (four threads).

- Upsizing: 1,154, 656 and 510 drivers larger in the three rounds, 1,868
  pins over the limit to 720, 557 and 503 on the extracted parasitics
  (2,320 swaps in all).
- The first try stopped with EST-0104 at ``repair_design``: a swap of cells
  leaves the parasitics' state inconsistent for repair. The step now sets up
  the placement estimates and reads the SPEF again after its last round.
- ``repair_design`` then found 1,644 violations on its own estimates,
  resized 130 cells and inserted 948 buffers in 1,520 nets, which took the
  count only from 503 to 471 with the changed nets estimated; 670 hold
  buffers followed. 3,574 cells changed and 7,066 nets were to be routed
  again.
- ``global_route -end_incremental`` printed "rerouting 6308 nets" and had
  not finished 17 minutes later, on one thread; the run was stopped.

Outcome
-------

Not taken. ``repair_design`` repairs on its own wire estimates, which do not
see the detours round the SRAM columns, so it buffers many nets for little
gain, and the incremental global route of that many nets does not end. The
nets that stay over the limit after upsizing are long single-load routes
(egq-41).
