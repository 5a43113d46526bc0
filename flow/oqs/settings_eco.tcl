# ECO on the routed top
set oqs_eco_slew_repair 1
set oqs_eco_slew_margin 10
set oqs_eco_cap_margin 10
set oqs_eco_hold_margin 10
# Setup repair is bounded, because most of the setup miss is clock insertion
# that no data-path change recovers.
set oqs_eco_setup_tns 100
set oqs_eco_setup_iterations 300
set oqs_eco_route_iterations 20
