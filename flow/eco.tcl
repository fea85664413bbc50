# ============================================================================
# eco.tcl : post-route timing and electrical repair in place
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set threads [expr {[env_var_exists_and_non_empty NUM_CORES] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# A round reads ECO_ODB with its corner parasitics in ECO_SPEF_DIR and
# writes ECO_OUT (default 5_route.odb in the results), with its report,
# logs and parasitics named after ECO_STEM (default 5_4_eco).
set stem [expr {[env_var_exists_and_non_empty ECO_STEM] ? $::env(ECO_STEM) : "5_4_eco"}]
set eco_out [expr {[env_var_exists_and_non_empty ECO_OUT] ? $::env(ECO_OUT)
                   : "$::env(RESULTS_DIR)/5_route.odb"}]

# ----------------------------------------------------------------------------
# Design, corners and constraints
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The parasitics before repair are the kit's corner extraction of the routed
# database (eco_extract.tcl, in a session of its own), which must be newer
# than the database.
source [file join [file dirname [info script]] corner_rc.tcl]

proc read_parasitics {dir} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $dir/$corner.spef
  }
}

foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ECO_ODB)]} {
    utl::error FLW 984 "no $corner SPEF newer than $::env(ECO_ODB), run eco_extract.tcl"
  }
}
read_parasitics $::env(ECO_SPEF_DIR)
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Shift-mode port delays
# ----------------------------------------------------------------------------
# In shift the tester drives every input against shift_clk, and the flow's
# constraints time the inputs only against the functional clocks. The
# shift-mode input delays are added so that hold repair also covers the
# paths from the inputs into the holding registers. test_mode and scan_en
# are constant in every mode and stay out.
set shift_outside [at_mean_arrival shift_clk]
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {test_mode scan_en}} {
    lappend tester_inputs $port
  }
}
set_input_delay {*}$shift_outside -min 0.00 -add_delay $tester_inputs

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc timing_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      set worst [sta::worst_slack_scene $scene $check]
      set total [sta::total_negative_slack_scene_cmd $scene $check]
      lappend figures [expr {$worst * 1e9}] [expr {$total * 1e9}]
    }
  }
  foreach check {max_slew max_capacitance} {
    lappend figures [sta::${check}_violation_count]
  }
  return $figures
}

report_worst_slack -max
report_worst_slack -min
set before [timing_figures]

# ----------------------------------------------------------------------------
# Netlist and placement before repair
# ----------------------------------------------------------------------------
# An instance that the repair renames keeps its name from before the repair
# here, so that its nets and placement compare with the snapshot.
array set former_name {}
proc former {name} {
  if {[info exists ::former_name($name)]} {
    return $::former_name($name)
  }
  return $name
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [former [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers

array set old_master {}
array set old_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master($name) [[$inst getMaster] getName]
  set old_place($name) [list {*}[$inst getLocation] [$inst getOrient]]
}
array set old_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set old_pins([$net getName]) [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Late clock branches
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] late_branches.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair estimates only the nets it changes, from their placement, and
# every other net keeps its extracted parasitics. On a routed design
# repair_timing would switch to the incremental global router instead,
# which rebuilds each changed net from the guides in the database and
# fails once a resized cell's pin leaves them (GRT-0304, then GRT-0228),
# so the design is reported unrouted for the duration of the repair.
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
# An SRAM input pin whose driver stands more than 200 um away (the macros'
# data pins face away from much of their logic, so that such nets run
# around the macro) gets a buf_8 just outside the keep-out beside it when
# its net carries antenna diodes or the pin is over its slew limit in the
# extraction. The long wire then ends at a gate area of 0.74 um2 in place of
# the SRAM pin's 0.06, and needs no string of antenna diodes: the routed
# layout had up to 53 on one such net, which broke the slew limit. The
# diodes on these nets are removed, and antenna repair after routing adds
# what is still needed. Other far pins keep their nets: a buffer on every
# far pin (220 of them) put 0.4 ns on the chip-select path of a feature
# SRAM, which then missed setup by 47 ps.

# Pins over their slew limit in the current parasitics, with limit and slew
proc slew_violators {} {
  set report ""
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line \
           -> pin limit slew slack]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  return $pins
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The point just outside the keep-out on the macro edge nearest the pin
proc beside_pin {inst iterm} {
  set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
  set keep_out [expr {int(($::env(MACRO_HALO) + 2.0) * $dbu)}]
  set macro [$inst getBBox]
  lassign [pin_point $iterm] pin_x pin_y
  set distances [list \
    [list [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMin] - $keep_out}] $pin_y] \
    [list [expr {[$macro xMax] - $pin_x}] [expr {[$macro xMax] + $keep_out}] $pin_y] \
    [list [expr {$pin_y - [$macro yMin]}] $pin_x [expr {[$macro yMin] - $keep_out}]] \
    [list [expr {[$macro yMax] - $pin_y}] $pin_x [expr {[$macro yMax] + $keep_out}]]]
  lassign [lindex [lsort -integer -index 0 $distances] 0] distance x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Removes the antenna diodes of a net and returns their number.
proc remove_diodes {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

set dbu [$block getDbUnitsPerMicron]
set input_buffers 0
set diodes_removed 0
array set slow_pin {}
foreach entry [slew_violators] {
  set slow_pin([lindex $entry 0]) 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
    lassign [pin_point $iterm] pin_x pin_y
    set driver_distance -1
    set diodes 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } elseif {[$other isOutputSignal]} {
        lassign [pin_point $other] x y
        set driver_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      }
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$driver_distance <= 200.0 * $dbu || (!$diodes && ![info exists slow_pin($pin)])} continue
    incr diodes_removed [remove_diodes $net]
    set name [regsub -all {[/\[\]]} "eco_in_$pin" _]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [sta::find_pin $pin] \
      -location [beside_pin $inst $iterm] -buffer_name $name -net_name ${name}_net
    incr input_buffers
  }
}
utl::info FLW 988 "$input_buffers SRAM input pins get a buffer at the pin,\
  $diodes_removed antenna diodes removed from their nets"

