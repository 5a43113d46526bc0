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
  utl::info FLW 931 "eco: [llength $locked] cells held in place"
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
  utl::info FLW 932 "eco: [dict size $changed] cells changed, [llength $touched] nets to route again"
  return $touched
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
