# ============================================================================
# late_branches.tcl : routed clock branches back to full drive
# ============================================================================

# The trees were evened out on placement estimates, with delay cells and
# slower masters on the branches that ended early. Routed, some of those
# branches end latest: on one pix_clk branch a buf_8 line and a buf_8 node
# took 0.57 and 0.70 ns at ss and set the insertion at 3.55 ns against the
# limit of 3.5. Every tree buffer on a branch that ends past the goal goes
# back to the tree's own master, top down, until the tree's latest sink
# meets the goal or no such buffer is left. The goal keeps 0.2 ns of the
# limit for the rerouted nets. Arrivals carry the SDC's 5% late derate and
# are read with test_mode held at 0, so that each tree shows its own clock.
source [file join [file dirname [info script]] clock_tree.tcl]

set clock_goal [expr {3.30 * 1.05}]
set clock_swaps 0
set_case_analysis 0 [get_ports test_mode]

foreach mux_name {u_pix_clk_mux/u_mux u_ras_clk_mux/u_mux u_pclk_mux/u_mux} {
  set mux [[ord::get_db_block] findInst $mux_name]
  set start [tree_latest $mux]
  for {set round 0} {$round < 8} {incr round} {
    if {[tree_latest $mux] <= $clock_goal} break
    set swapped 0
    set frontier [node_inputs $mux]
    while {[llength $frontier]} {
      set next {}
      foreach input $frontier {
        if {[latest_below $input] <= $clock_goal} continue
        set inst [$input getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^clkbuf_(?!pad)} [$inst getName]] && $master ne $::tree_buffer
            && [regexp {__(clk)?buf_\d+$} $master]} {
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster [[ord::get_db] findMaster $::tree_buffer]
          $inst setDoNotTouch $kept
          incr swapped
        }
        lappend next {*}[node_inputs $inst]
      }
      set frontier $next
    }
    if {!$swapped} break
    incr clock_swaps $swapped
  }
  utl::info FLW 990 [format "%-22s latest sink %.3f ns, %.3f before, goal %.3f (derated)" \
    $mux_name [tree_latest $mux] $start $clock_goal]
}

# A slower master on a long routed line can also break the slew limit at
# its loads: a buf_6 over 1.07 mm with 29 antenna diodes to an SRAM clock
# leaf gave 0.77 ns at ss against 0.75. Such a buffer, with a load above
# 0.70 ns, takes the weakest master of the ladder below that brings its
# loads within that, so that its branch ends as little earlier as it can:
# buf_16 in place of a buf_4 on one line took a gated bank 0.2 ns earlier
# and the pix_clk skew to 0.603 ns.
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

set slew_ladder {
  sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
set slew_goal  0.70
set slew_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^clkbuf_(?!pad)} [$inst getName]] || $master eq $::tree_buffer
      || ![regexp {__(clk)?buf_\d+$} $master]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set slew_before [load_slew $net]
  if {$slew_before <= $slew_goal} continue
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set rank [lsearch $slew_ladder $master]
  foreach candidate [lrange $slew_ladder [expr {$rank + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    if {[load_slew $net] <= $slew_goal} break
  }
  $inst setDoNotTouch $kept
  utl::info FLW 992 [format "%-24s %s to %s, load slew %.3f to %.3f ns" [$inst getName] \
    $master [[$inst getMaster] getName] $slew_before [load_slew $net]]
  incr slew_swaps
}

unset_case_analysis [get_ports test_mode]
utl::info FLW 991 "$clock_swaps tree buffers back on $::tree_buffer on late branches,\
  $slew_swaps over the slew goal"
