# Runs as an ORFS run script with FLOW_VARIANT=eco, on the finished database of the base
# variant, or of the local tree split (ECO_SOURCE_ODB), and the SPEF that flow/eco_extract.tcl
# wrote from it. flow/eco_route.tcl routes
# the result in a session of its own, since the parasitics of both corners and the router
# do not fit in memory together.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
set source [expr {[info exists ::env(ECO_SOURCE_ODB)] ? $::env(ECO_SOURCE_ODB) : "../base/6_final.odb"}]
load_routed $source $::env(RESULTS_DIR)/7_eco_before.spef
set block [ord::get_db_block]
source [file join [file dirname [info script]] plan.tcl]
report_state "routed"

set signatures [net_signatures $block]

# BRANCH TRIM ON THE ROUTED WIRES
# The balance stage trims the branches on global routes, and routing moved the branch
# middles by -48 to +30 ps against that on route-11, whose latest pin (402.1 ps at SS) sat
# behind five trim stages. Here every branch is trimmed again on the extracted wires,
# before the repair, so that setup and hold are repaired against the clock that ships.
# The flavour trim that stood here until route-7 ran after the repair, and moved hold from
# -6.2 to -27.7 ps there.
# With every first stage kept, on route-11 it took gclk from 402.1 / 114.2 ps to
# 376.4 / 68.3 ps at SS (run eco-8). The repair below reads the parasitics from before
# the trim, so flow/eco_round.tcl repairs again on each routed result. With
# ECO_ROUTED_TRIM=0 the ECO keeps the clock as the base variant routed it.
set routed_trim [expr {![info exists ::env(ECO_ROUTED_TRIM)] || $::env(ECO_ROUTED_TRIM)}]
remove_fillers
global_route -start_incremental
set new_stages {}
if {$routed_trim} {
  set_case_analysis 0 [get_ports scan_mode]
  set held_nets [release_trunk]
  set stage_masters [dict create]
  foreach inst [$block getInsts] {
    if {[string match *trim_* [$inst getName]]} { dict set stage_masters [$inst getName] [footprint [$inst getMaster]] }
  }
  lassign [routed_trim rtrim] added removed
  hold_trunk $held_nets NULL
  unset_case_analysis [get_ports scan_mode]
  # New and resized stages are legalised with the repair's cells. A flavour swap keeps the
  # layout and the place, and with them the wires.
  set new_stages {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *trim_* $name]} continue
    if {![dict exists $stage_masters $name] || [dict get $stage_masters $name] ne [footprint [$inst getMaster]]} {
      lappend new_stages $inst
    }
  }
  foreach inst $new_stages { $inst setPlacementStatus PLACED }
  utl::info FLW 962 "routed trim: $added stages added, $removed removed"
  report_state "after the routed trim"
}

# REPAIR
repair_routed

# SUPPLIES
# global_connect skips held cells, so the new stages are let go for it and held again.
# Left out, the 15 new stages of route-12 had no supply nets, and sign-off's IR drop
# group could not count their current.
foreach inst $new_stages { $inst setDoNotTouch 0 }
global_connect
foreach inst $new_stages {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}
global_route -end_incremental
utl::info FLW 963 "routed trim: [destroy_bypassed] stages taken out"

unroute_changed $block $signatures
report_state "after the repair, with the changed nets estimated"

orfs_write_db $::env(RESULTS_DIR)/7_1_eco_repair.odb
