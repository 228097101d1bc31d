source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]
set block [ord::get_db_block]
set micron [expr {double($::plan(dbu))}]

# This script runs twice. After the tap cells it places and fixes the root clock muxes
# and the gate row, so that global placement pulls each gate's enable logic towards its
# gate. Before clock tree synthesis, with the registers placed, it builds the trunk and
# the branches and hands the branch ends to the tree builder.

# CLOCK CELLS
# All SLVT, the faster of the two flavours allowed on the clock
# The heads are BUFx10, with half the input capacitance of BUFx16f: a tail gate drives up to
# nine heads, and with BUFx16f heads the gate outputs spread 57 ps at SS (run cts-6).
array set ::clock_cell {
  root  BUFx24_ASAP7_75t_SL
  trunk BUFx16f_ASAP7_75t_SL
  head  BUFx10_ASAP7_75t_SL
  macro BUFx6f_ASAP7_75t_SL
}
# No BUFx4 in the local trees: in run route-6 the widest local tree spread 79 ps routed
# against 12 ps estimated, behind long level nets.
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set stage_length [expr {200 * $micron}]          ;# trunk wire between two stages
set ::branch_stage_length [expr {100 * $micron}] ;# branch wire between two stages

# FAR BRANCHES
# The tree changes of run cts-19 are taken only with CLOCK_TREE_FAR_BRANCHES=1: shorter
# branch stages, stage places clear of the macros, SLVT root muxes, and the level split in
# cts_post.tcl. On route-11's placement they took 19 ps off the routed insertion delay,
# but the slowest far branch came out later, and the routed trim could then aim only at
# 377.6 ps against 351.0 ps with the default tree.
set ::far_branches [expr {[info exists ::env(CLOCK_TREE_FAR_BRANCHES)] && $::env(CLOCK_TREE_FAR_BRANCHES)}]

# A branch stage of 100 um along the line was routed 110 to 154 um long to the far tail
# banks on route-11, with 78 to 117 ps of slew at its end and 22 to 38 ps of wire delay.
if {$::far_branches} {
  set ::branch_stage_length [expr {70 * $micron}]
}

# ROOTS AND GATES
# Each root mux is the one load of its clock port. The regional gates are the ICG cells
# on the gclk mux output, and the free-running registers are its other loads.

proc root_mux {port} {
  set loads [loads_of [[[ord::get_db_block] findBTerm $port] getNet]]
  if {[llength $loads] != 1} {
    utl::error FLW 920 "clock port $port drives [llength $loads] pins, expected its root mux alone"
  }
  return [[lindex $loads 0] getInst]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# cg_ctx[2].u_gate.u_icg is region cg_ctx_2
proc region_name {gate} {
  set name [string map {\\ ""} [$gate getName]]
  regsub {(\.u_gate)?\.u_icg$} $name "" name
  return [string map {[ _ ] ""} $name]
}

set gclk_mux [root_mux gclk]
set fclk_mux [root_mux fclk]
set gclk_root [[$gclk_mux findITerm Y] getNet]
set fclk_root [[$fclk_mux findITerm Y] getNet]
set gclk_select [driver_of [[$gclk_mux findITerm A2] getNet]]
set fclk_select [driver_of [[$fclk_mux findITerm A2] getNet]]

set gates {}
set free_registers {}
foreach iterm [loads_of $gclk_root] {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    lappend gates $inst
  } elseif {![string match clock_* [$inst getName]]} {
    lappend free_registers $iterm
  }
}
set gates [lsort -command {apply {{a b} {string compare [region_name $a] [region_name $b]}}} $gates]
if {![llength $gates]} {
  utl::error FLW 921 "no regional clock gate on [$gclk_root getName]"
}

