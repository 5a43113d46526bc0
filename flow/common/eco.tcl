# outline, pins, origin and orientation of every instance, and the pins of
# every signal net, before an edit
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [eco_inst_state $inst]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [dict create insts $insts nets $nets]
}

# A swap between threshold voltages keeps the cell's outline and pins, so
# the state names the master's shape rather than the master.
proc eco_inst_state {inst} {
  global eco_shapes
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists eco_shapes($name)]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set eco_shapes($name) $shape
  }
  return [list $eco_shapes($name) [$inst getOrigin] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# instances that are new, resized, moved or turned since the snapshot
proc eco_changed_insts {snapshot} {
  set changed {}
  set before [dict get $snapshot insts]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_inst_state $inst]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Cells that repair left in their outline are locked while the new and
# resized ones are legalized, and placed again afterwards.
proc eco_legalize {snapshot} {
  set before [dict get $snapshot insts]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [eco_inst_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 950 "eco: [llength $locked] cells held in place"
}

# signal nets whose pins changed or moved since the snapshot
proc eco_touched_nets {snapshot} {
  set changed [eco_changed_insts $snapshot]
  set before [dict get $snapshot nets]
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [eco_net_pins $net]
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
    if {!$moved} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set moved 1
          break
        }
      }
    }
    if {$moved} {
      lappend touched $net
    }
  }
  utl::info FLW 951 "eco: [dict size $changed] cells changed, [llength $touched] nets to route again"
  return $touched
}

# Nets with a non-default rule that hold wires.
#
# The detailed router, run on a database that holds routes already, reads
# the wide segments of a rule net as if they were of the layer's own width:
# in egq-38 it routed new signal wires 24 nm beside the clock's 0.12 um M5
# wires, where the technology's table asks 72 nm for a wire wider than
# 0.025 um, and its own count stayed at none, while sign-off's routing check
# found 51 such violations. It also wrote every such net back without the
# taper flags of its pin segments (2,396 tapered elements in the DEF before
# the route, 1,097 after), so that those took the rule's width. The ECO
# round therefore routes the rule nets again from their guides with the
# touched nets, so that the router knows their width.
proc eco_rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    if {[$net getWire] eq "NULL"} continue
    lappend nets $net
  }
  return $nets
}

# Every net in the list must have guides for the detailed router.
proc eco_require_guides {nets} {
  set bare {}
  foreach net $nets {
    if {![llength [$net getGuides]]} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "eco: [llength $bare] nets without guides: [lrange $bare 0 4]"
  }
}

# Pins over the slew limit, from OpenSTA's report, as a list of
# {pin slew} pairs.
proc eco_slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set pins {}
  foreach line [split $log "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco: read [llength $pins] slew violators of [sta::max_slew_violation_count] from the report"
  }
  return $pins
}

# Signal nets that hold a pin over the slew limit, as a dict name -> net, in
# the order of the report.
proc eco_slew_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach violator [eco_slew_violators] {
    set iterm [$block findITerm [lindex $violator 0]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  return $nets
}

# Placement estimates for the nets that repair changes, and the given SPEF
# for every other net at each corner. A swap or an insertion of cells leaves
# the parasitics' state inconsistent for repair (EST-0104) until this runs
# again.
proc eco_read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The next drive of a buffer or an inverter, in the same threshold voltage,
# `steps` sizes up the family's ladder, or "" at its top.
proc eco_bigger_cell {master steps} {
  set ladders {
    BUF {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    INV {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  if {![regexp {^((BUF|INV)x\d+f?)_(ASAP7_75t_\w+)$} $master -> size family flavour]} {
    return ""
  }
  set ladder [dict get $ladders $family]
  # the largest size on the ladder whose drive is at most the cell's own, so
  # that sizes off the ladder (BUFx4, BUFx12) join it there
  regexp {x(\d+)} $size -> own
  set at -1
  foreach step $ladder {
    regexp {x(\d+)} $step -> drive
    if {$drive > $own} break
    incr at
  }
  set to [expr {min($at + $steps, [llength $ladder] - 1)}]
  if {$to <= $at} {
    return ""
  }
  return "[lindex $ladder $to]_$flavour"
}

# Drivers of nets over the slew limit that are buffers or inverters are made
# larger, `steps` sizes a round, while a round still fixes pins. A route
# that detours round the SRAM columns is slow because its driver is small:
# on egq-36's routed partition, 1,153 of the 1,167 nets over the limit had a
# buffer or an inverter of drive 2 to 6 for a driver, and one of drive 12
# took the count from 1,868 pins to 513 on the extracted parasitics. The
# net's own parasitics stay those read from the SPEF, since its wire is
# kept; the new cell's pin may move, which the ECO's route mends. `spef` is
# read again after the swaps (eco_read_parasitics).
proc eco_upsize_slew_drivers {steps rounds spef} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [sta::max_slew_violation_count]
    set drivers {}
    dict for {name net} [eco_slew_nets] {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set drivers [[$driver getInst] getName] 1
        }
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {[$inst isDoNotTouch]} continue
      set bigger [eco_bigger_cell [[$inst getMaster] getName] $steps]
      if {$bigger eq "" || [get_lib_cells -quiet */$bigger] eq ""} continue
      replace_cell $name $bigger
      incr changed
    }
    set after [sta::max_slew_violation_count]
    utl::info FLW 953 "eco: upsizing round $round: $changed drivers larger, pins over the slew limit $before to $after"
    incr resized $changed
    if {!$changed || $after >= $before} break
  }
  eco_read_parasitics $spef
  utl::info FLW 954 "eco: $resized drivers made larger, pins over the slew limit now [sta::max_slew_violation_count]"
  return $resized
}

# Nets that stay over the slew limit once their driver is large are long
# single-load routes: on egq-36's partition after the upsizing, 432 of the
# 463 nets left had one load, a driver of drive 10 to 24 and a route of
# 128 um at the median, round the SRAM columns. Each such net gets a buffer
# half way between its driver and its load, which legalization moves out of
# any SRAM, so that each half of the route is driven on its own. Nets of
# several loads are left. `spef` is read again afterwards, as above.
proc eco_split_long_nets {cell spef} {
  set block [ord::get_db_block]
  set split 0
  set before [sta::max_slew_violation_count]
  dict for {name net} [eco_slew_nets] {
    if {[llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} continue
    lassign [$driver getAvgXY] ok x0 y0
    lassign [$load getAvgXY] ok1 x1 y1
    if {!$ok || !$ok1} continue
    set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
    incr split
    insert_buffer -net $name -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
  }
  eco_read_parasitics $spef
  utl::info FLW 955 "eco: $split long nets split by a buffer, pins over the slew limit $before, now [sta::max_slew_violation_count] with the new halves estimated"
  return $split
}

# worst setup and hold slack and total negative setup slack at each corner,
# violating endpoints, and slew and capacitance violations
proc eco_report {label file} {
  utl::teeFileAppendBegin $file
  utl::report "eco $label"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::report [format "  %-5s setup %8.1f ps  hold %8.1f ps  setup tns %10.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  }
  utl::report "  endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  utl::report "  pins over the slew limit [sta::max_slew_violation_count], over the capacitance limit [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance
  report_design_area
  utl::teeFileEnd
}
