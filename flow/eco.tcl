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

# BRANCH TRIM
# Left out unless ECO_BRANCH_TRIM is 1. Each branch's head, trim stages and local root
# buffer take the threshold flavour that brings the branch nearest its target on the
# extracted wires at SS; the flavours of one buffer share their layout, so no wire
# changes. It made timing worse on both routed runs that it ran on: route-6 from -83.6
# to -101.4 ps of setup, route-7 from +33.8 to +12.1 ps of setup and from -6.2 to
# -27.7 ps of hold, with the gclk branch middles spread over 42 ps after it.
if {[info exists ::env(ECO_BRANCH_TRIM)] && $::env(ECO_BRANCH_TRIM)} {
  set_case_analysis 0 [get_ports scan_mode]
  proc flavours {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
    return [lmap flavour {L R SL} {format %s_ASAP7_75t_%s $base $flavour}]
  }

  set swapped 0
  dict for {clock trimmed} [branch_buffers] {
    lassign [branch_targets $trimmed] targets middle latest
    dict for {inst pins} $trimmed {
      set chain [list $inst]
      set net [[$inst findITerm Y] getNet]
      while {[llength [set loads [loads_of $net]]] == 1} {
        set next [[lindex $loads 0] getInst]
        if {[[$next getMaster] isBlock] || ![string match BUF* [[$next getMaster] getName]]} break
        lappend chain $next
        set net [[$next findITerm Y] getNet]
      }
      foreach buffer $chain {
        set before [$buffer getMaster]
        $buffer setDoNotTouch 0
        best_size $buffer [flavours $before] $pins [dict get $targets $inst]
        $buffer setDoNotTouch 1
        if {[$buffer getMaster] ne $before} { incr swapped }
      }
    }
    set arrivals [dict values [dict map {inst pins} $trimmed {branch_arrival $pins}]]
    utl::info FLW 941 [format "%s branch middles at %.1f to %.1f ps at SS after the flavour trim" $clock \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  unset_case_analysis [get_ports scan_mode]
  utl::info FLW 942 "branch trim: $swapped clock buffers changed flavour"
  report_state "after the branch trim"
}

# NET SIGNATURES
# A net whose pins change or move loses its wires and is routed again. The threshold
# flavours of a cell share its layout, so a flavour swap keeps the wires.
proc signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] $footprint]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [signature $net]
}

# REPAIR
# Slew first, then setup at SS and hold at FF on the extracted wires. Changed nets are
# estimated from their new global routes. This extraction read route-7's worst hold 0.7 ps
# below sign-off's, so the margins are small: the flow's 15 ps of hold margin put 538
# buffers into route-7, where sign-off saw 9 endpoints miss.
set ::env(HOLD_SLACK_MARGIN) 3
set ::env(SLEW_MARGIN) 5
set ::env(CAP_MARGIN) 5
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental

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
report_state "after the repair, with the changed nets estimated"

orfs_write_db $::env(RESULTS_DIR)/7_1_eco_repair.odb