# Repair aims 20% inside the slew and load limits, since the
# nets that repair changes are estimated from placement until they are
# routed and extracted.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20
repair_design_helper

# Repair buffers a net along a straight line between its pins, and a net
# that is routed around a macro can stay over the slew limit at its far
# loads, as the extraction shows. Such a net, whose driver stands more than
# 200 um from the loads over the design limit, gets a buf_8 halfway between
# them, which takes those loads; its antenna diodes are removed as above.
array set far_loads {}
foreach entry [slew_violators] {
  lassign $entry pin limit slew
  # The SRAM address and mask pins' limit of the flow's views is not the
  # design limit (see the constraints), and diodes go with their net.
  if {$limit < 0.7} continue
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL" || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  lappend far_loads([[$iterm getNet] getName]) $iterm
}

set nets_split 0
foreach name [lsort [array names far_loads]] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set loads {}
  foreach iterm $far_loads($name) {
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set count [llength $far_loads($name)]
  lassign [pin_point $driver] driver_x driver_y
  set load_x [expr {$sum_x / $count}]
  set load_y [expr {$sum_y / $count}]
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= 200.0 * $dbu} continue
  incr diodes_removed [remove_diodes $net]
  set buffer [regsub -all {[/\[\]]} "eco_split_$name" _]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]] \
                    [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]] \
    -buffer_name $buffer -net_name ${buffer}_net
  incr nets_split
}
utl::info FLW 986 "$nets_split long nets over the slew limit get a buffer halfway,\
  $diodes_removed antenna diodes removed in all"

# An SRAM read-data pin whose nearest load stands more than 45 um away gets
# a buf_4 just outside the keep-out that takes all its loads, since repair
# leaves such pins over their load limit.
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    lassign [pin_point $iterm] pin_x pin_y
    set loads {}
    set nearest 1e12
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      lassign [pin_point $other] x y
      set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {![llength $loads] || $nearest <= 45.0 * $dbu} continue

    set name [regsub -all {[/\[\]]} "eco_pin_[$inst getName]/[[$iterm getMTerm] getName]" _]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
      -location [beside_pin $inst $iterm] -buffer_name $name -net_name ${name}_net
    incr pin_buffers
  }
}
utl::info FLW 989 "$pin_buffers SRAM read-data pins get a buffer at the pin"
global_connect

# The router's antenna repair names a new diode ANTENNA_<count + 1> and
# stops with a crash in RepairAntennas::setDiodeLoc when that name is
# taken, so the remaining diodes are numbered 1 to count again, in their
# old order. A diode's k-th place in that order is never above its old
# number, so each new name is free when it is given.
set numbered {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    lappend numbered [list $number $inst]
  }
}
set place 0
foreach entry [lsort -integer -index 0 $numbered] {
  incr place
  lassign $entry number inst
  if {$number != $place} {
    if {![$inst rename ANTENNA_$place]} {
      utl::error FLW 987 "cannot rename ANTENNA_$number to ANTENNA_$place"
    }
    set former_name(ANTENNA_$place) ANTENNA_$number
  }
}


# With the kit's corner extraction the flow's setup slack equals sign-off's
# (+0.002 ns on both after the second round on the previous routed base).
# The nets that repair changes are estimated until they are routed, and the
# worst path lost 50 ps between the estimate and the extraction, so repair
# aims 0.15 ns beyond zero.
set ::env(SETUP_SLACK_MARGIN) 0.15
repair_timing_helper -setup
repair_timing_helper -hold

