# ============================================================================
# handoff_sdc.tcl : self-contained SDC of one mode for hand-off
# ============================================================================

# HANDOFF_OUT (the folder with otisco_cag.v and otisco_cag_ss.spef),
# HANDOFF_MODE (func or shift) and HANDOFF_VIEWS. The constraints are read
# statement by statement, every SDC command is written out as the timer
# took it, and the comments of the source stay in place.

set root  [file normalize [file join [file dirname [info script]] ..]]
set mode  $::env(HANDOFF_MODE)
set out   $::env(HANDOFF_OUT)
set views $::env(HANDOFF_VIEWS)
set kit   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set lefs  $::env(FLOW_HOME)/platforms/sky130hd/lef
set constraints constraints/$mode.sdc
set target $out/otisco_cag_$mode.sdc

# ----------------------------------------------------------------------------
# Hand-off netlist at ss
# ----------------------------------------------------------------------------
# Only the ss corner is loaded, as in sign-off's own ss session, so that
# at_mean_arrival picks the same reference pins as sign-off does there. With
# several corners it would pick the register nearest the mean over all of
# them, and port paths at ss would then be timed from another pin. The LEF
# views only mark the SRAMs as macros, which at_mean_arrival leaves out.
read_lef $lefs/sky130_fd_sc_hd.tlef
read_lef $lefs/sky130_fd_sc_hd_merged.lef
foreach lef [glob $views/sky130_sram_*.lef] {
  read_lef $lef
}
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $views/sky130_sram_*.lib] {
  read_liberty $lib
}
read_verilog $out/otisco_cag.v
link_design otisco_cag
read_spef $out/otisco_cag_ss.spef

# ----------------------------------------------------------------------------
# Recording wrappers
# ----------------------------------------------------------------------------
# Only calls made straight from a statement of the SDC (level 1 inside a
# wrapper) are recorded. Sign-off's SDC procedures and OpenSTA call the
# commands in their own namespaces, which the wrappers do not touch.
namespace eval handoff_sdc {
  variable statement -1
  variable recorded [dict create]
  variable origin   [dict create]
}

set makers {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  get_libs all_inputs all_outputs all_clocks all_registers current_design
}
foreach name $makers {
  rename ::$name ::handoff_sdc::$name
  proc ::$name {args} [string map [list NAME $name] {
    set result [eval [linsert $args 0 ::handoff_sdc::NAME]]
    if {[info level] == 1 && $result ne ""} {
      set words [list NAME]
      foreach word $args {
        lappend words [::handoff_sdc::quote $word]
      }
      dict set ::handoff_sdc::origin $result "\[[join $words]\]"
    }
    return $result
  }]
}

set commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_transition set_clock_uncertainty set_clock_sense set_sense
  set_propagated_clock set_ideal_network set_case_analysis set_logic_zero
  set_logic_one set_logic_dc set_driving_cell set_drive set_input_transition
  set_load set_fanout_load set_port_fanout_number set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path group_path set_disable_timing set_data_check
  set_clock_gating_check set_timing_derate set_max_transition
  set_max_capacitance set_max_fanout set_min_pulse_width set_max_time_borrow
  set_operating_conditions set_wire_load_model set_wire_load_mode
  set_max_area set_units
}
foreach name $commands {
  if {[info commands ::$name] eq ""} continue
  rename ::$name ::handoff_sdc::$name
  proc ::$name {args} [string map [list NAME $name] {
    set result [eval [linsert $args 0 ::handoff_sdc::NAME]]
    if {[info level] == 1} {
      ::handoff_sdc::record NAME $args
    }
    return $result
  }]
}

