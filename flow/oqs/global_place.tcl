set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $::env(OQS_SETTINGS)
source $common/scan.tcl

load_stage $::env(RESULTS_DIR)/2_6_scan.odb
read_checked_sdc $oqs_sdc_func
set_dont_use $oqs_dont_use
set block [ord::get_db_block]

# ties and ports
foreach {cell pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $lib/$cell/$pin
}
buffer_ports -inputs -outputs -buffer_cell $oqs_port_buffer
global_connect

# Global placement holds two groups in regions, which only guide it. The
# placer keeps every other cell out of a region.
proc hold_in_region {name insts x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 921 "region $name: [llength $insts] cells"
  return $group
}

proc named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# registers and the logic that feeds them, back to other registers, macros,
# partitions and ports
proc fan_in_cone {insts} {
  set found [dict create]
  foreach inst $insts {
    dict set found [$inst getName] $inst
  }
  set pending $insts
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [$master isBlock] || [dict exists $found [$source getName]] ||
            [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]} {
          continue
        }
        dict set found [$source getName] $source
        lappend pending $source
      }
    }
  }
  return [dict values $found]
}

# west end
# The AHB-Lite slave and the synchronizers are held in the west end beside
# their pins, since the placer otherwise pulls a synchronizer's two stages
# hundreds of microns apart towards their loads.
set core [$block getCoreArea]
set groups [list [hold_in_region west_end [named $oqs_west_end_cells] \
  [$core xMin] [$core yMin] [ord::microns_to_dbu $oqs_west_end] [$core yMax]]]

# egress arbiter
# The grant register (E2) feeds the gr_* pins on every partition's south edge,
# so the arbiter is held at the centre of the south strip, in its upper half.
# Left free, it sat beside admission in the north strip, which feeds it, and
# the grants crossed a partition on M7 (oqs-20). The lower half stays free for
# the egress register, its OR chains and the egress pins' buffers. The region
# takes the logic in front of the arbiter's registers too, which it would
# otherwise keep out.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half [expr {[ord::microns_to_dbu $oqs_arbiter_width] / 2}]
set strip [ord::microns_to_dbu $oqs_south_strip]
lappend groups [hold_in_region south_arbiter [fan_in_cone [named $oqs_arbiter_cells]] \
  [expr {$centre - $half}] [expr {$strip / 2}] [expr {$centre + $half}] $strip]

# Timing-driven, not routability-driven: the routability mode inflated the
# cells round the buses by 188% and diverged. Wirelength-driven placement
# spread admission over 500 um of the north strip, 607 ps short on the path
# from the flow-table SRAMs to the admission counts (oqs-07). Congestion is
# judged by the global route at the end of the placement stage.
global_placement -density $oqs_place_density -pad_left 1 -pad_right 1 -timing_driven

# The regions only guide the global placer. Kept, they make the legalizer
# reserve their rows for their members, and the port and repair buffers there
# then fail to place (DPL-0036).
foreach group $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# reset copies
# Each copy of the core reset passes two registers on its way from the
# synchronizer in the west end to its unit. Wirelength is the same wherever the
# first register lies between its two neighbours, and timing-driven placement
# left some beside the second, so that the first hop ran most of the die's
# width: u_reset_sync.q to reset_early_n[10] read -293.5 ps at SS (oqs-31).
# The first register of each copy is moved halfway along the path from the
# synchronizer's output, first along the west end to the second register's row
# and then along that row to it, so both hops are about half the distance. The
# repeaters that global placement put on the old paths are taken out, and the
# next stage's repair buffers the new ones. The placer put the inverter behind
# the synchronizer's output 420 um east of it, at the middle of its loads, so
# that the way to a copy in the west ran there and back; such inverters go
# beside the register that drives them.
proc flop_master {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# the register behind a flop's data input or ahead of its output, through
# buffers and inverters only, with the buffers and inverters passed
proc next_flop {inst direction buffers_name inverters_name} {
  upvar 1 $buffers_name buffers
  upvar 1 $inverters_name inverters
  set start $inst
  for {set step 0} {$step < 200} {incr step} {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || [$mterm getName] eq "CLK" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      # a flop's scan input and enable are not its function
      if {$direction eq "in" && [flop_master $inst] && [$mterm getName] ne "D"} {
        continue
      }
      if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && (($direction eq "out" && [$other isInputSignal]) ||
              ($direction eq "in" && [$other isOutputSignal]))} {
            lappend found [$other getInst]
          }
        }
      }
    }
    if {[llength $found] != 1} {
      utl::warn FLW 924 "reset copy [$start getName]: [llength $found] cells $direction of [$inst getName]"
      return ""
    }
    set inst [lindex $found 0]
    set master [[$inst getMaster] getName]
    if {[flop_master $inst]} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend buffers [$inst getName]
    } elseif {[regexp {^INV} $master]} {
      lappend inverters $inst
    } else {
      utl::warn FLW 924 "reset copy [$start getName]: [$inst getName] ($master) on the way $direction"
      return ""
    }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set copies {}
