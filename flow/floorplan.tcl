# ============================================================================
# floorplan.tcl : core outline from the synthesized area
# ============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set library     [lindex [[ord::get_db] getLibs] 0]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set margin      $::env(FLOORPLAN_MARGIN)
set block_gap   $::env(FLOORPLAN_BLOCK_GAP)
set channel     $::env(FLOORPLAN_CHANNEL)

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Scan flops replace the plain ones after this step, so every flop counts
# at the area of its scan twin (df* to sdf*). Areas are in dbu squared
# until the sums are converted.
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

set macro_area 0.0
set cell_area  0.0
set flop_count 0
set mask_macros {}
set label_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    switch -glob $name {
      sky130_sram_2kbyte_* { lappend mask_macros $inst }
      sky130_sram_1kbyte_* { lappend label_macros $inst }
    }
    continue
  }
  set area [master_area $master]
  if {[regsub {__df} $name {__sdf} scan_name]} {
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master ne "NULL"} {
      set area [master_area $scan_master]
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set cell_area  [expr {$cell_area / ($dbu * $dbu)}]
set macro_area [expr {$macro_area / ($dbu * $dbu)}]

if {[llength $mask_macros] != 4 || [llength $label_macros] != 4} {
  utl::error FLW 901 "expected four 2 KB and four 1 KB SRAMs, found [llength $mask_macros] and [llength $label_macros]"
}

# Taps: one tap cell every two tap distances along each row, offset by one
# distance on alternate rows, over the area that the macros leave.
set tap_master   [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site         [$library findSite $::env(PLACE_SITE)]
set site_width   [expr {[$site getWidth] / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]
set tap_distance 14.0
set tap_share    [expr {[master_area $tap_master] / ($dbu * $dbu) \
                        / (2.0 * $tap_distance * $row_height)}]

# (macros + cells + taps) / core = utilization, with taps over core - macros
set core_area [expr {((1.0 - $tap_share) * $macro_area + $cell_area) \
                     / ($utilization - $tap_share)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size [lindex $mask_macros 0]] mask_width mask_height
lassign [master_size [lindex $label_macros 0]] label_width label_height

# The mask block sits above the label block (the four 1 KB SRAMs) on the
# east side, each 2x2 with a cross channel, with the margin to the core
# edges and the gap between them.
set mask_block_width   [expr {2 * $mask_width + $channel}]
set mask_block_height  [expr {2 * $mask_height + $channel}]
set label_block_width  [expr {2 * $label_width + $channel}]
set label_block_height [expr {2 * $label_height + $channel}]
set stack_height [expr {2 * $margin + $mask_block_height + $block_gap + $label_block_height}]

# The outline was fixed at RTL freeze from the derivation above, since the
# chip reserves one slot of this size for each of the four copies. The
# derived core is only reported against it.
set core_width  $::env(FLOORPLAN_CORE_WIDTH)
set core_height $::env(FLOORPLAN_CORE_HEIGHT)
if {$core_height < $stack_height} {
  utl::error FLW 904 "core height $core_height um is below the macro stack of $stack_height um"
}
set start_utilization [expr {((1.0 - $tap_share) * $macro_area + $cell_area) \
                              / ($core_width * $core_height) + $tap_share}]

set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > 1.5} {
  utl::error FLW 902 "core $core_width x $core_height um has aspect ratio $aspect, above 1.5"
}
if {$core_width < $margin + $mask_block_width + $margin} {
  utl::error FLW 903 "core width $core_width um leaves no room west of the mask block"
}

# Die margin of whole sites and rows, so that rows and tracks line up
set die_x_margin [expr {22 * $site_width}]
set die_y_margin [expr {4 * $row_height}]
set core_x0 $die_x_margin
set core_y0 $die_y_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $die_x_margin}]
set die_y1  [expr {$core_y1 + $die_y_margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_x1 $die_y1]

utl::info FLW 900 [format "cells %.0f um2 (%d flops at scan size), macros %.0f um2, tap share %.4f" \
  $cell_area $flop_count $macro_area $tap_share]
utl::info FLW 900 [format "derived core %.3f mm2 for %.0f%% utilization; fixed core %.2f x %.2f um (%.3f mm2), aspect %.3f" \
  [expr {$core_area / 1.0e6}] [expr {100 * $utilization}] $core_width $core_height \
  [expr {$core_width * $core_height / 1.0e6}] $aspect]
utl::info FLW 900 [format "estimated starting utilization %.2f%% of the fixed core" \
  [expr {100 * $start_utilization}]]
