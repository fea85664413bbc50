# ============================================================================
# clock_tree.tcl : clock trees built bottom up from their sinks
# ============================================================================

# A tree is built from its sinks up: leaves of up to 20 sinks, then nodes
# of up to eight leaves. Groups grow from the outside in by nearest
# neighbours, so that a row of flops along a channel becomes one spine
# rather than several small clusters. Groups of those nodes are reached
# from the mux over lines of long stages, one line each, whose last buffer
# drives the group. A clock gate takes the place of a leaf or node buffer
# where its own sinks allow, and otherwise gets a line of its own. What
# still differs between branches is measured and evened out with delay
# cells.
#
# buf_16 drives a long wire in about half the time of clkbuf_16 at ss
# (1.0 against 1.3 ns/pF, rising), at little cost in duty cycle at these
# periods.
set ::tree_buffer sky130_fd_sc_hd__buf_16
set ::gate_master sky130_fd_sc_hd__sdlclkp_4

# Limits from the leaves up (leaves, nodes, line groups): loads per
# driver, wire in um from the group's centre (spanning tree) and the
# largest gap in um between neighbours of a group. A stage then carries
# 0.1 to 0.25 pF at ss.
set ::tree_levels {
  {20  350 100}
  { 8  800 400}
  { 6  900 700}
}
set ::tree_roots  6
set ::trunk_reach 1600.0
set ::trunk_wire  1100.0
set ::gate_wire   500.0

# A gate drives flops directly only where their clock slew stays within
# 150 ps at tt: eight flops and 150 um of wire for sdlclkp_4.
set ::gate_leaf   {8 150.0}
set ::line_direct 150.0

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc iterm_point {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc item_of {iterm} {
  concat [iterm_point $iterm] [list $iterm]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Manhattan spanning tree over a driver point and its loads, an estimate of
# the net's wire within a factor of 1.5 of the Steiner tree.
proc spanning_length {x y items} {
  set xs [concat [list $x] [lmap item $items {lindex $item 0}]]
  set ys [concat [list $y] [lmap item $items {lindex $item 1}]]
  set count [llength $xs]
  set best [lrepeat $count 1e12]
  lset best 0 0.0
  set done [lrepeat $count 0]
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    set pick_distance 1e13
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && [lindex $best $i] < $pick_distance} {
        set pick $i
        set pick_distance [lindex $best $i]
      }
    }
    lset done $pick 1
    set total [expr {$total + $pick_distance}]
    set px [lindex $xs $pick]
    set py [lindex $ys $pick]
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} continue
      set distance [expr {abs($px - [lindex $xs $i]) + abs($py - [lindex $ys $i])}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
    }
  }
  return $total
}

