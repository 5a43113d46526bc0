# The partition's clock-tree depth from its view, read by the top's tree stage
# (clock_spine.tcl) and by the ECO round's pad tuning (clock_tune.tcl).

# insertion inside a partition
# The abstract's slow view gives the earliest and latest clock-tree path
# behind the partition's clock pin. The earliest is the SRAM branch, which
# leads the registers on purpose, so the top's registers aim at the latest
# path less half the partition's skew budget, the middle of its registers.
# The path takes the late cell derate of the constraints, which the
# partition's own cells carry in flat timing.
proc clock_tree_paths {master pin} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file extension $file] eq ".gz"} continue
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} continue
    if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text start]} continue
    set text [string range $text [lindex $start 1] [expr {[lindex $start 1] + 2000}]]
    set paths {}
    foreach side {min max} {
      if {[regexp "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\s*\\(\\s*scalar\\s*\\)\\s*.\\s*values\\s*\\(\\s*\"(\[-0-9.eE\]+)\"" $text -> value]} {
        dict set paths $side $value
      }
    }
    if {[dict size $paths] == 2} {
      return $paths
    }
  }
  error "no clock tree paths for $master/$pin in SLOW_LIB_FILES"
}

# the late cell derate of the constraints, read after them
proc late_cell_derate {} {
  if {![info exists ::ocv] || ![info exists ::cell_aging]} {
    error "derates of the constraints not found"
  }
  return [expr {1.0 + $::ocv + $::cell_aging}]
}

# the middle of a partition's registers behind its clock pin at SS: the
# view's latest clock-tree path (clock_tree_paths) with the late cell derate,
# less half the partition's register skew budget
proc partition_inside_middle {paths skew} {
  return [expr {[late_cell_derate] * [dict get $paths max] - $skew / 2.0}]
}
