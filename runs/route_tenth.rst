Tenth pass: the chosen clock tree signed off, repeaters on long wires, lifted antenna runs
==========================================================================================

Route-i1 was open on setup, clocks, electrical limits, 40 antenna nets and
the outline (``route_ninth.rst``). Since then the flow carries the clock
tree chosen in ``clock_tree_trials.rst`` (``82ef524``) and the repair
stage's new plan for nets whose guides stray (``6a9f3c3``, trial route-k).
This pass adds two fixes found on route-i's and route-k's databases, and
signs off the whole flow from the route stage on (run route-l).

Trials on the databases of route-i and route-k
----------------------------------------------

Electrical misses left by the repair stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On route-k's extracted wires at ss (``openroad -threads 2``, the repair
stage's database with the SPEF of its measurement), 77 pins on 16 nets
broke the slew or capacitance limit. Of these nets:

- four are repeaters that the repair stage's design repair made itself,
  each a clkbuf_1: ``wire34637`` drives 1,133 um (4.05 ns of slew),
  ``wire34629`` 1,102 um (3.00 ns), ``wire34630`` and ``wire34632`` about
  256 um. The stage's log shows why the resizer chose the smallest
  buffer: ``EST-0027 no estimated parasitics. Using wire load models``. The
  stage read the extracted wires without setting an estimate as the source,
  so the nets it made had no wire in its view.
- five are output ports (``north_overrun[0..3]``, ``north_error``), each
  driven by a buf_12 about 2,240 um away (1,902 um for ``north_error``).
  On the route stage's extracted wires ``north_overrun[1]`` carried 0.67 pF
  of wire and read 0.91 ns of slew at the driver, and 2.24 ns at the port
  after the repair route: the loss is along the wire, on met1 and met2 at
  0.893 ohm/um. The placement estimate read 0.39 pF and no miss at all,
  since the estimate carries no slew loss along a wire.
- five clock-gate outputs of the old tree (gone with ``82ef524``), one
  late-change hook net (held), and single logic nets of 50 to 870 um.

On route-i's routed database (the repair stage's opening, ss only; the first
row is route-k's stage log, at ss and ff):

====================================================  ==========  =========  =========================
design repair                                         resized     buffers    misses after (STA pins)
====================================================  ==========  =========  =========================
as in route-k's stage (extracted wires only)          85          10         not counted
placement estimate as source, then extracted wires    85          10         408
the same, ``-max_wire_length 1000``                   85          374        245
====================================================  ==========  =========  =========================

With the maximum wire length the resizer found 352 long wires (it warns
that below 3,160 um wire delay grows, by its estimate without slew loss).
The worst slack on those wires, new nets at their estimate, went from
-3.606 to -3.409 ns.

Both go into the repair stage (``e3ef686``): the placement estimate is set
as the source before the extracted wires are read, and design repair puts
a repeater at least every 1,000 um. At 1,000 um of met2 the wire's own RC
is about 0.15 ns, which keeps the far end's slew loss well inside the
1.5 ns limit. Removing the fillers after setting the estimate stopped
design repair with ``EST-0104 inconsistent parasitics state``, so the stage
now removes them first.

Antenna pins over the rule round after round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In route-i all 41 pins left after the antenna stage's three rounds had
been over the rule in the second and third rounds as well (77 of round 2's
127 pins had been in round 1). Each had diodes from those rounds 2.5 to
6.4 um away, yet its met1 side-area ratio stayed between 417 and 1,643
against 400. The net's guides show why: ``net32431`` runs one met1 guide
of 248 um straight into ``place31562/A``, and the router joined the diodes
to the net elsewhere, so the gate sees the whole met1 run alone.

The antenna stage now lifts such runs (``e3ef686``): for a pin over the
rule in the previous round too, each of its net's guides longer than one
gcell, on a layer over the rule, moves up two layers (met1 to met3, met2 to
met4), with the layer itself and the one between kept in the run's end
gcells for the vias. The check's report parser also reads each violation's
layer.

Trial on route-i's third-round database (``openroad -threads 3``, rounds 4
to 6 of the stage's code, reports of round 3 as the previous round):

=====  ============================  ===========================  ============
round  pins over the rule (nets)     change                       router
=====  ============================  ===========================  ============
4      41 (40)                       40 nets lifted, 294 runs;    0 violations
                                     41 diodes
