Ninth pass: guides round the macros, buffers on electrical misses, and an antenna stage
=====================================================================================

Route-h2 was open on routing, DRC and LVS only at two store-data nets of
bank 0 that the global route leads across bank 1, on 2,062 antenna nets,
and on 429 slew misses (``route_eighth.rst``). This pass makes the guide
trial of ``route_eighth.rst`` part of the flow, adds buffers where design
repair leaves electrical misses, and moves antenna repair into a stage of
its own after the routed repair (commits ``6edd477`` and ``7100dff``).
Runs route-h3 (repair and antenna stages on route-h's routed database)
and route-i (every stage from the sources, commit ``1bc819a``) follow.

Changes to the flow
-------------------

- ``detour_macro_crossings`` (``flow/vma/wires.tcl``): for each net
  without wires whose guides cross a macro's interior (two gcells in from
  its edge), a breadth-first search on the 6.9 um gcell grid, with every
  gcell that a macro touches blocked except the net's own pin gcells,
  joins the pins; the path with fewest turns becomes the net's guides,
  rows on met3 and columns on met4, pin gcells li1 to met4. The repair
  stage calls it after its incremental global route, the antenna stage
  before each detailed route, the late change's script before its route,
  and from ``1bc819a`` the route stage before its first detailed route.
- ``buffer_electrical_misses`` (``flow/vma/wires.tcl``): after
  ``repair_design``, each net that still breaks a slew or capacitance
  limit at ss gets one buffer: a buf_8 beside its driver where a logic
  cell drives it, a buf_12 halfway to its loads' centre where a buffer of
  size 8 to 16 drives it already. Output ports count as loads; held
  nets, clock nets and nets driven by a port are left out. The buffer is
  made with odb, because ``insert_buffer`` crashed in the instance-naming
  step on this database.
- Antenna stage (``flow/vma/antenna.tcl``, ``6_repair_route.odb`` to
  ``6_final.odb``): each round runs ``check_antennas`` and puts one diode_2
  at each violating pin, placed at the pin with every other cell locked,
  then legalized (at most 200 sites and 100 rows); it takes out only the
  violating nets' wires, gives them guides over their pins' and diodes'
  gcells, and routes. Rounds repeat up to ``ANTENNA_ROUNDS`` (3 from
  ``7100dff``), then fill.
- A correction to ``route_eighth.rst``: it said the repair stage's
  detailed placement moved repeater ``wire34637`` about 1.1 mm from its
  load. The same stage's detailed placement in route-h3 reported a largest
  move of 9.6 um, so that repeater stood where design repair put it.

The databases and logs of route-h3 were lost with the machine they ran
on; the figures below are those that were read off its logs during the
runs.

Run route-h3: the repair stage with guides round the macros
------------------------------------------------------------

The repair stage of ``6edd477`` run directly (``openroad -threads 8``,
with the committed scripts unchanged) on route-h's routed database, 2,236 s.

- Design repair as in route-h1, then ``buffer_electrical_misses``: 407
  pins on 131 nets still over a limit at ss, 127 of the nets buffered.
  Hold repair: 76 buffers. 1,610 nets changed and lost their wires.
- Guides laid round the macros for 4 nets: ``store_data[15]``,
  ``[27]`` and ``[30]`` of bank 0, and ``store_data[30]`` of bank 4.
- Detailed route: 19,462, 3,058, 2,364, 575, 208, 130, 78, 61, 46, 45,
  28, 26, 26 and 0 violations in 14 iterations. 7.70 m of wire, 747,380
  vias; the router's report is empty.
- An earlier run of the stage with the guides but without the electrical
  buffers routed to 0 violations in 19 iterations (17 minutes; 7.649 m,
  739,805 vias) and then stopped on an error of its own making: its
  script had been changed on disk while OpenROAD was still reading it,
  since a sourced script is read as it runs. No result of it stands.

So the die routes with no router violation after the repair stage once
the crossing nets go round the macros.

Run route-h3: the antenna stage
-------------------------------

``make build/vma/6_final.odb THREADS=8`` in the checkout at ``6edd477``
(two rounds, the default then), on route-h3's routed repair.

==========  ============================  ======  ==========================
round       violating pins (nets)         diodes  detailed route
==========  ============================  ======  ==========================
1           2,778 (2,026)                 2,778   26,684 to 39 violations
                                                  in 30 iterations
2           126 (107)                     126     1,792 to 68 in 30
after       47 (46)                       n/a     68
==========  ============================  ======  ==========================

- 1,061 of round 1's diodes ended outside their pin's gcell after
  legalization, the farthest 98.4 um away.
- All 68 router violations after round 2 lie on one net,
  ``memory[0].bank_unit.sram.store_data[12]``, inside bank 1 (x 586 to
  676 um, y 845 to 925 um; shorts: 18 on met1, 32 on met2, 18 on met3).
  The round took that net's wires out and laid guides over its pins and
  diodes only, so the router reused the net's route-stage guides, which
  cross bank 1. ``7100dff`` therefore lays guides round the macros before
  each round's route, and runs three rounds.
