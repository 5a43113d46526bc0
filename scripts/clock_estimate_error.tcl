set root [file join [file dirname [file normalize [info script]]] ..]
source $root/flow/common/stage.tcl
source $::env(OQS_SETTINGS)
source $root/flow/oqs/settings_route.tcl

# The top's clock as the tree stage estimates it against the same routed
# database extracted, at SS: the clock arrival at the input of every clock
# buffer and gate, first from placement estimates with the tree stage's clock
# wire, then from the routed database's extraction. A cell's excess is how
# much more the extracted arrival runs ahead of the estimate at this cell than
# at the cell that drives it, so it counts the stage in front of the cell once:
# the driver's delay and the wire that reaches the cell. The rows are summed
# by kind of cell (spine, pad, drop, head, tree buffer, leaf buffer).
set db $::env(ERROR_DB)
set spef $::env(ERROR_SPEF)
load_stage $db slow
read_checked_sdc $oqs_sdc_func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]

proc stop {message} {
  puts "FAIL clock estimate error: $message"
  exit 1
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# clock cells: buffers and gates that drive a clock net
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)} $master]} continue
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {[clock_input $inst] eq "NULL"} continue
  lappend cells $inst
}
if {![llength $cells]} {
  stop "no clock buffer in $db"
}

proc arrival {inst} {
  set iterm [clock_input $inst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc driver {inst} {
  foreach iterm [[[clock_input $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set_wire_rc -clock {*}$oqs_clock_wire_rc
estimate_parasitics -placement
worst_slack -max
set estimated {}
foreach inst $cells {
  dict set estimated [$inst getName] [arrival $inst]
}

read_spef $spef
worst_slack -max
set extracted {}
foreach inst $cells {
  dict set extracted [$inst getName] [arrival $inst]
}

proc kind {name} {
  foreach {pattern kind} {
    {^clock_spine_} spine
    {^clock_pad_u_egq\d+_} "pad, partition pin"
    {^clock_pad_(north|south)_} "pad, group"
    {^clock_pad_} "pad, clock gate"
    {^clock_drop_} drop
    {^clock_head_} head
    {^clkbuf_leaf_} "leaf buffer"
    {^clkbuf_stray_} "stray twin"
    {^clkbuf_lockup_} "lockup buffer"
    {^clkbuf_sram_} "SRAM buffer"
    {^clkbuf_} "tree buffer"
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

puts [format "%-48s %-18s %9s %9s %7s" cell kind estimate extracted excess]
set sums {}
set missing 0
foreach inst $cells {
  set name [$inst getName]
  set up [driver $inst]
  set e [dict get $estimated $name]
  set x [dict get $extracted $name]
  if {$e eq "" || $x eq ""} {
    incr missing
    continue
  }
  set excess [expr {$x - $e}]
  if {[dict exists $estimated $up] && [dict get $estimated $up] ne "" && [dict get $extracted $up] ne ""} {
    set excess [expr {$excess - ([dict get $extracted $up] - [dict get $estimated $up])}]
  }
  set kind [kind $name]
  dict lappend sums $kind $excess
  puts [format "%-48s %-18s %9.1f %9.1f %7.1f" $name $kind $e $x $excess]
}
if {$missing} {
  stop "$missing clock cells without a core_clk or hclk arrival"
}
puts ""
puts [format "%-18s %5s %7s %7s %7s" kind cells mean min max]
dict for {kind values} $sums {
  puts [format "%-18s %5d %7.2f %7.1f %7.1f" $kind [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set pads {}
dict for {kind values} $sums {
  if {[string match pad* $kind]} {
    set pads [concat $pads $values]
  }
}
if {![llength $pads]} {
  stop "no matching pad in $db"
}
puts [format "clock estimate error: %d pads, %.2f ps extracted over estimate a pad at SS" [llength $pads] \
  [expr {[tcl::mathop::+ {*}$pads] / [llength $pads]}]]
