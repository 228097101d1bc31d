# Second session of the post-route ECO: the nets that flow/eco.tcl changed are routed
# again, and the fill goes back in, for the eco variant's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_repair.odb ../base/6_final.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
  -drc_report_iter_step 5 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
