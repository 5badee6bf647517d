Eighth pass: the repair stage on route-h's routed database
==========================================================

Route-h's repair stage had stopped in its detailed route with DRT-1010
("Unsupported non-orthogonal wire") on 80 wires, although the database it
gave the router held no diagonal segment (``route_seventh.rst``). This pass
finds the cause, mends the stage and runs it (run ``route-h1``), then runs
sign-off on its final database (run ``route-h2``).

Why the router read diagonal wires
----------------------------------

- The router writes every segment as a path of two points. Route-h's routed
  database has no path of more than two points (a scan with odb's wire
  decoder over every net).
- The repair stage extracted the wires in its own session. The extractor
  orders each net's wire into connected paths of many points and writes
  them back: 96,293 such paths after one extraction of the same database
  (same scan), 129,029 in the stage's database after its detailed
  placement.
- The router's wire reader ends a straight run only where the next point
  is a plain one. Where a path turns and the point after the turn carries
  an extension, it joins the two segments into one whose ends differ in x
  and y. ``flow/vma/wires.tcl`` finds such turns: 530 nets in the stage's
  database after detailed placement, among them the 80 of the error, and
  none in route-h's routed database.
- Beyond the error, the reordered wires disturb the router's view of the
  unchanged nets: with the extraction in the routing session and only the
  530 nets' wires taken out, the first 30% of the first iteration counted
  406,972 violations; with the extraction in a session of its own
  (``flow/vma/extract.tcl``), 12,738 at the same point.

Changes to the stage
--------------------

- Extraction for repair runs in a session of its own that writes only
  SPEF; the scan for misread turns runs before every detailed route of the
  repair and ECO stages and takes out any wire it finds (0 nets in route-h1).
- The nets named in the route stage's router report (two store-data nets
  of bank 0 across bank 1 and two met1 shorts to VPWR in route-h) lose
  their wires and get a fresh global route.
- No setup repair: with it, the stage resized 1,972 cells and added 112
  buffers for an unchanged worst slack (-3.762 to -3.761 ns, on paths from
  the scan enable, which the stage leaves free for hold repair), and the
  5,450 nets it disturbed left 1,511 router violations after 11 iterations
  (route-h itself: 334 after 11). Without it, 689 nets change.