# FREE SITES
# The trunk's cells go on free sites of the rows, clear of the macros, the tap cells and
# every other fixed cell. Other cells that stand in the way are moved by the legaliser.
set own_cells [list $gclk_mux $fclk_mux $gclk_select $fclk_select {*}$gates]
set ::clock_obstacles {}
foreach inst [$block getInsts] {
  if {$inst in $own_cells} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} {
    set box [$inst getBBox]
    lappend ::clock_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::clock_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::clock_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc window_is_free {x0 y0 x1 y1} {
  for {set y $y0} {$y < $y1} {incr y $::plan(row_h)} {
    set covered 0
    if {[dict exists $::clock_rows $y]} {
      foreach segment [dict get $::clock_rows $y] {
        lassign $segment left right
        if {$left <= $x0 && $x1 <= $right} { set covered 1 }
      }
    }
    if {!$covered} { return 0 }
  }
  foreach box $::clock_obstacles {
    lassign $box left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} { return 0 }
  }
  return 1
}

# The first free window at or east of x, width wide and rows high
proc free_x {x y width rows} {
  set x [grid_x [expr {round($x)}]]
  set y [grid_y [expr {round($y)}]]
  for {set step 0} {$step < 4000} {incr step} {
    set x0 [expr {$x + $step * $::plan(site_w)}]
    if {[window_is_free $x0 $y [expr {$x0 + $width}] [expr {$y + $rows * $::plan(row_h)}]]} {
      return $x0
    }
  }
  utl::error FLW 922 [format "no free sites for the clock trunk near %.2f %.2f" \
    [expr {$x / double($::plan(dbu))}] [expr {$y / double($::plan(dbu))}]]
}

