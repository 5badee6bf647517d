Runs
====

Each row is one flow run that decided something. Commits name the state of
every input. Timing is at ss_100C_1v60 with ideal clocks before the clock
tree, 5% derates and 0.375 ns setup uncertainty, from placement parasitics.
Area is standard-cell area without taps, and utilization is by the plan's
formula ``cell_area / (core_area - macro_area)``.

==========  ========  ==============  =========  ========  =======  ===========  =========  =================
run         commit    stage           WNS (ns)   TNS (ns)  hold     overflow     DRC        area (um2), util
==========  ========  ==============  =========  ========  =======  ===========  =========  =================
synth-q     fbe3452   synthesis       n/a        n/a       n/a      n/a          n/a        453,217 at 3 rows
place-a     (1)       placement       +0.335     0.000     +0.283   see (2)      n/a        n/a
place-b     4aaee12   placement       +0.344     0.000     +0.286   474,575 (2)  n/a        583,209, 49.3%
trials      (3)       global route    n/a        n/a       n/a      (3)          n/a        n/a
route-a     (4)       sign-off (6)    -12.516    -7,772    -0.054   106,268      42,187     606,145, 29.1%
route-b     (4)       detailed (5)    n/a        n/a       n/a      301,298      4,705,026  606,464, 51.2%
wires       642f461   global route    n/a        n/a       n/a      (7)          n/a        n/a
route-c     (8)       sign-off (9)    -13.472    -8,285    -0.103   211,566      153,251    583,227, 43.1%
trials-2    (10)      global route    n/a        n/a       n/a      (10)         n/a        n/a
route-d     (11)      sign-off (12)   -11.304    -7,326    -0.033   14,078       50,449     575,422, 25.4%
trials-3    (13)      global route    n/a        n/a       n/a      (13)         n/a        n/a
route-e     (14)      detailed (15)   -1.882     -173.7    +0.056   2,284        19         571,310, 16.6%
route-e0    (14)      sign-off (16)   -13.492    -7,153    -0.262   2,284        3          571,310, 16.6%
route-f     (17)      global rt (18)  -3.246     -1,527    +0.043   3,722        1,041      n/a
route-g     (19)      detailed (20)   -3.246     -1,527    +0.043   3,722        2,516      n/a
route-g0    (19)      sign-off (21)   -3.523     -1,503    -0.110   3,722        (22)       634,715, 18.5%
trials-4    (23)      global route    n/a        n/a       n/a      (23)         n/a        n/a
route-h     (24)      detailed (25)   -3.447     -1,964    +0.079   1,843        48         n/a
route-h0    (24)      sign-off (26)   -3.622     -1,611    -0.010   1,843        5 (27)     639,930, 18.6%
route-h1    (28)      repair (29)     n/a        n/a       n/a      n/a          122        n/a
route-h2    (28)      sign-off (30)   -3.615     -1,604    +0.096   n/a          31 (31)    640,958, 18.7%
route-h3    (32)      repair (33)     n/a        n/a       n/a      n/a          0          n/a
route-h3    (32)      antenna (34)    n/a        n/a       n/a      n/a          68         n/a
route-i     (35)      final (36)      -3.447     -1,964    +0.079   1,843        0          n/a
route-i1    (35)      sign-off (37)   -5.911     -2,623    +0.091   1,843        0 (38)     642,874, 18.7%
route-l     (39)      repair (40)     -1.841     -604.9    +0.071   1,986        0          n/a
route-l1    (41)      views (42)      -1.878     -620.7    +0.088   1,986        2          n/a
route-l2    (41)      sign-off (43)   -1.880     -621      +0.089   1,986        0 (44)     691,705, 20.2%
elec-l2     (45)      trial (45)      -1.884     n/a       +0.088   n/a          0          n/a
eco-l2      66aa92a   eco route (46)  n/a        n/a       n/a      (46)         8,546      n/a
elec-l3     (47)      stage (47)      -1.841     n/a       +0.095   n/a          5          n/a
route-m     c82617a   route (48)      -2.382     -1,045    +0.102   1,986        0          n/a
elec-m1     1b58ea0   trial (49)      -1.979     n/a       +0.100   n/a          2          n/a
route-m     1b58ea0   electrical (50) -1.841     -595.4    +0.101   n/a          2          n/a
route-m     d820f43   sign-off (51)   -1.902     -610.6    +0.098   1,986        4 (51)     693,339, 20.2%
eco-m       (52)      eco route (52)  n/a        n/a       n/a      n/a          5,780      n/a
==========  ========  ==============  =========  ========  =======  ===========  =========  =================

