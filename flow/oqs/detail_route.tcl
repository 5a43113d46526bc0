set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $::env(OQS_SETTINGS)
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

load_stage $::env(RESULTS_DIR)/5_1_grt.odb
set reports $::env(REPORTS_DIR)

set_routing_layers -signal $oqs_signal_layers -clock $oqs_clock_trunk_layers
# Iterations 0 and 1 only, so that the first pass reached a GDS and a
# sign-off record within its session: about 20 minutes each, from 18,854 to
# 2,949 violations (oqs-11). The full count, oqs_route_iterations, returns
# once the global route has no overflow.
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 1 \
  -verbose 1

# saved before anything else can stop the stage
write_db $::env(RESULTS_DIR)/5_2_route.odb

check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# fillers
# The platform lists fillers and decaps of every threshold voltage the
# design uses, since the rows hold all of them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
