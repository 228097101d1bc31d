# SCAN ENABLE
# Released for repair_design after its hold in place_setup.tcl.
unset_dont_touch [get_nets scan_en]

source [file join [file dirname [info script]] scan_stitch.tcl]