5      1 (1), on met2, new           1 diode                      0 violations
6      0                             (check only)
=====  ============================  ===========================  ============

Round 4 routed to 0 violations in 7 min 49 s. The stage now runs four
rounds (``ANTENNA_ROUNDS``, from three), since a lift can leave a new pin
for the next round's diode.

Run route-l: the flow of ``82adc0d`` from the route stage's inputs on
---------------------------------------------------------------------

``make build/vma/6_route.odb THREADS=12``, then
``make build/vma/6_repair_route.odb THREADS=12`` and
``make signoff THREADS=12 RECORD=--record`` in a checkout of ``82adc0d``
(repair and antenna stages as committed there). The build folder started
from route-j's: the content stamps of synthesis, floorplan, grid,
placement and clock tree were equal to route-j's, so those databases were
kept (route-j: 3 threads, ``82ef524``'s clock tree); the global route and
everything after it ran again, since ``6a9f3c3`` changed the routing
section of the setup.

Clock tree (route-j's database): setup -0.555 ns at ss (TNS -69.8 ns),
hold +0.098 ns at ff.

Global route (626 s): overflow 1,986 (48.9% of the derated met1 to met4
tracks), 9.598 m; after its repair, setup -2.382 ns at ss (TNS -1,045 ns),
hold +0.102 ns at ff. The same figures as route-j's.

Route stage (3,579 s): guides laid round the macros for 19 nets, 0 router
violations after 21 iterations, 7.771 m, 764,196 vias, the same wire
length and via count as route-j's at 3 threads.

Repair stage (first attempt stopped in design repair with ``EST-0104``,
fixed in ``82adc0d``; the stage then ran 11,430 s):

- extracted wires of the route stage: setup -1.979 ns at ss (TNS
  -743.3 ns), hold +0.323 ns at ss and +0.071 ns at ff;
- design repair: 231 slew and 44 capacitance misses, 390 long wires; 93
  cells resized and 418 buffers on 597 nets (route-i: 85 and 10);
- ``buffer_electrical_misses``: 268 pins on 104 nets still over a limit,
  104 buffered; hold repair: 31 buffers;
- 3,761 nets changed (route-i 1,542); 462 nets' guides strayed more than
  69 um from their pins, and guides were laid afresh round the macros for
  558 nets;
- the detailed route stopped once with DRT-1231 on ``_115788_/RESET_B``
  and its net's wires were taken out (as in route-i); the second session
  went 77,091, 17,656, 13,284, 7,216, 4,904, 3,587, 2,707, 2,088, 1,791,
  1,611, 1,180, 802, 674, 244, 179, 112, 74, 74, 32, 22, 18, 18, 5, 5, 3,
  3, 2, 2, 0 violations in 29 iterations (from the twelfth on, about 12
  minutes each with one thread busy), 7.652 m, 791,717 vias.

Measured on the repaired database beside the flow (the stage's extraction
script at ss, then ``open_timed_database`` and
``scripts/check_clock_tree.tcl`` on that SPEF, 3 threads):

=============================  ===========  ===========  ===========
figure at ss, extracted        route-i      route-k      route-l
=============================  ===========  ===========  ===========
func setup WNS (ns)            -5.829       -3.331       -1.841
func setup TNS (ns)            -2,589       -1,353       -604.9
slew and capacitance rows      220          77           192
worst slew (ns)                (7.06) [1]_  4.07         1.92
clk insertion / skew (ns)      6.045/2.309  n/a          4.859/1.282
=============================  ===========  ===========  ===========

.. [1] route-i1's sign-off figure after the antenna stage.

Route-l's rows are small misses: the worst is 1.92 ns against 1.5 ns
(``_084325_/Y`` and its loads), and 175 distinct cells; many are the
scan-enable inputs (SCE) of the clock-gate copies of queue 1, which the new
tree makes in larger number. The worst setup endpoint is
``_114313_/D`` (-1.84 ns), in the grant loop as before.

Route-l's antenna stage (``make signoff`` at ``82adc0d``; stopped in its
third round):

=====  ======================  ==========================  ========================
round  pins over rule (nets)   change                      router
=====  ======================  ==========================  ========================
1      2,617 (1,977)           2,617 diodes                3 violations after 30
                                                           iterations (85 min)
2      135 (109)               58 nets lifted, 265 runs;   3 violations at the end
                               135 diodes
3      7 (6)                   2 nets over again, nothing  stopped: DRT-0206
                               to lift; 7 diodes           (checkConnectivity)
=====  ======================  ==========================  ========================

Route-i's stage had 2,762, 127 and 55 pins over the rule in its three
rounds, so the lift took the third round from 55 pins to 7. The third
round's detailed route reached 20 violations and then stopped in its
connectivity check on ``net31241``: "1 pin not visited", 88 guides, at
its driver ``place31245/X``. The net was over the rule in rounds 1 and 2
and was lifted in round 2. Its driver stands 77 um from the west die
edge, and its 12 flop loads and 2 diodes lie 110 to 140 um east of it and
230 to 280 um south. In
the round's placed database every one of its pins has li1, met1 and met2
guides in its gcell, so an uncovered pin gcell is not the cause, and the
cause has not been found. The make run stopped there (``make: ***
[build/vma/6_final.odb] Error 1``), so route-l has no final database, no
fill, GDS, hand-off views or sign-off, and the two rounds' 3 router
violations were not examined.

The cause, found later: the third round's legalization had moved one of
``net31241``'s diodes off the wire that joined it (next section).

Route-l's antenna stage again: route-l1 and route-l2
----------------------------------------------------

Both resume the stage on route-l's own databases (``ANTENNA_FIRST_ROUND``,
from ``bfea213``), so the route and repair stages' databases stay route-l's.
``bfea213`` and ``70a5b80`` change ``flow/vma/wires.tcl``, whose text the
route and repair stages' content stamps include; their stamps were
refreshed by hand and their databases kept, since the changed code acts
only where a route fails or in the antenna stage, and neither stage's route
had failed. A clean build runs every stage.

