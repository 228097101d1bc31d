source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# LIBRARIES
# A session loads exactly one corner. With several loaded, write_timing_model gives the
# fast view the slow clock-to-output, which hides hold at the top.
define_corners $corner
set library_set [dict get {slow WC fast BC typical TC} $corner]
foreach library [concat $::env(${library_set}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $library
}

# DATABASE
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PARASITICS
# Every session makes its own, and the timing model sessions keep theirs as the SPEF view.
# Extraction does not annotate the timer, so a routed database goes through the SPEF.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set spef [expr {$mode eq "model" ? "$views/${design}_$corner.spef" : "$::env(OBJECTS_DIR)/views_$mode.spef"}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  puts "views: [file tail $::env(VIEWS_ODB)] is not routed, so the parasitics are estimated from placement"
  estimate_parasitics -placement -spef_file $spef
}
report_parasitic_annotation

# CONSTRAINTS
# The tree builder names its buffers clkbuf_*, so a database that holds them is timed
# with propagated clocks.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::SIGNOFF_MODE [expr {$mode eq "shift" ? "shift" : "func"}]
read_sdc $::env(VIEWS_SDC)

# VIEWS
switch $mode {
  model {
    write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }
  func {
    write_sdc -no_timestamp $views/${design}_func.sdc

    # The top reaches the block only at its pins (signals on M4 and M5 at the edges,
    # supplies on M9), and uses the notch. The floorplan's obstructions over the notch
    # are taken off in this session, and every layer from M1 to M8 is obstructed over
    # the L instead: the west arm to the notch's west edge, and the south part up to the
    # notch's obstructions, which begin half a row above its edge. M9 keeps its shapes
    # alone, so that the supply pins stay reachable. Whole layers blocked
    # (-bloat_occupied_layers) would block the notch too.
    set block [ord::get_db_block]
    set notch {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
    if {![llength $notch]} {
      utl::error FLW 960 "views: the database has no notch obstruction"
    }
    lassign $notch notch_x0 notch_y0
    set die [$block getDieArea]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ni {ROUTING CUT} || [$layer getRoutingLevel] > 8} continue
      if {[$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > 8} continue
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $notch_x0 [$die yMax]
      odb::dbObstruction_create $block $layer $notch_x0 [$die yMin] [$die xMax] $notch_y0
    }
    write_abstract_lef $views/$design.lef

    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v
  }
  shift {
    write_sdc -no_timestamp $views/${design}_shift.sdc
  }
}
