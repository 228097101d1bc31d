# Second session of the post-route ECO: the nets that flow/eco.tcl changed are routed
# again, and the fill goes back in, for the eco variant's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_repair.odb ../base/6_final.sdc

# The routed database still holds the global-route guides of every net. The detailed
# router's track assignment lays out every net that has guides, so a net that kept its
# wires would get a second, unconnected set of shapes (run route-6's first ECO: 2,740
# nets broken after the first pass, then a crash). Only the nets without wires keep
# their guides; the router leaves nets with wires alone in its first passes.
set kept 0
set to_route 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  } elseif {[llength [$net getGuides]] > 0} {
    incr to_route
  }
}
utl::info FLW 950 "ECO route: $to_route nets to route, $kept routed nets kept"

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
  -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