set repeaters {}
set inverters {}
foreach inst [named $oqs_reset_first_cells] {
  set behind {}
  set ahead {}
  set source [next_flop $inst in repeaters behind]
  set target [next_flop $inst out repeaters ahead]
  foreach inverter $behind {
    lappend inverters [list $inverter $source]
  }
  foreach inverter $ahead {
    lappend inverters [list $inverter $inst]
  }
  if {$source eq "" || $target eq "" || ![regexp $oqs_reset_source_cell [$source getName]]} {
    error "reset copy [$inst getName]: not between the synchronizer and one register"
  }
  lappend copies [list $inst $source $target]
}
if {[llength $copies] != $oqs_reset_copies} {
  error "reset copies: [llength $copies] first registers found, $oqs_reset_copies expected"
}
set repeaters [lsort -unique $repeaters]
utl::info FLW 925 "reset copies: [llength $repeaters] repeaters taken out"
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}

foreach copy $copies {
  lassign $copy inst source target
  lassign [inst_centre $source] x_from y_from
  lassign [inst_centre $target] x_to y_to
  set half [expr {(abs($x_to - $x_from) + abs($y_to - $y_from)) / 2}]
  if {$half <= abs($y_to - $y_from)} {
    set x $x_from
    set y [expr {$y_from + ($y_to > $y_from ? $half : -$half)}]
  } else {
    set run [expr {$half - abs($y_to - $y_from)}]
    set x [expr {$x_from + ($x_to > $x_from ? $run : -$run)}]
    set y $y_to
  }
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  utl::info FLW 923 [format "reset copy %s: %.1f um from %s and %.1f um to %s" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x - $x_from) + abs($y - $y_from)}]] [$source getName] \
    [ord::dbu_to_microns [expr {abs($x_to - $x) + abs($y_to - $y)}]] [$target getName]]
}

foreach pair [lsort -unique $inverters] {
  lassign $pair inverter driver
  set box [$driver getBBox]
  $inverter setLocation [$box xMax] [$box yMin]
  $inverter setPlacementStatus PLACED
}
utl::info FLW 926 "reset copies: [llength [lsort -unique $inverters]] inverters moved beside their drivers"

# registers held beside their data input's logic
# The credit limits' read value, u_regs.credit_value, loads from a 16-to-1 mux
# in front of the 192 credit_limit registers in the south strip, and feeds the
# register block's read mux in the north strip. Timing-driven placement put
# the 12 registers in the north strip, so that the mux tree and the wire
# across u_egq1 fell in one cycle: 1.22 ns of data path and -238.9 ps at SS
# (oqs-32), where rtl-06 meant the wire to fall in the next cycle, which has
# only the read mux's AND-OR in front of register_value_q. Each such register
# is moved beside the gate that drives its data input, and the repeaters
# between them are taken out; the next stage's repair buffers the register's
# output net.
proc data_logic {inst repeaters_name} {
  upvar 1 $repeaters_name repeaters
  set start $inst
  set pin D
  for {set step 0} {$step < 200} {incr step} {
    set net [[$inst findITerm $pin] getNet]
    set drivers {}
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
    if {[llength $drivers] != 1} {
      utl::warn FLW 927 "held register [$start getName]: [llength $drivers] drivers behind [$inst getName]"
      return ""
    }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    if {[flop_master $inst] || [[$inst getMaster] isBlock]} {
      utl::warn FLW 927 "held register [$start getName]: no logic in front of it"
      return ""
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return $inst
    }
    lappend repeaters [$inst getName]
    set pin A
  }
  return ""
}

set held {}
set repeaters {}
foreach inst [named $oqs_held_registers] {
  set logic [data_logic $inst repeaters]
  if {$logic eq ""} {
    error "held register [$inst getName]: no gate found in front of its data input"
  }
  lappend held [list $inst $logic]
}
if {[llength $held] != $oqs_held_register_count} {
  error "held registers: [llength $held] found, $oqs_held_register_count expected"
}
set repeaters [lsort -unique $repeaters]
utl::info FLW 928 "held registers: [llength $repeaters] repeaters taken out"
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
foreach pair $held {
  lassign $pair inst logic
  lassign [inst_centre $inst] x_from y_from
  set box [$logic getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
  lassign [inst_centre $inst] x_to y_to
  utl::info FLW 929 [format "held register %s: moved %.1f um to %s (%s)" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x_to - $x_from) + abs($y_to - $y_from)}]] [$logic getName] \
    [[$logic getMaster] getName]]
}

