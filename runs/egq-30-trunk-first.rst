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

The gcell lies near x = 228 um, y = 25 um, in the south-east, where port 3's
link FIFO gates stand together. With M6 the only horizontal layer of the pass
and a share of it under the straps, the gates' outputs there find too little
room, and the router counts a net without room many times over, as in release-01
at the top. The trunk of the partition cannot be held to M5-M6 by this pass
alone; the gates need spreading, or their output links need the leaf level's
layers by a definition that the requirements do not give. Not run: any route or
report after the first pass.
