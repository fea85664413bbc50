# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Run by check_floorplan.py, which passes the settings in the environment
# and judges the FAIL lines.
proc fail {message} {
  puts "FAIL $message"
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(CHECK_VIEWS)/sky130_sram_*.lib] {
  read_liberty $view
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Names that match nothing show as warnings while the constraints are read.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} {
    fail "[file tail $::env(CHECK_SDC)] names nothing: $line"
  }
}

# An endpoint that check_setup calls unconstrained still counts as timed
# when a path delay bounds it, as for a scan input into its first flop.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts $messages
set listing 0
foreach line [split $messages \n] {
  if {[regexp {unconstrained endpoints?\.$} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {![llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
      fail "[file tail $::env(CHECK_SDC)]: $name is unconstrained"
    }
  } elseif {[regexp {^Warning} $line]} {
    set listing 0
    fail "[file tail $::env(CHECK_SDC)]: $line"
  }
}
if {$::env(CHECK_SDC_ONLY)} {
  puts "CHECK DONE"
  exit
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
  fail "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not met1 to met4"
}
if {$::env(FLOORPLAN_UTILIZATION) != 48} {
  fail "starting utilization set to $::env(FLOORPLAN_UTILIZATION)%, not 48%"
}
if {$::env(SCAN_CHAINS) != 8} {
  fail "$::env(SCAN_CHAINS) scan chains set, not 8"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The outline fixed at RTL freeze, in dbu, with the die margin of 22 sites
# and 4 rows on each side
set fixed_core [list 10120 10880 2160620 2195040]
set fixed_die  [list 0 0 2170740 2205920]
if {$::env(FLOORPLAN_CORE_WIDTH) != 2150.50 || $::env(FLOORPLAN_CORE_HEIGHT) != 2184.16} {
  fail "core set to $::env(FLOORPLAN_CORE_WIDTH) x $::env(FLOORPLAN_CORE_HEIGHT) um, not 2150.50 x 2184.16 um"
}
set core [$block getCoreArea]
set die  [$block getDieArea]
foreach {name box fixed} [list core $core $fixed_core die $die $fixed_die] {
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$corners ne $fixed} {
    fail "$name ([join $corners {, }]) dbu differs from the fixed outline ([join $fixed {, }])"
  }
}
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
puts [format "FIGURE die_um %.2f x %.2f" [um [$die dx]] [um [$die dy]]]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > 1.5} {
  fail [format "core aspect ratio %.3f above 1.5" $aspect]
}

set macro_area 0.0
set tap_area   0.0
set cell_area  0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getName] eq $::env(TAP_CELL_NAME)} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($macro_area + $tap_area + $cell_area) / $core_area}]
puts [format "FIGURE core_um %.2f x %.2f" $core_width $core_height]
puts [format "FIGURE utilization_pct %.2f" $utilization]
puts [format "FIGURE cell_area_um2 %.0f" $cell_area]

