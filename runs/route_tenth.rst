Tenth pass: the chosen clock tree signed off, repeaters on long wires, lifted antenna runs
=========================================================================================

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
--------------------------------------------------------------------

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
