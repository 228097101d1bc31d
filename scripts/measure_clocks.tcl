# LIMITS
# The specification's limits fail the measurement. The design targets are only flagged.
set corners {SS WC TT TC FF BC}          ;# corner, platform library set
set insertion_limit 350.0
set skew_limit 80.0
set insertion_design 320.0
set skew_design 60.0
set spread_limit 30.0
set gated_limit 85.0
set slew_note 60.0                       ;# sign-off's clock slew limit, reported only

# ONE CORNER
proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}
proc is_gate {master} {
  return [string match ICG* [$master getName]]
}
proc is_mux {master} {
  return [string match AO22* [$master getName]]
}

source [file join [file dirname [info script]] .. flow clock_branches.tcl]
source [file join [file dirname [info script]] clock_session.tcl]


proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# Every register and macro clock pin that the port reaches through its root mux, buffers
# and regional gates, each with the gate it sits behind ("" for none)
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set gates {}
  set pending [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net gate
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sinks [list $iterm $gate]
      } elseif {[is_gate $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend gates $inst
        lappend pending [list [[output_of $inst] getNet] [$inst getName]]
      } elseif {[is_buffer $master] || ([is_mux $master] && [[$iterm getMTerm] getName] eq "A1")} {
        lappend pending [list [[output_of $inst] getNet] $gate]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks [list $iterm $gate]
      }
    }
  }
  return [list $sinks $gates]
}

# The last pin that every sink of the port shares: the common path's pessimism there is
# removed from the skew, as the timer removes it from each pair of registers.
proc common_point {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set point ""
  while 1 {
    set loads [loads_of $net]
    if {[llength $loads] != 1} break
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[$master isBlock] || [is_gate $master] || !([is_buffer $master] || [is_mux $master])} break
    set point [output_of [[lindex $loads 0] getInst]]
    set net [$point getNet]
  }
  return $point
}

proc measure_corner {corner library_set} {
  set block [load_clock_session $::env(MEASURE_ODB) $library_set]

  # A routed database is extracted. Before routing, nets above the leaves of the clock
  # tree are estimated on M5 and M6, where the router is told to put them.
  if {[design_is_routed $block]} {
    extract_routed
    set parasitics extracted
  } elseif {[info exists ::env(MEASURE_PARASITICS)] && $::env(MEASURE_PARASITICS) eq "global_route"} {
    # A globally routed database, estimated on the layers of its global routes
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
    set parasitics global_route
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement
    set parasitics placement
  }
  puts "FIGURE $corner parasitics $parasitics"

  foreach port {gclk fclk} {
    lassign [clock_sinks $port] sinks gates
    if {![llength $sinks]} {
      puts "MISS $corner $port reaches no register"
      continue
    }

    # A built tree drives every clock pin from a buffer, never straight from a root mux
    # or a regional gate.
    set bare 0
    foreach sink $sinks {
      set driver [driver_of [[lindex $sink 0] getNet]]
      if {$driver eq "NULL" || ![is_buffer [$driver getMaster]]} { incr bare }
    }
    if {$bare} {
      puts "MISS $corner $port has no built tree: $bare of [llength $sinks] clock pins are driven by no clock buffer"
    }

    set late {}
    set early {}
    set registers 0
    set gated 0
    foreach sink $sinks {
      lassign $sink iterm gate
      set pin [pin_of $iterm]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        incr registers
        if {$gate ne ""} { incr gated }
      }
    }
    if {[lsearch -regexp [concat $late $early] {[^-0-9.e]}] >= 0} {
      puts "MISS $corner $port has clock pins without an arrival"
      continue
    }
    set point [common_point $port]
    set common 0.0
    if {$point ne ""} {
      set pin [pin_of $point]
      set common [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$early] - $common}]
    puts [format "FIGURE %s %s sinks %d insertion %.1f skew %.1f registers %d gated %d" \
      $corner $port [llength $sinks] $insertion $skew $registers $gated]
    set latest [lindex $sinks [lsearch -exact $late $insertion] 0]
    set first [lsearch -exact $early [tcl::mathfunc::min {*}$early]]
    set earliest [lindex $sinks $first 0]
    puts [format "ENDS %s %s latest %s %.1f, earliest %s %.1f early (%.1f late), common path %.1f" $corner $port \
      [string map {\\ ""} "[[$latest getInst] getName]/[[$latest getMTerm] getName]"] $insertion \
      [string map {\\ ""} "[[$earliest getInst] getName]/[[$earliest getMTerm] getName]"] \
      [lindex $early $first] [lindex $late $first] $common]

    # Clock pin slew, for reading the tree at global route. Sign-off's clock check judges it.
    set slews [lmap sink $sinks {get_property [pin_of [lindex $sink 0]] slew_max}]
    set worst [tcl::mathfunc::max {*}$slews]
    set slowest [lindex $sinks [lsearch -exact $slews $worst] 0]
    puts [format "SLEW %s %s worst %.1f ps at %s, %d of %d clock pins over %.0f ps" $corner $port $worst \
      [string map {\\ ""} "[[$slowest getInst] getName]/[[$slowest getMTerm] getName]"] \
      [llength [lsearch -all -regexp [lmap slew $slews {expr {$slew > $::slew_note}}] 1]] [llength $slews] $::slew_note]

    foreach gate $gates {
      set arrival [get_property [pin_of [output_of $gate]] arrival_max_rise]
      puts [format "GATE %s %s %.1f" $corner [string map {\\ ""} [$gate getName]] $arrival]
    }
  }
}