# Nearest point off the macros and their halos, on the grid of the legs
proc free_point {x y} {
  set i [expr {int($x / $::grid_step)}]
  set j [expr {int($y / $::grid_step)}]
  if {![info exists ::blocked($i,$j)]} {
    return [list $x $y]
  }
  for {set radius 1} {$radius < 200} {incr radius} {
    for {set di -$radius} {$di <= $radius} {incr di} {
      foreach dj [list [expr {$radius - abs($di)}] [expr {abs($di) - $radius}]] {
        set ni [expr {$i + $di}]
        set nj [expr {$j + $dj}]
        if {$ni < 0 || $nj < 0 || $ni >= $::grid_columns || $nj >= $::grid_rows} continue
        if {![info exists ::blocked($ni,$nj)]} {
          return [list [expr {($ni + 0.5) * $::grid_step}] [expr {($nj + 0.5) * $::grid_step}]]
        }
      }
    }
  }
  utl::error FLW 980 "no free place near ($x, $y)"
}

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------
# Groups are seeded with the item farthest from the centre of what is left
# and grow by the nearest item within the gap, while the group stays
# within count and its wire from its own centre within the limit.
proc cluster {items count wire gap} {
  set cell [expr {max(20.0, $gap / 2.0)}]
  array set bucket {}
  set n [llength $items]
  for {set k 0} {$k < $n} {incr k} {
    lassign [lindex $items $k] x y
    lappend bucket([expr {int($x / $cell)}],[expr {int($y / $cell)}]) $k
  }
  set left [lrepeat $n 1]
  set remaining $n
  set reach [expr {int(ceil($gap / $cell))}]
  set groups {}
  while {$remaining} {
    set sx 0.0
    set sy 0.0
    for {set k 0} {$k < $n} {incr k} {
      if {[lindex $left $k]} {
        set sx [expr {$sx + [lindex $items $k 0]}]
        set sy [expr {$sy + [lindex $items $k 1]}]
      }
    }
    set cx [expr {$sx / $remaining}]
    set cy [expr {$sy / $remaining}]
    set seed -1
    set far -1.0
    for {set k 0} {$k < $n} {incr k} {
      if {![lindex $left $k]} continue
      set distance [expr {abs([lindex $items $k 0] - $cx) + abs([lindex $items $k 1] - $cy)}]
      if {$distance > $far} {
        set far $distance
        set seed $k
      }
    }
    set members [list $seed]
    lset left $seed 0
    incr remaining -1
    array unset near
    set grow $seed
    while {1} {
      lassign [lindex $items $grow] gx gy
      set bi [expr {int($gx / $cell)}]
      set bj [expr {int($gy / $cell)}]
      for {set di -$reach} {$di <= $reach} {incr di} {
        for {set dj -$reach} {$dj <= $reach} {incr dj} {
          set key "[expr {$bi + $di}],[expr {$bj + $dj}]"
          if {![info exists bucket($key)]} continue
          foreach k $bucket($key) {
            if {![lindex $left $k]} continue
            set distance [expr {abs([lindex $items $k 0] - $gx) + abs([lindex $items $k 1] - $gy)}]
            if {$distance <= $gap && (![info exists near($k)] || $distance < $near($k))} {
              set near($k) $distance
            }
          }
        }
      }
      if {[llength $members] >= $count} break
      set pick -1
      foreach k [array names near] {
        if {![lindex $left $k]} {
          unset near($k)
          continue
        }
        if {$pick < 0 || $near($k) < $near($pick)} {
          set pick $k
        }
      }
      if {$pick < 0} break
      set trial [lmap k [concat $members $pick] {lindex $items $k}]
      lassign [centroid $trial] tx ty
      if {[spanning_length $tx $ty $trial] > $wire} break
      lappend members $pick
      lset left $pick 0
      incr remaining -1
      unset near($pick)
      set grow $pick
    }
    lappend groups [lmap k $members {lindex $items $k}]
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc place_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] \
                    [expr {int($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc hang {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# A cell and the net it drives; a net never shares its cell's name, since
# both live in one namespace in the written netlist
proc new_node {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_cell $inst $x $y
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::tree_nets($::tree_clock) $net
  return $inst
}

# Whether one driver at the items' centre can drive them all
proc fits {items count wire} {
  expr {[llength $items] <= $count && [spanning_length {*}[centroid $items] $items] <= $wire}
}

# One level: a buffer at the centre of each group of items; a group of
# one passes up unchanged above the leaves
proc build_level {items prefix level} {
  lassign [lindex $::tree_levels [expr {min($level, [llength $::tree_levels] - 1)}]] count wire gap
  set next {}
  set k 0
  foreach group [cluster $items $count $wire $gap] {
    if {[llength $group] == 1 && $level > 0} {
      lappend next [lindex $group 0]
      continue
    }
    set inst [new_node $::tree_buffer "${prefix}_[expr {$level + 1}]_$k" {*}[centroid $group]]
    hang $group [[$inst findITerm X] getNet]
    lappend next [item_of [$inst findITerm A]]
    incr k
  }
  return $next
}

# A line of buffers from (x, y) to a group of items: the first stands at
# (x, y), the last at the group's centre drives the group, and those
# between keep each stage within trunk_reach um. A group of one item needs
# no buffer at its centre. Returns the loads for the driver: the first
# buffer's input, or the items themselves when no buffer is needed.
proc line_to {x y group prefix} {
  lassign [centroid $group] gx gy
  lassign [free_point $gx $gy] gx gy
  set path [leg_path $x $y $gx $gy]
  set steps [expr {[llength $path] - 1}]
  set length [expr {$steps * $::grid_step}]
  set single [expr {[llength $group] == 1}]
  if {$single && $length <= $::line_direct} {
    return $group
  }
  set count [expr {max(1, int(ceil($length / $::trunk_reach)))}]
  if {!$single && $length > $::line_direct} {
    incr count
  }
  set first {}
  set line_net {}
  for {set k 0} {$k < $count} {incr k} {
    if {$k == 0} {
      set point [list $x $y]
    } elseif {!$single && $k == $count - 1} {
      set point [list $gx $gy]
    } else {
      set spans [expr {$single ? $count : $count - 1}]
      lassign [lindex $path [expr {$k * $steps / $spans}]] i j
      set point [list [expr {($i + 0.5) * $::grid_step}] [expr {($j + 0.5) * $::grid_step}]]
    }
    set inst [new_node $::tree_buffer "${prefix}_l[incr ::trunk_count]" {*}$point]
    if {$line_net eq ""} {
      set first [item_of [$inst findITerm A]]
    } else {
      [$inst findITerm A] connect $line_net
    }
    set line_net [[$inst findITerm X] getNet]
  }
  hang $group $line_net
  return [list $first]
}

# Loads gathered under buffers at (x, y), fanout at a time by direction,
# until the driver's net holds at most driver_fanout of them
set ::line_fanout 5

proc gather {net x y loads prefix driver_fanout} {
  while {[llength $loads] > $driver_fanout} {
    set groups [sectors $x $y $loads [expr {([llength $loads] + $::line_fanout - 1) / $::line_fanout}]]
    set loads {}
    foreach group $groups {
      set inst [new_node $::tree_buffer "${prefix}_s[incr ::trunk_count]" $x $y]
      hang $group [[$inst findITerm X] getNet]
      lappend loads [item_of [$inst findITerm A]]
    }
  }
  hang $loads $net
}

# Gathering levels that a number of loads needs at the mux
proc gather_levels {count} {
  set levels 0
  while {$count > $::tree_roots} {
    set count [expr {($count + $::line_fanout - 1) / $::line_fanout}]
    incr levels
  }
  return $levels
}

# Items split into parts by direction as seen from (x, y), equal in count
proc sectors {x y items count} {
  set keyed [lmap item $items {
    concat [expr {atan2([lindex $item 1] - $y, [lindex $item 0] - $x)}] $item
  }]
  set keyed [lsort -real -index 0 $keyed]
  set n [llength $keyed]
  set count [expr {max(1, min($count, $n))}]
  set parts {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $n / $count}]
    set last  [expr {($k + 1) * $n / $count - 1}]
    lappend parts [lmap item [lrange $keyed $first $last] {lrange $item 1 end}]
  }
  return $parts
}

# ----------------------------------------------------------------------------
# One clock's tree
# ----------------------------------------------------------------------------
# The mux's loads are flops, SRAM clock pins and clock gates. Each SRAM
# clock pin gets a leaf of its own at the pin, so that the long wire to a
# macro face slows no flops. That leaf is a clock delay cell, which with
# one pin to drive takes about as long as a buffer with twenty flops. The
# line starts are gathered under buffers beside the mux where there are
# more than it can drive.
set ::sram_leaf sky130_fd_sc_hd__clkdlybuf4s15_2

proc build_tree {clock mux} {
  set ::tree_clock $clock
  set ::tree_nets($clock) {}
  set ::trunk_count 0
  set mux_net [[$mux findITerm X] getNet]
  set sinks {}
  set gates {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    if {[string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend sinks [item_of $iterm]
    }
  }
  set sram_pins {}
  foreach entry $::sram_clock_pins {
    lassign $entry iterm sram_clock
    if {$sram_clock eq $clock} {
      lappend sram_pins [item_of $iterm]
    }
  }
  lassign [iterm_point [$mux findITerm X]] x y

  # Gated branches. A gate that can drive its few flops directly takes the
  # place of a leaf, and one that can drive its leaves that of a level-two
  # node. Any other gate drives its leaves over one more buffer, or its
  # level-two nodes over lines, and gets a line of its own from the mux.
  set joining [dict create]
  set level_two {}
  set own_lines {}
  set k 0
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gate_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend items [item_of $iterm]
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $::gate_master]
    set prefix "clkbuf_${clock}_g$k"
    if {[fits $items {*}$::gate_leaf]} {
      place_cell $gate {*}[centroid $items]
      hang $items $gate_net
      dict lappend joining 1 [item_of [$gate findITerm CLK]]
      incr k
      continue
    }
    set items [build_level $items $prefix 0]
    lassign [lindex $::tree_levels 1] count wire
    place_cell $gate {*}[centroid $items]
    lassign [iterm_point [$gate findITerm GCLK]] gx gy
    if {[fits $items $count [expr {min($wire, $::gate_wire)}]]} {
      hang $items $gate_net
      lappend level_two [item_of [$gate findITerm CLK]]
    } elseif {[fits $items $count $::trunk_wire]} {
      # The leaves are shared by direction among buffers beside the gate,
      # each within gate_wire or the reach of its farthest leaf. One buffer
      # over a spread of 950 um routed at 0.69 ns and 0.79 ns slew at ss,
      # far above its estimate, and ended the tree late.
      set reach 0.0
      foreach item $items {
        set reach [expr {max($reach, [spanning_length $gx $gy [list $item]])}]
      }
      for {set parts 1} {$parts < [llength $items]} {incr parts} {
        set longest 0.0
        foreach group [sectors $gx $gy $items $parts] {
          set longest [expr {max($longest, [spanning_length $gx $gy $group])}]
        }
        if {$longest <= max($::gate_wire, $reach + 50.0)} break
      }
      set starts {}
      foreach group [sectors $gx $gy $items $parts] {
        set inst [new_node $::tree_buffer "${prefix}_l[incr ::trunk_count]" $gx $gy]
        hang $group [[$inst findITerm X] getNet]
        lappend starts [item_of [$inst findITerm A]]
      }
      hang $starts $gate_net
      lappend own_lines [item_of [$gate findITerm CLK]]
    } else {
      set items [build_level $items $prefix 1]
      set starts {}
      foreach group [cluster $items {*}[lindex $::tree_levels 2]] {
        lappend starts {*}[line_to $gx $gy $group $prefix]
      }
      gather $gate_net $gx $gy $starts $prefix 4
      lappend own_lines [item_of [$gate findITerm CLK]]
    }
    incr k
  }

  # Free branches: leaves, then level two with the gates of level one, then
  # groups of level-two nodes, each reached over its own line. A gate of
  # level two, slower than a buffer, ends its branch late one level down,
  # so it gets a line of its own too where that adds no gathering level at
  # the mux.
  set items [build_level $sinks "clkbuf_$clock" 0]
  foreach item $sram_pins {
    set inst [new_node $::sram_leaf "clkbuf_${clock}_1_m[llength $items]" {*}[lrange $item 0 1]]
    hang [list $item] [[$inst findITerm X] getNet]
    lappend items [item_of [$inst findITerm A]]
  }
  if {[dict exists $joining 1]} {
    lappend items {*}[dict get $joining 1]
  }
  set items [build_level $items "clkbuf_$clock" 1]
  set groups [cluster $items {*}[lindex $::tree_levels 2]]
  set line_count [expr {[llength $groups] + [llength $own_lines]}]
  if {[gather_levels [expr {$line_count + [llength $level_two]}]] == [gather_levels $line_count]} {
    lappend own_lines {*}$level_two
  } else {
    set groups [cluster [concat $items $level_two] {*}[lindex $::tree_levels 2]]
  }
  set starts {}
  foreach group [concat $groups [lmap item $own_lines {list $item}]] {
    lappend starts {*}[line_to $x $y $group "clkbuf_${clock}_r"]
  }
  gather $mux_net $x $y $starts "clkbuf_${clock}_r" $::tree_roots
  utl::info FLW 981 [format "%-8s %5d sinks, %3d gates, %3d lines, %4d buffers" \
    $clock [expr {[llength $sinks] + [llength $sram_pins]}] [llength $gates] [expr {[llength $groups] + [llength $own_lines]}] [llength $::tree_nets($clock)]]
}

# ----------------------------------------------------------------------------
# Timing on the trees
# ----------------------------------------------------------------------------
proc iterm_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_max_rise
}

proc tree_children {inst} {
  set children {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend children $load
      }
    }
  }
  return $children
}