(1) The flow of ``4aaee12`` without the dont-touch on the load-commit
drivers. Repair merged each load-commit net into its neighbour, so the
reserve could not be measured (``place_first/reserve_lost_nets.txt``).

(2) Total overflow of the global route estimate after placement, 152% of
the derated tracks, in ``place_first.rst``.

(3) Short placement and global route trials of the netlist, in
``congestion_trials.rst``; they chose the per-lane store data and the margin
keep-outs.

(4) RTL of ``85a7470`` with the flow as committed up to ``14be096``, except
that the scan chains were stitched before ``3fb403f`` and so may end on a
flop without reset. ``route-a`` is the enlarged outline of 1,841.2 x 2,393.56
um, ``route-b`` the planned one. ``route-b`` has no timing beyond the clock
tree's. The area is
cell area after the clock tree. Both in ``route_first.rst``.

(5) The first iteration of the detailed route, whose count is the router's
own; the run was stopped in its second iteration and has no final database.

(6) One iteration of detailed routing, then fill, the hand-off views and the
sign-off command: timing from its extracted parasitics at ss_100C_1v60 in
the functional mode, hold the worst over all corners and modes, DRC the
sign-off routing check's markers (the router counted 581,768, the DRC deck
58,100 on the GDS). Global-route
timing of the same run was -1.383 ns setup and +0.041 ns hold at ff.

(7) Short placement and global route trials on the set outline, in
``wire_trials.rst``; they chose to remove the synthesis buffers and to place
without a repair before placement.

(8) ``make signoff`` on a clean clone, with the flow of ``7de21d4`` from
placement on and synthesis, floorplan and grid from ``642f461``, whose inputs
to those stages are the same. The set outline of 1,679.8 x 2,183.74 um.
In ``route_second.rst``.

(9) One detailed-route iteration, then fill, the hand-off views, the GDS, the
project's checks and the full sign-off command. Timing from its extracted
parasitics at ss_100C_1v60 in the functional mode, hold the worst over all
corners and modes, DRC the deck's count on the GDS (the router counted
1,713,202 violations). Global-route timing of the same run was -2.220 ns
setup at ss and +0.058 ns hold at ff.

(10) Placement, clock tree and global route trials on the set outline and on
three larger ones, in ``outline_trials.rst``; they chose the working outline
and the route adjustments.

(11) ``make signoff`` on a clean clone on the working outline of 1,879.8 x
2,443.74 um, with the flow and RTL of ``00f6e78`` (synthesis to clock tree
from ``1124439``, whose inputs to those stages are the same),
``ANTENNA_ITERATIONS=0`` and ``ROUTE_END_ITERATION=1`` on 14 threads. In
``route_third.rst``.

(12) Two detailed-route iterations, then fill, the hand-off views, the GDS,
the project's checks and the full sign-off command. Timing and DRC as in
(9); the router counted 384,225 violations. Global-route timing of the same
run was -0.776 ns setup at ss and +0.020 ns hold at ff.

(13) Placement, clock tree and global route trials of the lane-gated queue
(the data-flow attempt, not kept), of cell padding and density, and of
outlines up to 2,279.8 x 2,963.74 um, in ``dataflow_trials.rst``; they
chose the route outline of 2,104.8 x 2,736.24 um, the padding, the density
of 0.35 and the route adjustments of ``367db3d``.

(14) ``make route`` on a clean clone on the route outline of 2,104.8 x
2,736.24 um, with the RTL of ``4973a12`` and the flow of ``367db3d`` on 12
threads, ``ANTENNA_ITERATIONS=0`` and ``ROUTE_END_ITERATION=20``. route-e0 is
``make signoff`` on a copy of its routed database without the repair stage,
with 46 clock nets renamed as ``367c4c6`` does. In ``route_fourth.rst``.

(15) Twenty detailed-route iterations; timing and hold are the global
route's (ss, ff), DRC the router's count.

