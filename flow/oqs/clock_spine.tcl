set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

proc spine_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spine_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# partitions
# Every block on the clock net is a partition, because the SRAMs' clock pins
# are off the net by now.
set partitions {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partitions $iterm
  }
}
if {![llength $partitions]} {
  error "no partition on [$clock_net getName]"
}
set partition_top 0
set partition_bottom [$core yMax]
foreach iterm $partitions {
  set box [[$iterm getInst] getBBox]
  set partition_top [expr {max($partition_top, [$box yMax])}]
  set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
}

# insertion inside a partition
# The top's registers aim at the middle of the partition's registers
# (partition_inside_middle in partition_view.tcl).
source [file join [file dirname [file normalize [info script]]] partition_view.tcl]
set partition_master [[[lindex $partitions 0] getInst] getMaster]
set inside [clock_tree_paths [$partition_master getName] [[[lindex $partitions 0] getMTerm] getName]]
set late_derate [late_cell_derate]
set inside_middle [partition_inside_middle $inside $oqs_partition_skew]
utl::info FLW 930 [format "partition tree %.1f to %.1f ps at SS, top registers %.1f ps behind the partition pins with derate %.2f" \
  [dict get $inside min] [dict get $inside max] $inside_middle $late_derate]

# band for the spine
# The spine runs in the band between the partitions' north edges and the
# lowest macro of the north strip, halo included.
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $partition_top} {
    set band_top [expr {min($band_top, [$box yMin] - int($oqs_macro_halo * $dbu))}]
  }
}
set spine_y [expr {($partition_top + $band_top) / 2}]

# branches
# Each partition pin is one branch. The top's sinks form one branch for each
# strip and partition column, and each clock gate one of its own, so that
# its registers can be matched through the gate.
set branches {}
foreach iterm $partitions {
  lassign [centre $iterm] x y
  set name [[$iterm getInst] getName]
  dict set branches $name [dict create kind partition x $x y $y sinks [list $iterm] strip north]
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [centre $iterm] x y
  set strip [expr {$y < $partition_bottom ? "south" : "north"}]
  set nearest {}
  set distance {}
  foreach partition $partitions {
    set gap [expr {abs([lindex [centre $partition] 0] - $x)}]
    if {$distance eq "" || $gap < $distance} {
      set distance $gap
      set nearest [[$partition getInst] getName]
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set gated {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend gated $sink
      }
    }
    dict set branches $name [dict create kind gate strip $strip sinks [list $iterm] gated $gated]
  } else {
    set name "${strip}_$nearest"
    if {![dict exists $branches $name]} {
      dict set branches $name [dict create kind group strip $strip sinks {}]
    }
    dict with branches $name {
      lappend sinks $iterm
    }
  }
}

# branch heads
# A group's head stands at the middle of its sinks, a gate's beside the gate
# and a partition's above its pin. Heads in the south strip take a drop from
# the spine across the partitions on M7.
set spine_end [lindex [centre [lindex $partitions 0]] 0]
foreach name [dict keys $branches] {
  set branch [dict get $branches $name]
  if {[dict get $branch kind] ne "partition"} {
    set xs 0
    set ys 0
    foreach iterm [dict get $branch sinks] {
      lassign [centre $iterm] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength [dict get $branch sinks]]
    dict set branches $name x [expr {$xs / $count}]
    dict set branches $name y [expr {$ys / $count}]
  }
  set spine_end [expr {max($spine_end, [dict get $branches $name x])}]
}

# spine
# The root buffer stands at the clock pin, and the spine buffers are spread
# evenly from there to the last branch at no more than the set spacing.
lassign [centre $clock_port] pin_x pin_y
set root_x [expr {max($pin_x, [$core xMin])}]
set spacing [expr {int($oqs_clock_spine_spacing * $dbu)}]
set segments [expr {max(1, int(ceil(double($spine_end - $root_x) / $spacing)))}]
set step [expr {double($spine_end - $root_x) / $segments}]
set root [spine_buffer clock_spine_0 $oqs_clock_spine_root $root_x $pin_y]
[$root findITerm A] connect $clock_net
set spine_nets {}
set spine_insts [list $root]
set driver $root
for {set k 0} {$k < $segments} {incr k} {
  set net [spine_net clock_spine_$k]
  [$driver findITerm Y] connect $net
  lappend spine_nets $net
  if {$k + 1 < $segments} {
    set driver [spine_buffer clock_spine_[expr {$k + 1}] $oqs_clock_spine_buffer \
      [expr {$root_x + ($k + 1) * $step}] $spine_y]
    [$driver findITerm A] connect $net
    lappend spine_insts $driver
  }
}
utl::info FLW 931 [format "spine of %d buffers over %.1f um at y %.2f um, %.1f um apart" \
  $segments [expr {($spine_end - $root_x) / double($dbu)}] [expr {$spine_y / double($dbu)}] [expr {$step / $dbu}]]