- The routed repair is saved (``6_repair_route.odb``) before the antenna
  rounds. The first antenna round of a run put 12,669 diodes in, and the
  detailed route after it stopped with DRT-0352 ("Input route guides are
  congested"), which lost that run's routed repair.

Run route-h1: the repair stage
------------------------------

``make repair`` in a checkout at ``8f903f7`` on route-h's routed
database, 12 threads, ``ROUTE_END_ITERATION=20`` and
``ANTENNA_ROUTE_ROUNDS=0`` on the command line (the antenna round is left
out, see below), 1,923 s.

- Design repair: 10 buffers and 86 resizes for 210 slew and 37
  capacitance misses. Hold repair: 76 buffers (worst -0.010 ns to +0.100 ns
  in the stage's own view). 689 nets changed and lost their wires.
- The misread scan found 0 nets; the four nets of route-h's router report
  were planned again.
- Detailed route: 5,983 violations after the first iteration, 275 after
  the fourth, 122 after 21 (about 1 to 2 minutes an iteration). Every one
  of the 122 is on ``memory[0].bank_unit.sram.store_data[15]`` or ``[27]``
  against bank 1's obstruction or its supply pins
  (``route_eighth/repair_drc_summary.txt``): the fresh global route of the
  two nets led them across bank 1 again. Route-h's two met1 shorts to VPWR
  are gone. 7.648 m of wire, 739,700 vias.

The antenna round
-----------------

- In the stage's session, the first antenna round (``repair_antennas``,
  one iteration, margin 30) put 12,669 diodes in for 2,062 nets, and the
  detailed route after it stopped with DRT-0352 ("Input route guides are
  congested"): the router refuses any guide flagged congested, and the
  round's own re-route flagged them in a session whose global route had
  overflow.
- A trial of the round in a session of its own on ``6_repair_route.odb``
  (2 threads for the repair, 6 for the route): 0 of 857,743 guides flagged
  after the same 12,669 diodes, so the router started; but the round had
  rerouted the diode nets globally (7.43 m of wire left in place against
  7.648 m), and the first iteration counted 82,063 violations, more than
  route-h's own first iteration (61,938). The trial was stopped there.
- So antennas stay open: 2,062 nets. One diode beside each gate that a
  long net reaches, placed into the fill without moving cells and routed
  with the nets' wires kept, is the next thing to try.

Run route-h2: sign-off after the repair stage
---------------------------------------------

``make signoff THREADS=8 RECORD=--record`` on route-h1's database.
SIGNOFF OPEN, 21 checks pass (as in route-h0); open: routing, antenna,
drc, lvs, slack, clocks, electrical, goals (die area). 3,249 s for the
sign-off command, after the finish stage (431 s) and the project's checks.
``runs/signoff.csv`` is now route-h2's.

=========================  ==================================  ==================================
figure                     route-h0 (no repair stage)          route-h2 (after the repair stage)
=========================  ==================================  ==================================
setup, func, ss            -3.622 ns, 904 endpoints            -3.615 ns, 900 endpoints, TNS -1,604
setup, func, tt / ff       +2.734 / +3.647 ns                  +2.558 / +3.652 ns
hold, ss / tt / ff         -0.010 / +0.049 / +0.059 ns         +0.104 / +0.096 / +0.099 ns
slew, capacitance at ss    755, 112 (worst 2.884 ns)           429, 34 (worst 3.561 ns)
antennas                   2,065 nets                          2,062 nets
routing check markers      54 (6 shorts between nets)          134 (4 shorts, all to VPWR, VGND)
deck DRC                   5                                   31
LVS                        1 short, 926 edge faults            1 short, 863 edge faults
clk insertion, skew (ss)   6.044, 2.317 ns                     6.047, 2.320 ns
port skew, tt clock slew   0.615 ns, 1,144 pins (580.1 ps)     0.617 ns, 1,145 pins (578.45 ps)
power (tt), IR drop        143.4 mW, 1.96 mV                   143.45 mW, 1.96 mV (0.11%)
utilization                18.6%                               18.7% (640,958 um2)
=========================  ==================================  ==================================

- Every routing marker, DRC violation and LVS fault of route-h2 lies on
  the two store-data nets of bank 0 at bank 1's edges; the rest of the
  die routes clean. Their drivers sit in the street and their loads at
  bank 0's upper edge, behind bank 1, and the global route of both runs
  crosses the macro rather than the crowded channels around it. The
  remedy lies in placement (the drivers of bank 0's store data beside
  bank 0) or in a guide that the fix stage lays round the macro.
- Hold now passes at every corner in both modes.
- Slew got fewer misses and a worse worst: ``wire34637``, a clkbuf_1
  repeater that design repair added, stands at (1,177.6, 2,320.2) um and
  drives one scan input at (1,469.2, 1,482.4) um, about 1.1 mm away; the
  stage's detailed placement may move a cell up to 1,500 sites and 300
  rows, and moved it there. The repair stage needs a displacement bound
  near the repeater's own wire length, and a repair pass after placement.
- Setup is unchanged: the grant loop.
- The late change's script ran on route-h1's database in a trial on 4
  threads alongside the sign-off and was stopped after its detailed
  route's third iteration (4,779 violations, in the arbiter's centre where
  its 184 cells go; a first run of the same script on route-h0's database
  had 3,528 after four iterations). No late-change layout exists.

Trial: guides round bank 1
--------------------------

``scripts/detour_trial.tcl`` on route-h1's ``6_repair_route.odb`` (6
threads): the two store-data nets lose their wires and guides and get new
guides from the driver's gcell east on met3 to the gcell column just right
of bank 1 (x 703.8 to 710.7 um), down that column on met4 to the channel
between banks 0 and 1, and west along the channel on met3 to the load's
gcell. The detailed router then counted 177, 22, 10, 5, 5 and 0 violations
in six iterations (about 7 minutes), with 7.649 m of wire (+0.95 mm) and
739,795 vias. So the die routes without a router violation once these two
nets go round the macro. The trial's database has no fill and no sign-off;
the guides are laid for these two nets by hand-picked gcells, and making
them part of the repair stage (from the macro's outline and the nets'
pins) is the next step.
