# Checks of the placed design for CI, one mode a session (CHECK_MODE = flow, func or shift).
# Any miss is printed and the session exits with an error.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
set failures {}

proc flag {check message} {
  global failures
  lappend failures "$check: $message"
  puts "FAIL $check: $message"
}

# Warnings and errors printed while a script runs, which OpenSTA gives for names that
# match nothing and for unconstrained or unclocked endpoints
proc warnings_of {script} {
  utl::teeStringBegin
  set status [catch {uplevel #0 $script} message]
  set text [utl::teeStringEnd]
  set found [lsearch -all -inline -regexp [split $text "\n"] {^(\[WARNING|\[ERROR|Warning|Error)}]
  if {$status} { lappend found "Error: $message" }
  return $found
}

# CONSTRAINTS
# The flow reads the SDC with scan_mode and scan_en free. Sign-off's func mode is read as
# sign-off reads it, with SIGNOFF_MODE set.
switch $mode {
  flow { set sdc $::env(PROJECT_ROOT)/constraints/bergamot_psw.sdc }
  func { set ::SIGNOFF_MODE func; set sdc $::env(PROJECT_ROOT)/constraints/bergamot_psw.sdc }
  shift { set ::SIGNOFF_MODE shift; set sdc $::env(PROJECT_ROOT)/constraints/shift.sdc }
}
foreach line [warnings_of [list read_sdc $sdc]] { flag sdc "$mode: $line" }
if {![llength $failures]} { puts "PASS sdc: $mode reads without a warning" }

# ENDPOINTS
# In shift mode every clock gate has SE held at 1, through which OpenSTA passes no clock
# edge, so its registers look unclocked here although sign-off times them. The flow mode
# times the same shift paths with scan_en free.
estimate_parasitics -placement
set checks {}
switch $mode {
  flow { set checks {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks} }
  func { set checks {check_setup -verbose} }
}
if {[llength $checks]} {
  set missed [warnings_of $checks]
  foreach line $missed { flag constrained "$mode: $line" }
  if {![llength $missed]} { puts "PASS constrained: $mode, no unconstrained or unclocked endpoint" }
}

if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]

  # MACROS
  # A macro may stand up to one M4 pitch above its grid place, so that its pins lie on M4 tracks
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count track_rise
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {[llength $macros] != 10} { flag macros "[llength $macros] macros, expected 10" }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flag macros "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_w || ([$box yMin] - [$core yMin]) % $row_h >= $track_rise} {
      flag macros "$name is off the placement grid"
    }
    if {![$inst isFixed]} { flag macros "$name is not fixed" }
    foreach other $macros {
      if {$other eq $inst || [$other getId] < [$inst getId]} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        flag macros "$name overlaps [$other getName]"
      }
    }
  }
  set illegal [warnings_of {check_placement -verbose}]
  foreach line $illegal { flag placement $line }

  # SUPPLIES
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { flag supply "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
      }
    }
  }
  if {$open > 10} { flag supply "$open supply pins without a net in all" }
  foreach net {VDD VSS} {
    foreach line [warnings_of [list check_power_grid -net $net]] { flag supply "$net: $line" }
  }

  if {![llength [lsearch -all -inline -regexp $failures {^(macros|placement|supply)}]]} {
    puts "PASS macros, placement and supplies"
  }
}

if {[llength $failures]} {
  puts "ci checks ($mode): [llength $failures] failed"
  exit 1
}
puts "ci checks ($mode): passed"
