# ============================================================================
# eco_extract.tcl : corner parasitics of the routed database before repair
# ============================================================================
# Extracts ECO_ODB once for each corner (procedures in corner_rc.tcl) in a
# session of its own, since extraction leaves wires that the detailed router
# of the repair round would reject.
#
# Inputs (environment):
#   ECO_ODB        routed database
#   ECO_SPEF_DIR   folder for slow.spef and fast.spef
#   PDK_ROOT       kit root
#   NUM_CORES      threads (default 4)

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads
source [file join [file dirname [info script]] corner_rc.tcl]

read_db $::env(ECO_ODB)
extract_corner_spefs $::env(ECO_SPEF_DIR)
