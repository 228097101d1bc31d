# Runs as an ORFS run script on the global route, with CLOCK_LINES=1. The global router
# laid the far branch wires of route-11 up to 1.9 times their length along the line,
# partly on M2 to M4, because it weighs the few free tracks over the SRAMs like the signal
# layers there. Here the trunk's wires get guides along their lines on M6 and M7, the
# first stage behind each long branch wire is sized for that wire, the root mux and root
# buffer and the gates of the farthest branches are sized, and the wires before the gates
# and those of the farthest branches keep a free track on each side on M6 and M7.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_branches.tcl]
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# TRUNK NETS
set trunk {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [trunk_net $net]} { lappend trunk $net }
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc driver_point {net} {
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { return [list $x $y] }
  }
  return [pin_point [[driver_of $net] findITerm Y]]
}

# SPACED NETS
# The wires from the root mux to the gates, and every wire of the branches whose end lies
# 170 um or more from the gate row, which set the trim's target on lines-1. Their gates
# and wires are set up below.
set root [$block findInst clock_gclk_root]
set root_mux [driver_of [[$root findITerm A] getNet]]
set spaced [list [[$root_mux findITerm Y] getNet]]
set stage $root
while {$stage ne "NULL"} {
  set net [[$stage findITerm Y] getNet]
  lappend spaced $net
  set loads [loads_of $net]
  if {[llength $loads] != 1} break
  set stage [[lindex $loads 0] getInst]
}

set gate_row [$block findInst clock_gclk_driver]
lassign [center_of [list $gate_row]] row_x row_y
set far_branch [expr {170 * $dbu}]
set far_ends {}
set far_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_cg_.*_end$} [$inst getName]] || [string match *_macro_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads [loads_of $net]
  if {[llength $loads] != 1} continue
  lassign [pin_point [lindex $loads 0]] x y
  if {abs($x - $row_x) + abs($y - $row_y) < $far_branch} continue
  lappend far_ends [$inst getName]
  lappend spaced $net
  set stage $inst
  while {1} {
    set net [[$stage findITerm A] getNet]
    if {[llength [loads_of $net]] != 1} {
      set gate [driver_of $net]
      if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]] && $gate ni $far_gates} {
        lappend far_gates $gate
      }
      break
    }
    lappend spaced $net
    set stage [driver_of $net]
    if {$stage eq "NULL" || ![string match clock_* [$stage getName]]} break
  }
}

# FIRST STAGES
# A long branch wire ends at the first stage of its trim chain, a BUFx2 in LVT that took
# 40 ps behind 99 ps of slew on route-11. BUFx6f in SLVT is the fastest stage behind each
# of the far wires. The trim on the routed wires leaves first stages alone, so they are
# sized here, where the detailed route has not yet laid their wires.
set long_wire [expr {70 * $dbu}]
set first_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set resized {}
foreach net $trunk {
  set loads [loads_of $net]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
  set stage [[lindex $loads 0] getInst]
  if {![string match *trim_* [$stage getName]] || [$stage getMaster] eq $first_master} continue
  lassign [driver_point $net] x0 y0
  lassign [pin_point [lindex $loads 0]] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < $long_wire} continue
  lappend resized $stage
}
global_route -start_incremental
set held_nets [release_trunk]
set gate_status [lmap gate $far_gates {$gate getPlacementStatus}]
foreach gate $far_gates { $gate setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized && $inst ne $root && $inst ni $far_gates} {
    $inst setPlacementStatus LOCKED
  }
}
foreach stage $resized {
  $stage swapMaster $first_master
}

# PRE-GATE STAGES
# The root mux, an AO22x2 in LVT, took 29.8 ps of lines-1's insertion delay at SS. On
# lines-1's routed database its SLVT flavour, which keeps the footprint, took 5.7 ps off
# every gate output, and with the root buffer at BUFx12f in place of BUFx24 (whose input
# loads the mux) 10.5 ps.
set mux_master [regsub {_(L|R)$} [[$root_mux getMaster] getName] _SL]
$root_mux swapMaster [[ord::get_db] findMaster $mux_master]
$root swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
utl::info FLW 982 "clock lines: root mux [$root_mux getName] is $mux_master, root buffer [$root getName] is BUFx12f_ASAP7_75t_SL"

