set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $common/eco.tcl
source $common/clock.tcl
source $::env(OQS_SETTINGS)
source [file join [file dirname [file normalize [info script]]] settings_route.tcl]
source [file join [file dirname [file normalize [info script]]] settings_eco.tcl]
source [file join [file dirname [file normalize [info script]]] clock_tune.tcl]

# ECO round on the routed top after the threshold-voltage swaps, as the
# partition's (flow/egq/eco.tcl): repair, then a route of the touched nets
# only, every other wire kept as the detailed router left it.
set source $::env(OQS_ECO_SOURCE)
load_stage $::env(RESULTS_DIR)/$source.odb
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set summary $reports/5_5_eco.rpt
file delete $summary

# Fillers come out before the parasitics are set up, since removing them
# edits the supply nets and repair then refuses to start (EST-0104).
remove_fillers

# matching pads
# The pads are tuned on the swap stage's extraction (clock_tune.tcl) before
# the parasitics are set up for repair, since repair refuses to start on
# cells that changed after that (EST-0104), and before the constraints are
# read for repair, so that the port budgets count from the registers' mean
# clock arrival after the tuning.
if {[llength $oqs_eco_clock_tune]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/$source.spef
  }
  set ::clock_tree_built 1
  read_checked_sdc $oqs_sdc_func
  tune_clock_pads $oqs_eco_clock_tune $oqs_partition_skew
}

# parasitics
# Placement estimates are set up first, so that the nets which repair
# changes are estimated again. Every other net takes the extraction that the
# swap stage wrote for this database. The database is not extracted here:
# extraction rewrites the order of every net's wire segments, and on such a
# database the detailed router counted over two million violations in its
# first iteration, against about a thousand on the database as routed
# (egq-37); earlier rounds that extracted first (egq-21, egq-31, oqs-28) met
# the same.
set_wire_rc -clock {*}$oqs_clock_wire_rc
eco_read_parasitics $results/$source.spef

# constraints
# With the tree built, the port budgets count from the registers' mean clock
# arrival, as at sign-off.
set ::clock_tree_built 1
read_checked_sdc $oqs_sdc_func
set_dont_use $oqs_dont_use

# scan controls free, as in placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
# Sign-off holds both controls constant in each mode, so they have no hold
# check there, and repair would otherwise pad every enable pin.
set_false_path -hold -from [get_ports {scan_en scan_mode}]

eco_report "before repair, extracted" $summary

# The global router starts from the routes as they stand, so that only the
# nets that repair touches are routed again.
# The layers are the route stage's: M8 is open to the global router only
# for the trunk's first pass, and the detailed route keeps to the signal
# layers.
set_routing_layers -signal $oqs_global_route_layers -clock $oqs_clock_trunk_layers
set_global_routing_layer_adjustment $oqs_signal_layers $oqs_layer_adjustment
set_global_routing_layer_adjustment $oqs_global_route_closed 1.0
global_route -start_incremental

# repair
set snapshot [eco_snapshot]
if {$oqs_eco_upsize_rounds} {
  eco_upsize_slew_drivers $oqs_eco_upsize_steps $oqs_eco_upsize_rounds $results/$source.spef
}
if {$oqs_eco_split_cell ne ""} {
  eco_split_long_nets $oqs_eco_split_cell $results/$source.spef
}
if {$oqs_eco_slew_repair} {
  repair_design -slew_margin $oqs_eco_slew_margin -cap_margin $oqs_eco_cap_margin
}
# Setup is repaired before hold, on the worst endpoint that the swaps left
# short (settings_eco.tcl says why not on more), with every move but cloning
# and buffer removal.
# On rtl-08's layout (oqs-42) the worst was a chain's first flop,
# reset_early_n[12], 378 um from its scan_in port with only the port's half
# cycle, and resizing its repeaters took the estimate from -63.3 to -54.5 ps
# before hold repair.
# Buffer removal is left out because on the next layout (oqs-44) its first
# move, taking a hold buffer off the ingress tag into u_flow2's chip enable,
# stopped the round with RSZ-0074 (no tree from the incremental global route
# for hold78490/Y), and those buffers are what the SRAM's hold at FF needs.
if {$oqs_eco_setup_repair} {
  repair_timing -setup -setup_margin 0 -repair_tns $oqs_eco_setup_tns -skip_gate_cloning \
    -skip_buffer_removal
  eco_report "after setup repair, changed nets estimated" $summary
}
# Hold is repaired first where setup allows, so that the buffers for the
# near flow-table SRAMs go on their own branches of the ingress tag and not on
# the stem that the far ones share; only what is left may cost setup.
repair_timing -hold -hold_margin $oqs_eco_hold_margin
repair_timing -hold -hold_margin $oqs_eco_hold_margin -allow_setup_violations
eco_report "after repair, changed nets estimated" $summary

# placement of new and resized cells, every other cell locked
eco_legalize $snapshot
global_connect
check_placement -verbose
check_supplies 0

# routing of the touched nets, and of the nets with a non-default rule
# (eco_rule_nets in flow/common/eco.tcl says why)
set rule_nets [eco_rule_nets]
utl::info FLW 952 "eco: [llength $rule_nets] nets with a non-default rule routed again"

# nets of pins that the router found without an access point
set access_nets {}
foreach name $oqs_eco_access_pins {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $name not found or not connected"
  }
  lappend access_nets [$iterm getNet]
}
utl::info FLW 956 "eco: [llength $access_nets] nets of pins without access routed again"

foreach net [lsort -unique [concat [eco_touched_nets $snapshot] $rule_nets $access_nets]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set congestion [expr {$oqs_eco_allow_congestion ? "-allow_congestion" : ""}]
global_route -end_incremental -congestion_iterations $oqs_eco_congestion_iterations {*}$congestion \
  -congestion_report_file $reports/5_5_eco_congestion.rpt -verbose
eco_require_guides $rule_nets
write_db $results/5_5_eco_grt.odb

set_routing_layers -signal $oqs_signal_layers -clock $oqs_clock_trunk_layers

detailed_route \
  -output_drc $reports/5_5_eco_drc.rpt \
  -output_maze $results/eco_maze.log \
  -droute_end_iter $oqs_eco_route_iterations \
  -verbose 1

# saved before anything else can stop the stage
write_db $results/5_5_eco_route.odb

check_antennas -report_file $reports/5_5_eco_antennas.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/5_5_eco.odb
