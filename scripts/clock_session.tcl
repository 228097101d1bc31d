# LOAD
proc load_clock_session {odb library_set} {
  foreach lib [concat $::env(${library_set}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db $odb

  # Functional mode with the tree built, and the 5% derates whatever the constraints say
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/bergamot_psw.sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  return [ord::get_db_block]
}

# PARASITICS
proc design_is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

# The cuts keep the resistances that the database holds from the platform's RC script
# (flow/cut_resistance.tcl sets the same again, as in every extraction of the project), and
# the extraction goes through a SPEF file, as in the final timing report.
source $::env(PROJECT_ROOT)/flow/cut_resistance.tcl

proc extract_routed {} {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file tempfile spef_name clock_session.spef]
  close $spef
  write_spef $spef_name
  read_spef $spef_name
  file delete $spef_name
}
