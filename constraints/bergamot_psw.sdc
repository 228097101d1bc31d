# Units are the kit's: ps and fF.

# The flow leaves scan_mode and scan_en free so that shift paths get hold repair.
# Sign-off reads this file as the func mode, which holds both at 0.
set flow_run [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]}]

# CLOCKS
create_clock -name gclk -period 1111 [get_ports gclk]
create_clock -name fclk -period 1428 [get_ports fclk]
set_clock_uncertainty -setup 33 [get_clocks gclk]
set_clock_uncertainty -setup 43 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks {gclk fclk}]

if {$flow_run} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 43 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]

  # Both root muxes pass gclk or fclk and scan_clk, which never run together.
  set_clock_groups -logically_exclusive -group {gclk fclk} -group {scan_clk}
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
if {!$flow_run} {
  # Functional mode: the roots select gclk and fclk, and every scan flop takes D
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {gclk fclk scan_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {bin_valid* bin_rec0* bin_rec1*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {g_rst_n f_rst_n scan_mode scan_en scan_in*}]
set_load 5 [get_ports {bin_ready cp_flush_req cp_status* scan_out*}]
set_load 10 [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot*}]
set_load 10 [get_ports {axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register-file views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set gclk_outside [at_mean_arrival gclk]
set fclk_outside [at_mean_arrival fclk]

# BINNER LINK AND COMMAND PROCESSOR (gclk)
set binner_in [get_ports {bin_valid* bin_rec0* bin_rec1*}]
set_input_delay {*}$gclk_outside -max 450 $binner_in
set_input_delay {*}$gclk_outside -min 0 $binner_in
set_output_delay {*}$gclk_outside -max 500 [get_ports bin_ready]
set_output_delay {*}$gclk_outside -min 0 [get_ports bin_ready]
set_output_delay {*}$gclk_outside -max 390 [get_ports {cp_flush_req cp_status*}]
set_output_delay {*}$gclk_outside -min 0 [get_ports {cp_flush_req cp_status*}]

# AXI4 WRITE (fclk)
set axi_in [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set axi_out [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awcache* axi_awprot*
  axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$fclk_outside -max 640 $axi_in
set_input_delay {*}$fclk_outside -min 0 $axi_in
set_output_delay {*}$fclk_outside -max 570 $axi_out
set_output_delay {*}$fclk_outside -min 0 $axi_out

# RESETS
set_input_delay {*}$gclk_outside -max 450 [get_ports g_rst_n]
set_input_delay {*}$gclk_outside -min 0 [get_ports g_rst_n]
set_input_delay {*}$fclk_outside -max 450 [get_ports f_rst_n]
set_input_delay {*}$fclk_outside -min 0 [get_ports f_rst_n]

# The reset pins reach only the asynchronous pins of their two-stage synchronisers, which
# resolve a release at any time. The bound keeps pin and wire within one cycle of the
# domain, so the release is seen by the next edge or the one after, as specified.
set_max_delay 1111 -ignore_clock_latency -from [get_ports g_rst_n]
set_false_path -hold -from [get_ports g_rst_n]
set_max_delay 1428 -ignore_clock_latency -from [get_ports f_rst_n]
set_false_path -hold -from [get_ports f_rst_n]

# SCAN PORTS
set scan_in [get_ports {scan_mode scan_en scan_in*}]
if {$flow_run} {
  set scan_outside [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_outside -max 4000 $scan_in
  set_input_delay {*}$scan_outside -min 0 $scan_in
  set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
  set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

  # The shift constraints time every port against scan_clk. They are added to the
  # functional ports here, so that the flow's hold repair sees them: without them,
  # route-10 met output hold in func and missed it in shift on up to 118 of the AXI
  # outputs (5.4 ps at FF), whose fclk registers are clocked before the mean register.
  set shift_in [get_ports {bin_valid* bin_rec0* bin_rec1* axi_awready axi_wready axi_bvalid axi_bresp*}]
  set shift_out [get_ports {bin_ready cp_flush_req cp_status* axi_awvalid axi_awaddr* axi_awlen* axi_awsize*
    axi_awburst* axi_awcache* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
  set_input_delay {*}$scan_outside -max 4000 -add_delay $shift_in
  set_input_delay {*}$scan_outside -min 0 -add_delay $shift_in
  set_output_delay {*}$scan_outside -max 4000 -add_delay $shift_out
  set_output_delay {*}$scan_outside -min 0 -add_delay $shift_out
} else {
  # scan_clk reaches no register in this mode and is timed as a static input. Chain 7
  # holds the fclk registers, so its ends are timed against fclk.
  set scan_in [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_clk}]
  set_input_delay {*}$gclk_outside -max 450 $scan_in
  set_input_delay {*}$gclk_outside -min 0 $scan_in
  set_input_delay {*}$fclk_outside -max 450 [get_ports {scan_in[7]}]
  set_input_delay {*}$fclk_outside -min 0 [get_ports {scan_in[7]}]
  set gclk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_output_delay {*}$gclk_outside -max 500 $gclk_scan_out
  set_output_delay {*}$gclk_outside -min 0 $gclk_scan_out
  set_output_delay {*}$fclk_outside -max 500 [get_ports {scan_out[7]}]
  set_output_delay {*}$fclk_outside -min 0 [get_ports {scan_out[7]}]
}

# CLOCK CROSSINGS (psw_async_fifo)
# Every gclk and fclk path goes through the FIFO's Gray pointers, its header registers and
# its reset handshake. A Gray pointer changes at most once a gclk cycle, so one gclk period,
# the shorter of the two, bounds the skew between its bits in both directions. The header
# registers are read only after their pointer has passed two synchroniser stages, so the
# same bound leaves them settled. Hold is meaningless across the asynchronous boundary.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks gclk] -to [get_clocks fclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks gclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks gclk]

# SHIFT HOLD ACROSS THE TREES (flow only)
# With scan_clk on both trees, each synchroniser's first stage is a hold path from one tree
# into the other. Routed, the gclk tree came out about 50 ps later than its estimate at FF
# and the fclk tree did not, so these paths missed hold by 5.5 ps in shift mode after the
# flow's 15 ps margin (run route-7). The flow repairs them against 30 ps more.
if {$flow_run} {
  set_min_delay 30 -to [get_pins {u_async_fifo.u_sync_*.stage0*/D}]
}
