Seventh full pass: relief at the street corners
===============================================

Route-g's detailed route (``route_sixth.rst``) did not converge within a
session, and its violations sat in two spots of about 30 x 30 um: the
corners where the street meets the spine beside banks 5 and 6, the right
column's inner macros. This pass looks for the cause in route-g's reports,
tries two remedies from them at global route (trials-4), and takes the
better one through the flow (run ``route-h``).

What route-g shows at the corners
---------------------------------

- The detailed route's markers (``route_sixth/detailed_route.txt``): 538
  in the 100 um square at (1,300, 900) um and 446 at (1,300, 1,800), 141
  and 96 of them in the 10 um square at the macro's corner, by layer mostly met1
  (200 and 148) and met2 shorts, between repair buffers' nets, the banks'
  ``store_row`` and ``load_read`` nets, the supply rails and the macro's
  obstruction.
- The global route's overflow in 100 um bins: 234, 203, 173 and 155 in the
  four bins round bank 5's corner and 217 round bank 6's; within 150 um of
  the two corners 950 and 486 of the total 3,722, four fifths of it
  vertical (met2 1,867, met4 1,009).
- The placed cells in 100 um bins: 29% to 37% of the area in the spine's
  right half beside the street (the placer's target is 35%), while the
  street east of the spine, beside the same corners, holds 10.5%.
- The left column's corners, mirror images of these in pins and
  orientation, had neither markers nor overflow worth a bin.

So the corners take the wires that turn between the street and the spine's
right arm round the macro, above cells packed to the placer's target.
Two remedies follow from that: turn the two macros so that the 48 port-0
pins (``din0``, ``wmask0``, ``addr0``, ``csb0``, ``web0``, ``clk0``) that
gather at that corner lie at the east end instead, or keep the cells out
of the corner and thin them beside it.

Trials at global route (trials-4)
---------------------------------

Each trial ran synthesis's netlist of route-g through floorplan, placement,
clock tree and global route on 5 threads, from a copy of the flow with the
trial's setting; all else is route-g's.

- h1: banks 5 and 6 turned about the vertical axis (R180 and MY), so their
  port-0 end faces the east margin.
- h2: at each of the right column's two street corners, an 80 x 80 um square
  without cells centred on the corner, and beside it a region 380 um into
  the spine, 175 um deep on the spine side and 125 um into the street, that
  the placer may fill to 25%. The region's size covers the bins that
  overflowed by 100 or more in route-g.
- h3: h1 and h2 together.
- h4: h2 at the left column's corners too (``CORNER_COLUMNS="left right"``),
  since h2's overflow moved there.

=========================  =========  =========  =========  =========  =========
figure                     route-g    h1         h2         h3         h4
=========================  =========  =========  =========  =========  =========
legalized wire (m)         5.546      5.594      5.777      5.795      5.905
half-perimeter (m) (1)     5.510      5.557      5.741      5.759      5.867
setup after the tree (ns)  -0.391     -0.705     -0.555     -0.447     -0.717
GR overflow, total         3,722      3,342      1,843      2,093      2,307
  met1 / met2              339/1,867  375/1,578  218/783    275/822    387/739
  met3 / met4              507/1,009  433/956    346/496    406/590    533/648
  right corners (2)        950/486    682/483    6/9        9/7        31/225
  left corners (2)         18/17      28/13      240/101    241/85     1/0
GR wire (m)                9.239      9.246      9.427      9.423      9.579
setup at GR (ns) (3)       -5.405     -6.139     -5.392     -6.144     -6.668
setup after GR repair      -3.246     (3)        -3.447     (3)        -4.350
=========================  =========  =========  =========  =========  =========

(1) ``scripts/wire_by_source.tcl`` on the placed database. Between
route-g and h2 no source changed by more than 0.02 m; the nand3_2 and
queue-head nets grew most (+0.02 and +0.01 m), as the relief moved their
cells out of the corner.

(2) Overflow in the first global route's report, summed over the 100 um
bins within 150 um of each corner: bank 5 / bank 6 on the right, bank 1 /
bank 2 on the left.

(3) On the global route's wires before its repair. h1 and h3 were stopped
in that repair once h2's figures were in.

The turned macros (h1) moved little: the port-0 nets are some 45 of the
thousand that cross the street's edge in the spine's right half, and the
overflow at the corners fell by a quarter at bank 5 and not at all at bank
6. The relief (h2) took the overflow at both right corners from 950 and 486
to 6 and 9, and the total to half, for 4% more wire; setup after the global
route's repair came out 0.2 ns worse. With both (h3) the corners were as
clean as with h2 alone, and the turned macros added overflow in the centre,
so they were left out. In h2 the largest bins moved to the left column's
corners (240 and 101 within 150 um), a quarter of what route-g had at the
right column's. The relief at all four corners (h4) cleared the left
corners too, but pushed the centre's logic against the spine's right edge:
a new band of overflow formed there (180, 122 and 116 in the bins from
1,200 to 1,600 um up), bank 6's corner rose to 225, the total to 2,307,
and setup after repair to -4.350 ns. So the relief stands at the right
column's corners only, as in h2, whose databases go on as run route-h.

``route_seventh/congestion.png`` draws the overflow of the first five global
routes from green (1) to red (6 or more), macros grey, by
``scripts/congestion_map.py``.

Run route-h
-----------

Route-h is h2 carried on: ``make route`` in the checkout that holds the
relief as the flow's setting, on h2's databases. Its floorplan stage,
rerun from the committed scripts, wrote a database identical to h2's byte
for byte (same md5 of ``2_floorplan.odb`` and ``3_pdn.odb``), so the later
stages stand as they ran. Placement took 761 s, the clock tree 679 s and
the global route 1,510 s on 5 threads; the detailed route runs on 10
threads with ``ROUTE_END_ITERATION=20``.

The detailed route's violations by iteration, against route-g's
(``route_seventh/detailed_route.txt``):

.. code-block:: text

   route-h  61,938  34,930  32,980  10,253  3,469  1,539  1,079  718
            520     451     334     255     215    182    115    115
            114     199     106     98      48
   route-g  68,794  40,735  39,392  15,703  7,111  4,370  3,121  2,724
            2,516   2,369   1,557

==============  =========  ==================================================
stage           time       result
==============  =========  ==================================================
placement       761 s      legalized wire 5.777 m; 5 threads
clock tree      679 s      setup -0.555 ns (TNS -66.0 ns) at ss, hold +0.326
                           ns at ss
global route    1,510 s    overflow 1,843 (48.2% of the derated tracks);
                           setup -5.392 ns at ss before repair, -3.447 ns
                           (TNS -1,964 ns) after; hold +0.263 ns at ss and
                           +0.079 ns at ff; 594 slew and 65 capacitance
                           misses left at ss
detailed route  11,043 s   21 iterations (``ROUTE_END_ITERATION=20``) on 10
                           threads: 48 violations, all shorts (met1 2, met2
                           12, met3 34); 7.64 m of wire, 738,294 vias; 2,065
                           nets over an antenna rule (repaired in the repair
                           stage)
==============  =========  ==================================================

The route converged where route-g's had stalled: below 500 violations by
the tenth iteration, against 2,369, and the iterations stayed at 3 to 7
minutes until the fifteenth. The last six took 10 to 25 minutes each,
working on one spot. The 48 markers that remain are not at the relieved
corners: 46 of them belong to two nets, ``store_data[15]`` and
``store_data[27]`` of bank 0, whose wires cross bank 1's macro on met2 and
met3 from its lower edge (y = 509 um) to its upper edge (y = 925 um) at x =
443 to 528 um, shorting the macro's obstruction and supply. Their
global-route guides already run that way: on met2 straight over bank 1,
from the street at y = 1,040 to 1,070 um down to a cell in the channel
below it (x = 470 to 490 um, y = 500 um), where the macro leaves no track.
The global route is allowed to keep congestion, and these two nets are
what it kept over a macro; the router can only shorten them there. The
way round bank 1 leads through the 15 um west margin or the spine's left
arm, where h2's overflow moved (240 and 101 at the left corners).

Repair stage
------------

``make repair`` (5 threads, ``ROUTE_END_ITERATION=20``) ran on route-h's
routed database and stopped after 2,568 s, so no repaired database exists. Its repair on the extracted
wires went through: 10 buffers and 86 resizes for 210 slew and 37
capacitance misses, 112 buffers and 1,972 resizes for setup, and 77 hold
buffers, which changed 5,450 nets. Those nets' wires were taken out and
routed again by the incremental global route, and the router then stopped
in its first iteration with DRT-1010 (``Unsupported non-orthogonal wire``)
on 80 wires whose two ends differ in both coordinates (by 0.03 to 13 um),
many of them from a macro pin or a port into the core, for example met3
from (1,381.84, 1,854.63) to (1,378.62, 1,854.70) um on a net to bank 6's
left edge. The routed database
is also route-h0's, whose sign-off routing check lists no such wire among
its markers. A rerun of the stage's steps that wrote the database before
the router (after the repair and detailed placement, and again after the
wire removal and the incremental global route) found, with odb's wire path
iterator over every net, no segment whose ends differ in both coordinates
in either database, nor in ``6_route.odb``. As far as that iterator shows,
the router makes these wires itself while it reads or prepares the repaired
database; why is not yet known, and the repair stage (timing, slew, hold and the antenna rounds
on the routed wires) has therefore still not run on a full route.

Sign-off of route-h0
--------------------

Route-h0 is ``make signoff RECORD=--record`` (10 threads, 4,320 s) on a
copy of route-h's routed database without the repair stage, as route-g0 was
on route-g's. The verdict is SIGNOFF OPEN: 21 checks pass, and routing,
antenna, drc, lvs, slack, clocks, electrical and goals (the die area) are
open. The hand-off views were written and each read back
(``route_seventh/final_timing.txt``); the project's checks are in
``route_seventh/own_checks.txt`` and the sign-off command's in
``route_seventh/signoff_checks.txt``.

=========================  ================  ================
figure                     route-g0          route-h0
=========================  ================  ================
global route overflow      3,722             1,843
router violations          2,516 (9 iter.)   48 (21 iter.)
sign-off routing markers   2,456             54 (6 shorts)
DRC (deck)                 not in            5 (3)
LVS                        94 shorts (4)     1 short (4)
func setup at ss (ns)      -3.523            -3.622
setup TNS at ss (ns)       -1,503            -1,611 (904)
setup at tt, ff (ns)       n/a, +3.522       +2.734, +3.647
hold at ss, tt, ff (ns)    -0.110, -0.065,   -0.010 (1 end-
                           -0.050            point), +0.049,
                                             +0.059
slew, capacitance at ss    784, 112          755, 112
antenna nets               2,042             2,065
clock insertion, skew (1)  5.079, 1.445      6.044, 2.317
port skew, clock pin slew  0.573, 383.4 ps   0.615, 580.1 ps
  at tt                    (1,024 pins)      (1,144 pins)
gate-level bench, equiv    pass              pass
power at tt (mW) (2)       109.2             111.4 (143.4)
IR drop, VPWR              1.96 mV (0.11%)   1.96 mV (0.11%)
utilization                18.5%             18.6%
=========================  ================  ================

(1) ``scripts/check_clock_tree.tcl`` at ss on the extracted wires.

(2) Summed from the power check's table of instances, with the workload's
activity; 35.6 mW of it is the macros' Liberty power. In brackets the sign-off
command's own figure, as written to ``runs/signoff.csv``.

(3) m2.2 spacing at (443.1, 910.6) um, on ``store_data[27]`` of bank 0
where it crosses bank 1's upper edge.

(4) Route-h0's one short joins VPWR, VGND and net ``_008523_``, through
that net's met1 short to VPWR at (1,168.2, 1,623.8) um; its 926 faults at
the macros' edges are wires touching bank 1's inner met2, all on the two
store-data nets that cross it (x = 443.21 and 528.31 um). Route-g0 had
1,222 such faults.

The route is now nearly clean, and what sign-off finds in it is what the
router left: the two store-data nets across bank 1 and two met1 shorts to
VPWR. Setup at ss misses by 3.6 ns in the grant loop, as before. Hold now
misses at one scan input by 10 ps, where route-g0 missed at 141 endpoints
at ff. The clock tree got worse: insertion 6.044 ns and skew 2.317 ns,
against 5.079 and 1.445 ns in route-g0, with the macros' clock pins
earliest (bank 3's ``clk0`` at 3.76 ns, the latest flop at 6.03 ns in the
hand-off stage's report); the tree of route-h's placement has not yet been
looked into. The slew misses, the capacitance misses and the antennas are
what the repair stage exists for.
