# OpenSTA passes no clock through the kit's ICG once its SE pin is held at 1, so with the
# shift mode's case on scan_en every register behind a regional gate has no clock, and the
# port budgets take their reference register from the registers that are left. On lines-1
# that put it on the fclk tree, 50 ps before the register that sign-off takes, and the shift
# hold read 28 ps short where sign-off passed. Sessions of the flow read the shift
# constraints with scan_en left free instead, so that both the D and the SI paths are timed.
proc read_shift_constraints {folder} {
  set channel [open $::env(PROJECT_ROOT)/constraints/shift.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^set_case_analysis 1 \[get_ports scan_en\]$}]
  if {[llength $lines] - [llength $kept] != 1} {
    utl::error FLW 992 "constraints/shift.sdc has no single case on scan_en"
  }
  set path $folder/shift_scan_en_free.sdc
  set channel [open $path w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $path
}
