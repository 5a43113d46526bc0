# ECO round after the threshold-voltage swaps (eco.tcl); the margins are
# those of settings_route.tcl
# Slew repair is left out: with its 1,922 buffers and 1,019 resized cells the
# incremental global route of the 7,755 touched nets had not begun routing
# after five minutes, as in egq-37, while the hold buffers alone route in a
# second (egq-38).
set egq_eco_slew_repair 0

# Drivers of nets over the slew limit that are buffers or inverters are made
# larger before any repair (eco_upsize_slew_drivers in flow/common/eco.tcl),
# the given sizes a round for at most the given rounds; 0 rounds leaves them.
set egq_eco_upsize_steps 2
set egq_eco_upsize_rounds 0
# Long single-load nets still over the limit then get a buffer of this cell
# half way (eco_split_long_nets); empty leaves them.
set egq_eco_split_cell ""
# The incremental global route of the touched nets: its congestion
# iterations, and whether overflow that they leave goes to the detailed
# router.
set egq_eco_congestion_iterations 50
set egq_eco_allow_congestion 0
# With 1 every net gets new guides from a global route in the route stage's
# order instead of the incremental route of the touched nets, which did not
# end in 15 minutes with 7,066 touched nets (egq-40).
set egq_eco_full_global_route 0
