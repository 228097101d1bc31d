# Second session of the post-route ECO: the repaired design is detailed-routed again from
# the global routes, and the fill goes back in, for the eco variant's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_repair.odb ../base/6_final.sdc

# The detailed router of this release does not take up a routed database cleanly. On
# route-6's ECO it saw 1.1 million violations in the first tenth of its first pass, with
# the kept nets' guides (2,740 nets broken after the pass, then a crash) and without them
# alike. Every signal net therefore loses its wires and is routed again from its global
# route: the guides of the unchanged nets come from the base variant's global route, and
# those of the changed nets from the ECO's incremental global route.
# When the repair changed no net, nothing is routed.
set nets {}
set open 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend nets $net
  if {[$net getWire] eq "NULL"} { incr open }
}
if {$open == 0} {
  utl::info FLW 953 "ECO route: every net kept its wires, nothing to route"
} else {
  set unguided {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
  }
  utl::info FLW 950 "ECO route: $open nets changed, all [llength $nets] signal nets routed again"
  if {[llength $unguided]} {
    utl::error FLW 951 "[llength $unguided] nets without a global route: [lrange $unguided 0 9]"
  }

  # The flow's own detailed route arguments (scripts/detail_route.tcl of the flow)
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 952 "the ECO's detailed route left nets unrouted"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