(16) The project's checks and the full sign-off command on route-e's routed
database without the repair stage. Timing from its extracted parasitics at
ss_100C_1v60 in the functional mode, hold the worst over all corners and
modes, DRC the deck's count on the GDS.

(17) ``make route`` on a clean clone on the route outline, with the RTL of
``4973a12`` and the flow of ``b9980cf`` (fitted wire load, repair on the
global route's wires, five antenna rounds at global route); synthesis taken
from route-e, whose inputs are unchanged. In ``route_fifth.rst``.

(18) Timing and hold after the repair at global route (ss, ff); DRC is the
router's count after 12 iterations, when the run ended with its machine.

(19) ``make route`` in a checkout at ``c632d31`` on the route outline,
every stage from the sources (8 threads to the clock tree, then 14), with
``ROUTE_END_ITERATION=8`` after a first detailed route of 30 iterations was
stopped in its twelfth. route-g0 is ``make signoff RECORD=--record`` on a
copy of its routed database without the repair stage. In
``route_sixth.rst``.

(20) Eight detailed-route iterations; timing and hold are the global
route's after its repair (ss, ff), DRC the router's count.

(21) The project's checks and the full sign-off command on route-g's routed
database without the repair stage. Timing from its extracted parasitics at
ss_100C_1v60 in the functional mode, hold the worst over all corners and
modes.

(22) The deck's DRC had not ended when the record was written.

(23) Global-route trials on route-g's netlist against the stalled corners:
turned macros (h1), relief at the right column's street corners (h2), both
(h3), relief at all four (h4); h2 was kept. In ``route_seventh.rst``.

(24) ``make route`` in a checkout at ``ae13288`` on h2's databases (the
floorplan rerun from the committed scripts is identical to h2's), placement
to global route on 5 threads, the detailed route on 10 with
``ROUTE_END_ITERATION=20``. In ``route_seventh.rst``.

(25) 21 detailed-route iterations; timing and hold are the global route's
after its repair (ss, ff), DRC the router's count.

(26) The project's checks and the full sign-off command on route-h's routed
database without the repair stage, which stopped in its detailed route
(DRT-1010). Timing from its extracted parasitics at ss_100C_1v60 in the
functional mode, hold the worst over all corners and modes.

(27) The deck's DRC; the sign-off routing check found 54 markers (6
shorts between nets), LVS one short and 926 wires touching a macro's inner
met2. Verdict SIGNOFF OPEN.

(28) ``make repair`` in a checkout at ``8f903f7`` on route-h's routed
database, 12 threads, ``ROUTE_END_ITERATION=20``, ``ANTENNA_ROUTE_ROUNDS=0``;
then ``make signoff THREADS=8 RECORD=--record``. In ``route_eighth.rst``.

(29) The repair stage: extraction in its own session, design and hold
repair (no setup repair), 689 nets rerouted; DRC is the router's count
after 21 iterations, all on two nets across bank 1.

(30) As (26), on the repair stage's database. Hold is the worst over all
corners and modes (tt).

(31) The deck's DRC; the sign-off routing check found 134 markers (4
shorts, to the supplies), LVS one short and 863 edge faults, all on the
two nets across bank 1. Verdict SIGNOFF OPEN.

(32) The repair stage of ``6edd477`` (guides round the macros, buffers on
electrical misses) run directly on 8 threads on route-h's routed
database, then ``make build/vma/6_final.odb THREADS=8`` (the antenna stage,
two rounds) in a checkout at ``6edd477``. The databases and logs were lost
with their machine; no sign-off run. In ``route_ninth.rst``.

(33) DRC is the router's count after 14 iterations.

(34) DRC is the router's count after the second round's 30 iterations,
all on one net inside bank 1; the router's antenna check left 47 pins on
46 nets.

(35) ``make build/vma/6_final.odb THREADS=12`` on a new machine, every stage
from the sources: to the route stage at ``1bc819a`` with
``ROUTE_END_ITERATION=20``, the repair and antenna stages at ``832fea7``.
route-i1 is ``make signoff THREADS=12 RECORD=--record`` at ``548657d`` on
its final database. In ``route_ninth.rst``.

