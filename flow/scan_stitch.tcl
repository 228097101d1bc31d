# Scan chains are stitched here, after global placement, by location. Chains 0 to 6
# take the gclk registers and chain 7 the fclk registers, so no chain mixes the trees.
# SDFH has only QN, so each flop inverts the data it passes on.
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

# CLOCK REGION OF EACH SCAN FLOP
# Walk the clock net back through clock gates and buffers to a root clock mux. The
# region is the first regional gate on the way, or the free-running part of the clock.
proc clock_region {inst} {
  set region free
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set name [string map {\\ ""} [$source getName]]
    if {$name eq "u_gclk_mux.u_mux"} { return [list gclk $region] }
    if {$name eq "u_fclk_mux.u_mux"} { return [list fclk $region] }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      if {$region eq "free"} { set region $name }
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set regions [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set region [clock_region $inst]
  if {$region eq ""} {
    utl::error FLW 908 "scan flop [$inst getName] has no gclk or fclk root"
  }
  lassign [$inst getLocation] x y
  dict lappend regions $region [list $inst $x $y]
}

# ORDER BY REGION AND LOCATION
# In shift mode every region's branch is open, and the branches arrive up to a few tens
# of picoseconds apart. A link from one local tree to another then needs hold buffers,
# so each chain runs through one local tree after another: the regions are cut like
# their trees, and the trees are taken in the order of their centres. Inside a tree the
# flops go in bands of 20 rows from south to north, west to east and back in turn, so
# that each link is short. The gclk order is then cut into seven chains of equal length.
proc snake {points band} {
  set keyed {}
  foreach point $points {
    lassign $point item x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  return [lmap key [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $key 2}]
}

proc centre {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($count)}]]
}

set band [expr {20 * $::plan(row_h)}]
set order {gclk {} fclk {}}
set trees {gclk 0 fclk 0}
foreach domain {gclk fclk} {
  set parts {}
  dict for {region points} $regions {
    if {[lindex $region 0] ne $domain} continue
    foreach part [tree_parts $points] {
      lappend parts [list $part {*}[centre $part]]
    }
  }
  foreach part [snake $parts [expr {8 * $band}]] {
    dict set order $domain [concat [dict get $order $domain] [snake $part $band]]
    dict incr trees $domain
  }
}
set gclk_order [dict get $order gclk]
set fclk_order [dict get $order fclk]
set chains {}
set count [llength $gclk_order]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [lrange $gclk_order $first $last]
}
lappend chains $fclk_order

# A chain must not end on the first stage of a synchroniser, whose output would then
# reach a port. The last flop that is no such stage moves to the end of the chain.
set checked {}
foreach chain $chains {
  set index [llength $chain]
  while {[incr index -1] >= 0 && [string match "*stage0*" [[lindex $chain $index] getName]]} {}
  if {$index < 0} {
    utl::error FLW 911 "a scan chain holds only synchroniser first stages"
  }
  set last [lindex $chain $index]
  lappend checked [concat [lreplace $chain $index $index] [list $last]]
}
set chains $checked

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan_out low. The chain's last QN takes the tie cell's place, ahead
# of the port buffer if there is one, and the tie cell goes once it drives nothing. A
# buffer of the stitch's own, kept from repair, stands between the chain and the port,
# because repair removed the port buffer of chain 4 in run route-6, whose last flop also
# drives logic, and left the port on that flop's net.
proc scan_out_sink {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set sink $bterm
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set sink [$driver findITerm A]
    set net [$sink getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  }
  if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
    utl::error FLW 909 "$name is not driven by a tie cell"
  }
  $sink disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $sink
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
set out_buffers {}
foreach chain $chains {
  set domain [expr {$index < 7 ? "gclk" : "fclk"}]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set tail [lindex $chain end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_${index}_buffer"]
  set output [odb::dbNet_create $block "scan_out_${index}_buffered"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  [scan_out_sink "scan_out\[$index\]"] connect $output
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  lappend out_buffers $buffer
  puts $report "chain $index $domain [llength $chain] [[lindex $chain 0] getName] [$tail getName]"
  incr index
}
close $report

# global_connect passes over cells that are kept from repair, so the buffers get their
# supplies first.
global_connect
foreach buffer $out_buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 910 "scan chains: [join [lmap chain $chains {llength $chain}] { }] flops, through [dict get $trees gclk] gclk and [dict get $trees fclk] fclk local trees"
