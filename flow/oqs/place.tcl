set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $::env(OQS_SETTINGS)

load_stage $::env(RESULTS_DIR)/3_1_global_place.odb
read_checked_sdc $oqs_sdc_func
set_dont_use $oqs_dont_use
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# scan controls
# Repair skips nets that case analysis holds constant, which left the scan
# enable tree with slews of up to 8.7 ns. The flow leaves scan_en and
# scan_mode free here, so that repair buffers them, and sign-off holds them
# by case analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# slew, capacitance and fanout
# One thread is faster here, because every repaired net starts a small delay
# update that the threads only share.
set threads [thread_count]
set_thread_count 1
repair_design -slew_margin $oqs_slew_margin -cap_margin $oqs_slew_margin -verbose
set_thread_count $threads

# setup
# Hold waits for the clock tree. The iterations are capped because the last
# violations are paths that only the RTL can shorten, and repair otherwise
# spends hours on them without gain.
repair_timing -setup -setup_margin $oqs_setup_margin -repair_tns 100 \
  -max_iterations $oqs_repair_iterations -verbose

# Setup repair swaps about 400 cells to LVT and leaves some repeater chains
# up to 120 ps of slew, so slew is repaired once more.
repair_design -slew_margin $oqs_slew_margin -cap_margin $oqs_slew_margin

# legal placement
detailed_placement

# setup once more on the legal placement, with the scan controls held low
# The first repair met every endpoint, but after the slew pass and
# legalization the arbiter's inputs from admission and the scan outputs were
# up to 78 ps short again (oqs-22).
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $oqs_setup_margin -repair_tns 100 \
  -max_iterations $oqs_repair_iterations -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
# The grid check takes about three minutes a net here, so it runs only after
# the grid is built and here, on the legal placement.
global_connect
check_macros
check_supplies
check_constraints

# timing at the slow corner
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_2_place_worst.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/3_2_place_ends.rpt

# cell count, utilization and threshold voltages
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

utl::teeFileBegin $reports/3_2_place.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "own cells %d, taps %d, cell area %.0f um2, SLVT %d (%.1f%%)" \
  $cells $taps $cell_area $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "utilization %.1f%% of the core (cells, taps and macros), %.1f%% of the core outside the macros" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/3_2_place.odb

# global route check
# The placement estimate only assumes that the buses run on M4 to M7. A global
# route gives the overflow and the timing on the layers it actually chose. It
# stops after five extra iterations, about 8 minutes, because the default 50
# ran for over half an hour on a placement that still overflowed.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $reports/3_2_place_congestion.rpt
estimate_parasitics -global_routing
utl::teeFileBegin $reports/3_2_place_grt.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
utl::teeFileEnd
report_checks -corner slow -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/3_2_place_grt_ends.rpt

# layout picture
# Cells are far below a pixel at this scale, so the picture shows their
# density instead, over the macro outlines.
gui::show "gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  save_image -width 2400 $reports/3_2_place.png" false