# drops and heads
# A partition pin hangs on the spine itself, 5 um or so away, so its pads
# stand above the pin. Every other branch has its own drop buffer, and a
# drop across the partitions to a head in the south strip takes the root's
# stronger cell.
set drop_nets {}
set leaf_roots {}
foreach name [dict keys $branches] {
  set branch [dict get $branches $name]
  set x [dict get $branch x]
  set segment [expr {min($segments - 1, max(0, int(($x - $root_x) / $step)))}]
  set feed [lindex $spine_nets $segment]
  set kind [dict get $branch kind]
  dict set branches $name spot [list [expr {int($x)}] $spine_y]
  if {$kind eq "partition"} {
    set iterm [lindex [dict get $branch sinks] 0]
    $iterm disconnect
    $iterm connect $feed
    dict set branches $name entry $iterm
    continue
  }
  set master $oqs_clock_spine_buffer
  if {[dict get $branch strip] eq "south"} {
    set master $oqs_clock_spine_root
  }
  set drop [spine_buffer clock_drop_$name $master $x $spine_y]
  [$drop findITerm A] connect $feed
  set net [spine_net clock_drop_$name]
  [$drop findITerm Y] connect $net
  lappend spine_insts $drop
  dict set branches $name entry [$drop findITerm A]
  if {[dict get $branch strip] eq "south"} {
    lappend drop_nets $net
    set head [spine_buffer clock_head_$name $oqs_clock_spine_buffer $x [dict get $branch y]]
    [$head findITerm A] connect $net
    set net [spine_net clock_head_$name]
    [$head findITerm Y] connect $net
    lappend spine_insts $head
  }
  foreach iterm [dict get $branch sinks] {
    $iterm disconnect
    $iterm connect $net
  }
  if {$kind eq "group"} {
    lappend leaf_roots [$net getName]
  } elseif {$kind eq "gate"} {
    set gate [[lindex [dict get $branch sinks] 0] getInst]
    lappend leaf_roots [[[$gate findITerm GCLK] getNet] getName]
  }
}
set spine_nets [concat $spine_nets $drop_nets]

# wide wire
# M6 and M7 take 0.16 um, the first width after the minimum in the kit's
# width table, at the spacing that the kit asks of a wide wire.
create_ndr -name clock_spine \
  -width [list M6 $oqs_clock_spine_width M7 $oqs_clock_spine_width] \
  -spacing [list M6 $oqs_clock_spine_space M7 $oqs_clock_spine_space]
foreach net $spine_nets {
  assign_ndr -ndr clock_spine -net [$net getName]
}

# leaf trees
# The tree builder works below the heads, the clock gates and any other
# clock, and leaves the spine as it is.
foreach clock [all_clocks] {
  if {[get_name $clock] eq "core_clk"} continue
  foreach source [get_property $clock sources] {
    lappend leaf_roots [[[$block findBTerm [get_name $source]] getNet] getName]
  }
}

clock_tree_synthesis \
  -clk_nets $leaf_roots \
  -root_buf $oqs_clock_root_buffer \
  -buf_list $oqs_clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $oqs_clock_cluster_size \
  -sink_clustering_max_diameter $oqs_clock_cluster_diameter \
  -apply_ndr none \
  -repair_clock_nets

# the registers on the clock pins of a buffer's output net, empty unless the
# buffer drives a clock net
proc leaf_flops {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return {}
  }
  set flops {}
  foreach iterm [$net getITerms] {
    if {[is_flop_clock $iterm]} {
      lappend flops $iterm
    }
  }
  return $flops
}

