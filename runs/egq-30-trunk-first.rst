egq-30: the partition's whole trunk routed first on M5-M6 (probe)
=================================================================

In egq-25 (and the release run, which repeats it) the partition keeps 866.3 um
of its 6,803.2 um of trunk on M2 to M4, 301.9 um of it pin access, in 292
violations (``make report-trunk-egq``). The longest are the links from the link
FIFOs' entry gates to their leaf buffers (``entry_clk``, up to 17.5 um on M4)
and the gates' own output nets, which are trunk by the requirements' reach of
the trunk down to the last buffer level above the leaf clusters. Only the 149
nets of the wide rule are routed first today.

The probe gave the global route stage the top's treatment (oqs-21): the 392
other trunk nets took a rule of minimum width, and all 541 were routed first
and alone with the signal layers held to M5-M6, on a copy of the release run's
``4_cts.odb`` (branch ``egqtrunk``, not merged). The first pass stopped at
once::

    [INFO FLW-0942] 392 trunk nets take the rule clock_trunk_narrow for the first pass
    [INFO FLW-0940] 541 nets with a non-default rule routed first
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (282, 31) usage=900 limit=800

The gcell (0.57 um square) lies at x = 160.7 um, y = 17.7 um. The pass's
congestion report shows M6 with no horizontal capacity along that gcell row
from x = 87.8 to 198.4 um (``capacity:0``), where a supply strap covers it, and
the ``entry_clk`` links of port 1's link FIFO and gate outputs such as
``clkgate0_0_2_out`` need to run along the row. With M6 the only horizontal
layer of the pass, they find no room, and the router counts a net without room
300 times over, as in release-01 at the top. The trunk of the partition cannot
be held to M5-M6 by this pass alone: the gates and leaf buffers of such links
would have to stand off the strap rows, or the links would need the lower
layers. Not run: any route or
report after the first pass.