# registers held among their loads
# Admission's grant requests, u_admit.port_admitted, are
# registered in the north strip beside admission and read only by the
# arbiter, which is held in the south strip. The wire across u_egq1 then opens
# the arbiter's longest cycle, the grant and the round-robin pointer, the
# pending and the outstanding counts: about 320 ps of repeaters ahead of about
# 850 ps of logic, -154.5 ps at the placement's trial global route with the
# credit read's registers held. Each such register is moved to the middle of
# the gates that it feeds, past the repeaters, which are taken out; the
# inverters on the way go beside it. The wire then falls in the cycle that
# loads it, in front of which admission has only the cell's port mask.
proc output_loads {inst repeaters_name inverters_name} {
  upvar 1 $repeaters_name repeaters
  upvar 1 $inverters_name inverters
  set loads {}
  set pending [list $inst]
  for {set step 0} {[llength $pending] && $step < 1000} {incr step} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load eq $driver || ![$other isInputSignal]} {
          continue
        }
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend repeaters [$load getName]
          lappend pending $load
        } elseif {[regexp {^INV} $master]} {
          lappend inverters $load
          lappend pending $load
        } else {
          lappend loads $load
        }
      }
      if {[llength [$net getBTerms]]} {
        utl::warn FLW 930 "register [$inst getName] drives a port"
        return {}
      }
    }
  }
  return [lsort -unique $loads]
}

set among {}
set repeaters {}
foreach inst [named $oqs_load_registers] {
  set inverters {}
  set loads [output_loads $inst repeaters inverters]
  if {![llength $loads]} {
    error "register [$inst getName]: no gate found behind its output"
  }
  lappend among [list $inst $loads [lsort -unique $inverters]]
}
if {[llength $among] != $oqs_load_register_count} {
  error "registers among their loads: [llength $among] found, $oqs_load_register_count expected"
}
set repeaters [lsort -unique $repeaters]
utl::info FLW 931 "registers among their loads: [llength $repeaters] repeaters taken out"
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
foreach entry $among {
  lassign $entry inst loads inverters
  lassign [inst_centre $inst] x_from y_from
  set x_sum 0
  set y_sum 0
  foreach load $loads {
    lassign [inst_centre $load] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $loads]}]
  set y [expr {$y_sum / [llength $loads]}]
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  foreach inverter $inverters {
    $inverter setLocation [$box xMax] [$box yMin]
    $inverter setPlacementStatus PLACED
  }
  utl::info FLW 932 [format "register %s: moved %.1f um to the middle of %d gates, %d inverters beside it" \
    [$inst getName] [ord::dbu_to_microns [expr {abs($x - $x_from) + abs($y - $y_from)}]] \
    [llength $loads] [llength $inverters]]
}

# A net left to a lone driver, the tie of a port or partition scan input that
# the RTL ties low, goes with that driver.
proc detach {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    return
  }
  $object disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# A chain runs from its scan_in port through top flops ({flop}) and partition
# chains ({partition local}) to its scan_out port. Wherever it passes from one
# clock tree to another, a lockup latch on core_clk is placed by the next scan
# input, so that the skew between the trees meets half a cycle of hold margin.
proc stitch_chain {chain elements} {
  global oqs_lockup
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lockup [[ord::get_db] findMaster $oqs_lockup]
  set previous [port_net "scan_in\[$chain\]"]
  set tree ""
  set latches 0
  set flops 0
  foreach element $elements {
    lassign $element inst local
    if {$local eq ""} {
      set entry [$inst findITerm SI]
      set exit [$inst findITerm QN]
      set here top
      set spot [$inst getLocation]
      incr flops
    } else {
      set entry [$inst findITerm "scan_in\[$local\]"]
      set exit [$inst findITerm "scan_out\[$local\]"]
      set here [$inst getName]
      set box [$entry getBBox]
      set spot [list [$box xMin] [expr {[$box yMax] + $dbu}]]
    }

    if {$tree ne "" && $here ne $tree} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
      set joined [odb::dbNet_create $block "scan_lockup_q_${chain}_$latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [port_net core_clk]
      [$latch findITerm Q] connect $joined
      $latch setLocation {*}$spot
      $latch setPlacementStatus PLACED
      set previous $joined
      incr latches
    }
    set tree $here

    detach $entry
    $entry connect $previous
    set previous [$exit getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId][expr {$local eq "" ? "" : "_$local"}]"]
      $exit connect $previous
    }
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  detach $bterm
  $bterm connect $previous
  utl::info FLW 922 "scan chain $chain: $flops top flops, [expr {[llength $elements] - $flops}] partition chains, $latches lockup latches"
}

