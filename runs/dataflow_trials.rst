Data-flow attempt, pin access and the outline
=============================================

The third attempt at routing the set outline changes the RTL where the
wire starts. ``wire_by_unit.rst`` put most of the wire in the queues, the
ingress row bus and the crossbar's lane sums, and proposed placing the row
slots of one lane (all harts and row slots) together beside that lane's
west pins. The trials below test that change, then the pin access that run
route-d's detailed route failed on, and then the outline. Each trial took
one netlist through floorplan, grid, placement with the scan stitch, the
clock tree with hold repair and ten rounds of global route, on four
threads in 12 to 18 minutes. Trials B0s, B0w, W1 and the G and H trials
used the netlist of run route-d (commit ``4973a12``). Figures are the global
route's own.

Row slots by lane (L1)
----------------------

Each row slot of a queue had one clock gate, whose gated net held all 425
flops of the slot together (store bit, bank masks, row addresses and the
data of eight lanes). The change gave each row slot one gate for its
control fields and one per lane for the payload (108 gates in place of 12),
so that nothing but the write enable ties the lanes of a slot together.
The testbench passed unchanged (``make bench``, 16 of 16 tests) and
synthesis gave 64,106 cells.

The placement shows that the change was not needed. On route-d's
placement the payload flops of each lane already lay in a band of their
own, 36 to 106 um high (one standard deviation) and in lane order up the
street, because the ingress bits, the lane reads and the lane sums already
pull them there. With the change the bands on the set outline were 45 to
216 um high, and the lanes at both ends spread into the spine's arms:

=========  ================  ================
trial      placed wire (m)   overflow
=========  ================  ================
B0s        4.881             166,427 (89.6%)
L1s        5.027             168,414 (90.9%)
B0w        4.430             14,549 (47.5%)
L1w        4.581             23,494 (48.7%)
=========  ================  ================

B0s and L1s are on the set outline of 1,679.8 x 2,183.74 um (side margins
15 um, spine 283.6 um, street 350 um), B0w and L1w on the working outline
of 1,879.8 x 2,443.74 um, all with the adjustments 0.2, 0.15, 0.05 and
0.05 on met1 to met4. The lane gates add 3% of wire and leave the overflow
as it was on the set outline, and raise it by 61% on the working outline,
so the RTL change was not kept. The wire has no single owner that a change
of this kind could remove. Traced back through the repair buffers to the
net that each buffer repeats, the largest named groups on B0s's placement
carry 0.1 to 0.3 m each (return data 0.29 m, lane data reads 0.27 m, store
data 0.22 m, source selects 0.22 m, ingress row bus 0.27 m), and 2.5 m of
the 4.9 m lie on unnamed logic nets of 15 to 350 um.

Pin access (P1w, P2w)
---------------------

Run route-d's detailed route put its violations where the placed cells
have the most pins, not where the global route overflowed. Its first 20,000
markers lie mostly in the west half of the street (5,454 in one 200 um
square at 41% cell density and 11.9 signal pins per routing cell), and the
global route had put 1.84 m of wire on met1, which the cells' pins need.

=========  ==========================  ================  ==========================
trial      change (L1 netlist)         placed wire (m)   pins per routing cell,
                                                         90th / 99th pct., max
=========  ==========================  ================  ==========================
L1w        none                        4.581             21 / 33 / 48
P1w        one free site each side     4.639             19 / 28 / 38
P2w        placer density 0.38         5.221             18 / 28 / 45
=========  ==========================  ================  ==========================

The padding takes as much off the densest cells as a lower density does,
for a ninth of the extra wire, and is kept. With the adjustments that halved
a sky130hd block's detailed routing in the sign-off tool's notes on closing
(0.6, 0.45, 0.2 and 0.15),
B0w overflows by 123,637 and P1w by 142,365: the working outline's global
route of 14,549 had rested on met1 tracks that the pins need.

Outline and density (W1, G, H)
------------------------------

