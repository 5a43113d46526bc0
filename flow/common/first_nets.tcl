# Chosen signal nets are routed alone before the main global route, and keep
# their guides through it.
#
# Over a macro or a partition only one or two layers offer tracks, and among
# all the other nets the global router sent such nets round it: in oqs-29
# the 88 nets between the top's strips ran up to 4.16 times their half
# perimeter (1.13 at the median), and in the partition of release-02 1,444 of
# 6,573 two-pin nets over 20 um ran more than 1.5 times theirs. Routed alone,
# the same nets ran 1.05 and 1.11 times at the median, with none and 72 over
# 1.5. Where they cross the macros, on the reserved layers, an obstruction
# one track wide down the middle of each guide keeps their room in the main
# route, as for the wide nets (wide_nets.tcl); on the lower layers, by the
# pins, the detailed router settles the overlap.

proc route_nets_first {nets reserve_layers report} {
  set block [ord::get_db_block]
  set chosen [dict create]
  foreach net $nets {
    dict set chosen [$net getName] 1
  }
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $chosen [$net getName]]} continue
    lappend others $net
    $net setSpecial
  }
  utl::info FLW 947 "[llength $nets] chosen nets routed first"
  if {![llength $nets]} {
    error "no net chosen to route first"
  }

  global_route -allow_congestion -congestion_report_file $report -verbose
  foreach net $others {
    $net clearSpecial
  }

  if {![info exists ::first_nets]} {
    set ::first_nets {}
    set ::first_guides {}
    set ::first_reserved {}
  }
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend guides [list $layer [$guide getViaLayer] $corners [$guide isCongested]]
      if {[$layer getName] ni $reserve_layers} continue
      lassign $corners x0 y0 x1 y1
      set half [expr {[$layer getPitch] / 2}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set middle [expr {($y0 + $y1) / 2}]
        set y0 [expr {$middle - $half}]
        set y1 [expr {$middle + $half}]
      } else {
        set middle [expr {($x0 + $x1) / 2}]
        set x0 [expr {$middle - $half}]
        set x1 [expr {$middle + $half}]
      }
      lappend ::first_reserved [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    dict set ::first_guides [$net getName] $guides
    lappend ::first_nets $net
    $net setSpecial
  }
  utl::info FLW 949 "[llength $::first_reserved] guide boxes of the chosen nets kept free"
}

# before the detailed route: the nets are routed again, on their own guides
proc release_first_nets {} {
  foreach obstruction $::first_reserved {
    odb::dbObstruction_destroy $obstruction
  }
  set restored 0
  foreach net $::first_nets {
    $net clearSpecial
    if {[llength [$net getGuides]]} continue
    foreach guide [dict get $::first_guides [$net getName]] {
      lassign $guide layer via_layer corners congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$corners] $congested
    }
    incr restored
  }
  utl::info FLW 948 "$restored of [llength $::first_nets] chosen nets take their first guides"
}
