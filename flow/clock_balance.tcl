# Runs as an ORFS run script on the tree step's database, in a session of its own between
# the tree step and the flow's global route, and writes the tree step's database again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]
set block [ord::get_db_block]

# The tree step trims the branches on placement estimates, which put every clock wire on
# M5 and M6. On the global routes the local trees below the branch ends came out 10 to 50
# ps slower than that, branch by branch, so the branch middles spread from 313 to 392 ps at
# SS on route-9's global routes, close to what extraction gave after detailed routing.
# Here the placement trims come out, the design is globally routed, and the branches are
# trimmed again on those routes. Each round routes only the nets that it changed. The
# flow's global route then starts afresh from the database written here, since after an
# incremental route in its own session its repair stopped with EST-0104.

# TRIMS OUT
set held_names [lmap net [release_trunk] {$net getName}]
set stages [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^clock_.*_(g?trim)_[0-9]+$}]
foreach name $stages {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set held_nets [lsearch -all -inline -not -exact [lmap name $held_names {$block findNet $name}] NULL]
utl::info FLW 932 "clock balance: [llength $stages] placement trims removed"

# GLOBAL ROUTE
# As in the flow's global route: no wire rule, clock nets on M5 to M7
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set_routing_layers -clock M5-M7
pin_access
global_route -congestion_iterations 30 -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# TRIM ON THE GLOBAL ROUTES
proc estimate_on_global_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
set trims [trim_branches gtrim estimate_on_global_routes]
global_route -end_incremental
unset_case_analysis [get_ports scan_mode]
utl::info FLW 933 "clock balance: $trims stages added on the global routes"

detailed_placement
check_placement -verbose
global_connect
hold_trunk $held_nets [$block findNonDefaultRule clock_trunk]
orfs_write_db $::env(RESULTS_DIR)/4_2_clock_balance.odb
