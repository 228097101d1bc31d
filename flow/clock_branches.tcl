proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Register and macro clock pins below a net, through buffers
proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Middle of the late arrivals at a branch's clock pins
proc branch_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]
}

# The master that brings a branch nearest the target
proc best_size {inst sizes pins target} {
  set best [list [expr {abs($target - [branch_arrival $pins])}] [$inst getMaster]]
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    $inst swapMaster $master
    set miss [expr {abs($target - [branch_arrival $pins])}]
    if {$miss < [lindex $best 0]} { set best [list $miss $master] }
  }
  $inst swapMaster [lindex $best 1]
}

# The buffer that each branch is trimmed at, a register head, the last repeater of a long
# register branch or a macro end buffer, with the clock pins below it, by clock
proc branch_buffers {} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_(.*)_(head_[0-9]+|end)$} $name -> branch kind]} continue
    if {[$block findInst ${name}_end] ne "NULL"} continue
    if {$branch eq "scan" || [string match *_macro $branch]} continue
    set clock [expr {[string match fclk* $branch] ? "fclk" : "gclk"}]
    dict set branches $clock $inst [sinks_below [[$inst findITerm Y] getNet]]
  }
  return $branches
}

# Each branch aims at the middle of the latest branch, but no branch's latest pin may pass
# the clock's latest pin, so that a trim costs no insertion delay. Returns the targets,
# the middle of the latest branch and the latest pin.
proc branch_targets {trimmed} {
  set arrivals [dict map {inst pins} $trimmed {branch_arrival $pins}]
  set half_spreads [dict map {inst pins} $trimmed {
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]) / 2}
  }]
  set middle [tcl::mathfunc::max {*}[dict values $arrivals]]
  set latest [tcl::mathfunc::max {*}[dict values [dict map {inst arrival} $arrivals {
    expr {$arrival + [dict get $half_spreads $inst]}}]]]
  set targets [dict map {inst half} $half_spreads {expr {min($middle, $latest - $half)}}]
  return [list $targets $middle $latest]
}
