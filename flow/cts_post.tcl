# The branch procedures come from flow/clock_branches.tcl, which flow/clock_trunk.tcl
# sourced in this session before the tree was built, and far_branches from clock_trunk.tcl.
set block [ord::get_db_block]

# LEAF SPLIT
# The global router keeps clock nets on M5 to M7 only above the leaves, and lays the leaf
# nets on M2 and M3. The tree builder's leaves reach up to 50 um across their registers,
# and on those layers 149 clock pins came out over the 60 ps slew limit at TT, worst 183
# ps, on global-route parasitics (run cts-8; 139 pins at sign-off on route-7). Every leaf
# wider than leaf_span is cut in two along its longer side, and the far half gets its own
# copy of the leaf buffer, driven from the same net, so that both halves keep the depth
# and the drive of the original. Every leaf buffer then stands at the centre of its
# registers: the tree builder left some 20 um away, across a tail SRAM's channel, and
# the wire that this moves above the leaf is routed on the clock layers.
set leaf_span 20.0
proc span_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

# A leaf whose registers stand on both sides of a macro is split as well, however narrow:
# its buffer cannot stand between them, and the wire to the far side goes over or round
# the macro. On route-10 a 19 um leaf across tail bank 0's SRAM, with its buffer on the
# east side, gave its two west registers 92.2 ps of clock slew at TT.
set ::macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]
}]
proc straddles_macro {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    # registers west and east of the macro, beside it, or south and north, above or below it
    if {$x0 < $mx0 && $x1 > $mx1 && $y0 < $my1 && $y1 > $my0} { return 1 }
    if {$y0 < $my0 && $y1 > $my1 && $x0 < $mx1 && $x1 > $mx0} { return 1 }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads [loads_of [[$inst findITerm Y] getNet]]
  set registers [lmap iterm $loads {
    expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]}
  }]
  if {[llength $loads] && [lsearch $registers 0] < 0} { lappend leaves $inst }
}
# The buffer keeps the near half of its loads along its longer side, and a copy of it,
# driven from the same net, takes the far half. Returns the copy.
proc split_in_two {inst name} {
  set loads [loads_of [[$inst findITerm Y] getNet]]
  lassign [span_of $loads] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [center_of [list [$iterm getInst]]] $axis] $iterm}]
  set ordered [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $ordered] / 2}]
  set near [lrange $ordered 0 [expr {$half - 1}]]
  set far [lrange $ordered $half end]

  set copy [add_buffer $name [[$inst getMaster] getName] $far {*}[center_of $far]]
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  lassign [center_of $near] x y
  $inst setLocation [grid_x [expr {round($x)}]] [grid_y [expr {round($y)}]]
  return $copy
}

set splits 0
while {[llength $leaves]} {
  set inst [lindex $leaves end]
  set leaves [lrange $leaves 0 end-1]
  set loads [loads_of [[$inst findITerm Y] getNet]]
  lassign [span_of $loads] width height
  if {[llength $loads] < 2 || (max($width, $height) <= $leaf_span && ![straddles_macro $loads])} {
    lassign [center_of $loads] x y
    $inst setLocation [grid_x [expr {round($x)}]] [grid_y [expr {round($y)}]]
    continue
  }
  lappend leaves $inst [split_in_two $inst [$inst getName]_split_$splits]
  incr splits
}
utl::info FLW 927 "leaf split: $splits leaf buffers added, every leaf within $leaf_span um and on one side of each macro"

# LEVEL SPLIT
# Only with far branches. Each leaf split puts one more load on the net above the leaf. On
# route-11 the root nets of two tail bank 0 trees carried 17 and 22 loads over 106 and 126
# um of routed wire, with 75 and 85 ps of slew, and their registers spread by 32 and 35 ps,
# the most of any branch. A level buffer with more than level_loads loads is split the
# same way, from the leaves up, so that every net above a leaf keeps its fanout and every
# path its depth. A tree's root is not split, because its copy would hang on the branch:
# a first trial put one trim stage in front of two roots 43 um apart (67 ps and 151 ps of
# slew on a global route). A crowded root gets a new level below it instead, two buffers
# that take the halves of its loads, which adds one stage to every path of that tree alike.
if {$::far_branches} {
  set level_loads 12
  set level_splits 0
  set root_levels 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set crowded {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set loads [loads_of [[$inst findITerm Y] getNet]]
      if {[llength $loads] <= $level_loads} continue
      set registers [lmap iterm $loads {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]}}]
      if {[lsearch $registers 1] >= 0} continue
      lappend crowded $inst
    }
    if {![llength $crowded]} break
    foreach inst $crowded {
      set parent [driver_of [[$inst findITerm A] getNet]]
      if {$parent eq "NULL" || ![string match clkbuf_* [$parent getName]]} {
        set loads [loads_of [[$inst findITerm Y] getNet]]
        set level [add_buffer [$inst getName]_level_$level_splits [[$inst getMaster] getName] $loads \
          {*}[center_of [lmap iterm $loads {$iterm getInst}]]]
        split_in_two $level [$level getName]_split
        incr root_levels
      } else {
        split_in_two $inst [$inst getName]_level_$level_splits
      }
      incr level_splits
    }
  }
  utl::info FLW 934 "level split: $level_splits tree buffers split, $root_levels roots given a level below, no net above a leaf with more than $level_loads loads"
}