# Setup repair upsizes a cell without looking back at its driver: in run
# rel3 an o2111ai_4 left 0.80 ns of slew on the o21ai_0 that drives it, so
# the design repair runs once more on what timing repair changed.
repair_design_helper
rename design_is_routed {}
rename design_is_routed_checked design_is_routed

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Every cell that repair left alone is locked, so that legalization moves
# only new and resized cells and the routing of all other nets stands.
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(HOOKS_DIR)/padding.tcl

set locked {}
foreach inst [$block getInsts] {
  set name [former [$inst getName]]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists old_master($name)]
      && $old_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The routed layout already has antenna diodes against some tie cells, so
# placement is checked for legality without the tie-cell padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
set added   {}
set resized {}
set moved   {}
array set touched {}
array set present {}
foreach inst [$block getInsts] {
  set name   [former [$inst getName]]
  set present($name) 1
  set master [[$inst getMaster] getName]
  if {![info exists old_master($name)]} {
    lappend added "$name $master"
    set touched($name) 1
    continue
  }
  if {$old_master($name) ne $master} {
    lappend resized "$name $old_master($name) $master"
    set touched($name) 1
  }
  if {$old_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
    set touched($name) 1
  }
}
set removed {}
foreach name [array names old_master] {
  if {![info exists present($name)]} {
    lappend removed "$name $old_master($name)"
  }
}

# A changed net loses its wire, so that the detailed router routes it
# again from the updated guides.
set rerouted {}
set clock_rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[info exists touched([former [[$iterm getInst] getName]])]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $name
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_rerouted $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 980 "ECO changes: [llength $added] cells added, [llength $removed] removed,\
  [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets to route\
  ([llength $clock_rerouted] clock)"

# Global routing skips every net that still has its wire, so that only the
# changed nets get new guides, around the existing wires.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5

# A new cell can take the last access point of a pin on a net that repair
# did not touch, and the router then stops with DRT-1231. Such a net loses
# its wire as well and the route is run again.
proc route_detail {} {
  global route_args rerouted
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set log ""
    if {![catch {tee -variable log [list detailed_route {*}$route_args]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt > 3} {
      error $message
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not an instance pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        utl::warn FLW 981 "no access point on $pin, net [$net getName] is routed again"
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
  }
}

route_detail

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_detail
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 982 "detailed routing ended with $violations violations"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 983 "the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database is written ahead of extraction and takes its final name only
# once the round is complete.
log_cmd write_db $::env(RESULTS_DIR)/$stem.partial.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------------
# Timing on the new extraction
# ----------------------------------------------------------------------------
set after_spefs $::env(OBJECTS_DIR)/${stem}_rc
extract_corner_spefs $after_spefs
read_parasitics $after_spefs

report_worst_slack -max
report_worst_slack -min
set after [timing_figures]

set report [open $::env(REPORTS_DIR)/$stem.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-18s %8d" "cells added"    [llength $added]]
  puts $channel [format "%-18s %8d" "cells removed"  [llength $removed]]
  puts $channel [format "%-18s %8d" "cells resized"  [llength $resized]]
  puts $channel [format "%-18s %8d" "cells moved"    [llength $moved]]
  puts $channel [format "%-18s %8d" "nets rerouted"  [llength [lsort -unique $rerouted]]]
  puts $channel [format "%-18s %8d" "of them clock"  [llength $clock_rerouted]]
  puts $channel [format "%-18s %8d" "antenna rounds" $antenna_rounds]
  puts $channel ""
  puts $channel [format "%-8s %-6s %12s %12s %12s %12s" \
    corner check "worst before" "worst after" "TNS before" "TNS after"]
  set index 0
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      lassign [lrange $before $index [expr {$index + 1}]] worst_before total_before
      lassign [lrange $after  $index [expr {$index + 1}]] worst_after  total_after
      puts $channel [format "%-8s %-6s %12.3f %12.3f %12.3f %12.3f" \
        $corner $check $worst_before $worst_after $total_before $total_after]
      incr index 2
    }
  }
  puts $channel ""
  puts $channel [format "%-18s %8s %8s" violations before after]
  foreach check {max_slew max_capacitance} {
    puts $channel [format "%-18s %8d %8d" $check [lindex $before $index] [lindex $after $index]]
    incr index
  }
}
puts $report ""
foreach {title items} [list added $added removed $removed resized $resized moved $moved \
                         rerouted [lsort -unique $rerouted]] {
  puts $report "==== $title"
  foreach item [lsort $items] {
    puts $report $item
  }
}
close $report

file rename -force $::env(RESULTS_DIR)/$stem.partial.odb $eco_out
