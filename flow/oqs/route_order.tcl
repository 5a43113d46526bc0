set route_order_dir [file dirname [file normalize [info script]]]
source $route_order_dir/../common/wide_nets.tcl
source $route_order_dir/../common/first_nets.tcl
source $route_order_dir/crossing_nets.tcl

# Trunk nets are the clock nets that clock no register, latch or SRAM
# directly; a partition's clock pin is a trunk end, not a leaf. The trunk-layer
# report takes the same definition.
proc trunk_leaf_pins {partition_master} {
  set leaf_pins {}
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] getName] eq $partition_master} continue
    dict set leaf_pins [$db_pin getId] 1
  }
  return $leaf_pins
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

# global route of every net in order: the clock trunk, the nets between the
# strips, then the rest
proc route_in_order {leaf_pins report_prefix} {
  global oqs_clock_trunk_layers oqs_trunk_route_layers oqs_global_route_layers oqs_partition_master
  set block [ord::get_db_block]

  # trunk nets
  # The router's clock layer range did not keep them on M6 and M7 (in oqs-19
  # the spine's last segment took M2 to M5 to its partition pin), so the trunk
  # nets without the spine's rule take one of minimum width for the first pass
  # below. It is taken off again before the detailed route.
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  if {$trunk_rule eq "NULL"} {
    set widths {}
    set spacings {}
    foreach name [split [string map {- " "} $oqs_clock_trunk_layers]] {
      set layer [[ord::get_db_tech] findLayer $name]
      lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
      lappend spacings $name [ord::dbu_to_microns [$layer getSpacing]]
    }
    create_ndr -name clock_trunk -width $widths -spacing $spacings
    set trunk_rule [$block findNonDefaultRule clock_trunk]
  }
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
  set wide_report ${report_prefix}_wide_congestion.rpt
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
  set crossing_report ${report_prefix}_crossing_congestion.rpt
  file delete $crossing_report
  route_nets_first [crossing_nets $oqs_partition_master] {M7} $crossing_report
  if {[file exists $crossing_report] && [file size $crossing_report] > 0} {
    error "nets between the strips short of room, see $crossing_report"
  }

  global_route -congestion_report_file ${report_prefix}_congestion.rpt -verbose

  release_wide_nets
  release_first_nets
  foreach net $trunk_nets {
    $net setNonDefaultRule NULL
  }
}
