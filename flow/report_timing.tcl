# Timing at the slow corner alone, one mode a session (REPORT_MODE = func or shift):
# worst and total negative slack for each clock, worst hold, the worst paths, and the
# cell count, utilisation and SLVT share. REPORT_STAGE = place reads the placed database
# with placement parasitics, final the routed one with extracted parasitics.
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
read_db $::env(RESULTS_DIR)/[dict get {place 3_place.odb final 6_final.odb} $stage]
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
# extract_parasitics alone leaves the timer without wires, so the SPEF is written and read
# back. It is read before the constraints, because the port budgets pick their reference
# register from the clock arrivals that the SDC sees. The cuts keep the resistances that the
# database holds from the platform's RC script; flow/cut_resistance.tcl sets the same again.
if {$stage eq "final"} {
  source [file join [file dirname [info script]] final_setup.tcl]
  source [file join [file dirname [info script]] cut_resistance.tcl]
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  close [file tempfile spef final_timing.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef

  # Only the drivers of nets without a load (the unused record bits) may stay unannotated.
  set unloaded 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { incr unloaded }
  }
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> unannotated partial]
      || $unannotated > $unloaded || $partial > 0} {
    puts $annotation
    puts "MISS parasitics: drivers without extracted parasitics beyond the $unloaded unloaded nets"
    exit 1
  }
}

set mode $::env(REPORT_MODE)
set ::SIGNOFF_MODE $mode
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
if {$mode eq "func"} {
  read_sdc $::env(PROJECT_ROOT)/constraints/bergamot_psw.sdc
} else {
  source [file join [file dirname [info script]] shift_constraints.tcl]
  read_shift_constraints $::env(OBJECTS_DIR)
}
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing_$mode.txt
set out [open $report w]

# SLACK BY CLOCK
proc slack_summary {clock side} {
  set ends [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends { set total [expr {$total + [get_property $end slack]}] }
  set worst [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  return [list $wns $total [llength $ends]]
}

set clocks [lmap clock [all_clocks] {get_property $clock name}]
foreach clock $clocks {
  lassign [slack_summary $clock max] wns tns count
  lassign [slack_summary $clock min] hold_wns hold_tns hold_count
  puts $out [format "SUMMARY mode %s clock %s setup_wns_ps %s setup_tns_ps %.0f setup_failing %d hold_wns_ps %s hold_failing %d" \
    $mode $clock $wns $tns $count $hold_wns $hold_count]
}

# PLACED DESIGN
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set micron [$block getDbUnitsPerMicron]
set l_area [expr {double([$core dx]) * [$core dy] / $micron / $micron - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
set cell_area [expr {$cell_area / $micron / $micron}]
set macro_area [expr {$macro_area / $micron / $micron}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts $out [format "SUMMARY cells %d cell_area_um2 %.0f macro_area_um2 %.0f l_area_um2 %.0f util_pct %.1f slvt_pct %.1f" \
  $cells $cell_area $macro_area $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}] $slvt_pct]
close $out

# WORST PATHS
foreach clock $clocks {
  report_checks -path_group $clock -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_group $clock -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 >> $report
}
puts [exec grep SUMMARY $report]

# SLVT LIMIT
set slvt_limit 35.0
if {$slvt_pct > $slvt_limit} {
  puts [format "MISS SLVT share %.1f%% over the limit of %.0f%%" $slvt_pct $slvt_limit]
  exit 1
}
