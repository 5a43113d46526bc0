set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $::env(OQS_SETTINGS)
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]
source $common/clock.tcl

load_stage $::env(RESULTS_DIR)/3_2_place.odb
read_checked_sdc $oqs_sdc_func
set_dont_use $oqs_dont_use
set reports $::env(REPORTS_DIR)
file mkdir $reports

# scan controls free, as in placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
# Sign-off holds both controls constant in each mode, so they have no hold
# check there, and repair would otherwise pad every enable pin.
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# clock wires
# Trunks keep to M6 and M7. The spine's wide wire has a fifth of the
# resistance of the narrow one, and the estimate takes it for every clock net.
unset_dont_use $oqs_clock_buffers
set_wire_rc -clock {*}$oqs_clock_wire_rc
set_routing_layers -signal $oqs_signal_layers -clock $oqs_clock_trunk_layers

# The flow-table SRAMs go on the register tree, as in the partition.
set srams [sram_clock_pins]
foreach iterm $srams {
  $iterm disconnect
}

source [file join [file dirname [file normalize [info script]]] clock_spine.tcl]
set_dont_use $oqs_dont_use

estimate_parasitics -placement
detailed_placement
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/4_cts_skew.rpt

# repair after the tree, with the constraints read again for the port budgets
set ::clock_tree_built 1
read_checked_sdc $oqs_sdc_func
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
# Sign-off holds both controls constant in each mode, so they have no hold
# check there, and repair would otherwise pad every enable pin.
set_false_path -hold -from [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $oqs_slew_margin -cap_margin $oqs_slew_margin

# setup, hold and setup again, with the iterations capped as in placement
repair_timing -setup -setup_margin $oqs_setup_margin -repair_tns 100 \
  -max_iterations $oqs_repair_iterations
# Hold is repaired first where setup allows, so that the buffers for the
# near flow-table SRAMs go on their own branches of the ingress tag and not on
# the stem that the far ones share; only what is left may cost setup.
repair_timing -hold -hold_margin $oqs_hold_margin
repair_timing -hold -hold_margin $oqs_hold_margin -allow_setup_violations
repair_timing -setup -setup_margin $oqs_setup_margin -repair_tns 100 \
  -max_iterations $oqs_repair_iterations

global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies 0

set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_worst.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/4_cts_hold.rpt
utl::teeFileBegin $reports/4_cts.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/4_cts.odb
