set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/stage.tcl
source $::env(OQS_SETTINGS)

load_stage $::env(RESULTS_DIR)/2_1_floorplan.odb
read_checked_sdc $oqs_sdc_func
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc macros_of {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $insts]
}

# place_macro moves each macro by up to a track so that its pins land on the
# top's routing tracks. The check at the end holds it to that.
proc place_locked {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# partitions in a row, west to east
set partitions [macros_of egq]
if {[llength $partitions] != 4} {
  error "expected 4 egq instances, found [llength $partitions]"
}
set egq_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set index 0
foreach inst $partitions {
  set x [expr {$oqs_west_end + $index * ($egq_width + $oqs_channel)}]
  place_locked $inst $x $oqs_south_strip R0
  incr index
}

# flow-table macros
# The macros sit against the north edge in two pairs around the centre gap,
# where the ingress pins, registers and admission logic are placed. Their pins
# (west edge, M4) face the centre, so the west pair is mirrored, and each outer
# macro has a gap on its pin side for pin access and hold buffers.
set rams [macros_of fakeram7_256x32]
if {[llength $rams] != 4} {
  error "expected 4 flow-table macros, found [llength $rams]"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set halo $oqs_macro_halo
set pin_gap $oqs_ram_pin_gap
set centre [expr {$die_width / 2.0}]
set ram_y [expr {$die_height - $halo - $ram_height}]
set inner_west [expr {$centre - $oqs_centre_gap / 2.0 - $ram_width}]
set inner_east [expr {$centre + $oqs_centre_gap / 2.0}]
place_locked [lindex $rams 0] [expr {$inner_west - $pin_gap - $ram_width}] $ram_y MY
place_locked [lindex $rams 1] $inner_west $ram_y MY
place_locked [lindex $rams 2] $inner_east $ram_y R0
place_locked [lindex $rams 3] [expr {$inner_east + $ram_width + $pin_gap}] $ram_y R0

# rows around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# channels between the partitions
# The partitions take M1 to M6 on both sides of a channel, so a cell placed in
# one has no horizontal track to leave by. The channels keep no rows, and carry
# only north-south wires. (A placement blockage would serve too, but the global
# placer counts every blockage against the west end's region and diverges.)
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west_box [[lindex $partitions [expr {$index - 1}]] getBBox]
  set east_box [[lindex $partitions $index] getBBox]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] &&
        [$box yMax] > [$west_box yMin] && [$box yMin] < [$west_box yMax]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::info FLW 923 "$removed rows removed from the channel east of [[lindex $partitions [expr {$index - 1}]] getName]"
}

# signal pins on tracks
set off_track 0
foreach inst [concat $partitions $rams] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre_line [expr {([$box xMin] + [$box xMax]) / 2}]
      set grid [$tracks getGridX]
    } else {
      set centre_line [expr {([$box yMin] + [$box yMax]) / 2}]
      set grid [$tracks getGridY]
    }
    set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
    if {($centre_line - [lindex $grid 0]) % $step != 0} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  error "$off_track macro pin shapes lie off the routing tracks"
}

check_macros
write_db $::env(RESULTS_DIR)/2_2_macros.odb
