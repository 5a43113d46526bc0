proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set level oqs
if {[info exists env(FLAT_LEVEL)]} {
  set level $env(FLAT_LEVEL)
}
set corner slow
if {[info exists env(FLAT_CORNER)]} {
  set corner $env(FLAT_CORNER)
}
if {$level ni {egq oqs} || $corner ni {slow fast}} {
  stop "flat timing: level $level and corner $corner, expected egq or oqs and slow or fast"
}
set egq_dir build/egq
if {[info exists env(FLAT_EGQ_DIR)]} {
  set egq_dir $env(FLAT_EGQ_DIR)
}
set oqs_dir build/oqs
if {[info exists env(FLAT_OQS_DIR)]} {
  set oqs_dir $env(FLAT_OQS_DIR)
}
if {![info exists report_name]} {
  set report_name "flat timing"
}
set title "$report_name $level $corner"

# cell libraries of the corner
set flow /opt/orfs/flow
if {[info exists env(FLOW_HOME)]} {
  set flow $env(FLOW_HOME)
}
set kit $flow/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
    $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
# The SRAMs have only a typical view, which the constraints derate.
lappend libraries $kit/fakeram7_64x256.lib $kit/fakeram7_256x32.lib

# netlists, parasitics and constraints of the level
if {$level eq "egq"} {
  set netlists [list $egq_dir/6_final.v]
  set top_spef $egq_dir/6_final.spef
  set partition_spef ""
} else {
  set netlists [list $oqs_dir/6_final.v $egq_dir/6_final.v]
  set top_spef $oqs_dir/6_final.spef
  set partition_spef $egq_dir/6_final.spef
}
set sdc constraints/${level}_func.sdc
if {[info exists flat_sdc]} {
  set sdc $flat_sdc
}

foreach file [concat $libraries $netlists $top_spef $partition_spef $sdc] {
  if {![file exists $file]} {
    stop "$title: $file does not exist"
  }
}

suppress_msg 1212

# design
# The partition's netlist defines module egq, so the top links with the
# partition as a module and times it flat.
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes $level} message]} {
  stop "$title: link failed, $message"
}

# parasitics
# The top goes first. Each partition's port nets are then added to the top's
# networks through the partition pins, which a top read afterwards would
# replace.
sta::redirect_string_begin
set failed [catch {
  read_spef $top_spef
  set partitions {}
  if {$partition_spef ne ""} {
    set partitions [get_cells -quiet -filter "ref_name == egq" *]
    foreach instance $partitions {
      read_spef -path [get_full_name $instance] $partition_spef
    }
  }
} message]
set spef_report [sta::redirect_string_end]
puts -nonewline $spef_report
if {$failed} {
  stop "$title: parasitics not read, $message"
}
if {$partition_spef ne "" && ![llength $partitions]} {
  stop "$title: no instance of egq in the top netlist"
}
set misses [regexp -all -inline -line {^Warning.*(?:not found|not connected).*$} $spef_report]
if {[llength $misses]} {
  stop "$title: [llength $misses] parasitic node(s) off the netlist, first: [lindex $misses 0]"
}

# Outputs that drive nothing (spare adder outputs, the tree's dummy loads)
# have no wire and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listed]} {
  stop "$title: no parasitic annotation report"
}
set bare {}
set listed [lmap line [split [string trim $listed] "\n"] {string trim $line}]
foreach name $listed {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend bare $name
    continue
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      lappend bare $name
      break
    }
  }
  $pins finish
}
puts "parasitics: [llength $listed] drivers without parasitics, [llength $bare] of them with loads"
if {[llength $bare]} {
  stop "$title: [llength $bare] driven nets without parasitics, first at [lindex $bare 0]"
}

# constraints, as sign-off reads them after the tree is built
set env(SIGNOFF_ROLE) $corner
set clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set sdc_report [sta::redirect_string_end]
puts -nonewline $sdc_report
if {$failed} {
  stop "$title: $sdc failed, $message"
}
set misses [regexp -all -inline -line {^Warning.*(?:not found|no valid objects).*$} $sdc_report]
if {[llength $misses]} {
  stop "$title: [llength $misses] constraint(s) match nothing, first: [lindex $misses 0]"
}
set_propagated_clock [all_clocks]

puts "$title: [join $netlists {, }] with [llength $partitions] partition instance(s)"

# The clock report stops here and measures the tree in this session.
if {[info exists flat_session_only]} {
  return
}

if {$corner eq "slow"} {
  set check setup
  set side max
} else {
  set check hold
  set side min
}
report_checks -path_delay $side -format full_clock_expanded -digits 1
set wns [worst_slack -$side]
set tns [total_negative_slack -$side]
set endpoints [sta::endpoint_violation_count $side]
if {$wns > 1e20} {
  stop "$title: no constrained $check path"
}
puts [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $wns $tns $endpoints]
if {$wns < 0} {
  stop "$title: $check WNS [format %.1f $wns] ps"
}
puts "PASS $title: $check WNS [format %.1f $wns] ps"
