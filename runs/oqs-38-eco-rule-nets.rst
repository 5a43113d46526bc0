oqs-38: the top's ECO round with the clock spine's rule nets routed again
========================================================================

The top's ECO round, changed as the partition's in egq-39 (the wires of the
nets with a non-default rule are destroyed with the touched nets' and routed
again), ran on a copy of oqs-36's build folder with egq-36's partition views
(``make OQS_BUILD=... OQS_ECO=1 oqs-final``, the route on four threads).
As in egq-39, the stage script was edited during the detailed route, so the
stage's last steps (antenna check, fill, ``5_5_eco.odb``) were run again on
its saved ``5_5_eco_route.odb`` by a separate script and the chain went on
with ``-o 5_5_eco.odb``; the edits added options that are off.

Hold repair found 822 endpoints and changed 1,444 cells; 2,885 touched nets
and the 12 nets of the spine's rule were routed again. The detailed route
began with 1,626 violations and ended with none after five iterations,
29 min 20 s on four threads, 13.9 GB at its peak. After the second swap
stage, on the stage's own extraction with scan controls free: setup -15.4 ps
at SS (TNS -22.0 ps), hold +0.1 ps at FF, 2,517 pins over the slew limit.

``signoff run signoff/oqs.toml --only routing`` on the result passes (6 of 6
items); oqs-37, the same round with the spine's wires kept, failed on one
spacing violation beside the spine. Nothing else was run on this top, since
the top is built again on egq-39's partition (oqs-39).
