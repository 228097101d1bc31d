source [file join [file dirname [info script]] plan.tcl]

# Pins sit on the west and south edges only, never on the notch, north or east edges.
# West pins are horizontal on M4 and south pins vertical on M5, each on its layer's tracks.

proc bus {name high} {
  set bits {}
  for {set i $high} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

proc place_edge_pins {names layer edge first pitch} {
  set micron $::plan(dbu)
  set position $first
  foreach name $names {
    if {$edge eq "west"} {
      set location [list [expr {$::plan(die_x0) / double($micron)}] [expr {$position / double($micron)}]]
      set size {0.240 0.024}
    } else {
      set location [list [expr {$position / double($micron)}] [expr {$::plan(die_y0) / double($micron)}]]
      set size {0.024 0.240}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# WEST EDGE
# Listed south to north. gclk takes the middle of the edge with the binner link on both
# sides of it, slot 0 below and slot 1 above, so the input registers straddle the trunk
# entry. The status outputs close the edge to the south and the scan pins to the north.
set west [concat \
  [bus cp_status 7] cp_flush_req \
  [bus bin_rec0 95] bin_ready g_rst_n scan_clk \
  gclk \
  [bus bin_valid 1] [bus bin_rec1 95] \
  scan_mode scan_en [bus scan_in 7] [bus scan_out 7]]
set m4_offset [to_dbu 0.012]
set m4_pitch [to_dbu 0.048]
set west_pitch [expr {6 * $m4_pitch}]
set middle [expr {($::plan(die_y0) + $::plan(die_y1)) / 2}]
set middle [expr {$m4_offset + (($middle - $m4_offset) / $m4_pitch) * $m4_pitch}]
set first [expr {$middle - [lsearch -exact $west gclk] * $west_pitch}]
place_edge_pins $west M4 west $first $west_pitch

# SOUTH EDGE
# Listed west to east, ending at the FIFO's pin channel: write response and address
# first, then the write data, whose bits come out of the register files, and fclk with
# its reset beside the FIFO where the read clock enters.
set south [concat \
  axi_bready [bus axi_bresp 1] axi_bvalid \
  [bus axi_awprot 2] [bus axi_awcache 3] [bus axi_awburst 1] [bus axi_awsize 2] [bus axi_awlen 7] \
  [bus axi_awaddr 39] axi_awvalid axi_awready \
  axi_wvalid axi_wready axi_wlast [bus axi_wstrb 15] [bus axi_wdata 127] \
  f_rst_n fclk]
set m5_offset [to_dbu 0.012]
set m5_pitch [to_dbu 0.048]
set south_pitch [expr {5 * $m5_pitch}]
set last [expr {$::plan(fifo_west) - $::plan(channel) / 2}]
set last [expr {$m5_offset + (($last - $m5_offset) / $m5_pitch) * $m5_pitch}]
set first [expr {$last - ([llength $south] - 1) * $south_pitch}]
place_edge_pins $south M5 south $first $south_pitch

# Every port must have been placed by the lists above
set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  utl::error FLW 901 "ports without a place in the pin plan: $missing"
}
