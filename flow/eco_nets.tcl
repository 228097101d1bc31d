# DATABASE AND TIMING
# The base variant's written constraints are left out. The project's constraints, read over
# them, redefine scan_clk under the shift budgets that the written copy ties to reference
# registers, and OpenSTA then stopped with ORD-2018 (route-11). The parasitics are read
# ahead of the constraints, because the port budgets pick their reference register from
# the clock arrivals that the SDC sees.
proc load_routed {database spef} {
  set no_constraints $::env(RESULTS_DIR)/7_eco_none.sdc
  close [open $no_constraints w]
  load_design $database [file tail $no_constraints]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# Slew first, then setup at SS and hold at FF on the extracted wires. Changed nets are
# estimated from their new global routes. This extraction read route-7's worst hold 0.7 ps
# below sign-off's, so the margins are small: the flow's 15 ps of hold margin put 538
# buffers into route-7, where sign-off saw 9 endpoints miss.
proc repair_routed {} {
  set ::env(HOLD_SLACK_MARGIN) 3
  set ::env(SLEW_MARGIN) 5
  set ::env(CAP_MARGIN) 5
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
}

proc report_state {label} {
  set slew_misses [sta::max_slew_violation_count]
  utl::info FLW 940 [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew misses" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $slew_misses]
}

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

proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [signature $net]
  }
  return $signatures
}

# Destroys the wires of every net whose signature changed and returns the count. Branch
# wires that lose their routes are named, because they are no longer the wires that the
# clock was trimmed on.
proc unroute_changed {block signatures} {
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

  set branch_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL"} continue
    if {[llength [$net getBTerms]] || ![trunk_net $net]} continue
    lappend branch_wires [$net getName]
  }
  utl::info FLW 964 "ECO: [llength $branch_wires] branch wires to route again: $branch_wires"
  return $rerouted
}

# Gives a net the global route that another database holds for it, and returns the
# number of guides.
proc copy_guides {net source} {
  set tech [[ord::get_db] getTech]
  $net clearGuides
  foreach guide [$source getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} { set via_layer [$tech findLayer [$via_layer getName]] }
    odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
      [$guide getBox] [$guide isCongested]
  }
  return [llength [$net getGuides]]
}