# LEAF SIZES AND LEVEL PLACES
# The tree builder made every local tree buffer a BUFx16f, whose input takes 2.3 fF
# against 0.85 fF for a BUFx8. After the leaf split a level net carries up to seventeen
# leaves, and on the global routes of run cts-12 the registers of one branch spread by up
# to 83 ps, mostly on such level nets (on route-9 one added 46 ps of wire delay, with a
# 145 ps slew at its far leaf). Every leaf takes the smallest size whose slowest clock
# pin stays within leaf_slew at SS. Every level buffer keeps its size and moves to the
# centre of its loads, as the leaves did, from the lowest level up. Run cts-13 sized the
# level buffers down as well, and its trees came out up to 40 ps slower.
set leaf_sizes {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set leaf_slew 35.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::tree_height [dict create]
set tree_cells [lmap inst [$block getInsts] {expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $tree_cells { dict set ::tree_height $inst 0 }
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $tree_cells {
    set parent [driver_of [[$inst findITerm A] getNet]]
    if {[dict exists $::tree_height $parent]} {
      set level [expr {[dict get $::tree_height $inst] + 1}]
      if {[dict get $::tree_height $parent] < $level} { dict set ::tree_height $parent $level }
    }
  }
}
set resized 0
set moved 0
foreach inst [lsort -command {apply {{a b} {expr {[dict get $::tree_height $a] - [dict get $::tree_height $b]}}}} $tree_cells] {
  set loads [loads_of [[$inst findITerm Y] getNet]]
  if {[dict get $::tree_height $inst] > 0} {
    lassign [center_of [lmap iterm $loads {$iterm getInst}]] x y
    $inst setLocation [grid_x [expr {round($x)}]] [grid_y [expr {round($y)}]]
    incr moved
    continue
  }
  set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set before [$inst getMaster]
  foreach size $leaf_sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    if {[tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]] <= $leaf_slew} break
  }
  if {[$inst getMaster] ne $before} { incr resized }
}
utl::info FLW 929 "leaf sizes: $resized leaves resized; $moved level buffers moved to the centre of their loads"

# BRANCH TRIM
# The tree builder balances the tree below each branch end but not the ends against one
# another, and a macro branch has no tree at all. Every branch is trimmed at SS after its
# head or macro end buffer, beside the loads that buffer drives. Trims beside the heads
# stacked over a hundred clock cells at the gate row, and the global router could not
# climb from their pins to the clock layers there (run route-2). The trim runs in functional mode, so that scan_clk's arrivals
# through the root muxes do not count.
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]

# The trunk is released from its hold while the trims go in
set held_nets [release_trunk]

# GATE SIZES
# cg_in drives one head and a tail gate up to nine heads and a macro head, so at one size
# the gate outputs spread 31 ps at SS on route-9's global routes (ICGx2 in LVT, 26 to 57
# ps). Every gate takes the size whose delay comes nearest that of the slowest gate at
# the largest SLVT size. The clock pin has the same capacitance at every size, so the gate
# row's driver sees no change, every size fits the gate column's width, and a gate's
# delay does not depend on the others' sizes. All gates take one size at a time, and the
# wires are estimated again before the delays are read, since a swapped cell's nets lose
# their parasitics until then. The LVT ICGx2 of the RTL is there for cg_in, which with
# its one head is faster than the others even at the smallest SLVT size. RVT is left out,
# because its enable setup (72.6 ps on cg_in in run cts-15) exceeds the 52 ps that the
# cg_in budget allows.
set gate_sizes {ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
proc gate_delay {gate} {
  set name [$gate getName]
  return [expr {[get_property [sta::find_pin $name/GCLK] arrival_max_rise] \
    - [get_property [sta::find_pin $name/CLK] arrival_max_rise]}]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gate_delays [dict create]
foreach size $gate_sizes {
  foreach gate $gates { $gate swapMaster [[ord::get_db] findMaster $size] }
  estimate_parasitics -placement
  foreach gate $gates { dict set gate_delays $gate $size [gate_delay $gate] }
}
set gate_target [tcl::mathfunc::max {*}[lmap gate $gates {dict get $gate_delays $gate [lindex $gate_sizes end]}]]
foreach gate $gates {
  set best {}
  foreach size $gate_sizes {
    set miss [expr {abs([dict get $gate_delays $gate $size] - $gate_target)}]
    if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $size] }
  }
  $gate swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}
estimate_parasitics -placement
set gate_delays [lmap gate $gates {gate_delay $gate}]
utl::info FLW 928 [format "gate sizes: %d gates at %.1f to %.1f ps at SS against %.1f ps" [llength $gates] \
  [tcl::mathfunc::min {*}$gate_delays] [tcl::mathfunc::max {*}$gate_delays] $gate_target]

set trims [trim_branches trim {estimate_parasitics -placement}]

# The trims and resized buffers are legalised, then held like the rest of the trunk. The
# branch from a head to the root buffer of its local tree gets the trunk's wire rule, now
# that the tool has left that net with the root buffer alone.
detailed_placement
global_connect
hold_trunk $held_nets [$block findNonDefaultRule clock_trunk]
unset_case_analysis [get_ports scan_mode]
utl::info FLW 926 "branch trim: $trims stages added"

# CONSTRAINTS AFTER THE TREE
# The SDC is read again with the tree built, so that clocks propagate and the port
# budgets count from the mean arrival of the finished tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