(36) Timing and hold are the global route's after its repair (ss, ff); DRC
is the router's count after the route stage, the repair stage and each of
three antenna rounds.

(37) As (26), on route-i's final database. Hold is the worst over all
corners and modes (tt).

(38) The deck's DRC; the sign-off routing check and LVS also found
nothing. The command said SIGNOFF FAIL only because the pending rows of
routing, DRC and LVS were still listed; with them removed, ``signoff run
--only routing,drc,lvs`` passed all three (route-i1r).

(39) The flow of ``82adc0d`` (the chosen clock tree of ``82ef524``, the
strayed-net plan of ``6a9f3c3``, and the repair and antenna stages of
``e3ef686`` and ``82adc0d``), 12 threads, on a build folder that kept
route-j's synthesis to clock-tree databases, whose content stamps were
equal; global route on. Overflow is the global route's. In
``route_tenth.rst``.

(40) The repair stage's database, measured beside the flow: the stage's
extraction at ss and timing in the functional mode on it; hold is the
stage's own at ff before its repair. The router's count is the stage's
last iteration.

(41) Route-l's route and repair databases, with its antenna stage resumed
(``ANTENNA_FIRST_ROUND``): route-l1 is ``make signoff THREADS=12
RECORD=--record ANTENNA_FIRST_ROUND=3`` at ``bfea213``, route-l2 the same
with ``ANTENNA_FIRST_ROUND=2`` at ``70a5b80``, from route-l's first-round
database. In ``route_tenth.rst``.

(42) Timing is the finish stage's on its extracted wires (ss; hold at ff);
DRC is the router's count after the last antenna round. The views check
failed on an open diode (a diode moved off its wire by a later round's
legalization), so the make run stopped before sign-off.

(43) As (37), on route-l2's final database. Hold is the worst over all
corners and modes (ff). The verdict is SIGNOFF OPEN: antenna (2 nets),
slack, clocks, electrical and the die-area goal, each with a pending row.

(44) The deck's DRC; the sign-off routing check and LVS pass too.

(45) ``scripts/electrical_trial.tcl`` on a copy of route-l2's final
database: buffers on load clusters for the 27 nets over a limit, routed
and extracted; 0 slew and capacitance rows at ss (210 before), the router's
count after 28 iterations. Timing at ss, hold over ss and ff. In
``route_tenth.rst``.

(46) ``make eco THREADS=8``: the late change on route-l2's final database;
its global route finished with congestion, and its detailed route was
stopped after six iterations (6,280). DRC is the router's report after two
iterations of a rerun with ``ROUTE_END_ITERATION=1`` (eco-l2a). In
``eco_trial.rst``.

(47) ``make build/vma/6_electrical.odb THREADS=12``, the electrical stage
of ``a4a1e8d``, on route-l's repaired database; timing (ss,
hold over ss and ff) from its extracted wires beside the flow, with 0 slew
and capacitance rows at ss (191 before); DRC is the router's count after
its 30 iterations. No antenna stage or sign-off yet. In ``route_tenth.rst``.

(48) ``make signoff THREADS=12`` on an empty build folder, with the
ring-to-core bound of 6.25 ns. Timing and overflow are the global route's
after its repair, DRC the route stage's router count; each equals
route-l's. The repair stage was running when this row was written. In
``route_eleventh.rst``.

(49) The electrical stage of ``1b58ea0`` (load clusters, then the port
registers brought to the mean clock arrival and hold repaired) on route-m's
route-stage database, 3 threads, in a build folder of its own. Timing from
the stage's own session after its hold repair (ss; hold at ff); DRC is the
router's count after 30 iterations. Port registers 0.423 ns from the mean
before, 0.221 ns on its routed and extracted wires. In
``route_twelfth.rst``.

(50) Route-m continued: its repair stage's route session run again on the
database the stage wrote for it (12,423 s, 0 violations, route-l's
sequence), then ``make signoff THREADS=12 RECORD=--record`` at ``1b58ea0``
from the electrical stage. Timing from the stage's session after
legalization (ss; hold at ff); DRC is the router's count after 30
iterations. Port registers 0.258 ns from the mean at ss on its extracted
wires (one register; 0.423 ns before). The antenna stage's first round
was stopped in its route (77 violations at its fourteenth iteration). In
``route_twelfth.rst``.