Route-l1 (``make signoff THREADS=12 RECORD=--record ANTENNA_FIRST_ROUND=3``
at ``bfea213``, which adds a mend for DRT-0206 to the route sessions):

- round 3 (7 pins on 6 nets) routed without the connectivity stop this
  time and ended with 2 router violations after 30 iterations, the same
  two as rounds 1 and 2 left: a met1 short between bank 4's
  ``store_data[20]`` and ``store_data[21]``, and a met1 spacing miss of
  ``store_data[26]`` to bank 1's obstruction, at (699.3, 926.4) um, the
  top right corner of bank 1's macro, whose met1 and met2 obstruction
  reaches 1 um beyond the macro. The three nets' guides ran along the
  macro's top edge on met1, in the gcell row that the macro overlaps by
  0.8 um;
- round 4: 2 pins on 2 nets, both over again and on met1 and met3,
  nothing lifted; the route kept the same 2 violations; round 5 checked 2
  pins on 2 nets;
- the finish stage read func setup -1.878 ns at ss, hold +0.088 ns at ff;
- the views check (``scripts/check_views.py``) failed on every corner's
  SPEF: "2 loaded drivers have no parasitics, place31194/X
  antenna_diode_1439/DIODE". Its net, ``net31190``, had a wire, but the
  extracted net lacked the diode's pin: the diode stood at x = 121.90 um,
  and its wire ended at the diode's first place, x = 122.82 um.

The cause: each round locked every placed cell except the diodes, so the
earlier rounds' diodes were free to move when the new ones were
legalized, and the nets they left were not routed again. Diode places
compared between each round's input and its legalized database:

==============================  ===============  ============================
round                           earlier diodes   nets, among them
                                moved
