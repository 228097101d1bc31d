# Second session of the post-route ECO: the nets that flow/eco.tcl changed are routed
# among the kept wires of the others, and the fill goes back in, for the eco variant's
# final report and GDS. With ECO_ROUTE_ALL=1 every signal net is routed again from its
# global route instead; make falls back to that when this session fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_repair.odb ../base/6_final.sdc

set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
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
  # GUIDES
  # Track assignment lays out every net that has guides, also over the wires that a kept
  # net already has, so in the incremental route only the changed nets keep theirs. The
  # router then takes the kept wires as they are in its first three passes.
  set unguided {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      if {$route_all} {
        odb::dbWire_destroy [$net getWire]
      } else {
        $net clearGuides
        continue
      }
    }
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
  }
  if {$route_all} {
    utl::info FLW 950 "ECO route: $open nets changed, all [llength $nets] signal nets routed again"
  } else {
    utl::info FLW 954 "ECO route: $open changed nets routed, [expr {[llength $nets] - $open}] nets keep their wires"
  }
  if {[llength $unguided]} {
    utl::error FLW 951 "[llength $unguided] nets without a global route: [lrange $unguided 0 9]"
  }

  # DETAILED ROUTE
  # The flow's own arguments (scripts/detail_route.tcl of the flow)
  set start [clock seconds]
  if {[catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
      -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
  } message]} {
    utl::error FLW 955 "the ECO's detailed route stopped: $message"
  }
  if {![design_is_routed]} {
    utl::error FLW 952 "the ECO's detailed route left nets unrouted"
  }
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 956 "ECO route: $violations violations after [expr {([clock seconds] - $start) / 60.0}] min"
  if {!$route_all && $violations > 0} {
    utl::error FLW 957 "the incremental route left $violations violations"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
