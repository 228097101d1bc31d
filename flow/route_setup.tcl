# CLOCK WIRE RULE
# The global router of this release charged single grid cells with a usage of about 200
# for one trunk net under the double width and spacing rule, and took the rule off one
# net per thirty iterations (GRT-0273, run route-3). Every trunk net is routed at the
# default width and spacing instead, which is what the clock wire estimate of placement
# and the tree already assumed.
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
utl::info FLW 930 "clock wire rule taken off $count nets"
