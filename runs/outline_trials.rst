Routing the set outline, and the outline that replaced it
=========================================================

Run route-c showed that the block does not route on the set outline of
1,679.8 x 2,183.74 um (``route_second.rst``). These trials looked for the
cause and then for an outline that routes. Each took the netlist of run
route-c through floorplan, grid, placement with the scan stitch, the clock
tree with hold repair and ten rounds of global route, with the flow of
``1977ff5`` and the changes named in the table, on four threads in about
15 minutes. Figures are the global route's own, against the derated met1 to
met4 tracks; a trial marked (m) used the measured adjustments below, so its
percentages are against more tracks than the others'.

Cause
-----

On the set outline the cells fill the cross of street and spine at the
placer's density of 0.5, and the design's wire does not fit the tracks of
that area. No single structure carries more than 6% of the half-perimeter
wire (``scripts/wire_by_source.tcl`` on route-c's clock-tree database):

.. code-block:: text

   total half-perimeter wire 4.959 m over 70681 nets, 2.829 m of it vertical
       wire_m vertical_m  sources    um_each  source
        0.298      0.120      256       1166  memory[].bank_unit.read_data[]
        0.286      0.181    13816         21  logic (nand2_1)
        0.242      0.141     3743         65  logic (nand3_1)
        0.217      0.137      256        848  memory[].bank_unit.sram.store_data[]
        0.205      0.081     3116         66  logic (a21oi_1)
        0.196      0.087      256        767  req_xbar.source_select[]

About half of the reported overflow lies over the macros next to the
street, where the router drew nets from the channels straight across a
macro rather than out through the spine. The routing cells have 12.5 signal
pins each on average and 23 at the 90th percentile (254,687 pins in 20,359
occupied cells of route-c).

Trials
------

=======  ==========================================  =======  ======  ==============================  =======  ========
trial    change                                      util.    HPWL    met1 / met2 / met3 / met4 (%)    demand  overflow
=======  ==========================================  =======  ======  ==============================  =======  ========
route-c  set outline, flow of ``7de21d4``            43.1%    4.96    108 / 128 / 88 / 97              105.3%  211,566
a2       side margins cut to 15 um for their six     43%      4.90    105 / 136 / 86 / 95              106.0%  218,186
         pins a macro, spine widened to 283.6 um
a3       adjustments from the pin count, placer in   43%      n/a     n/a                             n/a      n/a
         routability mode
a3b      route-c's tree database, adjustments        43.1%    4.96    84 / 99 / 75 / 79 (m)            85.8%   122,804
         0.15 / 0.1 / 0.05 / 0.05
f1       die 1,739.8 x 2,261.74 um                   36%      4.75    85 / 106 / 76 / 80               87.3%   146,782
f2       die 1,799.8 x 2,339.74 um                   30.7%    4.59    69 / 87 / 65 / 63                71.9%   104,746
f3       die 1,879.8 x 2,443.74 um                   25%      4.47    58 / 70 / 55 / 51                59.2%   57,756
f1r      f1, routability mode, density 0.45          36%      5.62    100 / 121 / 86 / 100             102.0%  194,230
f2r      f2, routability mode, density 0.40          30.7%    5.87    88 / 110 / 79 / 88               91.6%   142,370
f2d      f2, density 0.36                            30.7%    5.51    82 / 103 / 73 / 81               85.1%   119,801
f3d      f3, density 0.30                            25%      5.82    73 / 90 / 65 / 70                74.9%   68,942
f1m      f1, adjustments 0.2 / 0.15 / 0.05 / 0.05    36%      4.75    70 / 87 / 63 / 66 (m)            72.8%   81,838
f2m      f2, the same                                30.7%    4.59    56 / 71 / 54 / 52 (m)            59.3%   47,639
f3m      f3, adjustments 0.15 / 0.1 / 0.05 / 0.05    25%      4.47    47 / 54 / 42 / 37 (m)            46.3%   5,485
f3n      f3, adjustments 0.2 / 0.15 / 0.05 / 0.05    25%      4.47    46 / 56 / 45 / 41 (m)            48.0%   10,931
=======  ==========================================  =======  ======  ==============================  =======  ========

HPWL is the placed half-perimeter wire in metres. The f trials keep the
side margins of a2 and grow the spine and, through the aspect ratio, the
street; their other flow settings are those of route-c. Trial a3 stopped
in the clock tree stage, whose legalizer found no room for the cells that
the routability mode had inflated (DPL-0036).

The set outline did not route in either attempt on it. Cutting the side
margins to what their pins need gave the spine 45 um more, but the placer
filled it at the same density and the margins' own vertical tracks were
lost, so met2 rose to 136%. The placer's routability mode inflated the
cells until the clock tree's legalizer found no room. With adjustments that
only keep room for the measured pin access, 122,804 of overflow remained.

Larger outlines do not spread the logic: at a density of 0.5 the placer
keeps it in the same block at the centre, and the overflow falls only from
the block's edges. Spreading it (routability mode or a lower density)
lengthened the wire by 18 to 30% and raised the overflow on every outline.
The wire of this netlist therefore grows as fast as the area that it is
spread over, and the block routes only where the hot centre has tracks
round it. Only f3 with the measured adjustments came near a clean route.

A detailed route of trial f2 (standard adjustments, eight threads) reached
115,079 violations half-way through its first iteration and was stopped.

Timing at global route
----------------------

On f3 the global route lost 6 ns of setup against the placement estimate
(-5.958 ns at ss). The detours put 183 fF behind single ``nand2_1`` gates of
the grant loop (2.9 ns slews). The global-route stage now repairs slew,
load, setup and hold on the routed wires and routes the changed cells
again (``b5b73a2``).

Pictures
--------

``outline_trials.png`` shows, from left to right, the overflow of route-c,
a2, a3b, f2m and f3n, drawn by ``scripts/congestion_map.py`` from the first
20,000 cells of each router report (green one track over, red six or more,
macros grey); the five dies are drawn at one size.

Result
------

The block moves to the outline of f3, 1,879.8 x 2,443.74 um (4,593,742 um2,
25% over the set outline's die area), with the measured adjustments of
f3n and 30 rip-up rounds (``1124439``). Utilization (about 25% against 45%)
and the die-area goal stay pending with these figures. The data-flow change
that the closure needs on the set outline, cutting the wire that the queue
and crossbar logic carries, has not been tried; the trials above show that
floorplan and routing resources alone cannot take its place.