proc handoff_sdc::quote {word} {
  if {[regexp {^[-+\w.:]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc handoff_sdc::record {name arguments} {
  variable statement
  variable recorded
  set words [list $name]
  foreach argument $arguments {
    lappend words [expression $argument]
  }
  dict lappend recorded $statement [list $name $arguments [join $words]]
}

# An argument as the SDC named it, or else each object by its full name
proc handoff_sdc::expression {argument} {
  variable origin
  if {[dict exists $origin $argument]} {
    return [dict get $origin $argument]
  }
  if {[catch {llength $argument}] || ![llength $argument]} {
    return [quote $argument]
  }
  set kinds {}
  foreach object $argument {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
      return [quote $argument]
    }
    lappend kinds $kind
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] > 1} {
    error "an argument mixes [join $kinds {, }] objects; name each kind in a command of its own"
  }
  switch $kinds {
    Pin         { set maker get_pins }
    Port        { set maker get_ports }
    Instance    { set maker get_cells }
    Net         { set maker get_nets }
    Clock       { set maker get_clocks }
    LibertyCell { set maker get_lib_cells }
    default     { error "no SDC command names a $kinds object" }
  }
  set names {}
  foreach object $argument {
    if {$kinds eq "LibertyCell"} {
      lappend names [sta::get_name [$object liberty_library]]/[sta::get_name $object]
    } else {
      lappend names [sta::get_full_name $object]
    }
  }
  # The written pattern must find exactly the same objects again
  set pattern [join $names]
  set found [::handoff_sdc::$maker -quiet $pattern]
  if {[lsort $found] ne [lsort $argument]} {
    error "$maker [quote $pattern] does not find the same [llength $argument] objects again"
  }
  return "\[$maker [quote $pattern]\]"
}

proc handoff_sdc::comment {text} {
  set lines {}
  set line "#"
  # A figure stays on one line with its unit
  set text [regsub -all {(\d) (ns|ps)\M} $text "\\1\u00a0\\2"]
  foreach word [split $text] {
    set word [string map {"\u00a0" " "} $word]
    if {[string length "$line $word"] > 76 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " " $word
  }
  lappend lines $line
}

# ----------------------------------------------------------------------------
# Constraints, one statement at a time
# ----------------------------------------------------------------------------
set handle [open $root/$constraints]
set lines [split [read $handle] \n]
close $handle

set items {}
set pending ""
set number 0
foreach line $lines {
  incr number
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend items [list text $line $number]
    continue
  }
  if {$pending eq ""} {
    set first $number
  }
  append pending $line \n
  if {[info complete $pending]} {
    set pending [string trimright $pending]
    # A reason after the command on its line is kept as a comment below it
    set trailing ""
    foreach {start end} [join [regexp -all -inline -indices {;\s*#} $pending]] {
      if {[info complete [string range $pending 0 $start-1]]} {
        set trailing [string range $pending $end end]
        set pending [string trimright [string range $pending 0 $start-1]]
        break
      }
    }
    lappend items [list statement $pending $first $trailing]
    set pending ""
  }
}
if {$pending ne ""} {
  error "$constraints ends inside a statement that starts on line $first"
}

set procedures /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set index 0
foreach item $items {
  lassign $item kind text number
  if {$kind eq "statement"} {
    set handoff_sdc::statement $index
    uplevel #0 $text
    if {![dict exists $handoff_sdc::recorded $index]} {
      regexp {^(\S+)\s*(\S*)} $text -> verb argument
      if {$verb eq "source" && [file normalize $argument] ne $procedures} {
        error "$constraints:$number sources $argument; only $procedures is left out"
      }
      if {$verb ni {set source}} {
        error "$constraints:$number gives no constraint to write: $text"
      }
    }
  }
  incr index
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# The comment above the first delay against each pin gives its distance
# from the mean arrival, measured as at_mean_arrival measures it.
proc reference_comment {clock pin} {
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [lindex [dict keys $means] 0]
  set mean [dict get $means $corner]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name $corner]
  set text [format "%s delays count from %s, the register nearest the mean arrival of\
    the clock at ss (%.3f ns), %.1f ps from it. At any other corner they count from\
    the same pin's arrival there." \
    $name [sta::get_full_name $pin] [expr {$mean * 1e9}] [expr {abs($arrival - $mean) * 1e12}]]
  puts "reference: $text"
  return [handoff_sdc::comment $text]
}

# ----------------------------------------------------------------------------
# Written file
# ----------------------------------------------------------------------------
if {abs([sta::unit_scale time] / 1e-9 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-12 - 1) > 1e-6} {
  error "the session's units are not ns and pF"
}
set lines [list \
  "# [string repeat = 76]" \
  "# [file tail $target] : $mode mode constraints for hand-off" \
  "# [string repeat = 76]" \
  "" \
  {*}[handoff_sdc::comment "Generated by scripts/handoff_sdc.tcl from $constraints on the\
    hand-off netlist and its ss parasitics. It needs no other file. Edit\
    $constraints and run make handoff again instead."] \
  "" \
  "set sdc_version 2.1" \
  "set_units -time ns -capacitance pF" \
  "" \
  {*}[handoff_sdc::comment "Sign-off times in on-chip-variation mode, so that the early and late\
    derates below apply to the launch and the capture path apart. It also times recovery,\
    removal and clock-gating checks, which OpenSTA does by default."] \
  "set_operating_conditions -analysis_type on_chip_variation" \
]

# The source's own banner is replaced by the one above
set start 0
while {[lindex $items $start 0] eq "text" && [string match "#*" [lindex $items $start 1]]} {
  incr start
}
set described {}
for {set index $start} {$index < [llength $items]} {incr index} {
  lassign [lindex $items $index] kind text number trailing
  if {$kind eq "text"} {
    if {$text ne "" || [lindex $lines end] ne ""} {
      lappend lines $text
    }
    continue
  }
  if {![dict exists $handoff_sdc::recorded $index]} continue
  foreach entry [dict get $handoff_sdc::recorded $index] {
    lassign $entry name arguments command
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0 && [lindex $arguments $at+1] ni $described} {
      set pin [lindex $arguments $at+1]
      set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
      lappend described $pin
      lappend lines {*}[reference_comment $clock $pin]
    }
    lappend lines $command
  }
  if {$trailing ne ""} {
    lappend lines $trailing
  }
}
while {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

set handle [open $target.new w]
puts $handle [join $lines \n]
close $handle
file rename -force $target.new $target
puts "wrote $target"
