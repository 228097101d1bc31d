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

# CLOCK LAYERS
# Trunk, branch and upper tree nets stay on M5 to M7. A long branch that the router
# dropped to M2 and M3 arrived 80 ps later than its estimate on M5 and M6 (run route-5).
set_routing_layers -clock M5-M7

# SETUP MARGIN
# Repair after global routing works on estimated wires. In run route-6 it reached
# +0.004 ps at SS there, and the extracted routed design missed by 83.6 ps, so the setup
# repair of this stage keeps a margin of 30 ps. The tree step repairs without one.
set ::env(SETUP_SLACK_MARGIN) 30

# SLEW MARGIN
# Routed wires raised some slews by up to 16% over their global-route estimates: run
# route-7 had 68 pins over the 320 ps limit at SS, worst 359.7 ps, after this stage's
# repair had met the limit. Repair here aims 20% below the slew and capacitance limits.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
