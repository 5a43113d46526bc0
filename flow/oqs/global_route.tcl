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
repair_timing -hold -hold_margin $oqs_hold_margin -allow_setup_violations

# trunk pins clear of strap crossings
# Where an M6 and an M7 strap pair cross, a gcell has no track on either
# layer, so the trunk pass below, held to M6-M8, cannot reach a pin under it
# (a leaf buffer of u_ingress.data_clk at x = 533 um stopped the route stage
# in release-02). A cell with such a trunk input moves sideways off the M7
# pair and is legalized with the rest.
set block [ord::get_db_block]
# Trunk nets are the clock nets that clock no register, latch or SRAM
# directly; a partition's clock pin is a trunk end, not a leaf. The trunk-layer
# report takes the same definition. Both the move below and the trunk rule
# further down use this one test.
set leaf_pins {}
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] getName] eq $oqs_partition_master} continue
  dict set leaf_pins [$db_pin getId] 1
}
proc trunk_net {net leaf_pins} {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $leaf_pins [$iterm getId]]} {
      return 0
    }
  }
  return 1
}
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
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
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

# trunk nets
# as defined with the move above
# The router's clock layer range did not keep them on M6 and M7 (in oqs-19
# the spine's last segment took M2 to M5 to its partition pin), so the trunk
# nets without the spine's rule take one of minimum width for the first pass
# below. It is taken off again before the detailed route.
set widths {}
set spacings {}
foreach name [split [string map {- " "} $oqs_clock_trunk_layers]] {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
  lappend spacings $name [ord::dbu_to_microns [$layer getSpacing]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {![trunk_net $net $leaf_pins] || [$net getNonDefaultRule] ne "NULL"} continue
  $net setNonDefaultRule $trunk_rule
  lappend trunk_nets $net
}
utl::info FLW 942 "[llength $trunk_nets] trunk nets take the rule clock_trunk for the first pass"

# trunk first
# A 0.16 um wire takes five of the six M6 or M7 tracks that a gcell offers
# after the adjustment, so among all the other nets the spine and the south
# drops stayed short of room (oqs-19). The trunk is routed first and alone on
# its own layers, because with the lower layers open the router took 45 wide
# nets down to M2 to M5 there, and no overflow may be left in it.
source $common/wide_nets.tcl
set wide_report $reports/5_1_wide_congestion.rpt
file delete $wide_report
set_routing_layers -signal $oqs_trunk_route_layers -clock $oqs_clock_trunk_layers
route_wide_nets_first [split [string map {- " "} $oqs_clock_trunk_layers]] $wide_report
if {[file exists $wide_report] && [file size $wide_report] > 0} {
  error "clock trunk short of room on $oqs_clock_trunk_layers, see $wide_report"
}
set_routing_layers -signal $oqs_global_route_layers -clock $oqs_clock_trunk_layers

# nets between the strips
# They run over the partitions on M7 only when routed alone (oqs-29), so
# they are routed next, on the signal layers, with the trunk's room kept.
source [file join [file dirname [file normalize [info script]]] crossing_nets.tcl]
source $common/first_nets.tcl
set crossing_report $reports/5_1_crossing_congestion.rpt
file delete $crossing_report
route_nets_first [crossing_nets $oqs_partition_master] {M7} $crossing_report
if {[file exists $crossing_report] && [file size $crossing_report] > 0} {
  error "nets between the strips short of room, see $crossing_report"
}

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

release_wide_nets
release_first_nets
foreach net $trunk_nets {
  $net setNonDefaultRule NULL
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
