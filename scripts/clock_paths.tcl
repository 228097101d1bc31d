# Stage-by-stage gclk arrivals at one corner, with the 5% derates in functional mode: the
# latest and the earliest clock pin, the latest pin behind each regional gate and of the
# free-running registers, every branch's spread, and the routed layers of the clock nets in
# one box of the floorplan. Runs as an ORFS run script.
#   PATHS_ODB       database
#   PATHS_SPEF      its parasitics; without it a routed database is extracted and a
#                   globally routed one estimated on its global routes
#   PATHS_CORNER    SS (default), TT or FF
#   PATHS_BOX       x0 y0 x1 y1 in microns, for the layer table (default: the tail corner,
#                   from the FIFO register files to tail bank 1's SRAM)
source [file join [file dirname [info script]] .. flow clock_branches.tcl]
source [file join [file dirname [info script]] clock_session.tcl]

set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set library_set [dict get {SS WC TT TC FF BC} $corner]
set block [load_clock_session $::env(PATHS_ODB) $library_set]
set routed [design_is_routed $block]

if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
  set parasitics "spef [file tail $::env(PATHS_SPEF)]"
} elseif {$routed} {
  extract_routed
  set parasitics extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics global_route
}
puts "clock_paths: $::env(PATHS_ODB), $corner, $parasitics"

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc name_of {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The input pin of a clock cell that the clock comes through
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  foreach pin {A CLK A1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return $iterm }
  }
  utl::error FLW 940 "no clock input on [$inst getName] ($master)"
}
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# STAGES
# From the port to a clock pin: each cell with its arrival at the output, its own delay,
# the wire delay after it and the slew at the next pin
proc stages_to {iterm kind} {
  set chain {}
  set pin $iterm
  while 1 {
    set driver [driver_of [$pin getNet]]
    if {$driver eq "NULL"} break
    lappend chain [list $driver $pin]
    set pin [clock_input $driver]
  }
  set property [expr {$kind eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
  set lines {}
  foreach link [lreverse $chain] {
    lassign $link inst load
    set input [get_property [pin_of [clock_input $inst]] $property]
    set output [get_property [pin_of [clock_output $inst]] $property]
    set arrival [get_property [pin_of $load] $property]
    set length [micron [expr {abs([lindex [center_of [list $inst]] 0] - [lindex [center_of [list [$load getInst]]] 0]) \
      + abs([lindex [center_of [list $inst]] 1] - [lindex [center_of [list [$load getInst]]] 1])}]]
    lassign [center_of [list $inst]] x y
    lappend lines [format "  %-58s %-22s (%5.1f,%5.1f) cell %6.1f wire %6.1f %5.0fum slew %6.1f  %6.1f" \
      [string range [string map {\\ ""} [$inst getName]] end-57 end] [regsub {_ASAP7_75t} [[$inst getMaster] getName] ""] \
      [micron $x] [micron $y] [expr {$output - $input}] [expr {$arrival - $output}] $length \
      [get_property [pin_of $load] slew_max] $arrival]
  }
  return [join $lines "\n"]
}

# SINKS BY REGION
set gclk_root [[[lindex [loads_of [[$block findBTerm gclk] getNet]] 0] getInst] findITerm Y]
set regions [dict create]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
  set region [regsub {(\.u_gate)?\.u_icg$} [string map {\\ ""} [$gate getName]] ""]
  dict set regions $region [sinks_below [[$gate findITerm GCLK] getNet]]
}
# sinks_below stops at the gates, whose clock pins it lists
set free [lmap pin [sinks_below [$gclk_root getNet]] {
  set iterm [sta::sta_to_db_pin $pin]
  expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? [continue] : $pin}
}]
dict set regions free-running $free

set all {}
dict for {region pins} $regions { lappend all {*}$pins }
set late [lmap pin $all {get_property $pin arrival_max_rise}]
set early [lmap pin $all {get_property $pin arrival_min_rise}]
set latest [lindex $all [lsearch -exact $late [tcl::mathfunc::max {*}$late]]]
set earliest [lindex $all [lsearch -exact $early [tcl::mathfunc::min {*}$early]]]

