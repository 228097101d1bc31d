# Runs as an ORFS run script with FLOW_VARIANT=eco, on the finished database of the base
# variant and the SPEF that flow/eco_extract.tcl wrote from it. flow/eco_route.tcl routes
# the result in a session of its own, since the parasitics of both corners and the router
# do not fit in memory together.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_branches.tcl]
# The base variant's written constraints are left out. The project's constraints, read over
# them, redefine scan_clk under the shift budgets that the written copy ties to reference
# registers, and OpenSTA then stopped with ORD-2018 (route-11).
set no_constraints $::env(RESULTS_DIR)/7_eco_none.sdc
close [open $no_constraints w]
load_design ../base/6_final.odb [file tail $no_constraints]
set block [ord::get_db_block]
source [file join [file dirname [info script]] plan.tcl]

# PARASITICS
# They are read ahead of the constraints, because the port budgets pick their reference
# register from the clock arrivals that the SDC sees.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_before.spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {label} {
  set slew_misses [sta::max_slew_violation_count]
  utl::info FLW 940 [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew misses" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $slew_misses]
}

report_state "routed"

# NET SIGNATURES
# A net whose pins change or move loses its wires and is routed again. The threshold
# flavours of a cell share its layout, so a flavour swap keeps the wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
  return $base
}
proc signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
      [footprint [$inst getMaster]]]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [signature $net]
}

# BRANCH TRIM ON THE ROUTED WIRES
# The balance stage trims the branches on global routes, and routing moved the branch
# middles by -48 to +30 ps against that on route-11, whose latest pin (402.1 ps at SS) sat
# behind five trim stages. Here every branch is trimmed again on the extracted wires,
# before the repair, so that setup and hold are repaired against the clock that ships.
# The flavour trim that stood here until route-7 ran after the repair, and moved hold from
# -6.2 to -27.7 ps there.
# Left out unless ECO_ROUTED_TRIM is 1. On route-11 it took gclk from 402.1 / 114.2 ps to
# 360.6 / 74.3 ps at SS (run eco-9), but sign-off then missed hold at FF by 7.9 ps on 48
# paths into tail bank 3's SRAM: the branch wires that this ECO routes again land away
# from the parasitics that the repair read (runs/clock-1.1.rst).
set routed_trim [expr {[info exists ::env(ECO_ROUTED_TRIM)] && $::env(ECO_ROUTED_TRIM)}]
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
# Slew first, then setup at SS and hold at FF on the extracted wires. Changed nets are
# estimated from their new global routes. This extraction read route-7's worst hold 0.7 ps
# below sign-off's, so the margins are small: the flow's 15 ps of hold margin put 538
# buffers into route-7, where sign-off saw 9 endpoints miss.
set ::env(HOLD_SLACK_MARGIN) 3
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
foreach inst $new_stages { $inst setPlacementStatus FIRM }
global_route -end_incremental
utl::info FLW 963 "routed trim: [destroy_bypassed] stages taken out"

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 943 "ECO: $rerouted nets to route again"

# Branch wires that lose their routes here are no longer the wires that the routed trim
# timed, so they are named.
set branch_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match clock_* [$driver getName]] || [string match *trim_* [$driver getName]]} continue
  lappend branch_wires [$net getName]
}
utl::info FLW 964 "ECO: [llength $branch_wires] branch wires to route again: $branch_wires"
report_state "after the repair, with the changed nets estimated"

orfs_write_db $::env(RESULTS_DIR)/7_1_eco_repair.odb
