Routability at placement (runs place-6 and place-7)
===================================================

Run route-1 left the global route of the first clock-tree database overflowed after sixty iterations. Before
building another tree we routed the placed database of run place-5 (commit eec89e9) globally, with three
extra iterations, to find where the overflow lies::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2          764719   266280     34.82%        6 /  1 / 1860
    M4          829128   231400     27.91%       10 /  1 / 2624
    M6          724584   203106     28.03%        7 /  1 / 3590
    Total      5131722  1321374     25.75%       26 / 22 / 11741
    [INFO GRT-0018] Total wirelength: 933274 um

Overall usage was only a quarter of the resources, so the overflow was local. Sorted by place, the
congestion report put 4,990 of the 11,741 overflow units inside the packer region (3,729 cells at 71% local
density, 1.4 times their area), 4,058 over tail bank 0 and most of the rest at the inner corner, where the
router had pushed wires into the notch's zero-capacity cells. Over a macro only M5 to M7 are free, and M6 is
the only horizontal one. Every net from the tail banks to the packer had to cross tail bank 0 there, and
704 nets had pins on both sides of it. The M6 straps of the grid (0.288 um at 8.1 um) took a tenth of those
tracks and carried nothing that M8 does not carry.

Two changes were placed side by side, both without the M6 straps: place-6 kept the region at twice the cell
area (half density), place-7 had no region. Both ran from synthesis in clean clones; place-6 was a scratch
variant that was not committed, and place-7 is commit 6708f07 (the run's hook file had another name and the
same commands).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after 3 iterations
     - wire length
     - placed gclk slack at SS
     - placed fclk slack
   * - place-5
     - region 1.4x, M6 straps
     - 11,741
     - 933 mm
     - +2.8 ps
     - +116.4 ps
   * - place-6
     - region 2x, no M6 straps
     - 7,415
     - 924 mm
     - +1.7 ps
     - +116.6 ps
   * - place-7
     - no region, no M6 straps
     - 1,081 (all M6, over the macros)
     - 717 mm
     - +42.7 ps
     - +120.2 ps

The region itself was the cause. Mapping the packer's cells from where global placement put them into a
small box lengthened every net into and out of it, by more than the whole routed length of the funnels. With
no region, the placed slack also rose by 40 ps, so the region bought no timing either. The flow now places the
packer freely (``flow/place_scan.tcl`` keeps the scan work of the old hook). place-7 used 83,526 cells, 56.4%
of the L and 5.0% SLVT; hold at FF was +30.6 ps and shift setup +5,332 ps.

Not checked: the overflow left in place-7 lies on M6 over the macros, spread in small amounts; whether the
router's thirty iterations clear it is the question of the next run. The congestion heat map of the GUI could
not be drawn from a batch session (GUI-0066, no data), so the report was binned by script instead.
