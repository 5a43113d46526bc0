set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $::env(EGQ_SETTINGS)
source $common/scan.tcl

load_stage $::env(RESULTS_DIR)/1_2_yosys.v
read_checked_sdc $egq_sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
scan_swap

# outline
set width $egq_width
set height $egq_height
set margin $egq_core_margin
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
utl::info FLW 910 [format "outline %.2f x %.2f um: %d cells of %.0f um2 and macros of %.0f um2 take %.1f%% of the core as synthesized" \
  $width $height $cell_count $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal M2-M6 -clock M2-M6

# macros
# Each bank is a column of its two 64x256 halves, high half to the north.
# Banks 0 and 2 are mirrored so that their pins face east, banks 1 and 3 keep
# their pins on the west, so each pair faces one logic channel. The link RAMs
# stand in two stacks in the centre column with their pins facing the queue
# logic between them, and their backs against banks 1 and 2.
set halo $egq_macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_bank(\d)_(lo|hi)} $name -> bank half]} {
    set bank_macro($bank,$half) $inst
  } elseif {[regexp {u_link(\d)} $name -> port]} {
    set link_macro($port) $inst
  } else {
    error "macro $name has no place in this floorplan"
  }
}
if {[array size bank_macro] != 8 || [array size link_macro] != 4} {
  error "expected 8 bank and 4 link macros, found [array size bank_macro] and [array size link_macro]"
}
set bank_width [expr {[[$bank_macro(0,lo) getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$bank_macro(0,lo) getMaster] getHeight] / double($dbu)}]
set link_width [expr {[[$link_macro(0) getMaster] getWidth] / double($dbu)}]
set link_height [expr {[[$link_macro(0) getMaster] getHeight] / double($dbu)}]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set centre_logic $egq_centre_width
set channel [expr {($core_right - $core_left - 4 * $bank_width - 2 * $link_width - 4 * $halo - $centre_logic) / 2}]
utl::info FLW 911 [format "channels %.2f um between bank pairs, %.2f um of queue logic in the centre" $channel $centre_logic]

# x on the site grid, y on the M4 pin pitch
proc on_grid {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set bank_x(0) $core_left
set bank_x(1) [expr {$core_left + $bank_width + $channel}]
set link_x(west) [expr {$bank_x(1) + $bank_width + 2 * $halo}]
set link_x(east) [expr {$link_x(west) + $link_width + $centre_logic}]
set bank_x(2) [expr {$link_x(east) + $link_width + 2 * $halo}]
set bank_x(3) [expr {$core_right - $bank_width}]
set column_y [on_grid [expr {($height - 2 * $bank_height) / 2}] 0.048]
set stack_y [on_grid [expr {($height - 2 * $link_height - 2 * $halo) / 2}] 0.048]

# The high half stands one M4 pitch above the low half. Abutted, its
# rd_out[0] pin lay 0.048 um above the low half's full-outline M4
# obstruction, and every wire on it broke the 0.072 um spacing of that wide
# shape (egq-19: four M4 violations, one a column).
foreach bank {0 1 2 3} {
  set orient [expr {$bank % 2 ? "R0" : "MY"}]
  set x [on_grid $bank_x($bank) 0.054]
  place_macro -macro_name [$bank_macro($bank,lo) getName] -location [list $x $column_y] -orientation $orient
  place_macro -macro_name [$bank_macro($bank,hi) getName] \
    -location [list $x [expr {$column_y + $bank_height + 0.048}]] -orientation $orient
}
foreach {port side orient row} {0 west MY 1  1 west MY 0  2 east R0 1  3 east R0 0} {
  set y [expr {$stack_y + $row * ($link_height + 2 * $halo)}]
  place_macro -macro_name [$link_macro($port) getName] \
    -location [list [on_grid $link_x($side) 0.054] [on_grid $y 0.048]] -orientation $orient
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getOrigin] x y
    utl::info FLW 912 [format "%-24s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
check_macros

# keep-outs
# A hard placement blockage over each halo steers the global placer away, and
# the rows cut by tapcell keep the legalizer out. The global placer still
# leaves some cells in the halos, which legalization moves out.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] - $halo * $dbu, [$core xMin]) / double($dbu)}] \
    [expr {max([$box yMin] - $halo * $dbu, [$core yMin]) / double($dbu)}] \
    [expr {min([$box xMax] + $halo * $dbu, [$core xMax]) / double($dbu)}] \
    [expr {min([$box yMax] + $halo * $dbu, [$core yMax]) / double($dbu)}]]
}

# rows and taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins
# North: the broadcast halves on either side of a central window that holds the
# clock, reset, control, configuration and free pins; scan at the ends. South:
# the dequeue halves likewise around the grant and dequeue control pins.
set pin_layer $egq_pin_layer
set pin_pitch 0.048
set pin_offset 0.012
set pin_size [list 0.024 0.192]
suppress_message PPL 70
proc spread_pins {names from to edge} {
  global pin_layer pin_pitch pin_offset pin_size height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set y [expr {$edge eq "north" ? $height : 0}]
  set index 0
  foreach name $names {
    set x [expr {$from + $index * $step}]
    set x [expr {round(($x - $pin_offset) / $pin_pitch) * $pin_pitch + $pin_offset}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}
proc bus {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set middle [expr {$width / 2}]
set window 20.0

spread_pins [bus bc_data 0 255] 8.0 [expr {$middle - $window - 2}] north
spread_pins [bus bc_data 256 511] [expr {$middle + $window + 2}] [expr {$width - 8.0}] north
spread_pins [concat [bus cfg_data 0 15] [bus cfg_addr 0 3] cfg_valid core_rst_n] \
  [expr {$middle - $window}] [expr {$middle - 1}] north
spread_pins core_clk $middle $middle north
spread_pins [concat bc_valid [bus bc_dest 0 3] [bus bc_tag 0 15] fr_valid [bus fr_class 0 2]] \
  [expr {$middle + 1}] [expr {$middle + $window}] north
spread_pins [list scan_en scan_mode {scan_in[0]}] 2.0 3.0 north
spread_pins [list {scan_out[0]} {scan_in[1]}] [expr {$middle - $window - 1.5}] [expr {$middle - $window - 1}] north
spread_pins [list {scan_out[1]}] [expr {$width - 2.0}] [expr {$width - 2.0}] north

spread_pins [bus dq_data 0 255] 8.0 [expr {$middle - $window - 2}] south
spread_pins [bus dq_data 256 511] [expr {$middle + $window + 2}] [expr {$width - 8.0}] south
spread_pins [concat dq_valid [bus dq_port 0 1] [bus dq_tag 0 15]] [expr {$middle - $window}] [expr {$middle - 1}] south
spread_pins [concat gr_valid [bus gr_port 0 1] [bus gr_hold 0 3]] [expr {$middle + 1}] [expr {$middle + 10}] south

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pin(s) without a place, first: [lindex $unplaced 0]"
}

# power grid
# Rails on M1 and M2, straps on M5 and M6, pins on M6. Nothing above M6, which
# belongs to the top. The macros' M4 rails join the M5 straps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

check_supplies

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