proc place_fixed {inst x y} {
  set orient R0
  foreach segment [dict get $::clock_rows $y] {
    lassign $segment left right row_orient
    if {$left <= $x && $x < $right} { set orient $row_orient }
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::clock_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc width_of {master} {
  return [[[ord::get_db] findMaster $master] getWidth]
}

proc pin_center {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROOT MUXES
# Each mux stands beside its clock pin with its select inverter, and its first buffers
# will stand right after it.
set mux_w [[$gclk_mux getMaster] getWidth]
set select_w [[$gclk_select getMaster] getWidth]
set root_w [width_of $::clock_cell(root)]
set heads_w [expr {2 * [width_of $::clock_cell(head)] + [width_of $::clock_cell(macro)]}]

lassign [pin_center gclk] gclk_x gclk_y
set gclk_y [grid_y $gclk_y]
set x [free_x $::plan(core_x0) $gclk_y [expr {$select_w + $mux_w + $root_w}] 1]
place_fixed $gclk_select $x $gclk_y
place_fixed $gclk_mux [expr {$x + $select_w}] $gclk_y
set gclk_root_x [expr {$x + $select_w + $mux_w}]

lassign [pin_center fclk] fclk_x fclk_y
set fclk_y $::plan(core_y0)
set x [free_x [expr {$fclk_x - $select_w - $mux_w}] $fclk_y [expr {$select_w + $mux_w + $heads_w}] 1]
place_fixed $fclk_select $x $fclk_y
place_fixed $fclk_mux [expr {$x + $select_w}] $fclk_y
set fclk_root_x [expr {$x + $select_w + $mux_w}]

# GATE ROW
# The gates stand in one column at the centroid of the L, but no further than 100 um
# from the west pins, since cg_in takes its enable from the binner port. The column is
# centred on the gclk pin's row with one gate a row and each gate's head buffers east of
# it. The middle row holds the one driver of all gates and the free-running heads.
set box_area [expr {double($::plan(core_x1) - $::plan(core_x0)) * ($::plan(core_y1) - $::plan(core_y0))}]
set notch_area [expr {double($::plan(core_x1) - $::plan(notch_x0)) * ($::plan(core_y1) - $::plan(notch_y0))}]
set l_centroid [expr {($box_area * ($::plan(core_x0) + $::plan(core_x1)) / 2 \
  - $notch_area * ($::plan(notch_x0) + $::plan(core_x1)) / 2) / ($box_area - $notch_area)}]
set gate_x [expr {min($l_centroid, $::plan(die_x0) + 100 * $micron)}]

set gate_w [tcl::mathfunc::max [width_of $::clock_cell(trunk)] {*}[lmap gate $gates {[$gate getMaster] getWidth}]]
set head_w [width_of $::clock_cell(head)]
set rows [expr {[llength $gates] + 1}]
set middle [expr {$rows / 2}]
set column_y [expr {$gclk_y - $middle * $::plan(row_h)}]
set middle_y [expr {$column_y + $middle * $::plan(row_h)}]
set gate_x [free_x $gate_x $column_y [expr {$gate_w + $heads_w}] $rows]
set head_x [expr {$gate_x + $gate_w}]

set row_of [dict create]
set row 0
foreach gate $gates {
  if {$row == $middle} { incr row }
  dict set row_of $gate [expr {$column_y + $row * $::plan(row_h)}]
  place_fixed $gate $gate_x [dict get $row_of $gate]
  incr row
}
utl::info FLW 923 [format "gate row: %d gates at x %.2f, y %.2f to %.2f" [llength $gates] \
  [expr {$gate_x / $micron}] [expr {$column_y / $micron}] [expr {($column_y + $rows * $::plan(row_h)) / $micron}]]

# The trunk waits for placed registers
if {![[[lindex $free_registers 0] getInst] isPlaced]} {
  return
}

# ROOT MUX FLAVOUR
# With far branches the root muxes take the SLVT flavour of the RTL's cell, on the same
# layout: the LVT AO22x2 took 29.8 ps of route-11's latest gclk pin at SS.
if {$::far_branches} {
  foreach mux [list $gclk_mux $fclk_mux] {
    regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] {_ASAP7_75t_SL} fast
    $mux swapMaster [[ord::get_db] findMaster $fast]
  }
}

# TRUNK CELLS
# Stage places, evenly along the straight line from one point to another. With far
# branches, where the line puts a stage on a macro, the path along x first or along y
# first is taken if it puts fewer stages on macros. On route-11 the far tail branches'
# last repeaters fell on the tail SRAMs, the legaliser moved them to the west edge of the
# SRAM row, and their last wires ran 66 to 104 um across it.
set ::macro_dbu_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_dbu_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::detours 0

proc on_macro {x y} {
  foreach box $::macro_dbu_boxes {
    lassign $box left bottom right top
    if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} { return 1 }
  }
  return 0
}

proc stage_points {x0 y0 x1 y1 count} {
  set corners [list {}]
  if {$::far_branches} { lappend corners [list $x1 $y0] [list $x0 $y1] }
  set best {}
  foreach corner $corners {
    set points {}
    set blocked 0
    for {set stage 1} {$stage <= $count} {incr stage} {
      set part [expr {double($stage) / ($count + 1)}]
      if {$corner eq {}} {
        set point [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
      } else {
        lassign $corner cx cy
        set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
        set along [expr {$part * ($first + abs($x1 - $cx) + abs($y1 - $cy))}]
        if {$along <= $first && $first > 0} {
          set fraction [expr {$along / $first}]
          set point [list [expr {$x0 + $fraction * ($cx - $x0)}] [expr {$y0 + $fraction * ($cy - $y0)}]]
        } else {
          set rest [expr {abs($x1 - $cx) + abs($y1 - $cy)}]
          set fraction [expr {$rest > 0 ? ($along - $first) / $rest : 1.0}]
          set point [list [expr {$cx + $fraction * ($x1 - $cx)}] [expr {$cy + $fraction * ($y1 - $cy)}]]
        }
      }
      incr blocked [on_macro {*}$point]
      lappend points $point
    }
    if {![llength $best] || $blocked < [lindex $best 0]} { set best [list $blocked $points $corner] }
    if {$blocked == 0} break
  }
  if {[lindex $best 2] ne {}} { incr ::detours }
  return [lindex $best 1]
}

# Stages ahead of a buffer, spread back to a source point
proc add_stages {name inst from count master} {
  lassign $from x0 y0
  lassign [center_of [list $inst]] x1 y1
  set points [stage_points $x0 $y0 $x1 $y1 $count]
  for {set stage $count} {$stage >= 1} {incr stage -1} {
    set inst [add_buffer ${name}_stage_$stage $master [list [$inst findITerm A]] \
      {*}[lindex $points [expr {$stage - 1}]]]
  }
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc split_loads {loads} {
  set registers {}
  set macros {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $macros]
}

# REGIONS
# Each gate drives a head buffer for its registers, or one for each part of a region
# wider than 80 um, and a smaller head for its macros. A register head drives the branch to the
# centroid of its registers, where the tree builder puts the root buffer of the local
# tree. A buffer of ours at the centroid would only stand in series with that root buffer,
# so a branch up to one branch stage long ends in the head's net, which is handed to the
# tool. A longer branch gets repeaters evenly along the line to the centroid, the last of
# them named _end, and the net of the last one is handed to the tool. Each macro clock pin
# gets a branch of its own, ending in a buffer beside the pin, with repeaters by the same
# rule. In run route-6 every branch was one wire, and the longest register branches, 140
# to 200 um to the tail banks, arrived 27 to 58 ps later routed than estimated at the
# tree step, which the trim could not see; a repeater halves the wire delay of such a
# branch and the share of it that the estimate misses. With stages of 60 um (run cts-13)
# the farthest tail branch reached its last repeater 35 ps later on its global route.
proc branch_stages {from to} {
  return [expr {max(0, int(ceil([distance $from $to] / $::branch_stage_length)) - 1)}]
}

# Repeaters between a buffer and all its loads, evenly along the path from the buffer to
# the loads' centre; returns the last buffer of the chain
proc add_repeaters {inst count} {
  if {$count == 0} { return $inst }
  set name [$inst getName]
  set loads [loads_of [[$inst findITerm Y] getNet]]
  lassign [center_of [list $inst]] x0 y0
  lassign [center_of [lmap iterm $loads {$iterm getInst}]] x1 y1
  set points [stage_points $x0 $y0 $x1 $y1 $count]
  set driver $inst
  for {set stage 1} {$stage <= $count} {incr stage} {
    set suffix [expr {$stage == $count ? "end" : "rep_$stage"}]
    set driver [add_buffer ${name}_$suffix $::clock_cell(trunk) [loads_of [[$driver findITerm Y] getNet]] \
      {*}[lindex $points [expr {$stage - 1}]]]
  }
  return $driver
}

proc add_region {name loads from} {
  lassign $from x y
  lassign [split_loads $loads] registers macros
  set roots {}
  set index 0
  set points [lmap iterm $registers {list $iterm {*}[center_of [list [$iterm getInst]]]}]
  foreach part [tree_parts $points] {
    set part [lmap point $part {lindex $point 0}]
    set head [add_buffer ${name}_head_$index $::clock_cell(head) $part $x $y]
    set centre [center_of [lmap iterm $part {$iterm getInst}]]
    set last [add_repeaters $head [branch_stages [list $x $y] $centre]]
    lappend roots [[$last findITerm Y] getNet]
    set x [expr {$x + [width_of $::clock_cell(head)]}]
    incr index
  }
  if {[llength $macros]} {
    set macro_head [add_buffer ${name}_macro_head $::clock_cell(macro) $macros $x $y]
    set index 0
    foreach iterm $macros {
      set end [add_buffer ${name}_macro_${index}_end $::clock_cell(macro) [list $iterm] {*}[center_of [list $iterm]]]
      add_stages ${name}_macro_$index $end $from [branch_stages $from [center_of [list $iterm]]] $::clock_cell(trunk)
      incr index
    }
  }
  return $roots
}

set regions [dict create]
foreach gate $gates {
  dict set regions [region_name $gate] [list [dict get $row_of $gate] [loads_of [[$gate findITerm GCLK] getNet]]]
}
dict set regions gclk_free [list $middle_y $free_registers]

set tree_roots {}
dict for {region spec} $regions {
  lassign $spec y loads
  lappend tree_roots {*}[add_region clock_$region $loads [list $head_x $y]]
}

# GCLK TRUNK
# The trunk runs east from the root buffer beside the mux to the driver in the gate
# row, with a repeater every stage length. The driver feeds every gate and the
# free-running heads over short wires of nearly equal length.
set loads [lmap gate $gates {$gate findITerm CLK}]
foreach inst [$block getInsts] {
  if {[string match clock_gclk_free_head_* [$inst getName]]} { lappend loads [$inst findITerm A] }
}
set driver [add_buffer clock_gclk_driver $::clock_cell(trunk) $loads $gate_x $middle_y]
add_stages clock_gclk $driver [list $gclk_root_x $gclk_y] \
  [expr {int(ceil(($gate_x - $gclk_root_x) / $stage_length)) - 1}] $::clock_cell(trunk)
set first [$block findInst clock_gclk_stage_1]
if {$first eq "NULL"} { set first $driver }
add_buffer clock_gclk_root $::clock_cell(root) [list [$first findITerm A]] $gclk_root_x $gclk_y

# FCLK
# fclk has the same branches, with its heads beside the mux at the south pin.
set from [list $fclk_root_x $fclk_y]
lappend tree_roots {*}[add_region clock_fclk [loads_of $fclk_root] $from]

# SCAN CLOCK FEED
# scan_clk enters beside gclk on the west edge and also reaches the fclk mux at the south
# pins, so that leg gets repeaters like the trunk.
set scan_load [$fclk_mux findITerm B1]
set end [add_buffer clock_scan_end $::clock_cell(trunk) [list $scan_load] {*}[center_of [list $scan_load]]]
set from [pin_center scan_clk]
add_stages clock_scan $end $from [expr {int(ceil([distance $from [center_of [list $end]]] / $stage_length)) - 1}] \
  $::clock_cell(trunk)

# LEGALISE AND HOLD
# The trunk's cells are legalised and given their supplies once, then fixed and kept
# from repair. global_connect skips cells that are held.
detailed_placement
global_connect
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { lappend trunk_cells $inst }
}
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# TRUNK WIRES
# Every trunk net but the tree roots runs on M5 to M7 at twice the minimum width and
# spacing. The global router takes clock nets above their leaves onto the clock layers,
# and the wire estimate for those nets uses M5 and M6.
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  create_ndr -name clock_trunk \
    -width {M2:M4 0.018 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M2:M4 0.018 M5 0.048 M6 0.064 M7 0.064}
  set rule [$block findNonDefaultRule clock_trunk]
}
set trunk_nets [list $gclk_root $fclk_root]
foreach gate $gates { lappend trunk_nets [[$gate findITerm GCLK] getNet] }
foreach inst $trunk_cells {
  set net [[$inst findITerm Y] getNet]
  if {$net ni $tree_roots} { lappend trunk_nets $net }
}
foreach net $trunk_nets {
  $net setSigType CLOCK
  $net setNonDefaultRule $rule
  $net setDoNotTouch 1
}
set_routing_layers -clock M5-M7

# CLOCK WIRE ESTIMATE
# The tree builder and the trim estimate every clock wire with one resistance and
# capacitance. The M5 and M6 average (15.6 ohm and 0.174 fF a micron) put the local trees'
# delays 12.9 ps under their values on route-9's global routes, on average over the gclk
# branches (17.5 ps rms), because the level nets climb from M2 and their routes are longer
# than a Steiner tree. 22.3 ohm a micron, the length-weighted resistance of those routes,
# and 0.25 fF a micron bring the mean to 0.5 ps (10.0 ps rms).
set_wire_rc -clock -resistance 0.0223 -capacitance 0.25

# LOCAL TREES
# cts.tcl reads CTS_ARGS after this hook. The tree builder gets the branch ends alone:
# without the list it would buffer the trunk again, and a net behind a gate that is not
# listed would get no tree. Dummy loads are left out, since the branch trim balances
# the ends.
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tree_roots {$net getName}] \
  -buf_list $tree_buffers -sink_clustering_enable -dont_use_dummy_load]
if {$::far_branches} {
  utl::info FLW 935 [format "far branches: branch stages of %.0f um, %d stage chains off the straight line, root muxes %s" \
    [expr {$::branch_stage_length / $micron}] $::detours [[$gclk_mux getMaster] getName]]
}
utl::info FLW 924 [format "clock trunk: %d cells, %d trunk nets, %d tree roots, %d branch repeaters" \
  [llength $trunk_cells] [llength $trunk_nets] [llength $tree_roots] \
  [llength [lsearch -all -regexp [lmap inst $trunk_cells {$inst getName}] {_(rep_[0-9]+|head_[0-9]+_end)$}]]]
