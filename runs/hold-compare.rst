Hold at SS: the timing report against sign-off
==============================================

On route-9's ECO database (``eco/6_final``), ``flow/report_timing.tcl`` (``make signoff-targets``,
``REPORT_STAGE=final``) read hold -37.4 ps on 8 gclk endpoints in ``func`` at SS, where sign-off's hold passed at
every corner. We ran the report again on a copy of that database, compared one path with sign-off's, fixed
the report and ran it again. Sign-off's analysis is the right one. The 8 misses came from the report, which
timed the routed design without any wires.

Cause
-----

The report ran ``extract_parasitics`` but never wrote and read back the SPEF. Extraction alone does not annotate
the timer in this release, so every net was timed with its pin capacitance only. Two things follow:

- Clock arrivals lose their wire delay. The mean gclk arrival at SS came out at 233.6 ps, against 297.0 ps with
  the extracted wires. The port budgets (``at_mean_arrival``) therefore took a different reference register
  (``g_bank[2].u_tail.open_tail[54]``, where sign-off takes ``u_burst_builder.u_seal_queue.bank1[10][128]``).
- Long data paths lose most of their delay. The 8 endpoints are all scan inputs (``SI``) reached by a long wire:
  six from the ``scan_in`` ports at the west edge, two from scan flops in the lanes. On ``scan_in[1]`` the data
  path shrank from 117.9 ps to 30.9 ps.

The report also read the SDC before the parasitics existed, which would pick the reference register from
wire-less arrivals even with the SPEF read later. The rest of the two analyses is alike: the same SS libraries
alone, the 5% derates of the SDC (the report applied them, as the early and late delays of the same cells
show), case analysis ``scan_mode`` = ``scan_en`` = 0, propagated clocks without latency settings, and CRPR on.
OpenSTA gives no reconvergence credit between a ``-reference_pin`` launch and the capture clock in either
session (0.0 ps on every port path), which leaves sign-off pessimistic on these paths, never optimistic.

Fix
---

At the final stage the report now sets the cut resistances of ``flow/cut_resistance.tcl`` (the values that the
database already holds from the platform's RC script), extracts,
writes the SPEF, reads it back, and only then reads the SDC. It fails when a driver with a load is left without
parasitics. Only the 24 unused record bits (``bin_rec0[83:72]``, ``bin_rec1[83:72]``, nets without a load) may
stay unannotated, and these are also the 24 drivers that the views sessions report.

The check was seen to fail once: with route-9's repaired database (``7_1_eco_repair``, 65 nets unrouted) in the
place of ``6_final``, the report stopped with exit status 2::

    Found 89 unannotated drivers.
    Found 0 partially unannotated drivers.
    MISS parasitics: drivers without extracted parasitics beyond the 24 unloaded nets

The 8 endpoints
---------------

.. list-table::
   :header-rows: 1

   * - endpoint (``SI``)
     - from
     - before (ps)
     - after (ps)
   * - ``u_burst_builder.u_seal_queue.bank0[6][25]``
     - ``scan_in[1]``
     - -37.4
     - +54.9
   * - ``g_lane[0].u_lane.current5[60]``
     - ``scan_in[6]``
     - -21.5
     - +81.1
   * - ``g_bank[1].u_tail.entry_tail[0][81]``
     - ``scan_in[3]``
     - -15.1
     - +61.4
   * - ``u_burst_builder.u_seal_queue.bank1[0][103]``
     - ``scan_in[2]``
     - -14.9
     - +42.1
   * - ``u_burst_builder.wr_hdr_addr[26]``
     - ``scan_in[4]``
     - -7.1
     - +51.7
   * - ``g_bank[2].u_context.open_position[10]``
     - ``g_lane[0].u_lane.current5[71]``
     - -1.8
     - +106.9
   * - ``g_bank[0].u_context.open_position[14]``
     - ``g_lane[0].u_lane.fields[0][159]``
     - -1.4
     - +63.3
   * - ``u_async_fifo.hdr_mem[26][22]``
     - ``scan_in[0]``
     - -1.4
     - +44.9

Every figure after the fix equals sign-off's own figure for the same endpoint in ``func`` at SS (its timing
table of route-9).

