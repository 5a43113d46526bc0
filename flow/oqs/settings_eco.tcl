# ECO round after the threshold-voltage swaps (eco.tcl)
# Slew repair is left out, as in the partition: with its buffers and resized
# cells the incremental global route did not start routing (egq-38).
set oqs_eco_slew_repair 0
set oqs_eco_slew_margin 10
set oqs_eco_cap_margin 10
set oqs_eco_hold_margin 10
# Setup repair ahead of hold repair (1 on, 0 off), and the share in percent
# of the failing endpoints that it works on beyond the worst (-repair_tns).
# At 100 it stopped on an ingress tag net with RSZ-0074 (no tree from the
# incremental global route for hold73947/Y, oqs-42), so it takes the worst
# path only.
set oqs_eco_setup_repair 1
set oqs_eco_setup_tns 0
set oqs_eco_route_iterations 64
# Flavours of the matching pads' cell from fastest to slowest, through which
# the round slows the pads of early branches on the extraction
# (clock_tune.tcl); empty leaves the pads as the tree stage placed them.
set oqs_eco_clock_tune {SL L R}

# Drivers of nets over the slew limit that are buffers or inverters are made
# larger before any repair (eco_upsize_slew_drivers in flow/common/eco.tcl),
# the given sizes a round for at most the given rounds; 0 rounds leaves them.
set oqs_eco_upsize_steps 2
set oqs_eco_upsize_rounds 0
# Long single-load nets still over the limit then get a buffer of this cell
# half way (eco_split_long_nets); empty leaves them.
set oqs_eco_split_cell ""
# The incremental global route of the touched nets: its congestion
# iterations, and whether overflow that they leave goes to the detailed
# router.
set oqs_eco_congestion_iterations 50
set oqs_eco_allow_congestion 0
# Pins that the round's detailed route found without an access point
# (DRT-1231), beside new cells on nets that the round did not touch; their
# nets are routed again with the touched nets (oqs-40). Names are the
# database's, whose brackets carry a backslash, doubled here for the list.
set oqs_eco_access_pins {u_admit.bc_data\\[438\\]$_DFF_P_/SE}
