# First session of the post-route ECO, on the finished database of the base variant and
# its extracted SPEF. flow/eco_route.tcl routes the result, and flow/eco.tcl trims the
# branches on that routed and extracted result.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
load_routed ../base/6_final.odb $::env(RESULTS_DIR)/7_eco_before.spef
set block [ord::get_db_block]
report_state "routed"

set signatures [net_signatures $block]

# LOCAL TREE SPLIT
# The tree builder's first levels below a branch can drive four to twelve buffers spread
# over 60 um from one buffer. On route-15 four such nets took 30 to 41 ps from their
# driver to the last load at SS, with up to 124 ps of slew, and their branches spread by
# 52 to 68 ps, where every other branch stayed within 27 ps. The routed trim centres each
# branch, so the latest pin then sat 30 ps past the trim target and gclk missed both its
# insertion delay and its skew. Each such net is split along the longer side of its loads'
# box: a copy of its driver beside it takes the far half, so both nets carry half the
# wire and half the load.
set wire_limit 20.0
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads [loads_of [[$inst findITerm Y] getNet]]
  if {[llength $loads] < 4} continue
  set start [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]
  set wire 0.0
  foreach iterm $loads {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set wire [expr {max($wire, [get_property $pin arrival_max_rise] - $start)}]
  }
  if {$wire > $wire_limit} { lappend candidates [list $inst $wire] }
}

remove_fillers
global_route -start_incremental
set clones {}
foreach candidate $candidates {
  lassign $candidate inst wire
  set loads [loads_of [[$inst findITerm Y] getNet]]
  set points [lmap iterm $loads {[$iterm getInst] getLocation}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $loads point $points {list $iterm [lindex $point $axis]}]]
  set half [expr {[llength $order] / 2}]
  set low [lmap entry [lrange $order 0 [expr {$half - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $order $half end] {lindex $entry 0}]

  # The copy takes the half whose centre lies farther from the driver.
  lassign [$inst getLocation] x y
  set distance {}
  foreach part [list $low $high] {
    lassign [center_of [lmap iterm $part {$iterm getInst}]] cx cy
    lappend distance [expr {abs($cx - $x) + abs($cy - $y)}]
  }
  set far [expr {[lindex $distance 0] > [lindex $distance 1] ? $low : $high}]

  # The trim's nets are held, so they are let go for the edit and held again.
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set held [lmap object [list $input $output] {$object isDoNotTouch}]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  set name [$inst getName]_copy
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  $input setDoNotTouch [lindex $held 0]
  $output setDoNotTouch [lindex $held 1]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend clones $clone
  utl::info FLW 971 [format "local tree split: %s, %d loads, %.1f ps of wire, %d loads to %s" \
    [$inst getName] [llength $loads] $wire [llength $far] $name]
}

if {[llength $clones]} {
  detailed_placement
  check_placement -verbose
  global_connect
}
global_route -end_incremental
utl::info FLW 972 "local tree split: [llength $clones] nets split"
unroute_changed $block $signatures
orfs_write_db $::env(RESULTS_DIR)/7_0_eco_split.odb
