# ============================================================================
# hold_report.tcl : hold timing at tt in one mode
# ============================================================================

# Run with HOLD_ODB, HOLD_SDC, HOLD_VIEWS and HOLD_SPEF (empty when no
# extraction exists yet) in the environment.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach view [glob $::env(HOLD_VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
  read_liberty $view
}
read_db $::env(HOLD_ODB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The SDCs propagate the clocks once the database holds a tree, which the
# clock tree's buffer names show.
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $::env(HOLD_SDC)

if {$::env(HOLD_SPEF) ne "" && ![file exists $::env(HOLD_SPEF)]} {
  error "HOLD_SPEF $::env(HOLD_SPEF) does not exist"
}
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics "extracted, [file tail $::env(HOLD_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

puts "database    [file tail $::env(HOLD_ODB)]"
puts "constraints [file tail $::env(HOLD_SDC)]"
puts "corner      tt_025C_1v80, SRAMs at their typical view"
puts "parasitics  $parasitics"
puts "clock tree  [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# ----------------------------------------------------------------------------
# Hold by path group
# ----------------------------------------------------------------------------
puts "\n==== hold slack by path group"
# Group names such as "path delay" hold spaces, so the groups are named
# here rather than read back from the timer.
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups asynchronous {path delay}
set checked 0
foreach group $groups {
  set ends [find_timing_paths -path_group [list $group] -path_delay min \
              -group_path_count 1000000 -sort_by_slack]
  set worst {}
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} continue
  incr checked [llength $ends]
  puts [format "%-14s WHS %8.3f  THS %9.3f  failing %6d of %6d" $group $worst $total $failing [llength $ends]]
}

puts "\n==== worst hold paths"
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set worst   [sta::worst_slack_cmd min]
set failing [sta::endpoint_violation_count min]
puts ""
if {$checked == 0} {
  puts "FAIL hold at tt: no hold check found"
  exit 1
}
if {$failing > 0 || $worst < 0} {
  puts [format "FAIL hold at tt: worst slack %.3f ns, %d endpoints failing" [expr {$worst * 1e9}] $failing]
  exit 1
}
puts [format "PASS hold at tt: worst slack %.3f ns" [expr {$worst * 1e9}]]
