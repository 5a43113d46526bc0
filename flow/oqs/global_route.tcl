set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $::env(OQS_SETTINGS)
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]

load_stage $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_checked_sdc $oqs_sdc_func
set_dont_use $oqs_dont_use
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# scan controls free, as in placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
# Sign-off holds both controls constant in each mode, so they have no hold
# check there, and repair would otherwise pad every enable pin.
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# slew repair on placement parasitics
# The hold buffers of the tree stage add slew, which is repaired here before
# routing. Repair on global-route parasitics stalled (no progress in 14
# minutes on the partition), so timing after routing is left to the final
# stage's extraction and to the ECO stage.
set_wire_rc -clock {*}$oqs_clock_wire_rc
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# layers
# Clock trunks (nets that clock no register directly) keep to their two
# layers; the leaves route with the signals.
set_routing_layers -signal $oqs_signal_layers -clock $oqs_clock_trunk_layers
set_global_routing_layer_adjustment $oqs_signal_layers $oqs_layer_adjustment

# wide clock nets first
# A 0.16 um wire takes five of the six M6 or M7 tracks that a gcell offers
# after the adjustment, so the router seats one wide wire in a gcell row and
# none in a row of M6 straps. Routed among all the other nets, the spine, its
# pads' links and the south drops stayed short of room on about 5,300 gcell
# edges and the overflow never fell, so they are routed alone first, with
# every other net marked special so that the router skips it.
set block [ord::get_db_block]
set wide_nets {}
set skipped {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend wide_nets $net
  } else {
    lappend skipped $net
    $net setSpecial
  }
}
utl::info FLW 940 "[llength $wide_nets] nets with a non-default rule routed first"
# What the router leaves short of room here is for the detailed router to
# settle. The route of the other nets below must end without overflow.
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports/5_1_wide_congestion.rpt -verbose
foreach net $skipped {
  $net clearSpecial
}

# other nets
# The wide nets are marked special in turn and keep their guides. Where a
# guide runs on M6 or M7, an obstruction five tracks wide down its middle
# keeps the room of the wide wire for the route of the other nets, and is
# taken off again before the detailed route. The router's region adjustment
# cannot serve here, since it wraps round on gcells without capacity.
set wide_layers [split [string map {- " "} $oqs_clock_trunk_layers]]
set wide_guides {}
set reserved {}
foreach net $wide_nets {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend guides [list $layer [$guide getViaLayer] $corners [$guide isCongested]]
    if {[$layer getName] ni $wide_layers} continue
    lassign $corners x0 y0 x1 y1
    set half [expr {5 * [$layer getPitch] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set middle [expr {($y0 + $y1) / 2}]
      set y0 [expr {$middle - $half}]
      set y1 [expr {$middle + $half}]
    } else {
      set middle [expr {($x0 + $x1) / 2}]
      set x0 [expr {$middle - $half}]
      set x1 [expr {$middle + $half}]
    }
    lappend reserved [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  dict set wide_guides [$net getName] $guides
  $net setSpecial
}
utl::info FLW 941 "[llength $reserved] guide boxes of the wide nets kept free"

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

foreach obstruction $reserved {
  odb::dbObstruction_destroy $obstruction
}
foreach net $wide_nets {
  $net clearSpecial
  if {[llength [$net getGuides]]} continue
  foreach guide [dict get $wide_guides [$net getName]] {
    lassign $guide layer via_layer corners congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$corners] $congested
  }
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_worst.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_1_grt_hold.rpt
utl::teeFileBegin $reports/5_1_grt.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/5_1_grt.odb
