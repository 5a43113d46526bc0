set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $common/eco.tcl
source $::env(OQS_SETTINGS)
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]
source [file join [file dirname [file normalize [info script]]] settings_eco.tcl]

load_stage $::env(RESULTS_DIR)/5_route.odb
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set summary $reports/5_3_eco.rpt
file delete $summary

# Fillers come out before the parasitics are set up, since removing them
# edits the supply nets and repair then refuses to start (EST-0104).
remove_fillers

# extracted parasitics at both corners
# Placement estimates are set up first, so that the nets which repair
# changes are estimated again while every other net keeps its extraction.
set_wire_rc -clock {*}$oqs_clock_wire_rc
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_3_eco_before.spef
}

# constraints
# With the tree built, the port budgets count from the registers' mean clock
# arrival, as at sign-off.
set ::clock_tree_built 1
read_checked_sdc $oqs_sdc_func
set_dont_use $oqs_dont_use

# scan controls free, as in placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
# Sign-off holds both controls constant in each mode, so they have no hold
# check there, and repair would otherwise pad every enable pin.
set_false_path -hold -from [get_ports {scan_en scan_mode}]

eco_report "before repair, extracted" $summary

# repair
set snapshot [eco_snapshot]

if {$oqs_eco_slew_repair} {
  repair_design -slew_margin $oqs_eco_slew_margin -cap_margin $oqs_eco_cap_margin
}
# Setup repair removes no buffer, so that every routed net keeps its pins.
repair_timing -setup -setup_margin $oqs_setup_margin -repair_tns $oqs_eco_setup_tns \
  -max_iterations $oqs_eco_setup_iterations -skip_buffer_removal
repair_timing -hold -hold_margin $oqs_eco_hold_margin -allow_setup_violations
if {$oqs_eco_slew_repair} {
  repair_design -slew_margin $oqs_eco_slew_margin -cap_margin $oqs_eco_cap_margin
}

eco_report "after repair, changed nets estimated" $summary

# placement of new and resized cells
eco_legalize $snapshot
global_connect
check_placement -verbose
check_supplies 0
write_db $results/5_3_eco_placed.odb

# routing
# Every net is routed globally again, in the global route stage's order, and
# every wire is destroyed while the detailed router starts afresh. An
# incremental global route of the 13,941 nets that repair touched had not
# ended after 40 minutes (oqs-33), and with the untouched nets keeping their
# wires the detailed router's violations grew past 1.5 million (oqs-28).
set reroute [eco_touched_nets $snapshot]
utl::info FLW 956 "eco: [llength $reroute] nets changed by repair"
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_global_routing_layer_adjustment $oqs_signal_layers $oqs_layer_adjustment
set_global_routing_layer_adjustment $oqs_global_route_closed 1.0
source [file join [file dirname [file normalize [info script]]] route_order.tcl]
route_in_order [trunk_leaf_pins $oqs_partition_master] $reports/5_3_eco
write_db $results/5_3_eco_grt.odb

# The global route takes M8 over the partitions; the detailed route keeps to
# the signal layers, as in the route stage.
set_routing_layers -signal $oqs_signal_layers -clock $oqs_clock_trunk_layers
detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -output_maze $results/eco_maze.log \
  -droute_end_iter $oqs_eco_route_iterations \
  -verbose 1

# saved before anything else can stop the stage
write_db $results/5_3_eco_route.odb

check_antennas -report_file $reports/5_3_eco_antennas.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/5_3_eco.odb

# extracted timing after the round
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_3_eco.spef
}
eco_report "after routing, extracted" $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_worst.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/5_3_eco_hold.rpt