if {[info exists ::env(CHECK_START_ODB)] && $::env(CHECK_START_ODB) ne ""} {
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(CHECK_START_ODB)
  set start_area 0.0
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set start_utilization [expr {100.0 * $start_area / $core_area}]
  puts [format "FIGURE start_utilization_pct %.2f" $start_utilization]
  # The target is stated in whole percent, so it holds from 47.5% to 48.5%
  if {abs($start_utilization - $::env(FLOORPLAN_UTILIZATION)) > 0.5} {
    fail [format "starting utilization %.2f%%, not within 0.5 point of %s%%" \
      $start_utilization $::env(FLOORPLAN_UTILIZATION)]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set expected_orientation [dict create lower_left R0 lower_right MY upper_left MX upper_right R180]
set port_one {clk1 csb1 addr1 dout1}
set port_zero {clk0 csb0 web0 wmask0 addr0 din0 dout0}
set halo [expr {$::env(MACRO_HALO) * $dbu}]

proc centroid {inst names} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set name [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
    if {$name ni $names} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

foreach master_name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set group {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend group $inst
    }
  }
  if {[llength $group] != 4} {
    fail "[llength $group] instances of $master_name, not 4"
    continue
  }
  set x0 {} ; set y0 {} ; set x1 {} ; set y1 {}
  foreach inst $group {
    set box [$inst getBBox]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
    if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
    if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
  }
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set channel_x($master_name) $centre_x
  puts [format "FIGURE block %s %.1f x %.1f um at %.1f %.1f, %.1f um from the east and %.1f um from the north core edge" \
    $master_name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $x0] [um $y0] \
    [um [expr {[$core xMax] - $x1}]] [um [expr {[$core yMax] - $y1}]]]

  foreach inst $group {
    set box [$inst getBBox]
    set quadrant [expr {[$box yMin] < $centre_y ? "lower" : "upper"}]_[expr {[$box xMin] < $centre_x ? "left" : "right"}]
    set want [dict get $expected_orientation $quadrant]
    if {[$inst getOrient] ne $want} {
      fail "[$inst getName] is [$inst getOrient] in the $quadrant quadrant, not $want"
    }
    # Port 1 (read) pins lie towards the block centre in both axes and
    # port 0 (write) pins away from it.
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inward_x [expr {$centre_x > $macro_x ? 1 : -1}]
    set inward_y [expr {$centre_y > $macro_y ? 1 : -1}]
    lassign [centroid $inst $port_one] x y
    if {($x - $macro_x) * $inward_x <= 0 || ($y - $macro_y) * $inward_y <= 0} {
      fail "[$inst getName]: read port pins do not face its block's cross channel"
    }
    lassign [centroid $inst $port_zero] x y
    if {($x - $macro_x) * $inward_x >= 0 || ($y - $macro_y) * $inward_y >= 0} {
      fail "[$inst getName]: write port pins do not face outward"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      fail "[$inst getName] is off the 5 nm manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % 2720 || ([$box xMin] - [$core xMin]) % 460} {
      fail "[$inst getName] is off the row and site grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] extends beyond the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
  }
}

foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getName] > [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < 60 * $dbu} {
      fail [format "%s and %s stand %.1f um apart, under 60 um" [$first getName] [$second getName] [um $gap]]
    }
  }
}

# Legal rows and sites for every cell
if {[catch {check_placement} message]} {
  fail "placement is not legal: $message"
}

# Keep-outs: no cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the $::env(MACRO_HALO) um keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie within macro keep-outs"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die [$block getDieArea]
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side west
  dict for {name distance} $distances {
    if {$distance < [dict get $distances $side]} { set side $name }
  }
  return $side
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc pin_along {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[pin_side $bterm] in {west east}} {
    expr {([$box yMin] + [$box yMax]) / 2.0}
  } else {
    expr {([$box xMin] + [$box xMax]) / 2.0}
  }
}

set sides [dict create \
  west  {pix_clk pix_rst_n s_pix_* m_rec_*} \
  north {ras_clk ras_rst_n pclk presetn s_rect_* apb_*} \
  south {shift_clk test_mode scan_en scan_in* scan_out*}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[pin_layers $bterm] ne "met5"} {
      fail "supply pin $name on [pin_layers $bterm], not met5"
    }
    continue
  }
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set want $side }
    }
  }
  if {$want eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  if {[pin_side $bterm] ne $want} {
    fail "pin $name on the [pin_side $bterm] edge, not $want"
  }
  foreach layer [pin_layers $bterm] {
    if {$layer ni {met2 met3}} {
      fail "pin $name on $layer, not met2 or met3"
    }
  }
}

# pix_clk and shift_clk enter at the middle of their edges. ras_clk and pclk
# enter where their trees start, over the mask block's cross channel and
# just east of the APB pins.
foreach {clock reset middle} [list pix_clk pix_rst_n $middle_y ras_clk ras_rst_n {} pclk presetn {} shift_clk {} $middle_x] {
  set along [pin_along [$block findBTerm $clock]]
  if {$middle ne "" && abs($along - $middle) > 50 * $dbu} {
    fail [format "%s stands %.0f um from the middle of its edge" $clock [um [expr {abs($along - $middle)}]]]
  }
  if {$reset ne "" && abs([pin_along [$block findBTerm $reset]] - $along) > 50 * $dbu} {
    fail "$reset is not beside $clock"
  }
}
if {[info exists channel_x(sky130_sram_2kbyte_1rw1r_32x512_8)]} {
  set offset [expr {[pin_along [$block findBTerm ras_clk]] - $channel_x(sky130_sram_2kbyte_1rw1r_32x512_8)}]
  if {abs($offset) > 50 * $dbu} {
    fail [format "ras_clk stands %.0f um from the mask block's cross channel" [um [expr {abs($offset)}]]]
  }
}
set apb_east {}
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    set along [pin_along $bterm]
    if {$apb_east eq "" || $along > $apb_east} { set apb_east $along }
  }
}
set offset [expr {[pin_along [$block findBTerm pclk]] - $apb_east}]
if {$offset <= 0 || $offset > 50 * $dbu} {
  fail [format "pclk stands %.0f um east of the last APB pin, not within 50 um" [um $offset]]
}
foreach bterm [$block getBTerms] {
  if {[string match m_rec_* [$bterm getName]] && [pin_along $bterm] > $middle_y} {
    fail "record pin [$bterm getName] on the upper half of the west edge"
  }
  if {[string match s_pix_* [$bterm getName]] && [pin_along $bterm] < $middle_y} {
    fail "pixel pin [$bterm getName] on the lower half of the west edge"
  }
}