puts [format "\nLATEST gclk pin %s, late arrival %.1f ps" [name_of [sta::sta_to_db_pin $latest]] [tcl::mathfunc::max {*}$late]]
puts [stages_to [sta::sta_to_db_pin $latest] late]
puts [format "\nEARLIEST gclk pin %s, early arrival %.1f ps (late %.1f)" [name_of [sta::sta_to_db_pin $earliest]] \
  [tcl::mathfunc::min {*}$early] [get_property $earliest arrival_max_rise]]
puts [stages_to [sta::sta_to_db_pin $earliest] early]
puts "\nEARLIEST gclk pin, late arrivals"
puts [stages_to [sta::sta_to_db_pin $earliest] late]

dict for {region pins} $regions {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set pin [lindex $pins [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]]
  puts [format "\nREGION %s: %d pins, late %.1f to %.1f ps; latest %s" $region [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [name_of [sta::sta_to_db_pin $pin]]]
  puts [stages_to [sta::sta_to_db_pin $pin] late]
}

# BRANCHES
# Each branch's late arrivals, the trim stages on it and its length from the gate
puts "\nBRANCHES (late, ps)"
puts [format "%-34s %5s %7s %7s %7s %7s %5s %6s" branch pins min middle max spread trims x_um]
dict for {clock branches} [branch_buffers] {
  if {$clock ne "gclk"} continue
  dict for {inst pins} $branches {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set min [tcl::mathfunc::min {*}$arrivals]
    set max [tcl::mathfunc::max {*}$arrivals]
    set trims [llength [lsearch -all -regexp [lmap i [$block getInsts] {$i getName}] "^[$inst getName]_g?trim_\[0-9\]+$"]]
    puts [format "%-34s %5d %7.1f %7.1f %7.1f %7.1f %5d %6.1f" [regsub {^clock_} [$inst getName] ""] [llength $pins] \
      $min [expr {($min + $max) / 2}] $max [expr {$max - $min}] $trims [micron [lindex [center_of [list $inst]] 0]]]
  }
}

# Stages to the latest pin of each branch named in PATHS_BRANCHES (head or end buffer names)
if {[info exists ::env(PATHS_BRANCHES)]} {
  foreach name $::env(PATHS_BRANCHES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { puts "BRANCH $name: no such buffer"; continue }
    set pins [sinks_below [[$inst findITerm Y] getNet]]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set pin [lindex $pins [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]]
    puts [format "\nBRANCH %s, latest %s" $name [name_of [sta::sta_to_db_pin $pin]]]
    puts [stages_to [sta::sta_to_db_pin $pin] late]
  }
}

# LAYERS IN THE BOX
# Every gclk and fclk clock net with its driver in the box, by level: branch (the trunk's
# own nets), level (tree buffer to tree buffers) and leaf (to registers or macros)
set box [expr {[info exists ::env(PATHS_BOX)] ? $::env(PATHS_BOX) : ""}]
if {$box eq ""} {
  set boxes {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match *u_data_lo* $name] || [string match {g_bank\[1\].u_tail*} $name]} { lappend boxes [$inst getBBox] }
  }
  set box [list [micron [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]] 0 \
    [micron [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]] [micron [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]]]
}
lassign $box bx0 by0 bx1 by1
puts [format "\nLAYERS of the clock nets driven inside x %.1f to %.1f, y %.1f to %.1f um" $bx0 $bx1 $by0 $by1]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  lassign [center_of [list $driver]] x y
  set x [micron $x]
  set y [micron $y]
  if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
  set loads [loads_of $net]
  set kind level
  if {[string match clock_* [$driver getName]] && ![string match *trim* [$driver getName]]} {
    set kind branch
  } elseif {[string match *trim* [$driver getName]]} {
    set kind trim
  } else {
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set kind leaf }
    }
  }
  set worst 0.0
  foreach iterm $loads {
    set slew [get_property [pin_of $iterm] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  puts [format "NET %-6s %-70s loads %3d slew %6.1f" $kind [string map {\\ ""} [$net getName]] [llength $loads] $worst]
  lappend box_nets($kind) [$net getName]
}
foreach kind [array names box_nets] {
  puts "\nLAYERS $kind"
  report_wire_length -net $box_nets($kind) [expr {$routed ? "-detailed_route" : "-global_route"}] -verbose
}
