# ECO round after the threshold-voltage swaps (eco.tcl); the margins are
# those of settings_route.tcl. The settings below are egq-41's: slew 634
# pins at SS against egq-39's 1,859 with hold repair alone, and routing,
# LVS, DRC and slack passing.

# repair_design is left out: it repairs on its own wire estimates, which do
# not see the detours round the SRAM columns, so it buffered 1,520 nets for
# 32 pins (egq-40), and with its 1,922 buffers and 1,019 resized cells the
# incremental global route had not begun routing after five minutes (egq-38).
set egq_eco_slew_repair 0

# Drivers of nets over the slew limit that are buffers or inverters are made
# larger before any repair (eco_upsize_slew_drivers in flow/common/eco.tcl),
# the given sizes a round for at most the given rounds; 0 rounds leaves them.
set egq_eco_upsize_steps 2
set egq_eco_upsize_rounds 3
# Long single-load nets still over the limit then get a buffer of this cell
# half way (eco_split_long_nets); empty leaves them.
set egq_eco_split_cell BUFx12f_ASAP7_75t_SL
# The global route of the nets to route: its congestion iterations, and, for
# the incremental route, whether overflow that they leave goes to the
# detailed router.
set egq_eco_congestion_iterations 100
set egq_eco_allow_congestion 0
# With 1 the nets to route get guides from a global route of the nets
# without wires instead of the incremental route of the touched nets, which
# did not end in 17 minutes with 7,066 touched nets (egq-40); the global
# router routes only nets without wires (45 s for 5,338 nets in egq-41).
set egq_eco_full_global_route 1