- Antennas fell from 2,062 nets to 46.
- A rerun of the stage at ``7100dff`` and the sign-off of the first
  stage's database were under way when the session ended; neither left a
  result.

An earlier trial of the same stage, on route-h1's routed repair (6
threads): 2,844 diodes on 2,062 nets, router 24,957, 3,163, 2,311, 864,
414, 273 and 238 violations (122 of them route-h1's own, on the two
crossing nets), stopped there.

Run route-i: every stage from the sources
-----------------------------------------

``make build/vma/6_final.odb THREADS=12`` in a checkout at ``1bc819a``
on a new machine, every stage from the sources, with
``ROUTE_END_ITERATION=20`` for the route stage. Synthesis, floorplan,
grid, placement, clock tree and global route gave route-h's figures
exactly, although route-h ran them on 5 threads.

==============  =========  ====================================================
stage           time       result
==============  =========  ====================================================
synthesis       100 s
placement       346 s      HPWL 5.741 m after legalization
clock tree      275 s      setup -0.555 ns (TNS -66.0 ns) at ss, hold +0.326
                           ns at ss (route-h: the same)
global route    638 s      overflow 1,843; setup -3.447 ns (TNS -1,964 ns) at
                           ss after its repair, hold +0.079 ns at ff (route-h:
                           the same)
detailed route  2,217 s    guides laid round the macros for 18 nets; 0
                           violations after 17 iterations; 7.644 m of wire,
                           739,283 vias; 2,053 nets (2,844 pins) over an
                           antenna rule
==============  =========  ====================================================

The route's violations by iteration were 53,606, 34,360, 33,453, 10,104,
3,468, 1,350, 681, 479, 334, 255, 154, 121, 47, 29, 29, 13 and 0, against
route-h's 61,938 in its first iteration and 48 after 21 (3 h 1 min on 10
threads). The detour took in the store-data nets of banks 0, 4 and 7 that
crossed a macro, three clock nets and seven other signal nets.

The repair stage of ``1bc819a`` then stopped in its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin _115788_/RESET_B does not have access point
   Error: repair.tcl, 90 DRT-1231

``_115788_`` is an sdfrtp_1 whose reset net (``net28560``, 20 pins) kept
its wires through the repair; whether a cell placed near it took the
pin's access was not found out (the nearest new cell, a buf_8 of the
electrical fix in the row below, stands 3.2 um from the pin).

- ``300aaea`` caught the error in the stage's session, took out the
  wires of the pin's net and routed again. The second route started from
  the first one's 13,243 violations and reported exactly that count in
  each of its 30 iterations without working on them, then saved the
  database with them. That run was stopped and its database is not used.
- ``832fea7`` routes in a session of its own (``flow/vma/route_session.tcl``,
  called by ``route_in_own_session`` in ``flow/vma/wires.tcl``). The stage
  saves its database before the route; a session that stops on DRT-1231
  hands the pins back, the stage takes out their nets' wires, saves again
  and starts a new session. Each antenna round is now a session of its
  own too, since a session can hold only one database.

Both commits changed ``wires.tcl``, an input of the route stage, only by
procedures that the route stage does not call, so the route stage's
database was kept (its stamp was set back by hand) rather than routed
again for 37 minutes.

The repair stage of ``832fea7`` (1,277 s on 12 threads):

- Design repair: 85 resizes and 10 buffers for 210 slew and 42
  capacitance misses; then 404 pins on 131 nets still over a limit at ss,
  127 of the nets buffered. Hold repair: 64 buffers. 1,542 nets changed
  and lost their wires; guides laid round the macros for 3 of them.
- The first route session stopped on ``_115788_/RESET_B`` as before; the
  stage took out ``net28560``'s wires and the second session routed:
  19,423, 3,238, 2,619, 583, 114, 70, 42, 41, 41, 8, 8 and 0 violations in
  12 iterations. 7.679 m of wire, 746,541 vias.

The antenna stage of ``832fea7`` (12 threads):

==========  ============================  ======  ==========================
round       violating pins (nets)         diodes  detailed route
==========  ============================  ======  ==========================
1           2,762 (2,017)                 2,762   27,364 to 0 violations
2           127 (113)                     127     1,731 to 0
3           55 (54)                       55      690 to 0
after       41 (40)                       n/a     0
==========  ============================  ======  ==========================

1,060 of round 1's diodes ended outside their pin's gcell. With the guides
round the macros before each round, no round left a router violation, and
2,944 diodes stand in the final database.

Run route-i1: sign-off of route-i
---------------------------------

