set root [file join [file dirname [file normalize [info script]]] ..]
source $root/flow/common/stage.tcl
source $::env(EGQ_SETTINGS)
source $root/flow/egq/settings_route.tcl

# one corner a session, on the partition's tree database
set corner $::env(DEPTH_CORNER)
set database $::env(RESULTS_DIR)/4_cts.odb
if {[info exists ::env(DEPTH_DB)]} {
  set database $::env(DEPTH_DB)
}
load_stage $database $corner

# constraints without driving cells and derates, as for the views
set sdc [open $egq_sdc_func]
set text [read $sdc]
close $sdc
file mkdir $::env(OBJECTS_DIR)
set trimmed_sdc $::env(OBJECTS_DIR)/egq_depth_$corner.sdc
set trimmed [open $trimmed_sdc w]
puts $trimmed [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*(set_driving_cell|source flow/common/derate)}] \n]
close $trimmed

# latest arrival at register and SRAM clock pins apart
proc spread {label} {
  worst_slack -max
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {[string match fakeram* [get_name [[$pin instance] cell]]]} {
      lappend srams $time
    } else {
      lappend registers $time
    }
  }
  set first [tcl::mathfunc::min {*}$registers]
  set last [tcl::mathfunc::max {*}$registers]
  puts [format "DEPTH %s %s registers %d %.1f to %.1f mean-of-ends %.1f, srams %d %.1f to %.1f" $::corner $label \
    [llength $registers] $first $last [expr {($first + $last) / 2}] [llength $srams] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}

# The first estimate runs while the clock is still ideal and leaves the clock
# nets without wire, as the abstract stage once did; the second gives them the
# tree stage's clock wire. A tree built before the wide trunk wire is read with
# the narrow wire of one layer (DEPTH_CLOCK_LAYER, M5 for oqs-15's partition).
read_checked_sdc $trimmed_sdc
if {[info exists ::env(DEPTH_CLOCK_LAYER)] && $::env(DEPTH_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(DEPTH_CLOCK_LAYER)
} else {
  set_wire_rc -clock {*}$egq_clock_wire_rc
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
spread "ideal-estimate,propagated nominal"
estimate_parasitics -placement
spread "propagated-estimate nominal"
source $root/flow/common/derate.tcl
spread "propagated-estimate derated"