One path
--------

``scan_in[1]`` to ``u_burst_builder.u_seal_queue.bank0[6][25]/SI``, hold, ``func``, SS:

.. list-table::
   :header-rows: 1

   * - part
     - before the fix (ps)
     - after the fix (ps)
   * - launch: reference register's clock, early
     - 211.9 (``g_bank[2].u_tail.open_tail[54]``)
     - 269.8 (``u_burst_builder.u_seal_queue.bank1[10][128]``)
   * - data: port, ``wire10904``, wire to ``SI``
     - 30.9
     - 117.9
   * - capture clock at ``bank0[6][25]``, late
     - 262.7
     - 319.9
   * - uncertainty, CRPR
     - 8.0, 0.0
     - 8.0, 0.0
   * - library hold time
     - 9.5 (input slew 9.8 ps)
     - 4.8 (input slew 87.4 ps)
   * - slack
     - -37.4
     - +54.9

Before the fix (a copy of the report's session on route-9's ``eco/6_final``):

.. code-block:: text

      Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------
                    0.0    0.0   clock gclk (rise edge)
      0.4   11.8    0.4    0.4 ^ gclk (in)
      1.8   17.4   24.4   24.8 ^ u_gclk_mux.u_mux/Y (AO22x2_ASAP7_75t_L)
      1.7   11.1   20.6   45.5 ^ clock_gclk_root/Y (BUFx24_ASAP7_75t_SL)
     16.6   18.6   20.0   65.5 ^ clock_gclk_driver/Y (BUFx16f_ASAP7_75t_SL)
      7.4   46.7   33.8   99.3 ^ cg_tail[2].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
      1.7   12.4   23.4  122.6 ^ clock_cg_tail_2_head_0/Y (BUFx10_ASAP7_75t_SL)
      0.4    7.4   15.1  137.7 ^ clock_cg_tail_2_head_0_end/Y (BUFx16f_ASAP7_75t_SL)
      0.4   10.3   18.7  156.4 ^ clock_cg_tail_2_head_0_end_trim_1/Y (BUFx4_ASAP7_75t_SL)
      1.7   15.5   20.5  176.9 ^ clock_cg_tail_2_head_0_end_trim_0/Y (BUFx2_ASAP7_75t_L)
     10.5   14.5   19.0  195.9 ^ clkbuf_0_clock_cg_tail_2_head_0_end_out/Y (BUFx16f_ASAP7_75t_SL)
      1.7    8.4   16.0  211.9 ^ clkbuf_1_1__f_clock_cg_tail_2_head_0_end_out_split_38/Y (BUFx16f_ASAP7_75t_SL)
             8.4    0.0  211.9 ^ g_bank[2].u_tail.open_tail[54]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                    0.0  211.9 v input external delay
      1.5   17.3    2.8  214.7 v scan_in[1] (in)
      0.5    9.8   28.1  242.8 v wire10904/Y (BUFx16f_ASAP7_75t_R)
             9.8    0.0  242.8 v u_burst_builder.u_seal_queue.bank0[6][25]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                         242.8   data arrival time

                    0.0    0.0   clock gclk (rise edge)
      0.5   11.9    0.5    0.5 ^ gclk (in)
      2.3   21.4   29.8   30.3 ^ u_gclk_mux.u_mux/Y (AO22x2_ASAP7_75t_L)
      2.3   11.6   23.9   54.2 ^ clock_gclk_root/Y (BUFx24_ASAP7_75t_SL)
     24.4   24.0   25.0   79.2 ^ clock_gclk_driver/Y (BUFx16f_ASAP7_75t_SL)
      6.5   41.7   35.9  115.0 ^ cg_wr.u_icg/GCLK (ICGx2_ASAP7_75t_L)
      0.5   11.8   27.5  142.5 ^ clock_cg_wr_head_3/Y (BUFx8_ASAP7_75t_SL)
      0.5    8.9   19.3  161.8 ^ clock_cg_wr_head_3_trim_1/Y (BUFx2_ASAP7_75t_L)
      2.3   18.7   24.0  185.9 ^ clock_cg_wr_head_3_trim_0/Y (BUFx2_ASAP7_75t_L)
     18.7   20.3   24.7  210.6 ^ clkbuf_0_clock_cg_wr_head_3_out/Y (BUFx16f_ASAP7_75t_SL)
     30.4   28.6   29.0  239.5 ^ clkbuf_3_2_0_clock_cg_wr_head_3_out/Y (BUFx16f_ASAP7_75t_SL)
      9.2   14.5   23.2  262.7 ^ clkbuf_leaf_50_clock_cg_wr_head_3_out/Y (BUFx16f_ASAP7_75t_SL)
            14.5    0.0  262.7 ^ u_burst_builder.u_seal_queue.bank0[6][25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                    8.0  270.7   clock uncertainty
                    0.0  270.7   clock reconvergence pessimism
                    9.5  280.2   library hold time
                         280.2   data required time
                        -242.8   data arrival time
                         -37.4   slack (VIOLATED)

After the fix (the same session with the fixed report; a session that reads sign-off's own SPEF before the SDC
prints the same lines):

.. code-block:: text

      Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------
                    0.0    0.0   clock gclk (rise edge)
      0.6   12.1    0.6    0.6 ^ gclk (in)
      1.8   17.8   24.5   25.1 ^ u_gclk_mux.u_mux/Y (AO22x2_ASAP7_75t_L)
     15.2   15.5   22.3   47.3 ^ clock_gclk_root/Y (BUFx24_ASAP7_75t_SL)
     17.8   21.4   35.8   83.1 ^ clock_gclk_driver/Y (BUFx16f_ASAP7_75t_SL)
      6.0   40.7   32.1  115.3 ^ cg_wr.u_icg/GCLK (ICGx2_ASAP7_75t_L)
      9.4   23.2   29.9  145.1 ^ clock_cg_wr_head_2/Y (BUFx8_ASAP7_75t_SL)
      1.8   16.3   31.0  176.2 ^ clock_cg_wr_head_2_trim_0/Y (BUFx2_ASAP7_75t_L)
     13.6   17.4   19.6  195.8 ^ clkbuf_0_clock_cg_wr_head_2_out/Y (BUFx16f_ASAP7_75t_SL)
      5.3   11.0   20.7  216.5 ^ clkbuf_2_2_0_clock_cg_wr_head_2_out/Y (BUFx16f_ASAP7_75t_SL)
     36.2   35.0   24.5  241.0 ^ clkbuf_3_5__f_clock_cg_wr_head_2_out/Y (BUFx16f_ASAP7_75t_SL)
      9.2   15.0   28.2  269.3 ^ clkbuf_leaf_59_clock_cg_wr_head_2_out/Y (BUFx16f_ASAP7_75t_SL)
            15.1    0.5  269.8 ^ u_burst_builder.u_seal_queue.bank1[10][128]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                    0.0  269.8 v input external delay
     17.0   68.3   38.7  308.4 v scan_in[1] (in)
     15.6   20.1   53.9  362.3 v wire10904/Y (BUFx16f_ASAP7_75t_R)
            87.4   25.4  387.7 v u_burst_builder.u_seal_queue.bank0[6][25]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                         387.7   data arrival time

                    0.0    0.0   clock gclk (rise edge)
      0.6   12.2    0.7    0.7 ^ gclk (in)
      2.4   24.2   29.8   30.5 ^ u_gclk_mux.u_mux/Y (AO22x2_ASAP7_75t_L)
     15.8   16.0   26.2   56.7 ^ clock_gclk_root/Y (BUFx24_ASAP7_75t_SL)
     25.5   27.1   42.7   99.4 ^ clock_gclk_driver/Y (BUFx16f_ASAP7_75t_SL)
      7.5   50.0   41.2  140.5 ^ cg_wr.u_icg/GCLK (ICGx2_ASAP7_75t_L)
      7.7   21.1   34.3  174.8 ^ clock_cg_wr_head_3/Y (BUFx8_ASAP7_75t_SL)
      0.7   10.1   28.4  203.2 ^ clock_cg_wr_head_3_trim_1/Y (BUFx2_ASAP7_75t_L)
      2.4   18.9   24.5  227.7 ^ clock_cg_wr_head_3_trim_0/Y (BUFx2_ASAP7_75t_L)
     26.1   27.5   24.8  252.5 ^ clkbuf_0_clock_cg_wr_head_3_out/Y (BUFx16f_ASAP7_75t_SL)
     37.5   36.6   37.2  289.7 ^ clkbuf_3_2_0_clock_cg_wr_head_3_out/Y (BUFx16f_ASAP7_75t_SL)
     12.2   17.1   28.9  318.6 ^ clkbuf_leaf_50_clock_cg_wr_head_3_out/Y (BUFx16f_ASAP7_75t_SL)
            17.5    1.4  319.9 ^ u_burst_builder.u_seal_queue.bank0[6][25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                    8.0  327.9   clock uncertainty
                    0.0  327.9   clock reconvergence pessimism
                    4.8  332.8   library hold time
                         332.8   data required time
                        -387.7   data arrival time
                          54.9   slack (MET)

Figures
-------

``make signoff-targets`` on a copy of route-9's ``eco/6_final``, against ``signoff run --record`` of route-9:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - report before
     - report after
     - sign-off
   * - ``func`` gclk setup
     - +213.7 ps
     - +22.1 ps
     - +22.1 ps
   * - ``func`` gclk hold
     - -37.4 ps, 8 endpoints
     - +37.6 ps
     - +37.6 ps
   * - ``func`` fclk setup / hold
     - +190.2 / +3.7 ps
     - +127.0 / +39.1 ps
     - +127.0 / +39.1 ps
   * - ``shift`` setup / hold
     - +5392.5 / -3.2 ps, 3 endpoints
     - +5321.6 / +6.7 ps
     - +5245.0 / +25.0 ps
   * - cells, utilisation of the L, SLVT
     - 89,334, 58.2%, 6.4%
     - 89,334, 58.2%, 6.4%
     - 

The report's lines after the fix::

    SUMMARY mode func clock gclk setup_wns_ps 22.1 setup_tns_ps 0 setup_failing 0 hold_wns_ps 37.6 hold_failing 0
    SUMMARY mode func clock fclk setup_wns_ps 127.0 setup_tns_ps 0 setup_failing 0 hold_wns_ps 39.1 hold_failing 0
    SUMMARY mode shift clock scan_clk setup_wns_ps 5321.6 setup_tns_ps 0 setup_failing 0 hold_wns_ps 6.7 hold_failing 0

Open
----

- In ``shift`` the report still differs from sign-off (hold +6.7 ps against +25.0 ps). Its SPEF is the same as
  sign-off's, byte for byte past the header. Sign-off reads a copy of the kit's sequential libraries in which
  the ``when`` conditions of the ICG cells' ``CLK`` to ``GCLK`` arcs are removed. With those libraries and the
  same SPEF and SDC, a session gave sign-off's figures (mean scan_clk arrival 308.8 ps against 262.1 ps with the
  kit's libraries, hold +25.0 ps, setup +5245.0 ps, sign-off's reference register). The report keeps the kit's
  libraries, so its ``shift`` figures are not sign-off figures. Every register is clocked in both sessions.
- ``scripts/measure_clocks.tcl`` and ``flow/views.tcl`` set the cut resistances too since commit c8317bd. They make
  no difference: on route-15's ECO result an extraction without them and one with them gave the same SPEF, and so
  did sign-off's ``parasitics/FF.spef``, past the date line. The cause: the database already holds the same cut
  resistances, which the platform's RC script sets, so every one of these extractions, as sign-off's, carries the
  platform's via resistances (runs/route-15.rst). An earlier version of this record gave the cause as OpenRCX
  taking no via resistance from the cut layers; that was wrong.
- The flow's own final report (``6_report``) extracts on the same database values. Its figures are not used.
- Only SS was run. TT and FF are sign-off's alone.
