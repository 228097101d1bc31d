# The technology LEF gives the cut layers no resistance, so every extraction of the project
# sets the platform's estimate values first, with V9 as V8. OpenRCX does not read them with
# the kit's rules, which hold no via entries: on route-15's ECO result it wrote the same
# SPEF with and without them, so the extracted vias have no resistance.
proc set_cut_resistance {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