if {[info exists ::env(MEASURE_CORNER)]} {
  set corner $::env(MEASURE_CORNER)
  measure_corner $corner [dict get $corners $corner]
  exit 0
}

# ALL CORNERS
# ORFS's run target gives the platform's library lists. The script runs itself in one
# openroad session a corner, so that no corner's delays mix into another's.
set misses {}
set ends {}
set figures [dict create]
set gate_arrivals [dict create]
foreach corner [dict keys $corners] {
  set ::env(MEASURE_CORNER) $corner
  set status [catch {exec openroad -no_init -no_splash -exit -threads 1 [info script] 2>@1} output]
  foreach line [split $output "\n"] {
    switch -glob -- $line {
      "FIGURE *" {
        set words [lrange $line 3 end]
        if {[lindex $line 2] eq "parasitics"} {
          dict set figures $corner parasitics [lindex $line 3]
        } else {
          dict set figures $corner [lindex $line 2] [dict create {*}$words]
        }
      }
      "GATE *" { dict set gate_arrivals [lindex $line 2] $corner [lindex $line 3] }
      "ENDS *" -
      "SLEW *" { lappend ends $line }
      "MISS *" { lappend misses [string range $line 5 end] }
      "*ERROR*" -
      "Error*" { lappend misses "$corner: $line" }
    }
  }
  if {$status} {
    lappend misses "$corner: the openroad session failed"
  }
}
unset ::env(MEASURE_CORNER)

