# ============================================================================
# handoff.tcl : hand-off views of one corner from the final database
# ============================================================================

# HANDOFF_ODB, HANDOFF_OUT, HANDOFF_CORNER (ss, tt, ff), HANDOFF_VIEWS,
# HANDOFF_MODE (func, the default, or shift). The func session of a corner
# extracts its SPEF and writes otisco_cag_CORNER.lib; the shift session reads
# that SPEF and writes otisco_cag_shift_CORNER.lib, whose shift_clk arcs give
# the scan ports' timing and the shift clock's latency.

set corner $::env(HANDOFF_CORNER)
set mode   [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "HANDOFF_MODE is $mode, not func or shift"
}
set out    $::env(HANDOFF_OUT)
set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, a written timing model takes
# the slow corner's clock-to-output at the fast one too.
array set cell_lib {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  tt sky130_fd_sc_hd__tt_025C_1v80.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
array set rc_rules {
  ss max
  tt nom
  ff min
}
read_liberty $kit/$cell_lib($corner)
foreach lib [glob $::env(HANDOFF_VIEWS)/*.lib] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef $out/otisco_cag_$corner.spef
if {$mode eq "func"} {
  # The kit's corner rules and nominal cut resistances, as in the post-route
  # repair (flow/corner_rc.tcl).
  source [file join [file dirname [info script]] .. flow corner_rc.tcl]
  set_kit_cut_resistances
  define_process_corner -ext_model_index 0 X
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules($corner).calibre
  extract_parasitics -ext_model_file $rules
  write_spef $spef
} elseif {![file exists $spef] || [file mtime $spef] < [file mtime $::env(HANDOFF_ODB)]} {
  error "no $corner SPEF newer than the database: run the func session first"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model of the mode
# ----------------------------------------------------------------------------
# The model is written without the constraints' driving cell on the inputs:
# write_timing_model adds the driving cell's delay into every arc from an
# input, clock inputs too, and the integrating block sees its own driver.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_checked
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_checked set_driving_cell
if {$mode eq "func"} {
  write_timing_model -library_name otisco_cag_$corner $out/otisco_cag_$corner.lib
} else {
  write_timing_model -library_name otisco_cag_shift_$corner $out/otisco_cag_shift_$corner.lib
  exit
}

# ----------------------------------------------------------------------------
# Corner-free views, written once with the typical corner
# ----------------------------------------------------------------------------
if {$corner eq "tt"} {
  write_verilog $out/otisco_cag.v
  write_abstract_lef -bloat_occupied_layers $out/otisco_cag.lef
}
