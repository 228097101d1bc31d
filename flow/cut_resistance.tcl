# The technology LEF gives the cut layers no resistance, so every extraction of the project
# sets them first: the platform's estimate values, with V9 as V8. Sign-off extracts with the
# same values. One set serves every corner.
proc set_cut_resistance {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
