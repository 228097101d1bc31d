# The database already holds these cut resistances: the platform's RC script, which every
# flow stage sources when it loads the design, sets V1 to V8 to the same values, and OpenRCX
# writes each via as a resistor of its cut layer's value. This procedure sets the same
# values again, and V9, which no signal wire reaches (routing ends at M7), so it changes no
# extraction: on route-15's ECO result the SPEF was the same with and without it.
proc set_cut_resistance {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
