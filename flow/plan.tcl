# Floorplan geometry shared by the pin, macro and region scripts, in database units.
# The notch comes from flow/size_floorplan.py through the environment.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::plan(dbu) $dbu

proc to_dbu {microns} {
  return [expr {round($microns * $::plan(dbu))}]
}

set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ::plan(core_x0) ::plan(core_y0) ::plan(core_x1) ::plan(core_y1)
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ::plan(die_x0) ::plan(die_y0) ::plan(die_x1) ::plan(die_y1)
lassign [lmap value $::env(NOTCH_AREA) {to_dbu $value}] ::plan(notch_x0) ::plan(notch_y0)

set site [[lindex [$block getRows] 0] getSite]
set ::plan(site_w) [$site getWidth]
set ::plan(row_h) [$site getHeight]

# Channels beside macro pins hold pin access and hold buffers. At 14.04 um their
# rows are long enough for taps, which shorter rows beside a macro do not get.
set ::plan(channel) [expr {260 * $::plan(site_w)}]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [$master getWidth] [$master getHeight]]
}
lassign [master_size fakeram_256x128] ::plan(ram_w) ::plan(ram_h)
lassign [master_size fakeregfile_128x64] ::plan(rf_w) ::plan(rf_h)

# Snap down onto the placement grid of the core
proc grid_x {x} {
  set step $::plan(site_w)
  return [expr {$::plan(core_x0) + (($x - $::plan(core_x0)) / $step) * $step}]
}
proc grid_y {y} {
  set step $::plan(row_h)
  return [expr {$::plan(core_y0) + (($y - $::plan(core_y0)) / $step) * $step}]
}

# CONTEXT BANKS
# A row along the north edge of the west arm, bank 0 westmost. Each macro is mirrored so
# that its pins face east, towards the lanes, across its own channel. The row ends one
# channel short of the notch. A gap to the west edge too narrow for taps is closed by
# moving the row flush with that edge.
set ram_w $::plan(ram_w)
set step [expr {$ram_w + $::plan(channel)}]
set top_y [grid_y [expr {$::plan(core_y1) - $::plan(ram_h)}]]
set west [expr {$::plan(notch_x0) - 4 * $step}]
if {$west - $::plan(core_x0) < $::plan(channel)} {
  set west $::plan(core_x0)
}
for {set k 0} {$k < 4} {incr k} {
  set x [grid_x [expr {$west + $k * $step}]]
  set ::plan(context,$k) [list $x $top_y MY]
}
set ::plan(context_bottom) $top_y

# TAIL BANKS
# Under the notch along the east part of the south band: two back-to-back pairs, each
# pair facing one shared pin channel, bank 3 flush with the east edge.
set bottom_y $::plan(core_y0)
set x3 [grid_x [expr {$::plan(core_x1) - $ram_w}]]
set x2 [grid_x [expr {$x3 - $::plan(channel) - $ram_w}]]
set x1 [grid_x [expr {$x2 - $ram_w}]]
set x0 [grid_x [expr {$x1 - $::plan(channel) - $ram_w}]]
set ::plan(tail,0) [list $x0 $bottom_y MY]
set ::plan(tail,1) [list $x1 $bottom_y R0]
set ::plan(tail,2) [list $x2 $bottom_y MY]
set ::plan(tail,3) [list $x3 $bottom_y R0]
set ::plan(tail_west) $x0

# FIFO
# The two register files stand west of the tail banks, pins west towards the AXI writer
# and the AXI pins; the high half backs onto tail bank 0.
set rf_hi [grid_x [expr {$x0 - $::plan(rf_w)}]]
set rf_lo [grid_x [expr {$rf_hi - $::plan(channel) - $::plan(rf_w)}]]
set ::plan(fifo,hi) [list $rf_hi $bottom_y R0]
set ::plan(fifo,lo) [list $rf_lo $bottom_y R0]
set ::plan(fifo_west) $rf_lo
set ::plan(fifo_top) [expr {$bottom_y + $::plan(rf_h)}]

# LOCAL TREES
# A clock region whose registers spread over more than 80 um is cut in two at the median
# of the longer side of their box, and each part again, until every part fits. Each part
# gets a local tree of its own, and the scan stitch cuts the regions the same way. Each
# point is a list of an object and its x and y.
set ::plan(tree_span) [to_dbu 80]

proc tree_parts {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $::plan(tree_span) || [llength $points] < 2} {
    return [list $points]
  }
  set order [lsort -real -indices [expr {$width >= $height ? $xs : $ys}]]
  set half [expr {[llength $order] / 2}]
  set low [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $points $index}]
  set high [lmap index [lrange $order $half end] {lindex $points $index}]
  return [concat [tree_parts $low] [tree_parts $high]]
}
