# Matching pads tuned on the routed top (sourced by eco.tcl)
#
# The tree stage counts each matching pad at its estimate plus one fixed
# excess, but the excess of a routed link depends on its neighbours: in
# oqs-44 u_egq0's 11 pads came out 1.1 ps later than estimated in all and
# u_egq1's 7 pads 2.6 ps, so u_egq0's pin reached 365.1 ps at SS and u_egq1's
# 418.4 ps. Here each branch's arrival is read on the routed database's
# extraction and its pads are made slower, one flavour of the same cell at a
# time (same outline and pins, so no wire changes), until the branch is as
# close to its target as a swap can bring it. Pads can only be slowed, so
# the targets are the latest partition pin, and for the top's groups and
# clock gates that pin plus the middle of the partition's registers, as in
# the tree stage (clock_spine.tcl).

source [file join [file dirname [file normalize [info script]]] partition_view.tcl]

# register clock pins and partition clock pins behind a clock net, through
# buffers and clock gates
proc tune_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop_clock $iterm] || $master eq $::oqs_partition_master} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc tune_mean {sinks} {
  worst_slack -max
  set sum 0.0
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "clock tune: no core_clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# the next slower flavour of a pad's cell, empty at the slowest
proc tune_slower {master flavours} {
  regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour
  set index [lsearch -exact $flavours $flavour]
  if {$index < 0 || $index == [llength $flavours] - 1} {
    return ""
  }
  return [[ord::get_db] findMaster $stem[lindex $flavours [expr {$index + 1}]]]
}

proc tune_swap {inst master} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $touch
}

# flavours from fastest to slowest; skew is the partition's register skew
# budget, as in the tree stage
proc tune_clock_pads {flavours partition_skew} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_pad_(.+)_(\d+)$} [$inst getName] -> name index]} continue
    dict set branches $name pads $index $inst
  }
  if {![dict size $branches]} {
    error "clock tune: no matching pad"
  }
  dict for {name branch} $branches {
    set indices [lsort -integer [dict keys [dict get $branch pads]]]
    set last [dict get $branch pads [lindex $indices end]]
    set sinks [tune_sinks [[$last findITerm Y] getNet]]
    if {![llength $sinks]} {
      error "clock tune: no sink behind clock_pad_$name"
    }
    set kind group
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] getName] eq $::oqs_partition_master} {
      set kind partition
    }
    dict set branches $name kind $kind
    dict set branches $name sinks $sinks
    dict set branches $name order [lmap index $indices {dict get $branch pads $index}]
  }
  # The farthest pin takes no pad, so the latest pin is found among the clock
  # pins of every partition.
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::oqs_partition_master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  }
  if {![llength $pins]} {
    error "clock tune: no partition clock pin"
  }
  set latest_pin 0.0
  foreach iterm $pins {
    set latest_pin [expr {max($latest_pin, [tune_mean [list $iterm]])}]
  }
  set inside [clock_tree_paths $::oqs_partition_master [[[lindex $pins 0] getMTerm] getName]]
  set inside_middle [partition_inside_middle $inside $partition_skew]

  set swaps 0
  foreach name [lsort [dict keys $branches]] {
    set branch [dict get $branches $name]
    set target $latest_pin
    if {[dict get $branch kind] ne "partition"} {
      set target [expr {$latest_pin + $inside_middle}]
    }
    set sinks [dict get $branch sinks]
    set before [tune_mean $sinks]
    set short [expr {$target - $before}]
    set count 0
    # one flavour at a time over the branch's pads in order, then again
    set progress 1
    while {$short > 0.0 && $progress} {
      set progress 0
      foreach pad [dict get $branch order] {
        set old [$pad getMaster]
        set new [tune_slower [$old getName] $flavours]
        if {$new eq ""} continue
        tune_swap $pad $new
        set after [expr {$target - [tune_mean $sinks]}]
        if {abs($after) >= abs($short)} {
          tune_swap $pad $old
          set progress 0
          break
        }
        set short $after
        incr count
        set progress 1
        if {$short <= 0.0} break
      }
    }
    incr swaps $count
    utl::info FLW 967 [format "clock tune: %-26s %-9s %3d pads, %2d swaps, %7.1f to %7.1f ps against %7.1f ps" \
      $name [dict get $branch kind] [llength [dict get $branch order]] $count $before [expr {$target - $short}] $target]
  }
  utl::info FLW 968 [format "clock tune: %d pads made slower, partition pins to %.1f ps, groups to %.1f ps" \
    $swaps $latest_pin [expr {$latest_pin + $inside_middle}]]
  return $swaps
}