# TABLE
puts [format "\nClock tree of %s" $::env(MEASURE_ODB)]
puts [format "%-6s %-6s %-11s %6s %14s %10s %11s %9s" corner clock parasitics sinks insertion_ps skew_ps spread_ps gated_pct]
foreach corner [dict keys $corners] {
  foreach clock {gclk fclk} {
    if {![dict exists $figures $corner $clock]} {
      lappend misses "$corner $clock: no figures"
      continue
    }
    set row [dict get $figures $corner $clock]
    set insertion [dict get $row insertion]
    set skew [dict get $row skew]
    set spread -
    set gated -
    if {$clock eq "gclk"} {
      set arrivals {}
      foreach gate [dict keys $gate_arrivals] {
        if {[dict exists $gate_arrivals $gate $corner]} { lappend arrivals [dict get $gate_arrivals $gate $corner] }
      }
      if {![llength $arrivals]} {
        lappend misses "$corner gclk: no regional gate"
      } else {
        set spread [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        if {$spread > $spread_limit} { lappend misses "$corner gate outputs spread $spread ps, limit $spread_limit" }
      }
      set gated [format %.1f [expr {100.0 * [dict get $row gated] / max(1, [dict get $row registers])}]]
      if {$gated < $gated_limit} { lappend misses "$corner gclk registers behind gates $gated%, limit $gated_limit%" }
    }
    if {$insertion > $insertion_limit} { lappend misses "$corner $clock insertion $insertion ps, limit $insertion_limit" }
    if {$skew > $skew_limit} { lappend misses "$corner $clock skew $skew ps, limit $skew_limit" }
    set note [expr {$insertion > $insertion_design || $skew > $skew_design ? "over the design target" : ""}]
    puts [format "%-6s %-6s %-11s %6d %14.1f %10.1f %11s %9s %s" $corner $clock \
      [dict get $figures $corner parasitics] [dict get $row sinks] $insertion $skew $spread $gated $note]
  }
}

puts [format "\n%-22s %s" gate [join [lmap corner [dict keys $corners] {format %8s ${corner}_ps}] ""]]
foreach gate [lsort [dict keys $gate_arrivals]] {
  puts [format "%-22s %s" $gate [join [lmap corner [dict keys $corners] {
    format %8s [expr {[dict exists $gate_arrivals $gate $corner] ? [dict get $gate_arrivals $gate $corner] : "-"}]}] ""]]
}

# TRUNK PLAN TABLE
# With MEASURE_TABLE set, the figures also go into a reStructuredText table for the trunk
# plan, named after MEASURE_RUN.
if {[info exists ::env(MEASURE_TABLE)]} {
  set run [expr {[info exists ::env(MEASURE_RUN)] ? $::env(MEASURE_RUN) : [file tail $::env(MEASURE_ODB)]}]
  set shown {SS TT FF}
  set table [open $::env(MEASURE_TABLE) w]
  puts $table ".. Generated by scripts/measure_clocks.tcl (MEASURE_TABLE) from run $run; not edited by hand.\n"
  puts $table ".. list-table:: Late arrival at the regional gate outputs, ps, 5% derates, run $run"
  puts $table "   :header-rows: 1\n"
  puts $table "   * - gate"
  foreach corner $shown { puts $table "     - $corner" }
  foreach gate [lsort [dict keys $gate_arrivals]] {
    puts $table "   * - ``[regsub {(\.u_gate)?\.u_icg$} $gate {}]``"
    foreach corner $shown {
      puts $table "     - [expr {[dict exists $gate_arrivals $gate $corner] ? [format %.1f [dict get $gate_arrivals $gate $corner]] : "-"}]"
    }
  }
  puts $table "   * - spread"
  foreach corner $shown {
    set arrivals [lmap gate [dict keys $gate_arrivals] {
      expr {[dict exists $gate_arrivals $gate $corner] ? [dict get $gate_arrivals $gate $corner] : [continue]}}]
    puts $table "     - [expr {[llength $arrivals] ? [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] : "-"}]"
  }
  puts $table "\n.. list-table:: Insertion delay and skew, ps, 5% derates, run $run"
  puts $table "   :header-rows: 1\n"
  puts $table "   * - clock\n     - corner\n     - parasitics\n     - insertion\n     - skew\n     - gated flops"
  foreach clock {gclk fclk} {
    foreach corner $shown {
      if {![dict exists $figures $corner $clock]} continue
      set row [dict get $figures $corner $clock]
      set gated [expr {$clock eq "gclk" ? [format %.1f%% [expr {100.0 * [dict get $row gated] / max(1, [dict get $row registers])}]] : "-"}]
      puts $table "   * - $clock\n     - $corner\n     - [dict get $figures $corner parasitics]\n     - [format %.1f [dict get $row insertion]]\n     - [format %.1f [dict get $row skew]]\n     - $gated"
    }
  }
  close $table
}

puts ""
foreach line $ends { puts $line }
puts ""
foreach miss $misses { puts "MISS $miss" }
puts [format "measure_clocks: limits %.0f ps insertion, %.0f ps skew, %.0f ps gate spread, %.0f%% gated; %s" \
  $insertion_limit $skew_limit $spread_limit $gated_limit [expr {[llength $misses] ? "[llength $misses] missed" : "all met"}]]
exit [expr {[llength $misses] ? 1 : 0}]
