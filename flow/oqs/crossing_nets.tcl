# Nets between the strips, which the global route takes first
# (first_nets.tcl).
#
# Routed alone, all 88 signal nets of oqs-29 with pins in both strips ran
# straight over the partitions on M7 (guide length 1.05 times the half
# perimeter at the median, 1.10 at worst). In the main route, among the
# strips' other nets, they ran 1.13 times at the median and up to 4.16 times,
# down a channel on M5 and along the strips on M2 to M4, and the two worst
# repeaters of the top's worst path sat on two of them (571.8 and 791.7 ps at
# global route, oqs-29).

# pins below the partitions' row and above it
proc crossing_net {net low high} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set south 0
  set north 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set y [lindex [$inst getLocation] 1]
    if {$y < $low} {
      set south 1
    } elseif {$y >= $high} {
      set north 1
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    if {$y < $low} {
      set south 1
    } elseif {$y >= $high} {
      set north 1
    }
  }
  return [expr {$south && $north}]
}

proc crossing_nets {partition_master} {
  set block [ord::get_db_block]
  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  if {$low eq ""} {
    error "no instance of $partition_master, so no strips to tell apart"
  }
  set found {}
  foreach net [$block getNets] {
    if {[crossing_net $net $low $high]} {
      lappend found $net
    }
  }
  return $found
}