# registers on branch nets
# The tree builder can leave a register on a net that also feeds leaf
# buffers: u_egress.egr_data[200] on a net with 15 BUFx16f inputs, and
# u_regs.credit_limit[31], saw 99.1 and 79.0 ps of clock slew at TT against
# 60 ps (oqs-42). Each moves to the nearest leaf buffer on its net, one level
# deeper, so that the net feeds buffers only and is routed as trunk.
set branch_moves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_flop_clock $iterm]} {
      lappend registers $iterm
    } elseif {[llength [leaf_flops [$iterm getInst]]]} {
      lappend leaves [$iterm getInst]
    }
  }
  if {![llength $leaves]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $leaf
        set best_gap $gap
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr branch_moves
    utl::info FLW 965 [format "%s from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [expr {$best_gap / double($dbu)}]]
  }
}
utl::info FLW 966 "$branch_moves registers moved from branch nets to leaf buffers"

# stray registers
# The tree builder can leave a register in a cluster far from it (in oqs-18
# u_arbiter.gr_port[1] hung 200 um from its leaf buffer and saw 381.7 ps of
# clock slew once routed). A register further than the cluster diameter from
# its leaf buffer moves to a buffer of the same branch and depth within that
# distance. Failing one, the strays of a leaf buffer that lie together get a
# twin of it beside them, fed from the same net, which keeps their depth.
proc branch_head {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_(drop|head)_} [$driver getName]] || [string match ICG* [[$driver getMaster] getName]]} {
      return [list [$driver getName] $depth]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  set flops [leaf_flops $inst]
  if {![llength $flops]} continue
  set place [branch_head $inst]
  if {$place eq ""} continue
  dict lappend leaves $place [list $inst $flops]
}

proc gap {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
}

