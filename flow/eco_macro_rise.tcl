# Run route-4 stopped in detailed routing on macro pins that lay halfway between M4
# tracks. This stage moves each macro up onto the track grid in the globally routed
# database, builds the power grid again and routes globally again, so that detailed
# routing can start from it. The flow from the next floorplan on places the macros on
# the grid itself (flow/macro_tracks.tcl), and this stage then moves nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] macro_tracks.tcl]
set block [ord::get_db_block]

# MACROS
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set rise [track_rise $inst]
  if {$rise == 0} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $rise}]
  $inst setPlacementStatus FIRM
  incr moved
}
utl::info FLW 931 "$moved macros moved onto the M4 tracks"
utl::info FLW 932 "placement after the move: [check_placement -verbose]"

# POWER GRID
pdngen -ripup
source $::env(PDN_TCL)
pdngen
global_connect

# GLOBAL ROUTE
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
