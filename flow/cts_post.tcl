# add_buffer and center_of come from flow/clock_trunk.tcl, which ran in this session
# before the tree was built, and the branch procedures from flow/clock_branches.tcl.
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

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads [loads_of [[$inst findITerm Y] getNet]]
  set registers [lmap iterm $loads {
    expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]}
  }]
  if {[llength $loads] && [lsearch $registers 0] < 0} { lappend leaves $inst }
}
set splits 0
while {[llength $leaves]} {
  set inst [lindex $leaves end]
  set leaves [lrange $leaves 0 end-1]
  set loads [loads_of [[$inst findITerm Y] getNet]]
  lassign [span_of $loads] width height
  if {[llength $loads] < 2 || max($width, $height) <= $leaf_span} {
    lassign [center_of $loads] x y
    $inst setLocation [grid_x [expr {round($x)}]] [grid_y [expr {round($y)}]]
    continue
  }

  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [center_of [list [$iterm getInst]]] $axis] $iterm}]
  set ordered [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $ordered] / 2}]
  set near [lrange $ordered 0 [expr {$half - 1}]]
  set far [lrange $ordered $half end]

  set copy [add_buffer [$inst getName]_split_$splits [[$inst getMaster] getName] $far {*}[center_of $far]]
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  lassign [center_of $near] x y
  $inst setLocation [grid_x [expr {round($x)}]] [grid_y [expr {round($y)}]]
  lappend leaves $inst $copy
  incr splits
}
utl::info FLW 927 "leaf split: $splits leaf buffers added, every leaf within $leaf_span um"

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
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}

set trim_buffer BUFx2_ASAP7_75t_L
set trim_sizes {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
# A head or the last repeater of a branch drives up to 100 um of branch wire, so it is no
# smaller than BUFx6f. In run route-6 the trim sized 34 of 51 gclk heads down to BUFx4 on
# branches of up to 200 um, and those branches arrived 20 to 54 ps later routed than
# estimated. Sizes up to BUFx16f only where the trim asks for them keep the gates' loads,
# and with them the spread of the gate outputs, small.
set head_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

set branches [branch_buffers]

# Each branch aims at the middle of the latest branch as built, but no branch's latest pin
# may pass the latest pin of the clock as built, so that the trim costs no insertion
# delay. A stage goes in after the head or macro end where more than half a stage is
# missing, and then the stage next to it and the buffer itself are sized for the best
# match either way.
set trims 0
dict for {clock trimmed} $branches {
  estimate_parasitics -placement
  set arrivals [dict map {inst pins} $trimmed {branch_arrival $pins}]
  lassign [branch_targets $trimmed] targets middle latest
  set step 20.0
  for {set round 0} {$round < 10} {incr round} {
    set added {}
    dict for {inst arrival} $arrivals {
      if {[dict get $targets $inst] - $arrival < $step / 2} continue
      set loads [loads_of [[$inst findITerm Y] getNet]]
      lassign [center_of $loads] x y
      lappend added [add_buffer [$inst getName]_trim_$round $trim_buffer $loads $x $y]
    }
    if {![llength $added]} break
    incr trims [llength $added]
    estimate_parasitics -placement
    set arrivals [dict map {inst pins} $trimmed {branch_arrival $pins}]
    set stage [lindex $added 0]
    set step [expr {[get_property [sta::find_pin [$stage getName]/Y] arrival_max_rise] \
      - [get_property [sta::find_pin [$stage getName]/A] arrival_max_rise]}]
  }

  dict for {inst pins} $trimmed {
    set target [dict get $targets $inst]
    set trim [[lindex [loads_of [[$inst findITerm Y] getNet]] 0] getInst]
    if {[string match *_trim_* [$trim getName]]} {
      best_size $trim $trim_sizes $pins $target
    }
    best_size $inst [expr {[string match *_head_* [$inst getName]] ? $head_sizes : $macro_sizes}] $pins $target
  }
  estimate_parasitics -placement
  set arrivals [dict map {inst pins} $trimmed {branch_arrival $pins}]
  utl::info FLW 925 [format "%s branch middles at %.1f to %.1f ps against %.1f ps at SS, latest pin %.1f ps, trim stage %.1f ps" \
    $clock [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
    $middle $latest $step]
}

# The trims and resized buffers are legalised, then held like the rest of the trunk. The
# branch from a head to the root buffer of its local tree gets the trunk's wire rule, now
# that the tool has left that net with the root buffer alone.
detailed_placement
global_connect
set rule [$block findNonDefaultRule clock_trunk]
foreach inst [$block getInsts] {
  if {![string match clock_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lappend held_nets [[$inst findITerm Y] getNet]
}
foreach net $held_nets {
  $net setNonDefaultRule $rule
  $net setDoNotTouch 1
}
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
