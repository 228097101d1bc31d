Floorplan, power grid and clocking
==================================

Bergamot-PSW is one flat level in an L-shaped outline. The binner's vertex cache takes the north-east notch,
so this block uses the west arm and the south band. Data enters on the west edge, runs north to the context
banks, east through the lanes to the packer at the inner corner of the L, south-east into the tail banks under
the notch and down to the FIFO and the AXI pins in the middle of the south edge. The floorplan follows that
path. All of it is built by the flow scripts in ``flow/`` from the synthesised netlist, and
``scripts/check_floorplan.py`` holds the placed database to the rules below.

Sizes
-----

The core is sized from the synthesis area report by ``flow/size_floorplan.py`` each time the flow runs, so
the numbers below move with the RTL. We take the standard-cell area that yosys reports (with each macro at
its Liberty area taken out again) and add the ten macros at their LEF footprints:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value at LANES = 1 (run place-2)
   * - standard cells, synthesised
     - synthesis report
     - 10,720 um2
   * - macros
     - 8 x 16.72 x 84 + 2 x 8.36 x 33.6
     - 11,798 um2
   * - L (core area)
     - (cells + macros) / 0.54
     - 41,809 um2
   * - core bounding box
     - L / 0.82, width 1.6 x height
     - 285.61 x 178.47 um
   * - notch
     - 40% of the width, 45% of the height, north-east
     - 114.26 x 80.19 um
   * - die
     - core box plus 1.08 um on every side
     - 287.77 x 180.63 um

The box is rounded up to whole rows (0.27 um) and whole sites (0.054 um), and the notch to the nearest row
and site, so the L comes out at 54.0% for the synthesised cells. The notch takes 0.4 x 0.45 = 18% of the box,
so the L is 82% of it. The margin of 1.08 um (four rows, twenty sites) leaves room for the pins' escape and the
ends of the straps. Scan flops, port buffers, taps and repair buffers come on top of the synthesised area,
which put the placed design at 56.5% of the L in run place-2.

The notch has no rows, a placement blockage, and an obstruction on every routing and cut layer up to the die
edge. The obstruction starts half a row above the notch's south edge, because the rail on that edge belongs to
the row below it and must still get its vias from the straps.

Macros
------

The macros are found by the instance names the RTL fixes and placed at positions that
``flow/plan.tcl`` computes from the core and the notch. All are fixed, on the site and row grid, and
flush with a core edge. A macro's pins face a channel of 14.04 um (260 sites), which is wider than the 10 um
that pin access and hold buffers need and long enough that its rows get taps.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
     - reason
   * - context SRAMs, ``g_bank[k].u_context.u_sram.u_ram``
     - a row along the north edge of the west arm, bank 0 westmost, tops flush with the core top, the row
       ending one channel short of the notch
     - MY, pins east
     - the lanes and the packer lie east and south-east of the row
   * - tail SRAMs, ``g_bank[k].u_tail.u_sram.u_ram``
     - under the notch on the south edge, bank 3 flush with the east edge; banks 0 and 1, and 2 and 3, face a
       shared channel, and banks 1 and 2 stand back to back
     - MY, R0, MY, R0
     - the packer reaches both channels from the west; 4 x 16.72 + 2 x 14.04 = 94.96 um fits under the
       114.26 um notch
   * - FIFO register files, ``u_async_fifo.u_data_lo.u_rf`` and ``u_data_hi.u_rf``
     - south edge, west of tail bank 0, the high half backing onto it
     - R0, pins west
     - the AXI writer and the AXI pins lie west of them; the burst builder sits above

fakeram pins all sit on the macro's left edge, so R0 faces west and MY faces east. The macros block M1 to M4
only, so M5 and above cross them.

The packer is placed without a region. The plan gave its funnels and bank muxes an exclusive region at the
inner corner, 1.4 times their cell area, and that region was built in the first placed runs (after global
placement, because the global placer of this OpenROAD release diverges on a region, GPL-0305). A global route
of run place-5 showed that it was the main cause of congestion. The 3,729 cells at 71% local density overflowed
inside the box, and the funnel outputs and the tail traffic were pulled into one corner, from where they crossed
tail bank 0 on M6. Without the region, global placement spreads the packer between the lanes and the tail
channels by its own timing and routability weights. In run place-7 the overflow after three router iterations
fell from 11,741 to 1,081 (all on M6 over the macros), the routed wire length from 933 mm to 717 mm, and the
placed gclk slack rose from +2.8 ps to +42.7 ps.

Pins
----

Pins stand only on the west and south edges, on their layer's tracks: M4 on the west edge at a pitch of six
tracks (0.288 um), M5 on the south edge at five tracks (0.240 um). The notch edges and the north and east
edges carry none.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - span
   * - west, south to north
     - ``cp_status[7:0]``, ``cp_flush_req``, ``bin_rec0[95:0]``, ``bin_ready``, ``g_rst_n``, ``scan_clk``,
       ``gclk``, ``bin_valid[1:0]``, ``bin_rec1[95:0]``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 225 pins, 64.5 um, ``gclk`` at the middle of the edge
   * - south, west to east
     - ``axi_bready``, ``axi_bresp``, ``axi_bvalid``, ``axi_aw*`` (address last), ``axi_awvalid``,
       ``axi_awready``, ``axi_wvalid``, ``axi_wready``, ``axi_wlast``, ``axi_wstrb``, ``axi_wdata[127:0]``,
       ``f_rst_n``, ``fclk``
     - 215 pins, 51.4 um, ending half a channel west of the FIFO

