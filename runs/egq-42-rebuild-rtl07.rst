egq-42: the partition rebuilt from an empty build folder on rtl-07's tree
========================================================================

The partition's RTL is the same as egq-41's; rtl-07 changes only the top's
arbiter and admission and the bench. The partition was built from an empty build
folder with ``make egq-abstract egq-final`` at 569fb49 (flow of b9fd51d, which
egq-41's variant B repeats with the ECO procedures shared), and its whole
sign-off ran with ``signoff run signoff/egq.toml -j 4``. The bench, coverage and
mutants of that run are rtl-07's, since the partition's bench builds the whole
top.

Stages
------

- Detailed route: no violation, 27 min 50 s on eight threads beside the
  continuous-integration run.
- ECO round, as egq-41's variant B: upsizing took the pins over the slew
  limit from 1,868 to 720, 557 and 503 in three rounds, 432 long nets were
  split, and 5,338 nets were routed again (2,920 cells changed); the detailed
  route ended with no violation.
- Final stage, abstract at four sessions (LEF, then slow, typical and fast, one
  corner a session).

Sign-off
--------

``SIGNOFF FAIL egq``: 27 checks pass, DRC (1,546 s), LVS, routing, slack,
clocks, IR drop, power, gate-level simulation, equivalence, the RTL
comparison, bench, coverage and mutants among them; electrical is open on
slew, and ``record`` fails, because ``runs/signoff.csv`` holds release-02's
figures and has no ``bench_late_copy_latency_cycles``.

.. list-table::
   :header-rows: 1

   * - figure
     - egq-41 (variant B)
     - egq-42
   * - setup at SS, hold at FF
     - +20.7 ps, +8.5 ps
     - +20.7 ps, +8.5 ps
   * - data pins over 80 ps at SS, TT, FF
     - 634, 493, 461
     - 634, 493, 461
   * - worst slew
     - 270.0 ps at ``wire40286/A``
     - 270.0 ps at ``wire40286/A``
   * - cell area
     - 6,512.2 um2
     - 6,512.2 um2
   * - tree at SS (``make report-clock FLAT_LEVEL=egq``)
     - 277.5 ps, 67.3 ps
     - 277.5 ps, 67.3 ps
   * - power at TT, IR drop
     - 95.5 mW, 0.81%
     - 95.1 mW, 0.81% (5.7 mV)

The power figure comes from rtl-07's workload activity. The project's own checks
on this build: the floorplan check passes 8 of 8 rules (52.5% routed
utilization), scan shift passes both chains (5,218 flops), SLVT is 6.4%, and the
trunk-layer report finds 326 violations off M5-M6 in 6,831.7 um of trunk, 298.1
um of it pin access (egq-39 had 294). The routed picture is
``doc/images/egq42_routed.png``. The top of oqs-40 is built on these views.
