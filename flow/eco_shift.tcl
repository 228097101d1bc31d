# Hold in shift mode at FF for a repair round of the post-route ECO, on the routed result
# and the round's extraction. It runs with CORNERS=fast and reads constraints/shift.sdc
# with that corner alone, as sign-off does, so that the port budgets take the reference
# register and the port loads that sign-off's shift mode takes. The functional repair works on the
# flow's constraints, which add the shift budgets to the functional ports with both corners
# loaded and the functional port loads; on lines-1 it read the shift output hold at FF
# 6 ps better than sign-off (+2.3 against -3.7 ps on 8 AXI outputs).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] shift_constraints.tcl]
set round $::env(ECO_ROUND)
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 990 "ECO shift hold: runs with CORNERS=fast, not '$::env(CORNERS)'"
}

set no_constraints $::env(RESULTS_DIR)/7_eco_none.sdc
close [open $no_constraints w]
load_design 6_1_fill.odb [file tail $no_constraints]
read_spef $::env(RESULTS_DIR)/7_eco_round_$round.spef
set ::clock_tree_built 1

read_shift_constraints $::env(RESULTS_DIR)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_shift {label} {
  utl::info FLW 991 [format "shift at FF, %s: hold %.1f ps (TNS %.1f ps), %d endpoints under 0" $label \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
}
report_shift "round $round, routed"

# REPAIR
# The margin is the functional repair's. Only hold is repaired here, so new cells sit on
# the failing shift paths alone, and the functional round that follows times them.
set signatures [net_signatures $block]
remove_fillers
global_route -start_incremental
set ::env(HOLD_SLACK_MARGIN) 3
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental

set changed [unroute_changed $block $signatures]
report_shift "round $round, after the repair, with the changed nets estimated"
set channel [open $::env(RESULTS_DIR)/7_eco_shift_$round.nets w]
puts $channel $changed
close $channel
orfs_write_db $::env(RESULTS_DIR)/7_3_eco_shift_$round.odb
