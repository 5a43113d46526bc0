set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $::env(OQS_SETTINGS)
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

load_stage $::env(RESULTS_DIR)/$::env(OQS_ROUTED).odb
set ::clock_tree_built 1
read_checked_sdc $oqs_sdc_func
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

write_db $results/6_final.odb
write_def $results/6_final.def
# cells without a timing view (fillers, taps, decaps) stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $results/6_final.v -remove_cells $physical_only
write_sdc -no_timestamp $results/6_final.sdc

# extracted timing at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
read_spef $results/6_final.spef
utl::teeFileBegin $reports/6_final.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_skew -digits 1
report_design_area
utl::teeFileEnd
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_worst.rpt
