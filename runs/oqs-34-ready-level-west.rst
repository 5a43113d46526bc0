oqs-34: ready_level in the west end and admitted_unicast halfway (not taken)
===========================================================================

Two of oqs-33's worst paths came from registers placed far from one side of
their paths. ``ready_level`` sat 410 um east of the reset synchronizer, by the
lookup, and its data input read -93.8 ps at SS. ``admitted_unicast``, which
oqs-33 had moved into the arbiter, carried the wire in its own cycle, the
count of the cell's ports after the flow table's read (-183.7 ps).

Change
------

On a branch from 317d935 (commits be14f2f and c693bf5, not on main), global
placement held ``ready_level`` in the west end region with the synchronizers,
and placed ``admitted_unicast`` halfway between the gate in front of its data
input and the middle of its loads. ``port_admitted`` still went all the way
to its loads. The same change renumbered the placement steps' messages, which
had taken numbers that the ECO stage uses.

Run
---

``make oqs-final`` in a checkout of the branch, on the partition of oqs-33,
from 16:40 UTC on 2026-12-22, four threads and eight for the detailed route.
The global route needed 71 extra iterations (oqs-33: 24). The detailed route
ended with no violation after seven iterations in 21 min 46 s, beside other
runs. Sign-off was not run, since the final stage's own figures were already
worse than oqs-33's.

.. list-table::
   :header-rows: 1

   * - figure
     - oqs-33
     - oqs-34
   * - placement's trial global route: WNS, TNS
     - -255.5 ps, -1.82 ns
     - -222.6 ps, -9.70 ns, ``u_arbiter.after_last[4]`` at -202.8 ps
   * - final stage: setup WNS, TNS at SS
     - -183.7 ps, -12.2 ns
     - -261.1 ps, -65.2 ns
   * - final stage: hold (scan controls free)
     - -41.1 ps
     - -40.6 ps
   * - worst paths at the final stage
     - ``admitted_unicast`` from the flow table
     - ``egr_credit[3]`` into ``u_arbiter.credit_ok[3]`` and the outstanding
       counts, -261.1 ps; ``admitted_unicast`` into the outstanding counts,
       -243.6 ps

Halfway, ``admitted_unicast`` put about half the wire back into the
arbiter's cycle, and the arbiter's paths from it came back above oqs-33's
worst. The ports' credit inputs also read about 100 ps worse, from a
placement that differed everywhere after the change. Not taken; main keeps
oqs-33's placement.