``make signoff THREADS=12 RECORD=--record`` in the checkout at
``548657d`` on route-i's final database (the flow's inputs as at
``832fea7``). The command said SIGNOFF FAIL with routing, DRC and LVS
failed, but each of the three failed only on its pending row ("nothing
fails under the pending row: remove the row"): the routing check, the DRC
deck and LVS found nothing. With those rows removed, ``signoff run
--only routing,drc,lvs`` passed all three (run route-i1r), so the verdict
on the rest stands as SIGNOFF OPEN: antenna, slack, clocks, electrical and
the die-area goal. ``runs/signoff.csv`` is now route-i1's.

=========================  ==================================  ==================================
figure                     route-h2                            route-i1
=========================  ==================================  ==================================
routing check markers      134 (4 shorts, to the supplies)     0
deck DRC                   31                                  0
LVS                        1 short, 863 edge faults            clean
antennas                   2,062 nets                          40 nets (worst ratio 1,062 on met1)
setup, func, ss            -3.615 ns, 900 endpoints            -5.911 ns, 1,017 endpoints, TNS -2,623
setup, func, tt / ff       +2.558 / +3.652 ns                  +2.155 / +3.369 ns
hold, ss / tt / ff         +0.104 / +0.096 / +0.099 ns         +0.110 / +0.091 / +0.095 ns
slew, capacitance at ss    429, 34 (worst 3.561 ns)            301, 19 (worst 7.064 ns, 736 fF)
slew, capacitance at tt    48, 4                               90, 5
clk insertion, skew (ss)   6.047, 2.320 ns                     6.076, 2.341 ns
port skew, tt clock slew   0.617 ns, 1,145 pins (578.45 ps)    0.621 ns, 1,170 pins (573.22 ps)
power (tt), IR drop        143.45 mW, 1.96 mV (0.11%)          143.91 mW, 1.96 mV (0.11%)
utilization                18.7% (640,958 um2)                 18.7% (642,874 um2)
=========================  ==================================  ==================================

The guides round the macros closed routing, DRC and LVS: every fault of
route-h2 was on nets led across a macro. The antenna stage closed all but
40 nets; the three worst ratios are on met1 (1,062, 679 and 417 against
400).

The electrical fix made slew and setup worse. Of the 61 nets over the
slew limit at ss, 30 are driven by the repair stage's electrical buffers.
One buffer a net moves the driving point and leaves the long wire and the
spread loads: ``electrical_net_27`` (a buf_12, five pins over 1,055 um of
height) reads 5.7 ns, and several two-pin nets driven by a buf_8 stay over
the limit. The worst path of the grant loop now passes
``electrical_buffer_2`` (a buf_12 on 818 fF over 370 x 600 um), whose far
load, an a221oi_1, takes 4.195 ns from a 5.1 ns input slew:

.. code-block:: text

     8  818.2888    0.1965    0.4197   13.5876 v electrical_buffer_2/X (sky130_fd_sc_hd__buf_12)
     1    5.4948    0.9942    4.1953   17.7830 ^ _079869_/Y (sky130_fd_sc_hd__a221oi_1)
   ...
                                       -5.9106   slack (VIOLATED)

Other misses are on nets that the repair stage rerouted: ``net24855``,
a buf_2 placed at placement with eleven loads, grew from 754 to 1,262 um
of wire when detailed placement moved two of its loads by a few sites, and
reads 7.064 ns. The next repair needs repeaters along long wires and a
buffer for each cluster of loads, sized from the routed wire, and the
electrical buffer of one per net comes out.

The same timing session on route-i's databases (extracted at ss, scan
ports held at 0) shows that the repair stage itself lost the setup:
-3.606 ns (TNS -1,609 ns) on the route stage's database, -5.829 ns (TNS
-2,589 ns) on the repair stage's.

The late change on route-i
--------------------------

``make eco THREADS=4`` in a checkout of ``548657d`` on a copy of
route-i's final database, beside the sign-off: 184 cells added and 16
replaced (0.264% of the instances, none moved). Its detailed route counted
13,495, 6,154, 5,661, 4,766, 4,414, 4,124, 3,863, 3,730, 3,569 and 3,208
violations in ten iterations round the new cells at the arbiter, and was
stopped there to free its cores. There is still no late-change layout.

Trial route-k: the repair stage with strays planned again
---------------------------------------------------------

The repair stage of ``6a9f3c3`` run directly (8 threads) on a copy of
route-i's routed database. 182 nets whose incremental guides strayed more
than 69 um from their pins, most of them the electrical fix's own nets,
were planned again round the macros with 3 macro-crossing nets. The first
route session stopped on DRT-1231 at ``_115788_/RESET_B`` as in route-i;
the second routed 29,904, 6,568, 5,115, 2,780, 1,809, 1,366, 1,111, 910,
813, 694, 410, 336, 323, 90, 88, 88, 4, 4 and 0 violations in 19
iterations (route-i: 12), with 7.552 m of wire against 7.679 m. Timed in
the same session as above:

==================================  =================  =================  =================
extracted, ss                       route-i, route     route-i, repair    route-k, repair
==================================  =================  =================  =================
func setup                          -3.606 ns          -5.829 ns          -3.331 ns
func TNS                            -1,609 ns          -2,589 ns          -1,353 ns
slew and capacitance violator rows  872                220                77
==================================  =================  =================  =================

With the strays planned again the repair stage gains setup instead of
losing 2.2 ns, and leaves a third of route-i's electrical violators. The
trial has no antenna stage and no sign-off.
