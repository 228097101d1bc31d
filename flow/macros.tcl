source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] macro_tracks.tcl]
set block [ord::get_db_block]

# The netlist reader may keep the escapes of bus brackets in names, so they are dropped
# before the comparison.
proc place_macro_at {name place} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string map {\\ ""} [$inst getName]] eq $name} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 903 "macro $name matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setLocation $x [expr {$y + [track_rise $inst]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 904 "[$inst getName] $orient at [expr {[$box xMin] / double($::plan(dbu))}] [expr {[$box yMin] / double($::plan(dbu))}]"
}

# CONTEXT BANKS, north edge of the west arm
for {set k 0} {$k < 4} {incr k} {
  place_macro_at "g_bank\[$k\].u_context.u_sram.u_ram" $::plan(context,$k)
}

# TAIL BANKS, under the notch
for {set k 0} {$k < 4} {incr k} {
  place_macro_at "g_bank\[$k\].u_tail.u_sram.u_ram" $::plan(tail,$k)
}

# FIFO REGISTER FILES, south centre
place_macro_at "u_async_fifo.u_data_lo.u_rf" $::plan(fifo,lo)
place_macro_at "u_async_fifo.u_data_hi.u_rf" $::plan(fifo,hi)

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { lappend unplaced [$inst getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 905 "macros outside the plan: $unplaced"
}
