# Extraction has a session of its own because extract_parasitics rewrites the wires of
# every net in the database that it reads. On route-9's repaired database the detailed
# router saw 40,046 violations on those rewritten wires in a 30 um square, against 9 on
# the routed database, so flow/eco.tcl reads this SPEF and leaves the wires as routed.
# The ECO's repair rounds (flow/eco_round.tcl) extract each routed result the same way.
source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(ECO_EXTRACT_ODB)] ? $::env(ECO_EXTRACT_ODB) : "../base/6_final.odb"}]
set spef [expr {[info exists ::env(ECO_EXTRACT_SPEF)] ? $::env(ECO_EXTRACT_SPEF) : "7_eco_before.spef"}]
load_design $database ../base/6_final.sdc

source [file join [file dirname [info script]] cut_resistance.tcl]
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$spef
