# ============================================================================
# eco_extract.tcl : corner parasitics of a routed database
# ============================================================================
# Extracts ECO_ODB once for each corner (procedures in corner_rc.tcl) in a
# session of its own, since extraction leaves wires that the detailed router
# of the repair round would reject. Used before the repair round and for the
# project's clock and hold figures on the final database.
#
# Inputs (environment):
#   ECO_ODB        routed database
#   ECO_SPEF_DIR   folder for slow.spef, fast.spef and typical.spef
#   PDK_ROOT       kit root
#   NUM_CORES      threads (default 4)

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads
source [file join [file dirname [info script]] corner_rc.tcl]

read_db $::env(ECO_ODB)
extract_corner_spefs $::env(ECO_SPEF_DIR)