(51) Route-m finished: ``make signoff THREADS=12 RECORD=--record`` at
``d820f43`` ran the antenna stage's first two rounds (9 and then 4 router
violations after 30 iterations each) and was stopped in the third round's
route; ``make signoff THREADS=12 RECORD=--record ANTENNA_FIRST_ROUND=3
ANTENNA_ROUNDS=2`` at ``d820f43`` then saved round 2's database and ran the
finish stage, the views, the own checks and the sign-off command (SIGNOFF
FAIL: routing and LVS fail on 3 met1 shorts at bank 1's top right corner).
Timing is the sign-off's (ss; hold at ff); overflow is the global route's
(route-l's figure, repeated); DRC is the sign-off routing check's 3 shorts
and 1 spacing miss. Port registers within 0.247 ns of the mean at ss. In
``route_twelfth.rst``.

(52) The late change on route-m's final database: ``make eco THREADS=6
ROUTE_END_ITERATION=5`` at ``d820f43``, beside route-m's sign-off, in a
build folder of its own that then took the ECO build's place; DRC is the
router's count after its six iterations (16,502 at the first). The
sign-off command's run of the revision followed. In ``route_twelfth.rst``.

Records
-------

* ``synthesis_size.rst``: first synthesis at three queue depths, and the
  choice of three rows.
* ``place_first.rst``: the first placement on the planned floorplan.
* ``congestion_trials.rst``: the cause of the overflow, and the trials that
  cut it.
* ``route_first.rst``: the first full pass through routing, GDS and
  sign-off.
* ``wire_trials.rst``: where the wire goes, and the trials that cut the
  placed demand on the set outline.
* ``route_second.rst``: ``make signoff`` on the set outline.
* ``outline_trials.rst``: the attempts on the set outline and the trials
  that chose the working outline.
* ``wire_by_unit.rst``: wire and route overflow by unit on the set outline,
  and the data-flow changes they point to.
* ``eco_trial.rst``: the late change applied to the base's clock-tree
  database and timed, and its route on route-l2's final database.
* ``route_third.rst``: ``make signoff`` on the working outline.
* ``route_fourth.rst``: ``make route`` and sign-off on the route outline.
* ``dataflow_trials.rst``: the data-flow attempt on the set outline, cell
  padding, density and the trials that chose the route outline.
* ``route_fifth.rst``: the fitted wire load, repair at global route, and a
  detailed route that ended at its 12th iteration.
* ``route_sixth.rst``: antennas left to the routed wires, a route of eight
  iterations, and sign-off on it.
* ``route_seventh.rst``: the stalled corners, the trials against them, and a
  route that converges to 48 violations.
* ``route_eighth.rst``: why the repair stage's router read diagonal wires,
  the mended repair stage, its antenna round, and sign-off after it.
* ``route_ninth.rst``: guides round the macros, buffers on electrical
  misses, the antenna stage, and the runs of the rebuilt flow.
* ``route_tenth.rst``: the electrical and antenna trials on route-i's and
  route-k's databases, repeaters on long wires, lifted antenna runs, run
  route-l, the moved diodes found in route-l1, and route-l2's sign-off;
  excerpts of route-l2's reports in ``route_tenth/``.
* ``route_eleventh.rst``: the request bundle's 6.25 ns bound and its
  check, the port registers against 0.25 ns, and run route-m's route
  stage; check outputs in ``route_eleventh/``.
* ``route_twelfth.rst``: port registers brought to the mean clock arrival
  in the electrical stage, trial elec-m1, run route-m's repair, electrical
  and antenna stages and its sign-off, and the late change on it (eco-m);
  check outputs and reports in ``route_twelfth/``.
* ``clock_tree_trials.rst``: trials of the clk tree's construction on
  route-i's placement, and the construction chosen for the next run.
* ``clock_tree_analysis.rst``: where the clk tree's 6.0 ns insertion and
  2.3 ns skew go, and the changes that follow.
* ``signoff.csv``: the main figures of runs route-m and eco-m, written by
  ``make signoff RECORD=--record`` (``signoff run signoff/vma.toml
  --record``) on their databases and read by the sign-off command's
  ``record`` check; it is not edited by hand.