# GATES OF THE FAR BRANCHES
# On lines-1's routed database, ICGx5 in place of cg_tail[3]'s ICGx2 took 10.2 ps off its
# far branches, and in place of cg_tail[2]'s ICGx3 4.7 ps, without moving the other gates.
# Each gate of a far branch becomes ICGx5 in SLVT where it is smaller.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates_sized {}
foreach gate $far_gates {
  regexp {^ICGx([0-9]+)} [[$gate getMaster] getName] -> size
  if {$size >= 5} continue
  set touch [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster $gate_master
  $gate setDoNotTouch $touch
  lappend gates_sized [$gate getName]
}
utl::info FLW 984 "clock lines: gates sized to ICGx5_ASAP7_75t_SL: $gates_sized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach gate $far_gates status $gate_status { $gate setPlacementStatus $status }
hold_trunk $held_nets NULL
set swapped [concat $resized [list $root_mux $root] $far_gates]
set held [lmap inst $swapped {$inst isDoNotTouch}]
foreach inst $swapped { $inst setDoNotTouch 0 }
global_connect
foreach inst $swapped hold $held { $inst setDoNotTouch $hold }
global_route -end_incremental
utl::info FLW 980 "clock lines: [llength $resized] first stages sized to BUFx6f_ASAP7_75t_SL: [lmap stage $resized {$stage getName}]"

# GUIDES ALONG THE LINE
# Each trunk net runs on M6 along the driver's row of grid cells to the column of each
# load, and on M7 along that column to the load. The wire guides are three cells wide, so
# that the router can step round a power via or a pin. The stacks at the pins are single
# cells, as the global router writes them.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set last_x [expr {[llength $grid_x] - 2}]
set last_y [expr {[llength $grid_y] - 2}]

proc cell_index {lines value last} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  return [expr {max(0, min($index, $last))}]
}

proc span_box {x0 x1 y0 y1} {
  global grid_x grid_y last_x last_y
  lassign [lsort -integer [list $x0 $x1]] x0 x1
  lassign [lsort -integer [list $y0 $y1]] y0 y1
  set x0 [expr {max(0, $x0)}]
  set x1 [expr {min($last_x, $x1)}]
  set y0 [expr {max(0, $y0)}]
  set y1 [expr {min($last_y, $y1)}]
  return [odb::new_Rect [lindex $grid_x $x0] [lindex $grid_y $y0] [lindex $grid_x [expr {$x1 + 1}]] [lindex $grid_y [expr {$y1 + 1}]]]
}

proc layer {name} {
  return [[[ord::get_db] getTech] findLayer $name]
}

proc guide {net name upper box {term 0}} {
  set guide [odb::dbGuide_create $net [layer $name] [layer $upper] $box 0]
  if {$term} { $guide setIsConnectedToTerm 1 }
}

# Vias from the pin's layer up to M7 in one grid cell
proc pin_stack {net column row bottom} {
  set box [span_box $column $column $row $row]
  set names {M1 M2 M3 M4 M5 M6 M7}
  for {set index [lsearch $names $bottom]} {$index < 6} {incr index} {
    guide $net [lindex $names $index] [lindex $names [expr {$index + 1}]] $box [expr {$index == [lsearch $names $bottom]}]
  }
}

proc pin_layer {iterm} {
  foreach pin [[$iterm getMTerm] getMPins] {
    foreach box [$pin getGeometry] { return [[$box getTechLayer] getName] }
  }
  return M1
}

set guided 0
foreach net $trunk {
  $net clearGuides
  lassign [driver_point $net] x y
  set row [cell_index $grid_y $y $last_y]
  set column [cell_index $grid_x $x $last_x]
  set bottom M1
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { set bottom [[$box getTechLayer] getName] }
    }
  }
  pin_stack $net $column $row $bottom
  set columns [list $column]
  foreach iterm [loads_of $net] {
    lassign [pin_point $iterm] load_x load_y
    set load_column [cell_index $grid_x $load_x $last_x]
    set load_row [cell_index $grid_y $load_y $last_y]
    lappend columns $load_column
    pin_stack $net $load_column $load_row [pin_layer $iterm]
    if {$load_row != $row} {
      guide $net M7 M7 [span_box [expr {$load_column - 1}] [expr {$load_column + 1}] $row $load_row]
      guide $net M6 M7 [span_box $load_column $load_column $row $row]
    }
  }
  set west [tcl::mathfunc::min {*}$columns]
  set east [tcl::mathfunc::max {*}$columns]
  if {$east > $west} {
    guide $net M6 M6 [span_box $west $east [expr {$row - 1}] [expr {$row + 1}]]
  }
  incr guided
}
utl::info FLW 981 "clock lines: guides along the line for $guided trunk nets"

# WIRE SPACING
# On lines-1 the signal wires routed beside the trunk wires on M6 and M7 gave them two
# thirds of their capacitance: the root wire's coupling rose from 4.9 to 11.4 fF, which
# made every gate output 8.5 ps later, and the two wires of the latest branch
# (tail 3 head 5) each had 13 to 14 fF of coupling in about 20 fF. These nets keep a free
# track on each side, at the minimum width: the wires from the root mux to the gates, and
# every wire of the branches whose end lies 170 um or more from the gate row, which set the
# trim's target on lines-1. Only the spacing changes: the kit allows only the widths of
# its width table and rectangular shapes, and lines-2's double width broke the rectangle
# rule 3,155 times on M5, where the wide wires met the vias at the pins.
set rule [$block findNonDefaultRule clock_space]
if {$rule eq "NULL"} {
  create_ndr -name clock_space \
    -width {M1:M3 0.018 M4:M5 0.024 M6:M7 0.032} \
    -spacing {M1:M3 0.018 M4:M5 0.024 M6:M7 0.064}
  set rule [$block findNonDefaultRule clock_space]
}
foreach net $spaced {
  $net setNonDefaultRule $rule
}
utl::info FLW 983 "clock lines: wire spacing on [llength $spaced] nets, far branches [lsort $far_ends]"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_lines.odb
