# ============================================================================
# handoff_timing.tcl : hand-off SDC read back on the netlist at ss
# ============================================================================

# Run by handoff_timing.py in a fresh OpenSTA session, with TIMING_NETLIST,
# TIMING_SPEF, TIMING_SDC, TIMING_VIEWS, TIMING_RESULTS and TIMING_WRITTEN
# in the environment. The results file holds only lines for the script to
# judge.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(TIMING_VIEWS)/sky130_sram_*.lib] {
  read_liberty $view
}
read_verilog $::env(TIMING_NETLIST)
link_design otisco_cag
read_spef $::env(TIMING_SPEF)

set results [open $::env(TIMING_RESULTS) w]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The file must read without a warning, such as a name that matches nothing
sta::redirect_string_begin
read_sdc $::env(TIMING_SDC)
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
  if {[regexp {^Warning} $line]} {
    puts $results "WARNING $line"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# An endpoint that check_setup calls unconstrained still counts as timed
# when a path delay bounds it, as for a scan input into its first flop.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts $messages
set listing 0
set unconstrained 0
foreach line [split $messages \n] {
  if {[regexp {unconstrained endpoints?\.$} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {![llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
      puts $results "UNCONSTRAINED $name"
      incr unconstrained
    }
  } elseif {[regexp {^Warning} $line]} {
    set listing 0
    puts $results "WARNING $line"
  }
}
puts $results "FIGURE unconstrained_endpoints $unconstrained"

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

puts $results [format "FIGURE setup_slack_ns %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $results [format "FIGURE hold_slack_ns %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------
# Written in the units of sign-off's own copy, for the script to compare
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(TIMING_WRITTEN)
puts $results "CHECK DONE"
close $results