# ----------------------------------------------------------------------------
# Test clock muxes
# ----------------------------------------------------------------------------
# The pixel mux stands at the die centre, where its tree starts. The
# rasterizer and APB muxes stand at the roots of their own trees, near their
# clock pins.
# The APB mux stands about 540 um below its pin, at the centre of the
# register file that its tree clocks.
foreach {pattern pin limit} {u_pix_clk_mux/* {} 30 u_ras_clk_mux/* ras_clk 150 u_pclk_mux/* pclk 600} {
  if {$pin eq ""} {
    set target_x $middle_x
    set target_y $middle_y
  } else {
    set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set target_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  }
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] ||
        ![string match *__mux2_* [[$inst getMaster] getName]]} continue
    incr found
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $target_x) +
                        abs(([$box yMin] + [$box yMax]) / 2.0 - $target_y)}]
    if {$distance > $limit * $dbu} {
      fail [format "%s stands %.0f um from its place" [$inst getName] [um $distance]]
    }
  }
  if {$found != 1} {
    fail "$found clock muxes match $pattern, not 1"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set want [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $want} {
      incr floating
      if {$floating <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {__s\w*df} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}

set domain_of [dict create]
foreach clock {pix_clk ras_clk pclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set chains {}
set handle [open $::env(CHECK_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^#} $line] || [string trim $line] eq ""} continue
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock scan_in scan_out length]} {
    lappend chains [list $index $clock $scan_in $scan_out $length]
    set cells($index) {}
  } elseif {[regexp {^\s+(\S+)$} $line -> cell]} {
    lappend cells($index) $cell
  } else {
    fail "chain file line not understood: $line"
  }
}
close $handle

if {[llength $chains] != $::env(SCAN_CHAINS)} {
  fail "[llength $chains] chains in the chain file, not $::env(SCAN_CHAINS)"
}
# Placement repair may buffer any net, so each connection is traced back
# through buffers to the cell or port that drives it.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "nothing"
}

foreach chain $chains {
  lassign $chain index clock scan_in scan_out length
  if {[llength $cells($index)] != $length} {
    fail "chain $index lists [llength $cells($index)] cells, not $length"
  }
  dict lappend lengths $clock $length
  set previous "port $scan_in"
  foreach name $cells($index) {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $index names $name, which is not in the design"
      continue
    }
    if {![dict exists $scan_flops $name]} {
      fail "chain $index holds $name, which is no scan flop"
      continue
    }
    dict incr scan_flops $name
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
      fail "chain $index ($clock) holds $name of [dict get $domain_of $name]"
    }
    set scan_data [source_of [[$inst findITerm SCD] getNet]]
    if {$scan_data ne $previous} {
      fail "chain $index: scan data of $name comes from $scan_data, not $previous"
    }
    set scan_enable [source_of [[$inst findITerm SCE] getNet]]
    if {$scan_enable ne "port scan_en"} {
      fail "chain $index: scan enable of $name comes from $scan_enable"
    }
    set previous "pin $name/Q"
  }
  if {[string match *stage1* [lindex $cells($index) end]]} {
    fail "chain $index ends on a synchronizer's first stage"
  }
  set output [source_of [[$block findBTerm $scan_out] getNet]]
  if {$output ne $previous} {
    fail "chain $index: $scan_out comes from $output, not $previous"
  }
}
dict for {name count} $scan_flops {
  if {$count != 1} {
    fail "scan flop $name stands in $count chains"
  }
}
dict for {clock values} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts "FIGURE chains $clock [join $values { }]"
  if {$spread > 1} {
    fail "$clock chains differ by $spread flops in length"
  }
}

puts "CHECK DONE"