proc is_tree_node {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && [regexp {__clkbuf_|__buf_|__clkdlybuf|__sdlclkp_} [$master getName]]}
}

# Latest sink arrival below a tree node's input, in ns
proc latest_below {iterm} {
  if {![is_tree_node $iterm]} {
    return [iterm_arrival $iterm]
  }
  set latest -1e9
  foreach child [tree_children [$iterm getInst]] {
    set latest [expr {max($latest, [latest_below $child])}]
  }
  return $latest
}

proc earliest_below {iterm} {
  if {![is_tree_node $iterm]} {
    return [iterm_arrival $iterm]
  }
  set earliest 1e9
  foreach child [tree_children [$iterm getInst]] {
    set earliest [expr {min($earliest, [earliest_below $child])}]
  }
  return $earliest
}

proc node_inputs {inst} {
  lmap child [tree_children $inst] {
    if {[is_tree_node $child]} { set child } else { continue }
  }
}

# ----------------------------------------------------------------------------
# Evening out
# ----------------------------------------------------------------------------
# Each tree is evened out level by level from the mux down, against its
# latest sink at ss. A node whose latest sink is early gets delay cells at
# its input for most of what is missing, and a cell that overshoots is
# taken out again. What remains is made up with slower masters for the
# node itself, tried in turn and kept while the node's sinks stay within
# the tree's latest. Leaf drivers of more than two sinks try only masters
# that keep the flops' clock slew within 150 ps at tt.
set ::pad_tolerance 0.05
set ::pad_share     0.90
set ::delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 1.15
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.75
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.55
  sky130_fd_sc_hd__clkbuf_2        0.38
  sky130_fd_sc_hd__clkbuf_4        0.24
}
set ::node_masters {
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4
}
set ::leaf_masters {
  sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkbuf_16
}

