set root [file join [file dirname [file normalize [info script]]] ..]
source $root/flow/common/stage.tcl
source $::env(OQS_SETTINGS)
source $root/flow/oqs/settings_route.tcl

# one corner a session, on placement parasitics of the top's tree database
set corner $::env(ESTIMATE_CORNER)
load_stage $::env(ESTIMATE_DB) $corner
read_checked_sdc $oqs_sdc_func
set_propagated_clock [all_clocks]

# A tree built before the wide spine wire is read with the narrow wire of one
# layer (oqs-11's tree with M6), as its stage estimated it.
if {[info exists ::env(ESTIMATE_CLOCK_LAYER)] && $::env(ESTIMATE_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(ESTIMATE_CLOCK_LAYER)
} else {
  set_wire_rc -clock {*}$oqs_clock_wire_rc
}
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en scan_mode}]
worst_slack -max

proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The partition's registers are placed behind its clock pin by the range that
# the partition's own tree gives at this corner, derated (ESTIMATE_INSIDE, two
# values in ps, from clock_depth.tcl or a view's clock tree paths).
lassign $::env(ESTIMATE_INSIDE) inside_min inside_max

# the head buffer, drop or clock gate that a register hangs from
proc group_of {inst} {
  for {set level 0} {$level < 80} {incr level} {
    set master [[$inst getMaster] getName]
    set input A
    if {[string match ICG* $master] || [string match DFF* $master] || [string match SDF* $master]} {
      set input CLK
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    set name [$driver getName]
    if {[string match clock_head_* $name] || [string match clock_drop_* $name] ||
        [string match ICG* [[$driver getMaster] getName]]} {
      return $name
    }
    set inst $driver
  }
  return deep
}

# top's clock pins
set registers {}
set srams {}
set groups {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_name [[$pin instance] cell]]
  set time [arrival $pin]
  if {$time eq "" || $cell eq "egq"} continue
  if {[string match fakeram* $cell]} {
    lappend srams $time
    continue
  }
  lappend registers $time
  dict lappend groups [group_of [sta::sta_to_db_inst [$pin instance]]] $time
}
set pins {}
foreach inst [get_cells -filter "ref_name == egq" *] {
  dict set pins [get_name $inst] [arrival [get_pins [get_name $inst]/core_clk]]
}
set pin_min [tcl::mathfunc::min {*}[dict values $pins]]
set pin_max [tcl::mathfunc::max {*}[dict values $pins]]

dict for {name time} $pins {
  puts [format "EST %s pin %s %.1f" $corner $name $time]
}
set means {}
dict for {group times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend means $mean
  puts [format "EST %s group %-40s %5d regs %.1f to %.1f mean %.1f" $corner $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

# across levels
set middle [expr {($inside_min + $inside_max) / 2.0}]
puts [format "EST %s partition pins %.1f to %.1f (spread %.1f)" $corner $pin_min $pin_max [expr {$pin_max - $pin_min}]]
puts [format "EST %s top registers %d: %.1f to %.1f, group means %.1f to %.1f (spread %.1f)" $corner [llength $registers] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [tcl::mathfunc::min {*}$means] \
  [tcl::mathfunc::max {*}$means] [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
puts [format "EST %s top SRAM clocks %d: %.1f to %.1f" $corner [llength $srams] \
  [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
set inside_first [expr {$pin_min + $inside_min}]
set inside_last [expr {$pin_max + $inside_max}]
puts [format "EST %s partition registers %.1f to %.1f, middle behind the latest pin %.1f" $corner \
  $inside_first $inside_last [expr {$pin_max + $middle}]]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "EST %s top register mean %.1f, lead of the top's registers on the partition middle %.1f" $corner \
  $mean [expr {$pin_max + $middle - $mean}]]
set first [expr {min($inside_first, [tcl::mathfunc::min {*}$registers])}]
set last [expr {max($inside_last, [tcl::mathfunc::max {*}$registers])}]
puts [format "EST %s insertion %.1f skew %.1f" $corner $last [expr {$last - $first}]]

# ports between the levels
foreach {label spec} {bc {-to u_egq*/bc_*} cfg {-to u_egq*/cfg_*} gr_in {-to u_egq*/gr_*}
                      gr_hold {-from u_egq*/gr_hold*} fr {-from u_egq*/fr_*} dq {-from u_egq*/dq_*}} {
  set ports [get_pins -quiet [lindex $spec 1]]
  if {![llength $ports]} {
    puts "EST $corner port $label no pins"
    continue
  }
  foreach delay {min max} {
    foreach end [find_timing_paths [lindex $spec 0] $ports -path_delay $delay -group_path_count 1] {
      set launch [sta::time_sta_ui [[[$end path] start_path] arrival]]
      puts [format "EST %s port %-8s %s slack %.1f at %s, capture clock %.1f launch clock %.1f, path %.1f, required %.1f" \
        $corner $label $delay [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
        [sta::time_sta_ui [$end target_clk_delay]] $launch \
        [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}] \
        [expr {[sta::time_sta_ui [$end data_required_time]] - $launch}]]
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
