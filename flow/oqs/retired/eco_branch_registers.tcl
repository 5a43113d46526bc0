# Retired: not sourced by the flow. The top's ECO round (flow/oqs/eco.tcl)
# ran this block at 864379d for oqs-43, after remove_fillers and before the
# parasitics were set up, with oqs_eco_branch_registers 1 in
# flow/oqs/settings_eco.tcl and $branch_nets added to the nets that it routes
# again. The tree stage (flow/oqs/clock_spine.tcl, registers on branch nets)
# makes the same move now, before the trunk is routed, so that the two nets
# stay on the trunk's layers.

# registers on branch nets
# The tree builder left two registers on clock nets that also feed leaf
# buffers, u_egress.egr_data[200] on a net with 15 BUFx16f inputs and
# u_regs.credit_limit[31], and sign-off read 99.1 and 79.0 ps of clock slew at
# their clock pins at TT against 60 ps (oqs-42). Each register on such a net
# moves to the nearest leaf buffer that the net feeds, one level deeper. The
# move comes before the parasitics are set up, since repair refuses to start
# on a net that changed after that (EST-0104), and both nets of each move are
# routed again with the touched nets.
proc leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[is_flop_clock $iterm]} {
      return 1
    }
  }
  return 0
}
set branch_nets {}
if {$oqs_eco_branch_registers} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_flop_clock $iterm]} {
        lappend registers $iterm
      } elseif {[leaf_buffer [$iterm getInst]]} {
        lappend leaves [$iterm getInst]
      }
    }
    if {![llength $leaves]} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $gap < $best_gap} {
          set best $leaf
          set best_gap $gap
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      lappend branch_nets $net $leaf_net
      utl::info FLW 965 [format "eco: %s from %s to %s, %.1f um away" [[$iterm getInst] getName] \
        [$net getName] [$best getName] [ord::dbu_to_microns $best_gap]]
    }
  }
  set branch_nets [lsort -unique $branch_nets]
  utl::info FLW 966 "eco: registers moved from branch nets to leaf buffers, [llength $branch_nets] nets to route again"
}

