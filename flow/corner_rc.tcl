# ============================================================================
# corner_rc.tcl : extraction of a routed database at the slow and fast corner
# ============================================================================
# The flow's own extraction uses the platform's nominal rules and no via
# resistance, and read setup about a quarter of a nanosecond better at the
# slow corner than an extraction with the kit's corner rules. These
# procedures extract with the kit's calibre rules (maximum RC for the slow
# corner, minimum for the fast one, nominal for the typical one) and the
# kit's nominal cut resistances.
# Sourced by eco_extract.tcl and eco.tcl.

# Cut resistances from the kit's nominal technology LEF. Each of the five
# cut layers must be found, or the script stops.
proc kit_cut_resistances {tlef} {
  set channel [open $tlef r]
  set layer ""
  set cuts [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer in {mcon via via2 via3 via4}
              && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $channel
  foreach layer {mcon via via2 via3 via4} {
    if {![dict exists $cuts $layer]} {
      error "no RESISTANCE for cut layer $layer in $tlef"
    }
  }
  return $cuts
}

proc set_kit_cut_resistances {} {
  set tlef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  dict for {layer ohms} [kit_cut_resistances $tlef] {
    utl::info FLW 970 "cut layer $layer: $ohms ohm"
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Writes DIR/slow.spef, DIR/fast.spef and DIR/typical.spef. Extraction rewrites the wires in
# a form that the detailed router rejects (DRT-1010): run it only on a
# database that is written already and routes no more.
proc extract_corner_spefs {dir} {
  set_kit_cut_resistances
  define_process_corner -ext_model_index 0 X
  file mkdir $dir
  foreach {corner rules} {slow max fast min typical nom} {
    extract_parasitics -ext_model_file \
      $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $dir/$corner.spef
  }
}