set stray_limit [expr {$oqs_clock_cluster_diameter * $dbu}]
set moved 0
set twins 0
dict for {place members} $leaves {
  foreach member $members {
    lassign $member leaf flops
    set groups {}
    foreach iterm $flops {
      lassign [[$iterm getInst] getLocation] x y
      if {[gap $leaf $x $y] <= $stray_limit} continue
      set best ""
      set best_gap $stray_limit
      foreach other $members {
        set buffer [lindex $other 0]
        if {[gap $buffer $x $y] <= $best_gap} {
          set best $buffer
          set best_gap [gap $buffer $x $y]
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
        utl::info FLW 937 [format "%s from %s to %s, %.1f um away" [[$iterm getInst] getName] \
          [$leaf getName] [$best getName] [expr {$best_gap / double($dbu)}]]
        continue
      }
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] group_x group_y
        if {abs($x - $group_x) + abs($y - $group_y) <= $stray_limit} {
          lset groups $i 2 [concat [lindex $groups $i 2] [list $iterm]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach group $groups {
      lassign $group x y iterms
      set twin [odb::dbInst_create $block [$leaf getMaster] clkbuf_stray_$twins]
      set net [odb::dbNet_create $block clknet_stray_$twins]
      $net setSigType CLOCK
      [$twin findITerm A] connect [[$leaf findITerm A] getNet]
      [$twin findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      utl::info FLW 943 [format "%s: %d registers %.1f um from %s, first %s" [$twin getName] [llength $iterms] \
        [expr {[gap $leaf $x $y] / double($dbu)}] [$leaf getName] [[[lindex $iterms 0] getInst] getName]]
      incr twins
    }
  }
}

# lockup latches
# The tree builder hangs the lockup latches on upper nets of the drop trees,
# up to 156 um from their driver (scan_lockup_0_1 saw 259 ps of clock slew in
# release-02). Each moves to the nearest leaf buffer of an ungated drop tree.
# Where that is further than the cluster diameter, a buffer half way between
# them takes the latch one level deeper, which a lockup latch allows.
set lockups 0
set lockup_buffers 0
set lockup_master [[ord::get_db] findMaster [lindex $oqs_clock_buffers end]]
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set best ""
  set best_gap 0
  dict for {place members} $leaves {
    if {![regexp {^clock_(drop_north|head_south)_u_egq\d+$} [lindex $place 0]]} continue
    foreach member $members {
      set buffer [lindex $member 0]
      if {$best eq "" || [gap $buffer $x $y] < $best_gap} {
        set best $buffer
        set best_gap [gap $buffer $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "[$inst getName]: no leaf buffer of a drop tree"
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  if {$best_gap <= $stray_limit} {
    $clock_pin connect [[$best findITerm Y] getNet]
  } else {
    lassign [$best getLocation] best_x best_y
    set middle [odb::dbInst_create $block $lockup_master clkbuf_lockup_$lockup_buffers]
    set net [odb::dbNet_create $block clknet_lockup_$lockup_buffers]
    $net setSigType CLOCK
    [$middle findITerm A] connect [[$best findITerm Y] getNet]
    [$middle findITerm Y] connect $net
    $clock_pin connect $net
    $middle setLocation [expr {($x + $best_x) / 2}] [expr {($y + $best_y) / 2}]
    $middle setPlacementStatus PLACED
    incr lockup_buffers
  }
  incr lockups
  utl::info FLW 945 [format "%s to %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_gap / double($dbu)}]]
}
utl::info FLW 946 "$lockups lockup latches moved to a leaf buffer, $lockup_buffers of them through a buffer half way"

# A leaf buffer whose registers all went to a twin is removed.
set removed 0
dict for {place members} $leaves {
  foreach member $members {
    set leaf [lindex $member 0]
    set output [[$leaf findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
utl::info FLW 938 "$moved stray registers moved to a nearer buffer, $twins twin buffers for the others, $removed leaf buffers left empty and removed"

hang_on_leaves $srams core_clk

# Each SRAM's own buffer goes beside the SRAM's clock pin. Left at its parent,
# it drove up to 60 um of wire into the 25 fF pin, which put the flow tables'
# clock 50 ps late at FF and called for hold buffers on the ingress tag.
foreach iterm $srams {
  set twin [[ord::get_db_block] findInst "clkbuf_sram_[[$iterm getInst] getName]"]
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    $twin setLocation [expr {[$outline xMin] - [[$twin getMaster] getWidth] - 2000}] $y
  } else {
    $twin setLocation [expr {[$outline xMax] + 2000}] $y
  }
}

# The tree builder moves a drop towards its leaves, which would leave a long
# stub on the spine, so each drop goes back to its tap.
foreach name [dict keys $branches] {
  if {[dict get $branches $name kind] eq "partition"} continue
  [[dict get $branches $name entry] getInst] setLocation {*}[dict get $branches $name spot]
}
set_propagated_clock [all_clocks]

# matching delay
# Every branch is timed at SS. The partition pins wait for the farthest one,
# and each group or gate of the top waits for the partition pins plus the
# middle of the partition's own tree. The delay is added in pads ahead of the
# branch's drop, one buffer at a time, because a pad's delay is only known
# once it stands in the tree. Each pad drives a link of wire, so that the
# pads scale from SS to FF as the spine and the partition's tree do.
set sta_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sta_pins [[sta::sta_to_db_pin $pin] getId] $pin
}
foreach iterm $partitions {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  dict set sta_pins [$iterm getId] $pin
}

# arrivals are searched on demand, so a slack is asked for first
proc late_arrival {iterm} {
  worst_slack -max
  set pin [dict get $::sta_pins [$iterm getId]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no core_clk arrival at [[$iterm getInst] getName]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# A pad's link keeps the minimum rule among the band's signal wires, so it
# extracts with more capacitance than the spine's wide-spaced wire that the
# estimate stands for, and each pad is counted at its estimate plus the
# routed excess that the settings give.
proc branch_arrival {branch} {
  set sinks [dict get $branch sinks]
  if {[dict get $branch kind] eq "gate"} {
    set sinks [dict get $branch gated]
  }
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $sinks] + [dict get $branch pads] * $::oqs_clock_pad_routed_extra}]
}

# A branch's pads stand in turn beside its drop, or above its pin, and one
# link further along the band towards the middle of the die, so that each
# pad drives a link of wire as a spine buffer does.
proc pad_side {x} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
}

# The pads take the rows of the band in turn, two cell rows apart, so that
# their links spread over the band's gcell rows. All in the spine's row, up to
# 39 links overlapped at the centre of the die and crowded its few rows (oqs-19).
set lane_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set lane_first [expr {$partition_top + $lane_pitch}]
set lane_count [expr {max(1, ($band_top - $lane_pitch - $lane_first) / $lane_pitch + 1)}]
set lane_next 0

proc add_pad {name entry spot index master} {
  set block [ord::get_db_block]
  set feed [$entry getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_pad_${name}_$index]
  set net [odb::dbNet_create $block clock_pad_${name}_${index}_net]
  $net setSigType CLOCK
  if {![[[$entry getInst] getMaster] isBlock]} {
    set spot [[$entry getInst] getLocation]
  }
  set x [lindex $spot 0]
  if {$index % 2} {
    set x [expr {$x + [pad_side $x] * int($::oqs_clock_pad_link * $::dbu)}]
  }
  set y [expr {$::lane_first + ($::lane_next % $::lane_count) * $::lane_pitch}]
  incr ::lane_next
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  $entry disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
  $entry connect $net
  return $pad
}

proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

proc pad_kind {branch} {
  return [expr {[dict get $branch kind] eq "partition" ? "pin" : "group"}]
}

# The farthest partition pin sets the spine's delay and takes no pad.
set farthest {}
foreach name [dict keys $branches] {
  dict set branches $name pads 0
  if {[dict get $branches $name kind] eq "partition" &&
      ($farthest eq "" || [dict get $branches $name x] > [dict get $branches $farthest x])} {
    set farthest $name
  }
}
set pad_delays [dict create pin $oqs_clock_pad_estimate group $oqs_clock_pad_estimate]
for {set round 1} {$round <= $oqs_clock_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach name [dict keys $branches] {
    dict set arrivals $name [branch_arrival [dict get $branches $name]]
  }
  set pin_arrival [dict get $arrivals $farthest]
  set pads {}
  foreach name [dict keys $branches] {
    if {$name eq $farthest} continue
    set branch [dict get $branches $name]
    set target $pin_arrival
    if {[dict get $branch kind] ne "partition"} {
      set target [expr {$pin_arrival + $inside_middle}]
    }
    set short [expr {$target - [dict get $arrivals $name]}]
    set kind [pad_kind $branch]
    set pad_delay [expr {[dict get $pad_delays $kind] + $oqs_clock_pad_routed_extra}]
    # two pads a branch first, to time a pad that drives a link, then whole
    # pads; what is left under a pad goes into wire below
    if {$round == 1} {
      set count [expr {$short > 2 * $pad_delay ? 2 : 0}]
    } else {
      set count [expr {int(floor($short / $pad_delay))}]
    }
    for {set i 0} {$i < $count} {incr i} {
      set pad [add_pad $name [dict get $branch entry] [dict get $branch spot] \
        [dict get $branches $name pads] $oqs_clock_pad_buffer]
      lappend pads [list $kind $pad $name]
      dict set branches $name pads [expr {[dict get $branches $name pads] + 1}]
      dict set branches $name last $pad
    }
  }
  utl::info FLW 932 [format "round %d: partition pins at %.1f ps, pads %.1f and %.1f ps, %d pads added" \
    $round $pin_arrival [dict get $pad_delays pin] [dict get $pad_delays group] [llength $pads]]
  if {![llength $pads]} break
  estimate_parasitics -placement
  worst_slack -max
  foreach kind {pin group} {
    set delays {}
    foreach entry $pads {
      lassign $entry pad_kind pad name
      if {$pad_kind ne $kind || $pad eq [dict get $branches $name last]} continue
      lappend delays [expr {[pin_arrival [get_pins [$pad getName]/Y]] - [pin_arrival [get_pins [$pad getName]/A]]}]
    }
    if {[llength $delays]} {
      dict set pad_delays $kind [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
}

# trim in wire
# What is left under a pad is made up by moving the branch's last pad, the
# one that drives its drop or pin, along the band away from the pad before
# it. Its wire is timed once at a trial length and then set in proportion, up
# to a length that keeps the pad's transition under the limit. The pads are
# legalized first, so that the trim sees their final wire.
proc branch_short {name} {
  set branch [dict get $::branches $name]
  set target $::pin_arrival
  if {[dict get $branch kind] ne "partition"} {
    set target [expr {$::pin_arrival + $::inside_middle}]
  }
  return [expr {$target - [branch_arrival $branch]}]
}

# A pad's delay differs from the mean with its link, so a branch can end more
# than half a pad late. It gives back its last pad, and the trim makes up the
# rest.
proc remove_last_pad {name} {
  set block [ord::get_db_block]
  set pad [dict get $::branches $name last]
  set entry [dict get $::branches $name entry]
  set feed [[$pad findITerm A] getNet]
  set link [[$pad findITerm Y] getNet]
  $entry disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $link
  $entry connect $feed
  set count [expr {[dict get $::branches $name pads] - 1}]
  dict set ::branches $name pads $count
  if {$count} {
    dict set ::branches $name last [$block findInst clock_pad_${name}_[expr {$count - 1}]]
  } else {
    dict unset ::branches $name last
  }
}

estimate_parasitics -placement
set pin_arrival [branch_arrival [dict get $branches $farthest]]
foreach name [dict keys $branches] {
  if {![dict exists $branches $name last]} continue
  set late [expr {-[branch_short $name]}]
  set pad_delay [expr {[dict get $pad_delays [pad_kind [dict get $branches $name]]] + $oqs_clock_pad_routed_extra}]
  if {$late > $pad_delay / 2} {
    remove_last_pad $name
    utl::info FLW 939 [format "%-26s %.1f ps late, last pad removed" $name $late]
  }
}

detailed_placement
estimate_parasitics -placement
set pin_arrival [branch_arrival [dict get $branches $farthest]]
set trimmed {}
foreach name [dict keys $branches] {
  if {![dict exists $branches $name last]} continue
  set short [branch_short $name]
  if {$short <= 0.0} continue
  set pad [dict get $branches $name last]
  lassign [$pad getLocation] x y
  set side [pad_side [lindex [dict get $branches $name spot] 0]]
  if {[dict get $branches $name pads] % 2} {
    set side [expr {-$side}]
  }
  dict set trimmed $name [list $pad $x $y $side $short]
  $pad setLocation [expr {$x + $side * int($oqs_clock_trim_trial * $dbu)}] $y
}
estimate_parasitics -placement
dict for {name trim} $trimmed {
  lassign $trim pad x y side short
  set gain [expr {$short - [branch_short $name]}]
  set length $oqs_clock_trim_limit
  if {$gain > 0.0} {
    set length [expr {min($oqs_clock_trim_limit, $oqs_clock_trim_trial * $short / $gain)}]
  }
  set x [expr {$x + $side * int($length * $dbu)}]
  set x [expr {max([$core xMin], min([$core xMax] - [[$pad getMaster] getWidth], $x))}]
  $pad setLocation $x $y
  dict set trimmed $name [list $pad $length]
}
detailed_placement
estimate_parasitics -placement
set pin_arrival [branch_arrival [dict get $branches $farthest]]
dict for {name trim} $trimmed {
  lassign $trim pad length
  utl::info FLW 935 [format "%-26s trimmed with %4.1f um, %5.1f ps short" $name $length [branch_short $name]]
}

set group_means {}
set pin_times {}
foreach name [lsort [dict keys $branches]] {
  set branch [dict get $branches $name]
  set extra [expr {[dict get $branch pads] * $oqs_clock_pad_routed_extra}]
  set times [lmap iterm [dict get $branch [expr {[dict get $branch kind] eq "gate" ? "gated" : "sinks"}]] {
    expr {[late_arrival $iterm] + $extra}
  }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {[dict get $branch kind] eq "partition"} {
    lappend pin_times $mean
  } else {
    lappend group_means $mean
  }
  utl::info FLW 933 [format "%-26s %-9s %5d sinks %3d pads  %7.1f to %7.1f ps, mean %7.1f ps" $name [dict get $branch kind] \
    [llength $times] [dict get $branch pads] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
utl::info FLW 936 [format "partition pins %.1f to %.1f ps, group means %.1f to %.1f ps against %.1f ps, each pad counted %.1f ps over its estimate" \
  [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] \
  [tcl::mathfunc::min {*}$group_means] [tcl::mathfunc::max {*}$group_means] [expr {$pin_arrival + $inside_middle}] \
  $oqs_clock_pad_routed_extra]

# spine arrivals and slews at SS
foreach inst $spine_insts {
  set pin [get_pins [$inst getName]/A]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  utl::info FLW 934 [format "%-34s %-22s at %7.2f %7.2f um, arrival %6.1f ps, slew %5.1f ps" [$inst getName] \
    [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}] \
    [sta::time_sta_ui [$path arrival]] [get_property $pin slew_max]]
}

# Repair later leaves the spine and its drops as they are, so they take
# their supplies first.
global_connect
set_dont_touch [lmap net $spine_nets {$net getName}]
set_dont_touch [lmap inst $spine_insts {$inst getName}]

# The pads' links keep the minimum width. Extraction gives a wide wire the
# resistance of a narrow one, so the rule would buy them no delay, and their
# 110 wide wires crowded the spine's rows off M6 and M7 (oqs-19).
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
