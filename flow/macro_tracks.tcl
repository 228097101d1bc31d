# Rise on the M4 track grid for a macro: how far it must move up so that the centre of
# its lowest M4 pin lies on an M4 track. The kit's SRAM and register file pins are one
# M4 width tall, so off the grid they lie halfway between two tracks and the detailed
# router reaches some of them from no track at all (DRT-0255, run route-4).
proc track_rise {inst} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set lowest {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$lowest eq "" || $centre < $lowest} { set lowest $centre }
      }
    }
  }
  set pin_y [expr {[lindex [$inst getLocation] 1] + $lowest}]
  return [expr {(($origin - $pin_y) % $step + $step) % $step}]
}