The two binner slots straddle the clock entry, so the input registers and ``cg_in`` sit within a few microns
of ``gclk``. The write data comes out of the register files, so its pins lie nearest to them, with ``fclk``
beside the FIFO where the read clock is used.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch (each net)
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps, crossing the macros' M4 supply pins
     - 0.12 um
     - 8.1 um
   * - M8
     - horizontal straps
     - 0.544 um
     - 6.48 um
   * - M9
     - vertical straps and the block's supply pins
     - 1.6 um
     - 6.48 um

M6 and M7 carry signals only, so M5 meets M8 through stacked vias, with a cut pitch of 0.078 um; M8 meets M9
with a cut pitch of 0.114 um. The stack leaves an M6 pad as tall as the M8 strap is wide, and M6 may be at
most 0.64 um wide across its direction (rule M6.W.2), so the M8 straps are 0.544 um wide. With 1.6 um straps,
sign-off's DRC found 462 such pads and 116 V7 enclosure faults on the same crossings (run route-5); a
floorplan with 0.544 um straps passed both rules. Over a macro, M6 is the only horizontal layer left to signals, and the tail
banks' open and source tails cross tail bank 0 on it. The first grid also had M6 straps (0.288 um at 8.1 um),
which took a tenth of those tracks and carried nothing that M8 does not, so they were removed. The M5 pitch is the coarsest at which the 8.36 um register file still has a VDD and
a VSS strap across its M4 pins (8.1 + 0.12 < 8.36). Macros connect M4 to M5 through a macro grid.

The static drop is designed for 3% of 0.63 V (18.9 mV). Sign-off feeds each net over its M9 pins, which run
the whole height, so M9 adds no drop. We take 28 mW in the macros (3 mW for each ``fakeram_256x128``, 2 mW
for each ``fakeregfile_128x64``) and allow 60 mW for the logic, which is 95 mA over the 33,200 um2 of the L
outside the macros, or 2.9 uA/um2. That power figure is an estimate until sign-off measures it on the
workload. Layer and via resistances are the platform's (70 ohm/um for M1, 46 for M2 and 19 for M5 at minimum
width; 17, 12 and 8 ohm a cut for V2 and V3, V4 and V5, V6 and V7), and the worst point lies midway between
straps:

.. list-table::
   :header-rows: 1

   * - path
     - load
     - drop
   * - M1 and M2 rails in parallel, 8.1 um between M5 straps
     - 1.6 uA/um
     - 0.35 mV
   * - vias from a rail to M5, one cut each of V2 to V4
     - 13 uA a crossing
     - 0.6 mV
   * - M5 strap, 0.12 um, 6.48 um between M8 straps
     - 24 uA/um
     - 0.5 mV
   * - via stack from M5 to M8, about 12 ohm with its cut arrays
     - 150 uA a crossing
     - 1.8 mV
   * - M8 strap, 0.544 um, 6.48 um between M9 straps
     - 19 uA/um
     - about 0.1 mV

That is about 3.3 mV for the whole chain, a sixth of the limit. A context or tail SRAM draws 4.8 mA through
its M4 pins from the two VDD straps of M5 that cross it, over some 200 cuts, which adds under 1 mV. The drop in this
level is kept this small because the drop of the level above adds to it.

Clocking
--------

``gclk`` enters at the middle of the west edge and ``scan_clk`` beside it, both into ``u_gclk_mux``, the AO22
root mux, which the placer puts within 2 um of the pins. ``fclk`` enters on the south edge beside the FIFO into
``u_fclk_mux``. The reset synchronisers stand beside their root muxes. After global placement the twelve
regional gates (ICGx2 behind ``psw_clock_gate``) lie at the centre of the L: ``cg_in`` within 40 um of the
west pins, the context, lane and write gates between x = 70 and 100 um at the bottom of the context row, and
the four tail gates at the inner corner above the tail channels. The clock tree step places the gate row and
its branches from there; this note covers only the entry points.

Scan
----

Every DFFHQN is swapped for the SDFH of the same drive and threshold in the database after the floorplan
(``flow/scan_swap.tcl``), since ``scan_replace`` fails on this kit. D and QN keep their nets, SE goes to
``scan_en``, and the four DFFASRHQN cells of the reset synchronisers stay unscanned. After global placement
``flow/scan_stitch.tcl`` orders the flops of each clock tree in bands of 20 rows, west to east and back, and
stitches seven chains of equal length on gclk and one on fclk, from ``scan_in[i]`` to ``scan_out[i]`` in place
of the RTL's tie cells. SDFH has only QN, so each flop inverts what it passes on. A chain never ends on a
synchroniser's first stage. ``scan_en`` is held untouched through global placement, because the placer's
timing-driven buffering stops on a net of its fanout (RSZ-2008), and ``repair_design`` buffers it afterwards.
