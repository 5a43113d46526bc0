# Slew of every pin over 30 ps on a routed database, once on placement
# estimates with the signal wire values given in SLEW_WIRE_RC (empty for the
# stage's own) and once on the extracted parasitics, for scripts/slew_ratio.py.
set flow [file join [file dirname [file normalize [info script]]] .. flow]
set level $::env(SLEW_LEVEL)
source [file join $flow common stage.tcl]
source [file join $flow $level settings.tcl]
source [file join $flow $level settings_route.tcl]

load_stage $::env(RESULTS_DIR)/6_final.odb slow
set ::clock_tree_built 1
read_checked_sdc [set ${level}_sdc_func]
set_propagated_clock [all_clocks]
set_wire_rc -clock {*}[set ${level}_clock_wire_rc]
set_max_transition 30 [current_design]
set out $::env(SLEW_OUT)
file mkdir $out

if {$::env(SLEW_WIRE_RC) ne ""} {
  set_wire_rc -signal {*}$::env(SLEW_WIRE_RC)
}
estimate_parasitics -placement
report_check_types -max_slew -violators > $out/estimate.rpt

read_spef $::env(RESULTS_DIR)/6_final.spef
report_check_types -max_slew -violators > $out/extracted.rpt
