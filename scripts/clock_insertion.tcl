# ============================================================================
# clock_insertion.tcl : clock insertion and skew at one corner
# ============================================================================

# Run by clock_insertion.py with CLOCK_ODB, CLOCK_CORNER (ss, tt or ff),
# CLOCK_MODE (func or shift), CLOCK_SDC and CLOCK_REPORT in the
# environment, and CLOCK_SPEF where the design is routed.
set kit   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views $::env(CLOCK_VIEWS)
set libraries [dict create \
  ss $kit/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $kit/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)

read_liberty [dict get $libraries $corner]
foreach view [glob $views/sky130_sram_*.lib] {
  read_liberty $view
}
read_db $::env(CLOCK_ODB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Insertion and skew are properties of the tree at the corner. The 5% OCV
# derates of the mode's SDC are a margin of setup and hold analysis, and
# would add a tenth of every arrival to the skew, so they are taken off here.
unset_timing_derate

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Flop clock pins, and the SRAM clock pins. Clock gates pass the clock on
# and are no sinks.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend sinks [list $pin flop]
}
set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
foreach pin [get_pins -of_objects $macros -filter "lib_pin_name =~ clk*"] {
  lappend sinks [list $pin macro]
}

# Rising-edge arrival of each clock at a pin, early and late: {clock {min max}}
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "# corner $corner mode $mode"

set rows [dict create]
set unclocked 0
foreach sink $sinks {
  lassign $sink pin kind
  set arrivals [pin_arrivals $pin]
  if {![dict size $arrivals]} {
    incr unclocked
    continue
  }
  dict for {clock times} $arrivals {
    dict lappend rows $clock [list $kind [dict get $times min] [dict get $times max] [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Insertion is the latest arrival at any sink. Skew is the latest minus the
# earliest arrival over the sinks that the limit names: flops and SRAMs in
# a functional domain, flops alone across all domains in shift.
dict for {clock entries} $rows {
  set flops 0
  set macro_pins 0
  set earliest {}
  set latest {}
  set skew_min {}
  set skew_max {}
  foreach entry $entries {
    lassign $entry kind early late name
    if {$kind eq "flop"} { incr flops } else { incr macro_pins }
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late; set latest_pin $name }
    if {$mode eq "shift" && $kind ne "flop"} continue
    if {$skew_min eq "" || $early < $skew_min} { set skew_min $early; set early_pin $name }
    if {$skew_max eq "" || $late > $skew_max} { set skew_max $late; set late_pin $name }
  }
  puts $report [format "clock %s flops %d macro_pins %d insertion_min %.3f insertion_max %.3f skew %.3f skew_min %.3f skew_max %.3f latest %s skew_from %s skew_to %s" \
    $clock $flops $macro_pins [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] \
    [sta::time_sta_ui [expr {$skew_max - $skew_min}]] [sta::time_sta_ui $skew_min] [sta::time_sta_ui $skew_max] \
    $latest_pin $early_pin $late_pin]
}
puts $report "unclocked $unclocked"
close $report
