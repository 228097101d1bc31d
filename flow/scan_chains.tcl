read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set chains 8

proc plain {name} {
  return [string map {\\ ""} $name]
}

# SCAN LOADS
# SI pins and scan_out ports that a net reaches through buffers and inverters, each
# with the inversion on the way. Repair may put buffers into a link, and the stitch put one
# before every scan_out.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending [list $next [expr {$parity ^ [string match INV* $master]}]] }
      }
    }
  }
  return $found
}

# CLOCK TREE
# The root clock mux that a flop's clock comes through, back through clock gates and
# buffers.
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq "NULL"} break
    set name [plain [$driver getName]]
    if {$name eq "u_gclk_mux.u_mux"} { return gclk }
    if {$name eq "u_fclk_mux.u_mux"} { return fclk }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 970 "scan chains: [plain [$inst getName]] has no gclk or fclk root"
}

# TRACE
set lines {}
set total 0
for {set index 0} {$index < $chains} {incr index} {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set parity 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 971 "scan chains: chain $index [expr {[llength $loads] ? "forks" : "stops"}] after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind target link
    set parity [expr {$parity ^ $link}]
    if {$kind eq "port"} {
      if {$target ne $scan_out} {
        utl::error FLW 972 "scan chains: chain $index ends on $target"
      }
      break
    }
    if {[llength $flops] > 100000} {
      utl::error FLW 973 "scan chains: chain $index loops"
    }
    lappend flops $target
    set parity [expr {$parity ^ 1}]
    set net [[$target findITerm QN] getNet]
  }

  set trees [lsort -unique [lmap flop $flops {clock_tree $flop}]]
  if {[llength $trees] != 1} {
    utl::error FLW 974 "scan chains: chain $index mixes the trees $trees"
  }
  lappend lines "chain $index $scan_in $scan_out clock scan_clk tree $trees length [llength $flops] output [expr {$parity ? "inverted" : "true"}]"
  lappend lines {*}[lmap flop $flops {format "  %s" [plain [$flop getName]]}]
  incr total [llength $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$total != $scan_flops} {
  utl::error FLW 975 "scan chains: [expr {$scan_flops - $total}] of $scan_flops scan flops are on no chain"
}

# LIST
set stream [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_chains.txt w]
puts $stream "# Written by flow/scan_chains.tcl from [file tail $::env(VIEWS_ODB)]."
puts $stream "# Shift with scan_mode and scan_en high on the rising edge of scan_clk. Each chain lists its"
puts $stream "# flops from scan_in to scan_out. Output is the value at scan_out against the value shifted in."
puts $stream [join $lines \n]
close $stream
utl::info FLW 976 "scan chains: $chains chains, $total flops"