proc port_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flop of a pool nearest a point, taken out of the pool
proc take_nearest {pool_name x y} {
  global oqs_scan_end_skip
  upvar 1 $pool_name pool
  set best -1
  set index 0
  foreach inst $pool {
    if {![regexp $oqs_scan_end_skip [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no flop left for a chain end near ($x, $y)"
  }
  set inst [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $inst
}

# flops every oqs_scan_hop from a partition's scan output back west to x_end,
# along the north strip where the partitions' scan pins are
proc take_waypoints {pool_name x y x_end} {
  global oqs_scan_hop
  upvar 1 $pool_name pool
  set hop [ord::microns_to_dbu $oqs_scan_hop]
  set found {}
  for {set x [expr {$x - $hop}]} {$x - $x_end > $hop / 2} {incr x -$hop} {
    lappend found [list [take_nearest pool $x $y]]
  }
  return $found
}

# Each strip is ordered on its own, so that a chain passes between the strips
# only where its parts join (oqs-11 crossed the partitions once for every 10 um
# band).
proc strip_orders {insts middle} {
  global oqs_scan_band
  set north {}
  set south {}
  foreach inst $insts {
    if {[lindex [$inst getLocation] 1] > $middle} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  }
  return [list [scan_order $south $oqs_scan_band] [scan_order $north $oqs_scan_band]]
}

# every step-th flop of an ordered list, out along the strip on one half and
# back on the other, so that the chain returns to the west end
proc out_and_back {insts first step} {
  set share {}
  for {set index $first} {$index < [llength $insts]} {incr index $step} {
    lappend share [list [lindex $insts $index]]
  }
  set out {}
  set back {}
  foreach element $share {
    if {[llength $out] == [llength $back]} {
      lappend out $element
    } else {
      lappend back $element
    }
  }
  return [concat $out [lreverse $back]]
}

# scan enable
scan_enable_tree scan_en [scan_flops] $oqs_scan_enable_tile $oqs_port_buffer

# top flops by clock
foreach cell [all_registers -clock hclk -edge_triggered] {
  set on_hclk([[sta::sta_to_db_inst $cell] getName]) 1
}
set core_flops {}
set hclk_flops {}
foreach inst [scan_flops] {
  if {[info exists on_hclk([$inst getName])]} {
    lappend hclk_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Every chain starts and ends on the free top flop nearest its port, so that
# the port's half-cycle budget holds.
foreach chain {0 1 2 3 4 5 6} {
  set chain_first($chain) [take_nearest core_flops {*}[port_point "scan_in\[$chain\]"]]
  set chain_last($chain) [take_nearest core_flops {*}[port_point "scan_out\[$chain\]"]]
}
set chain_first(7) [take_nearest hclk_flops {*}[port_point {scan_in[7]}]]
set chain_last(7) [take_nearest hclk_flops {*}[port_point {scan_out[7]}]]

# Chains 0 to 3 each pass through one chain of two neighbouring partitions,
# whose scan pins are on their north edges. The partition's scan output comes
# about 510 ps into the cycle, so the way back to the west end is broken by
# top flops.
foreach {chain upstream downstream local} {0 u_egq0 u_egq1 0  1 u_egq0 u_egq1 1  2 u_egq2 u_egq3 0  3 u_egq2 u_egq3 1} {
  set upstream [$block findInst $upstream]
  set downstream [$block findInst $downstream]
  set exit_box [[$downstream findITerm "scan_out\[$local\]"] getBBox]
  set back [take_waypoints core_flops [$exit_box xMin] [$exit_box yMax] [lindex [$chain_last($chain) getLocation] 0]]
  stitch_chain $chain [concat [list [list $chain_first($chain)] [list $upstream $local] [list $downstream $local]] \
    $back [list [list $chain_last($chain)]]]
}

# Chains 4 to 6 share the top's other core_clk flops, each taking every third
# flop of each strip, and chain 7 holds its hclk flops.
set middle [expr {[ord::microns_to_dbu $oqs_south_strip] + [[[ord::get_db] findMaster egq] getHeight] / 2}]
lassign [strip_orders $core_flops $middle] south north
foreach chain {4 5 6} {
  set share [expr {$chain - 4}]
  stitch_chain $chain [concat [list [list $chain_first($chain)]] [out_and_back $south $share 3] \
    [out_and_back $north $share 3] [list [list $chain_last($chain)]]]
}
lassign [strip_orders $hclk_flops $middle] south north
stitch_chain 7 [concat [list [list $chain_first(7)]] [out_and_back $south 0 1] [out_and_back $north 0 1] \
  [list [list $chain_last(7)]]]

# scan output buffers
for {set chain 0} {$chain < 8} {incr chain} {
  scan_port_buffer $chain $oqs_port_buffer
}
global_connect

check_macros
check_supplies 0
check_constraints

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $::env(RESULTS_DIR)/3_1_global_place.odb