==============================  ===============  ============================
2 (input: round 1's database)   37               ``net31241``, ``net31190``
3                               7                ``net31241``, ``net29796``
4                               5                ``net29079``, ``net29796``
==============================  ===============  ============================

So route-l's DRT-0206 on ``net31241`` was a diode moved off its wire in
the third round, and route-l1 carried up to 49 such moved diodes into its
final database; the router's connectivity check stopped route-l on one of
them, route-l1's views check caught the one whose driver lost its
parasitics, and the others were not counted. ``70a5b80`` locks every placed cell except the
round's new diodes, routes again the nets of any cell that moves all the
same (none moved in route-l2's rounds), and plans round the macros the
nets that the previous round's router left in violation
(``detour_macro_crossings`` with those nets named), since for them the
router kept its own failing solution round after round.

Route-l2 (``make signoff THREADS=12 RECORD=--record ANTENNA_FIRST_ROUND=2``
at ``70a5b80``, from round 1's database of route-l, which had no earlier
diodes to move; antenna stage 1,170 s):

=====  ======================  ==============================  =======================
round  pins over rule (nets)   change                          router
=====  ======================  ==============================  =======================
2      135 (109)               58 nets lifted, 269 runs; 135   0 violations in 7
                               diodes; 5 nets of round 1's     iterations
                               router report planned round
                               the macros
3      5 (4)                   2 over again, nothing lifted;   0 violations in 6
                               5 diodes
4      2 (2)                   2 over again, on met1 and       0 violations in 4
                               met3, nothing lifted; 2 diodes
5      2 (2)                   (check only)
=====  ======================  ==============================  =======================

The routed and filled database has 2,759 diodes, 7.661 m of wire and
800,692 vias; no cell other than the rounds' own diodes moved.

Sign-off of route-l2
--------------------

The views check passed (0 failures; 294 drivers without parasitics, none
loaded). The project's checks and ``signoff run signoff/vma.toml --record``
(summary in ``route_tenth/signoff_summary.txt``):

=====================================  ======================  =====================
figure                                 route-i1                route-l2
=====================================  ======================  =====================
verdict                                SIGNOFF FAIL [2]_       SIGNOFF OPEN
func setup at ss, extracted            -5.911 ns, TNS -2,623   -1.880 ns, TNS -621
                                       (1,017 endpoints)       (737 of 18,449)
func setup at tt, ff                   +2.155, +3.369 ns       +3.402, +4.112 ns
hold, worst over modes and corners     +0.091 ns (tt)          +0.089 ns (ff)
clk insertion, skew (project check)    6.076, 2.341 ns         4.880, 1.300 ns
port skew, clock pin slew at tt        0.621 ns, 1,170 pins    0.411 ns (met), 10
                                       over (573 ps)           pins over (378 ps)
ring_clk insertion, skew               0.845, 0.106 ns         0.840, 0.104 ns
slew, capacitance pins at ss           301 and 19              193 and 17
worst slew at ss                       7.064 ns                1.912 ns
antenna nets                           40 (worst 1,062)        2 (429.8 on met1,
                                                               414.4 on met3)
router, DRC deck, LVS                  0, 0, clean             0, 0, clean
utilization (project check)            18.7%                   20.2%
cell area in the sign-off count        650,241 um2             698,609 um2
power at tt, IR drop                   143.9 mW, 1.96 mV       158.5 mW, 1.96 mV
wire                                   7.686 m                 7.661 m
=====================================  ======================  =====================

.. [2] Only because the pending rows of routing, DRC and LVS were still
   listed; with them removed the verdict was SIGNOFF OPEN (route-i1r).

Open in route-l2, each with a pending row: antenna (2 nets, 7% and 4%
over the rule; both were over in rounds 3 and 4 beside their new diodes,
and the lift moves neither met3 nor met1 runs inside one gcell), setup
(``_116020_/Q`` to ``_114313_/D``, -1.880 ns: the path runs 13.25 ns
through the grant and ``slot_arb.commit[0].load_commit_buffer``, a buf_4
on 268 fF, and its launch clock arrives 0.60 ns after the capture clock,
0.45 ns after the pessimism removal;
``route_tenth/setup_worst_ss.txt``), the clock tree's insertion and skew
and 10 clock pins over 150 ps at tt, electrical (193 slew pins, worst
1.912 ns at ``_084326_/A``, many of them the scan-enable inputs of queue
1's clock-gate copies; ``route_tenth/slew_worst_ss.txt``), the reserve
(every load-commit net -1.880 to -0.824 ns against +2.5 ns), the die area
and the utilization.

Trial: load clusters for the electrical misses (trial elec-l2)
--------------------------------------------------------------

Route-l2's 210 slew and capacitance rows at ss lie on 27 nets of three
kinds: four clock-gate enable and scan-enable nets, each a buf_16 of the
repair stage driving 36 to 67 gate copies spread over up to 440 x 820 um
(``net34831``: 44 pins over); logic cells of size 0 to 2 on 100 to 730 um
of wire (``_029821_``, an o221ai_2, to two loads 214 um away); and buf_2
repeaters on 550 to 650 um. The repair stage's one buffer a net cannot
mend the first kind, and the second and third arose in its own route.

``scripts/electrical_trial.tcl`` (as committed in ``dc1c3ed``, 4 threads,
on a copy of route-l2's final database with its ss and ff SPEF):
each net over a
limit gets a buf_8 beside a logic driver, and its loads are split by a
200 um grid, each grid cell with loads of a net that spans more than one
getting a buf_4 (buf_8 above eight loads) at its loads' centre; the new
cells are legalized with every other cell locked, the changed nets go
through the incremental global route and the route session, and the result
is extracted at ss and ff and timed.

=================================  ===================  ====================
figure                             route-l2 (base)      trial elec-l2
=================================  ===================  ====================
nets changed, buffers added        -                    27, 81
slew and capacitance rows at ss    210                  0
func setup at ss (WNS)             -1.880 ns            -1.884 ns
hold, worst of ss and ff           +0.087 ns            +0.088 ns
router                             0                    0 after 28
                                                        iterations (2,394 at
                                                        the first, 60 min)
wire, vias                         7.661 m, 800,692     7.666 m, 801,661
antenna check (router's)           2 nets               8 nets: 6 new, on
                                                        the new trunks (met3,
                                                        one met4)
=================================  ===================  ====================

The rows at ss are counted in the same report as the base's 210
(``report_check_types -max_slew -max_capacitance -violators``), which
lists none after the trial. So clusters mend every electrical miss for
4 ps of setup, but their trunks bring new antenna pins: the fix belongs
before the antenna stage, as a stage of its own on the repaired and
extracted wires (next section). Its route took 28 iterations
for 135 nets, in the same congestion as the repair stage's slow tail.

The two antenna nets left in route-l2, from its final database:

- ``net29079`` (one buf driving 17 gates over 310 x 140 um): after its
  lift every met1 guide is a single gcell, yet the router laid met1 runs
  of 35 to 52 um off its guides, one of them (606 to 658 um at y = 1,418
  um) on the side of ``_071914_/A1``. Its four diodes stand within 2.5 um
  of that pin, so the router joins them to the net without a met1-level
  path to that run. The lift does not reach met1 that the router lays off
  its guides.
- ``net29796`` (``place29800/X`` to bank 0's ``addr1[3]``): 300 um of met2
  and 507 um of met4 in the 15 um west margin beside the macro, and 67 um
  of met3 at the driver's end; its four diodes stand 98 um below the
  pin's lower edge, where the legalization put them. The lift does not
  move met3.

The electrical stage (run elec-l3)
----------------------------------

The trial's edits are now a flow stage between the repair and antenna
stages (``flow/vma/electrical.tcl``, ``make build/vma/6_electrical.odb``):
the repaired route is extracted in a session of its own at ss and ff, each
net over a slew or capacitance limit at ss gets the trial's buffers (hook,
clock and port nets are left and listed), the new cells are legalized with
every other cell locked (the stage stops if one moves), and the changed
nets are planned and routed as in the repair stage. The antenna stage now
reads the stage's database, and its first round plans round the macros the
nets that the stage's router left in violation.

Run elec-l3 is ``make build/vma/6_electrical.odb THREADS=12`` with the
stage as committed in ``a4a1e8d``, on route-l's repaired database
(2,370 s):

- 191 rows over a limit at ss on 25 nets, no port; 78 buffers on the 25
  nets; guides round the macros for 19 nets; the incremental global route
  finished with congestion;
- the route went 2,575, 722, 644, 347, 322, 296, 237, 167, 105, 68, 67,
  67, 15, 15, 9, 9, 8, 8, 8 and then 5 violations for its last eleven
  iterations, and ended at its limit of 30 with 5 violations on 7 nets
  (``cluster_net_19``, store-data nets of banks 0 and 4, ``net26924``,
  ``net27022``, ``net27029``); 7.657 m, 792,487 vias;
- measured beside the flow (``flow/vma/extract.tcl`` at ss and ff, then
  ``scripts/electrical_trial.tcl``): 0 slew and capacitance rows at ss,
  func setup -1.841 ns at ss, hold +0.095 ns; the router's antenna check
  finds 2,614 pins on 1,979 nets, against 2,617 on 1,977 on the repaired
  database, which the antenna stage's first round takes up.

The antenna stage and a sign-off on this database have not run: the next
run is ``make signoff`` from here, whose antenna stage starts on the
stage's database and replans its 7 nets in its first round.
