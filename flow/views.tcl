source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# LIBRARIES
# A session loads exactly one corner. With several loaded, write_timing_model gives the
# fast view the slow clock-to-output, which hides hold at the top, and the FF cells are
# timed with the arcs of the SS library where the two releases differ (STA-1111), which
# moved hold at FF by 2.8 ps on route-9's ECO. One corner alone gives sign-off's +3.0 ps.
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
set block [ord::get_db_block]

# PARASITICS
# The kit's extraction rules hold one process corner, so the first session extracts and
# the others read its SPEF. Extraction does not annotate the timer, so a routed database
# goes through the SPEF as well.
set signals 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  incr signals
  if {[$net getWire] eq "NULL"} { lappend unrouted $net }
}
set routed [expr {[llength $unrouted] < $signals}]
set spef $views/$design.spef
if {!$routed} {
  puts "views: [file tail $::env(VIEWS_ODB)] is not routed, so the parasitics are estimated from placement"
  estimate_parasitics -placement -spef_file $spef
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  source [file join [file dirname [info script]] cut_resistance.tcl]
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# UNANNOTATED DRIVERS
# Record bits 83:72 are ignored by every record type, so bin_rec0[83:72] and
# bin_rec1[83:72] reach no cell and their nets have no wire. They are the 24 drivers
# that report_parasitic_annotation finds without parasitics. A net without a wire that
# reaches a cell would be a routing fault, so it stops the session.
if {$routed} {
  set open_ports {}
  foreach net $unrouted {
    if {[llength [$net getITerms]]} {
      utl::error FLW 961 "views: net [$net getName] reaches [llength [$net getITerms]] cell pins and has no wire"
    }
    lappend open_ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  }
  puts "views: [llength $open_ports] ports without a wire, reaching no cell: [lsort -dictionary $open_ports]"
}
report_parasitic_annotation

# TIMING MODEL
# The mode's constraints are read first without driving cells and port loads.
# write_timing_model counts the clock port's driving cell into every arc, and it adds
# the load of its output tables to a delay that already holds the port's load (13 ps
# too late at the gclk outputs and 27 ps at the fclk outputs on route-9's ECO).
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$mode eq "func"} {
  set ::SIGNOFF_MODE func
}
read_sdc $::env(VIEWS_SDC)
write_timing_model -scene $corner -library_name ${design}_${mode}_$corner -cell_name $design \
  $views/${design}_${mode}_$corner.lib

# ARRIVALS AT THE OUTPUTS
# write_timing_model runs the max analysis alone, so every clock-to-output table holds the
# late arrival. flow/views_min.py writes the min library from these early and late
# arrivals. They are taken without derates, like the model's, so the derates are removed
# here and read again for the constraints below.
unset_timing_derate
sta::find_timing
set stream [open $::env(VIEWS_ARRIVALS) w]
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set words [list [get_name $port]]
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      lappend words [expr {$path eq "NULL" ? "none" : [format %.4f [sta::time_sta_ui [$path arrival]]]}]
    }
  }
  puts $stream [join $words]
}
close $stream
read_sdc $::env(VIEWS_DERATES)

# CONSTRAINTS
# Every port budget is tied to the register whose clock arrival is nearest the mean,
# which the top cannot see through the Liberty view. The register is chosen again once
# the drivers are set, as the mode's own file does, and its late arrival goes into
# every -max budget and its early arrival into every -min budget, as OpenSTA takes
# them, so that the file holds plain numbers.
read_sdc $::env(VIEWS_DRIVERS)
report_worst_slack -max
report_worst_slack -min
set arrival {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  if {"-reference_pin" ni $words} continue
  set pin [lindex $words end]
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
      utl::error FLW 962 "views: no clock arrival at [get_full_name $pin]"
    }
    dict set arrival [get_name $clock] $side [sta::time_sta_ui [$path arrival]]
  }
  dict set arrival [get_name $clock] pin [get_full_name $pin]
}

read_sdc $::env(VIEWS_CASES)
set written $::env(OBJECTS_DIR)/views_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream

set lines [list "# Written by flow/views.tcl from [file tail $::env(VIEWS_ODB)], $mode mode, $corner corner." \
  "# Port budgets include the clock arrival at the register nearest the mean arrival:"]
dict for {clock times} $arrival {
  lappend lines [format "#   %s at %s, late %.3f ps, early %.3f ps" $clock [dict get $times pin] \
    [dict get $times max] [dict get $times min]]
}
set pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] .*-(min|max) -add_delay) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
foreach line [split $text \n] {
  if {[regexp $pattern $line -> command kind budget options clock side ports] && [dict exists $arrival $clock]} {
    set latency [dict get $arrival $clock $side]
    set budget [expr {$kind eq "input" ? $budget + $latency : $budget - $latency}]
    set line [format "%s %.4f %s %s" $command $budget $options $ports]
  } elseif {[string match *reference_pin* $line]} {
    utl::error FLW 964 "views: cannot read back '$line'"
  }
  lappend lines $line
}
set stream [open $views/${design}_${mode}_$corner.sdc w]
puts $stream [join $lines \n]
close $stream

# ABSTRACT AND NETLISTS
if {$mode eq "func" && $corner eq "slow"} {
  # The top reaches the block only at its pins (signals on M4 and M5 at the edges,
  # supplies on M9), and uses the notch. The floorplan's obstructions over the notch
  # are taken off in this session, and every layer from M1 to M8 is obstructed over
  # the L instead: the west arm to the notch's west edge, and the south part up to the
  # notch's obstructions, which begin half a row above its edge. M9 keeps its shapes
  # alone, so that the supply pins stay reachable. Whole layers blocked
  # (-bloat_occupied_layers) would block the notch too.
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
