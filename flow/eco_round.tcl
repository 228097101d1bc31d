# One more repair of the post-route ECO, on the routed result of the last ECO route and
# its own extraction. The first repair (flow/eco.tcl) reads the parasitics of the base
# variant, but the ECO route lays new wires, branch wires of the trimmed clock among them,
# and on route-11 those moved a branch by 25 ps after its repair had timed it (eco-9).
# make repeats this round while it changes a net.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
set round $::env(ECO_ROUND)
# The port budgets choose their reference registers here, on the trimmed clock as routed.
# The database is the shift-mode session's (flow/eco_shift.tcl), whose changed nets have
# lost their wires and are estimated here, on the same extraction.
set database [expr {[info exists ::env(ECO_ROUND_ODB)] ? $::env(ECO_ROUND_ODB) : "6_1_fill.odb"}]
load_routed $database $::env(RESULTS_DIR)/7_eco_round_$round.spef
set block [ord::get_db_block]
report_state "round $round, routed"

# REPAIR
set signatures [net_signatures $block]
remove_fillers
global_route -start_incremental
repair_routed
global_route -end_incremental

set changed [unroute_changed $block $signatures]
report_state "round $round, after the repair, with the changed nets estimated"
set shift_nets $::env(RESULTS_DIR)/7_eco_shift_$round.nets
if {$database eq "7_3_eco_shift_$round.odb"} {
  set channel [open $shift_nets]
  incr changed [string trim [read $channel]]
  close $channel
}
set channel [open $::env(RESULTS_DIR)/7_eco_round_$round.nets w]
puts $channel $changed
close $channel
if {$changed > 0} {
  orfs_write_db $::env(RESULTS_DIR)/7_3_eco_round_$round.odb
}
