# Nets with a wide non-default rule are routed first and alone, and their
# guides on the wide layers are then kept free while the other nets are
# routed. Among all the other nets a wide wire finds too few free tracks in a
# gcell and the overflow does not fall (oqs-19, egq-24).

proc wide_tracks {net layer} {
  set rule [$net getNonDefaultRule]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 1
  }
  set room [expr {[$layer_rule getWidth] + 2 * [$layer_rule getSpacing]}]
  return [expr {max(1, int(ceil(double($room) / [$layer getPitch])))}]
}

proc route_wide_nets_first {wide_layers report} {
  set block [ord::get_db_block]
  set ::wide_nets {}
  set skipped {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ::wide_nets $net
    } else {
      lappend skipped $net
      $net setSpecial
    }
  }
  utl::info FLW 940 "[llength $::wide_nets] nets with a non-default rule routed first"

  # What stays short of room here is for the detailed router to settle. The
  # route of the other nets must end without overflow.
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report -verbose
  foreach net $skipped {
    $net clearSpecial
  }

  # An obstruction as wide as the wire and its spacing, down the middle of
  # each guide on a wide layer, keeps the wire's room. The router's region
  # adjustment cannot serve, since it wraps round on gcells without capacity.
  set ::wide_guides {}
  set ::wide_reserved {}
  foreach net $::wide_nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend guides [list $layer [$guide getViaLayer] $corners [$guide isCongested]]
      if {[$layer getName] ni $wide_layers} continue
      lassign $corners x0 y0 x1 y1
      set half [expr {[wide_tracks $net $layer] * [$layer getPitch] / 2}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set middle [expr {($y0 + $y1) / 2}]
        set y0 [expr {$middle - $half}]
        set y1 [expr {$middle + $half}]
      } else {
        set middle [expr {($x0 + $x1) / 2}]
        set x0 [expr {$middle - $half}]
        set x1 [expr {$middle + $half}]
      }
      lappend ::wide_reserved [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    dict set ::wide_guides [$net getName] $guides
    $net setSpecial
  }
  utl::info FLW 941 "[llength $::wide_reserved] guide boxes of the wide nets kept free"
}

# The obstructions come off before the detailed route, and the wide nets get
# their own guides back where the second route cleared them.
proc release_wide_nets {} {
  foreach obstruction $::wide_reserved {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $::wide_nets {
    $net clearSpecial
    if {[llength [$net getGuides]]} continue
    foreach guide [dict get $::wide_guides [$net getName]] {
      lassign $guide layer via_layer corners congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$corners] $congested
    }
  }
}
