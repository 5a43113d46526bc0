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
repair_design -slew_margin $oqs_slew_margin -cap_margin $oqs_slew_margin

# hold once more
# The tree stage's last setup pass may remove hold buffers (1,262 buffers in
# oqs-27, which left FF hold at -118.1 ps on its estimate), so hold is repaired
# again after the slew pass, to the tree stage's margin.
# Hold is repaired first where setup allows, so that the buffers for the
# near flow-table SRAMs go on their own branches of the ingress tag and not on
# the stem that the far ones share; only what is left may cost setup.
repair_timing -hold -hold_margin $oqs_hold_margin
repair_timing -hold -hold_margin $oqs_hold_margin -allow_setup_violations

# trunk pins clear of strap crossings
# Where an M6 and an M7 strap pair cross, a gcell has no track on either
# layer, so the trunk pass below, held to M6-M8, cannot reach a pin under it
# (a leaf buffer of u_ingress.data_clk at x = 533 um stopped the route stage
# in release-02, and a tree root's output in oqs-41). A cell with such a trunk
# pin moves sideways off the M7 pair and is legalized with the rest.
set block [ord::get_db_block]
# Both the move below and the trunk rule of the global route use one test of
# a trunk net (route_order.tcl).
source [file join [file dirname [file normalize [info script]]] route_order.tcl]
set leaf_pins [trunk_leaf_pins $oqs_partition_master]
set clear [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set spans {M6 {} M7 {}}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M6 {dict lappend spans M6 [list [$box yMin] [$box yMax]]}
        M7 {dict lappend spans M7 [list [$box xMin] [$box xMax]]}
      }
    }
  }
}
# a VDD and VSS strap side by side count as one
proc merged_spans {spans gap} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + $gap} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}
set rows [merged_spans [dict get $spans M6] $clear]
set columns [merged_spans [dict get $spans M7] $clear]
proc span_at {spans value clear} {
  foreach span $spans {
    lassign $span low high
    if {$value >= $low - $clear && $value <= $high + $clear} {
      return $span
    }
  }
  return {}
}
set moved 0
foreach net [$block getNets] {
  if {![trunk_net $net $leaf_pins]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found || [span_at $rows $y $clear] eq ""} continue
    set column [span_at $columns $x $clear]
    if {$column eq ""} continue
    lassign $column low high
    set left [expr {$low - $clear - $x}]
    set right [expr {$high + $clear - $x}]
    set shift [expr {abs($left) < abs($right) ? $left : $right}]
    lassign [$inst getOrigin] origin_x origin_y
    $inst setLocation [expr {$origin_x + $shift}] $origin_y
    incr moved
  }
}
utl::info FLW 943 "$moved cells on trunk nets moved off strap crossings"

detailed_placement
check_placement -verbose

# layers
# Clock trunks (nets that clock no register directly) keep to their two
# layers; the leaves route with the signals.
set_routing_layers -signal $oqs_global_route_layers -clock $oqs_clock_trunk_layers
set_global_routing_layer_adjustment $oqs_signal_layers $oqs_layer_adjustment
set_global_routing_layer_adjustment $oqs_global_route_closed 1.0

route_in_order $leaf_pins $reports/5_1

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