From here the flow blocks met1 and met2 over each macro and 1 um beyond it
(route-d's layout had 29,726 wires touching the macros' inner met1 at their
edges), pads every cell and uses the adjustments 0.45, 0.35, 0.1 and 0.1.
Side margins are 15 um unless the table says otherwise.

==========  ========================  =====  ========  ========  ================  ==========
trial       die (um)                  area   street    density   overflow          setup (ns)
                                      (mm2)  (um)
==========  ========================  =====  ========  ========  ================  ==========
W1          1,879.8 x 2,443.74        4.594  610       0.50      66,411 (59.1%)    -0.951
G1          2,079.8 x 2,703.74        5.623  860       0.50      14,230 (43.4%)    -1.752
G2          2,279.8 x 2,963.74        6.757  1,110     0.50      12,681 (33.8%)    -3.355
H1d35       1,979.8 x 2,573.74        5.096  735       0.35      25,637 (55.5%)    -2.622
G1d35       2,079.8 x 2,703.74        5.623  860       0.35      4,398 (46.2%)     -1.704
G1d25       2,079.8 x 2,703.74        5.623  860       0.25      10,014 (53.1%)    -1.823
G1d35m      G1d35 with thin strips    5.623  860       0.35      4,989 (46.4%)     -1.885
            before the store pins
G1d40m      the same                  5.623  860       0.40      7,229 (45.1%)     n/a
G1d30m      the same                  5.623  860       0.30      4,849 (49.3%)     n/a
G1e35       2,104.8 x 2,736.24,       5.759  890       0.35      2,069 (45.0%)     -1.126
            east margin 40 um
G1e30       the same                  5.759  890       0.30      1,626 (46.6%)     -1.288
G1e35m      G1e35 with the strips     5.759  890       0.35      2,380 (44.9%)     -3.445
==========  ========================  =====  ========  ========  ================  ==========

At a density of 0.5 the placer keeps the logic in one block wherever the
outline puts it, and that block overflows by itself, so the overflow stops
falling beyond G1. On the working outline the block also reaches the
macros. A density of 0.35 on G1 spread the block into the free street and
spine round it (placed wire 5.15 m against 4.49 m) and cut the overflow to
4,398. Lower densities lengthened the wire faster than they relieved the
block. Strips of 20% density in front of the store pins did not help.

What remained lay at the inner corners of the right column and over its
macros. The overflow report named repair buffer chains from the return
registers in the right column's channels to the east end of the street,
routed straight across the row-2 and row-3 macros, where no signal track
exists. The channels' only other way out was the 15 um east margin. With a
40 um east margin (and the street grown to 890 um to keep the 1.3 aspect
ratio with about 40 um top and bottom margins) the overflow halved to
2,069, 213 of it over macros. The rest lies at the right column's store-pin
corners (``dataflow_trials.png``, right).

Result
------

The three attempts at the set outline (floorplan and routing resources in
``outline_trials.rst``, the data flow here) left it unroutable, and the
smallest outline tried that comes near a clean global route is G1e35,
2,104.8 x 2,736.24 um (5,759,238 um2, 1.57 times the set outline's area).
The flow moves to it with density 0.35 and the padding (commit
``367db3d``). The overflow of 2,069 is not zero, and the detailed route of
run route-e judges it. An outline between the working one and G1e35 with
the 40 um east margin was not tried.

``dataflow_trials.png`` shows, from left to right, the overflow of B0s,
L1s, W1, G1d35 and G1e35, drawn by ``scripts/congestion_map.py`` and each
scaled to one height, so the dies are not to one scale.

Not checked
-----------

The trials stop at global route. Timing is the global route's estimate at
ss without repair. The lane-gate netlist (L1, P1w, P2w) was not taken
further than these trials and is not in the repository. A fresh review of the
lane-gate change found no functional or scan fault in it, but showed a
weakness of the testbench that applies to any row-slot gating: with one
lane gate of the third row slot held open or shut, 14 of 64 such faults
were caught only by ``test=random +seed=7``. A directed test that keeps
every row slot of every hart full on all eight lanes would close it, and
none has been written.