proc pad {iterm amount} {
  set block [ord::get_db_block]
  set cells {}
  foreach {master delay} $::delay_cells {
    while {$amount >= $delay} {
      lappend cells $master
      set amount [expr {$amount - $delay}]
    }
  }
  if {![llength $cells]} {
    return 0
  }
  lassign [iterm_point $iterm] x y
  set net [$iterm getNet]
  $iterm disconnect
  foreach master $cells {
    set name "clkbuf_pad_[incr ::pad_count]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_cell $inst $x $y
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
  }
  $iterm connect $net
  return [llength $cells]
}

# The last delay cell ahead of a node input gives way to the next smaller
# one, or goes when it is the smallest
proc unpad {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_pad_* [[$driver getInst] getName]]} {
    return 0
  }
  set pad_cell [$driver getInst]
  set masters [lmap {master delay} $::delay_cells {set master}]
  set index [lsearch $masters [[$pad_cell getMaster] getName]]
  if {$index >= 0 && $index < [llength $masters] - 1} {
    $pad_cell swapMaster [[ord::get_db] findMaster [lindex $masters [expr {$index + 1}]]]
    return 1
  }
  set upstream [[$pad_cell findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad_cell
  odb::dbNet_destroy $net
  $iterm connect $upstream
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_latest {mux} {
  set latest -1e9
  foreach input [node_inputs $mux] {
    set latest [expr {max($latest, [latest_below $input])}]
  }
  return $latest
}

proc drives_sinks {inst} {
  foreach child [tree_children $inst] {
    if {![is_tree_node $child]} {
      return 1
    }
  }
  return 0
}

# The latest line moves from its gathering buffer beside the mux to the mux
# itself, one stage earlier, while it ends later than most lines (the
# upper quarter) and the mux has loads to spare.
set ::mux_fanout 8

proc promote {mux} {
  while {[llength [node_inputs $mux]] < $::mux_fanout} {
    set lines {}
    foreach gathering [node_inputs $mux] {
      if {![regexp {_r_s\d+$} [[$gathering getInst] getName]]} continue
      foreach start [node_inputs [$gathering getInst]] {
        lappend lines [list [latest_below $start] $start]
      }
    }
    if {[llength $lines] < 4} return
    set lines [lsort -real -decreasing -index 0 $lines]
    set usual [lindex $lines [expr {[llength $lines] / 4}] 0]
    if {[lindex $lines 0 0] - $usual < 2 * $::pad_tolerance} return
    set start [lindex $lines 0 1]
    $start disconnect
    $start connect [[$mux findITerm X] getNet]
    estimate_parasitics -placement
    utl::info FLW 988 [format "%-22s %s moves to the mux" [$mux getName] [[$start getInst] getName]]
  }
}

proc even_out {muxes {targets {}}} {
  if {![info exists ::pad_count]} {
    set ::pad_count 0
  }
  estimate_parasitics -placement
  foreach mux $muxes {
    promote $mux
  }
  if {![llength $targets]} {
    set targets [lmap mux $muxes {tree_latest $mux}]
  }
  set frontier {}
  foreach mux $muxes target $targets {
    foreach input [node_inputs $mux] {
      lappend frontier [list $input $target]
    }
  }
  set padded 0
  set trimmed 0
  for {set depth 0} {[llength $frontier]} {incr depth} {
    # Delay cells
    set changed 0
    foreach entry $frontier {
      lassign $entry input target
      set missing [expr {$target - [latest_below $input]}]
      if {$missing > $::pad_tolerance} {
        incr changed [pad $input [expr {$::pad_share * $missing}]]
      }
    }
    if {$changed} {
      estimate_parasitics -placement
      incr padded $changed
      for {set round 0} {$round < 3} {incr round} {
        set eased 0
        foreach entry $frontier {
          lassign $entry input target
          if {[latest_below $input] > $target + $::pad_tolerance} {
            incr eased [unpad $input]
          }
        }
        if {!$eased} break
        estimate_parasitics -placement
      }
    }

    # Slower masters
    set trying {}
    foreach entry $frontier {
      lassign $entry input target
      set inst [$input getInst]
      if {[[$inst getMaster] getName] ne $::tree_buffer} continue
      if {$target - [latest_below $input] <= $::pad_tolerance} continue
      set masters $::node_masters
      if {[drives_sinks $inst] && [llength [tree_children $inst]] > 2} {
        set masters $::leaf_masters
      }
      lappend trying [list $input $target [$inst getMaster] $masters]
    }
    while {[llength $trying]} {
      set swapped {}
      foreach entry $trying {
        lassign $entry input target kept masters
        if {![llength $masters]} continue
        [$input getInst] swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
        lappend swapped [list $input $target $kept [lrange $masters 1 end]]
      }
      if {![llength $swapped]} break
      estimate_parasitics -placement
      set trying {}
      set reverted 0
      foreach entry $swapped {
        lassign $entry input target kept masters
        set inst [$input getInst]
        set latest [latest_below $input]
        if {$latest > $target + $::pad_tolerance / 2} {
          $inst swapMaster $kept
          incr reverted
        } elseif {$target - $latest > $::pad_tolerance} {
          lappend trying [list $input $target [$inst getMaster] $masters]
        }
      }
      if {$reverted} {
        estimate_parasitics -placement
      }
    }

    set next {}
    foreach entry $frontier {
      lassign $entry input target
      foreach child [node_inputs [$input getInst]] {
        lappend next [list $child $target]
      }
    }
    set frontier $next
  }
  # A node whose sinks all end past the tree's latest sink gives back its
  # slower master or its last delay cell; otherwise its late children do
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set eased 0
    set frontier {}
    foreach mux $muxes target $targets {
      foreach input [node_inputs $mux] {
        lappend frontier [list $input $target]
      }
    }
    while {[llength $frontier]} {
      set next {}
      foreach entry $frontier {
        lassign $entry input target
        if {[latest_below $input] <= $target + $::pad_tolerance} continue
        set inst [$input getInst]
        if {[llength [node_inputs $inst]] && [earliest_below $input] <= $target} {
          foreach child [node_inputs $inst] {
            lappend next [list $child $target]
          }
          continue
        }
        if {[regexp {^clkbuf_(?!pad)} [$inst getName]] && [[$inst getMaster] getName] ne $::tree_buffer} {
          $inst swapMaster [[ord::get_db] findMaster $::tree_buffer]
          incr eased
        } elseif {[unpad $input]} {
          incr eased
        } else {
          foreach child [node_inputs $inst] {
            lappend next [list $child $target]
          }
        }
      }
      set frontier $next
    }
    if {!$eased} break
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_(?!pad)} [$inst getName]] && [[$inst getMaster] getName] ne $::tree_buffer} {
      incr trimmed
    }
  }
  utl::info FLW 983 "$padded delay cells, $trimmed tree buffers on a slower master"
  foreach mux $muxes target $targets {
    utl::info FLW 985 [format "%-22s latest sink %.3f ns after the mux, target %.3f" \
      [$mux getName] [tree_latest $mux] $target]
  }
}
