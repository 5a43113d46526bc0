oqs-39: the top on egq-39's partition, with the ECO round
=========================================================

The top was built on egq-39's views (``OQS_EGQ_ABSTRACT`` pointing at
egq-39's abstract) from the floorplan on, in a copy of oqs-36's build folder
so that synthesis was kept, with ``OQS_ECO=1`` and the flow of c5aec0c (the
top's stage scripts of that commit; the ECO stage's optional steps off).

Stages
------

- Global route: no overflow at the end, 11 min 5 s.
- Detailed route: 14,744 violations after the first pass, none after the
  fifth iteration, 29 min 31 s on eight threads beside two partition routes.
- First swap stage (its own extraction, scan controls free): setup -48.8 ps
  at SS (TNS -189.6 ps), hold -18.1 ps at FF, 2,480 pins over the slew
  limit; 5,269 swaps.
- ECO round: hold repair found 592 endpoints and inserted 657 buffers; 1,309
  touched nets and the 12 nets of the spine's rule were routed again. The
  detailed route began with 851 violations and ended with none after four
  iterations, 18 min 42 s on eight threads, 16.7 GB at its peak.
- Second swap stage: setup -57.9 ps (TNS -327.1 ps), hold +1.0 ps at FF,
  2,479 pins over the slew limit; 87 swaps.

Sign-off
--------

One whole run, ``signoff run signoff/oqs.toml -j 8`` (in a worktree whose
build folder held egq-39's partition and its sign-off run):

``SIGNOFF FAIL oqs``: 24 checks pass, DRC (578 of the die's 2,886 windows,
3,285 s), LVS, routing, IR drop (0.74%, 5.2 mV), grid, power, equivalence,
gate-level simulation, the RTL comparison, crossings, structure, sdc,
constrained, exceptions, macros, placement, corners, parasitics, bench,
coverage, mutants, size, design and goals; open: slack, electrical and
levels (the partition's run is not PASS, and no partition run had judged
this build's partition GDS, which an identical rebuild had written again
with a new header date); failed: clocks and ``record`` (``runs/signoff.csv``
holds release-02's figures). The power figure, 45.4 mW, is therefore the
top's cells with the partitions' Liberty power only, not their own run's.

- Slack: setup -57.2 ps at SS on 11 of 9,994 endpoints, ``ing_tag[0]`` into
  ``u_flow2.u_macro/addr_in[0]`` (``runs/oqs-39-worst-setup.txt``); every
  hold item passes.
- Electrical: 2,478 data pins over 80 ps at SS (1,713 at TT, 1,510 at FF),
  worst 311.3 ps at ``_29303_/B2``.
- Clocks: 14 of 16 items pass; the clock slew is 66.9 ps at TT on
  ``u_admit.occ[40]/CLK``, 10 of 3,814 clock pins over 60 ps, in both modes.

The worst setup path carries eight hold buffers between ``ing_tag[0]`` and
the flow-table SRAM (BUFx2 RVT, about 30 ps each at SS), three of them from
the ECO round, while its hold slack at FF is +52.6 ps (read with OpenSTA on
the final database and extraction, a probe script): the hold repair of the
route stage and of the round leaves more delay on these input paths than
hold needs. Taking back hold buffers where setup fails and hold has room is
the next step; it was not tried.

The same build without the top's ECO round (the final stage on the first
swap stage's database, sign-off's timing subset) read setup -48.2 ps at SS
on 9 endpoints (``ing_tag[5]``), hold -6.9 ps at FF on 4 endpoints, and the
same clock slew failure (66.6 ps at TT on ``u_admit.occ[40]/CLK``, 10 pins),
so the clock slew comes with the top's rebuild on the new views, not with the
round, and the round closes the top's hold for 9 ps more setup miss on the
same input paths.

Project reports on the result: ``make report-flat-timing`` setup -18.2 ps
at SS (7 endpoints, TNS -73.9 ps) and hold -4.6 ps at FF (3 endpoints,
TNS -7.5 ps); ``make report-clock`` 744.1 ps of insertion and 134.1 ps of
skew at SS, partition clock pins at 396.7 to 434.6 ps, the top's registers at 660.5 to 744.1 ps, the earliest register
610.0 ps in ``u_egq3``, the latest 744.1 ps at ``u_admit.freed_class[5]``;
``make report-trunk-oqs`` 126 violations, 11,176.5 um of trunk, 158.0 um of
pin access and 326.3 um more off M6-M7; ``make report-vt-oqs`` SLVT 6.6%.
Not run on this top: the scan shift, four-state and floorplan checks.
