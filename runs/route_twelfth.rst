Twelfth pass: port registers brought to the mean clock arrival, route-m's repair and electrical stages
=====================================================================================================

Port registers against the mean clock arrival
---------------------------------------------

The specification (Floorplan, Clocking) holds every port register's ``clk``
arrival to 0.25 ns from the mean arrival. On route-m's route-stage database
with extracted wires the north edge read 0.423 ns and the west edge
0.255 ns at ss (``route_eleventh.rst``). The misses are leaves of the free
tree: ``clknet_leaf_371_clk`` and ``clknet_leaf_373_clk`` carry north
registers 0.42 ns early, and 29 leaves in all carry port registers more
than 0.15 ns early (most on the west edge, 0.16 to 0.26 ns); 14 registers
lie more than 0.15 ns late, one of them 0.278 ns behind a clock-gate copy
of queue 1's row slot 2.

``flow/vma/clock_balance.tcl`` (``1b58ea0``) now runs in the electrical
stage, on the stage's own extracted wires at ss:

- the port registers of one clock net that lie more than 0.15 ns early move
  to a clock buffer of their own on that net, placed at their centre; each
  size from ``clkbuf_1`` to ``clkbuf_16`` is tried and the one that brings
  the registers nearest the mean is kept, among those whose slew at the
  registers stays within 0.15 ns at ss (the 150 ps clock-pin limit is
  judged at tt); a second round takes the registers still early;
- a register more than 0.15 ns late moves to the clock net within 150 um
  whose registers arrive nearest the mean, among the nets of its kind: the
  other copies of its gate (the same enable and test enable) or the leaves
  of the free tree;
- the stage then reads its estimate and extracted wires again (repair
  stopped with ``EST-0104`` on the changed netlist without that), repairs
  hold with the repair stage's 0.1 ns margin, and legalizes every cell it
  added with all other cells locked.

Only port registers move, so other registers on those nets change by one
clock pin's load.

Trial elec-m1: the electrical stage of ``1b58ea0`` on route-m's
route-stage database (not its repaired one), 3 threads, in a build folder
of its own. Its electrical part found 971 rows on 228 nets there (the
route stage has no repair) and put in 475 buffers. Then:

==============================  =====================  =====================
figure (ss unless named)        before the balance     after
==============================  =====================  =====================
worst port register from mean   0.423 ns               0.153 ns (estimate
                                                       for the new nets)
clock buffers, moved registers  n/a                    31 buffers on 29
                                                       nets, 14 registers
setup                           -1.979 ns              -1.979 ns
hold at ff                      +0.071 ns              -0.007 ns; +0.100 ns
                                                       after 82 hold buffers
==============================  =====================  =====================

Its route (942 nets taken out and planned again) ended at 2 router
violations after 30 iterations (8,682 s for the whole stage). The stage
then stopped with a Tcl error after its route session had written
``6_electrical.odb``: the stage's script had been edited while it ran, and
OpenROAD reads a script as it runs it (a short script edited during a
pause ran its new text from the old offset). The flow's runs use a work
tree of their own for that reason; the routed database is whole, and the
edit changed only a comment.

``scripts/check_clock_tree.tcl`` on that routed database with its wires
extracted at each corner (``route_twelfth/elec_m1_*``):

===============  ========  ========  ========  =============
corner           west clk  east clk  north     crossing
                                     clk       margin
===============  ========  ========  ========  =============
ss_100C_1v60     0.142     0.169     0.221     9.949
tt_025C_1v80     0.090     0.066     0.109     10.995
ff_n40C_1v95     0.066     0.040     0.059     11.401
===============  ========  ========  ========  =============

So the port registers meet 0.25 ns at every corner after the route; the
closest is north's ``_112408_`` (0.221 ns at ss), the register moved to
another copy of its gate, whose new wire made it 0.105 ns later than the
stage's estimate. clk insertion and skew still read 4.834 ns and 1.244 ns
at ss, and those two items fail as before.

Run route-m: the repair stage finished by hand, the electrical stage
--------------------------------------------------------------------

Route-m's repair stage had been stopped in its detailed route
(``route_eleventh.rst``). The stage writes the database its route starts
from, ``6_repair_groute.odb``, before each route session
(``route_in_own_session``); the one in the build folder was the second
session's, written after the first had stopped with ``DRT-1231`` on
``_115788_/RESET_B``. That session was run again as the stage runs it
(``flow/vma/route_session.tcl``, ``openroad -threads 12``): 12,423 s, and
77,091, 17,656, 13,284, 7,216, 4,904, 3,587, 2,707, 2,088, 1,791, 1,611,
1,180, 802, 674, 244, 179, 112, 74, 74, 32, 22, 18, 18, 5, 5, 3, 3, 2, 2
and 0 violations in 29 iterations, 7.652 m and 791,717 vias: route-l's
repaired route exactly.

``make signoff THREADS=12 RECORD=--record`` at ``1b58ea0`` then started
at the electrical stage (the stages before it have equal content stamps).
The electrical stage on the extracted wires of the repaired route:

- 191 slew and capacitance rows at ss on 25 nets; 78 buffers on load
  clusters;
- port registers: 0.412 ns from the mean at worst before, 0.146 ns after
  (31 clock buffers on 29 nets, 7 late registers moved); ``clock_balance.txt``
  in the build folder's reports;
- setup at ss -1.841 ns (TNS -585.9 ns) after the balance; hold at ff
  +0.016 ns, then +0.101 ns after 51 hold buffers; after legalization,
  setup -1.841 ns (TNS -595.4 ns) and hold +0.101 ns at ff, +0.364 ns at ss;
- 160 new cells and 276 nets routed again.

Its route planned the changed nets again and went 2,990, 718, 622, 282,
254, 220, 167, 123, 107, 74, 55, 55, 7, 7, 5, 4, 4, 4 and then 2 violations
to its 30th iteration (2,336 s for the stage). The two are at the top right
corner of bank 1's macro, (699.3, 926.4) um and (703.0, 929.7) um: a met1
spacing miss of ``net27022`` to the macro's obstruction and a met1 short of
``net31386`` and ``net27029`` (``route_twelfth/route_m_electrical_drc.txt``),
the place where route-l1's antenna rounds kept two violations. The antenna
stage's first round plans the nets named in that report round the macros.

``scripts/check_clock_tree.tcl`` on route-m's electrical-stage database with
its wires extracted at each corner (``route_twelfth/route_m_*``):

===============  ========  ========  ========  =============
corner           west clk  east clk  north     crossing
                                     clk       margin
===============  ========  ========  ========  =============
ss_100C_1v60     0.149     0.097     0.258     9.950
tt_025C_1v80     0.090     0.055     0.128     10.995
ff_n40C_1v95     0.061     0.051     0.071     11.401
===============  ========  ========  ========  =============

clk insertion 4.860 ns and skew 1.282 ns at ss (failing, as before). One
port register misses 0.25 ns: north's ``_112408_``, 0.258 ns at ss. It sat
0.271 ns late behind ``gated_clk_copy47`` of queue 1's row slot 2 and was
moved to ``gated_clk_copy41`` of the same gate, where the stage read
+0.117 ns; on the routed and extracted wire it lies 0.258 ns from the mean
(trial elec-m1 read 0.221 ns for the same move). The stage judges a moved register on the
target net's extracted wire, which has no wire to the new pin, so a move
to a net whose driver lies far off is judged too early. That weakness is
in ``flow/vma/clock_balance.tcl`` as built at ``1b58ea0``; the miss is listed
under ``check_clock_tree``.

Run route-m: the antenna stage, the finish and the sign-off
-----------------------------------------------------------

``make signoff THREADS=12 RECORD=--record`` at ``d820f43`` started at the
antenna stage (the stages before it have equal content stamps):

=====  ======================  ==============================  =========================
round  pins over rule (nets)   change                          router
=====  ======================  ==============================  =========================
1      2,610 (1,975)           2,610 diodes; the 3 nets of     9 violations after 30
                               the electrical stage's router   iterations (100 min; one
                               report planned round the        iteration of 15 min on
                               macros                          one thread)
2      123 (101)               59 nets lifted, 307 runs; 123   4 violations after 30
                               diodes; 13 nets of round 1's    iterations (33 min)
                               report planned round the
                               macros
3      2 (2)                   1 net over again, nothing       stopped in its sixth
                               lifted; 2 diodes; 5 nets        iteration; 67 violations
                               planned round the macros        after the fifth, which took
                                                               44 min on one thread
=====  ======================  ==============================  =========================

Round 1's route went 44,862, 5,653, 3,726, 1,771, 1,091, 875, 615, 491,
465, 435, 310, 246, 205, 77, 67, 67, 16, 16, 16, 11, 11 and then 9
violations to its 30th iteration (the same sequence as in the session
before, to the fourteenth iteration, where that run had been stopped).
Round 2's went 4,090, 939, 496 ... 9, 7, 6 and 4. Round 3's route
went 711, 235, 132, 83 and 67 violations in five iterations, but the
fifth ran 44 minutes with one thread busy (CPU time equal to elapsed
time), so the run was stopped in the sixth to leave time for the
sign-off.

``make signoff THREADS=12 RECORD=--record ANTENNA_FIRST_ROUND=3
ANTENNA_ROUNDS=2`` at ``d820f43`` then resumed the stage: with two rounds
its third round only reads the antenna check (2 pins on 2 nets) and
writes nothing, so the stage fills and saves round 2's database (2,733
diodes). Finish stage 315 s: setup at ss -1.902 ns (TNS -610.6 ns), hold
at ff +0.098 ns, on its extracted wires. The views were read back clean.

The project's checks on the final database with its extracted wires
(``route_twelfth/route_m_final_*``):

- ``check_clock_tree``: clk insertion 4.873 ns and skew 1.293 ns at ss
  (fail); ring_clk 0.839 ns and 0.104 ns. Port registers from the mean:

  ===============  ========  ========  ========  =============
  corner           west clk  east clk  north     crossing
                                       clk       margin
  ===============  ========  ========  ========  =============
  ss_100C_1v60     0.154     0.098     0.247     9.951
  tt_025C_1v80     0.090     0.053     0.122     10.995
  ff_n40C_1v95     0.060     0.049     0.067     11.401
  ===============  ========  ========  ========  =============

  So every port register meets 0.25 ns at every corner; north's
  ``_112408_`` is the closest at 0.247 ns (0.258 ns on the electrical
  stage's database; the cause of the 11 ps was not traced). The worst
  of the 17 bundle paths has 4.578 ns of its 6.25 ns bound left.
- ``check_reserve``: every load-commit net misses the 2.5 ns reserve
  (-1.902 to -0.821 ns), and the row compare misses the commit endpoints
  by 7.435 to 9.942 ns.
- ``check_floorplan``: 84 of 85 pass; utilization 20.2% (693,339 um2 of
  cells) against 44 to 46%.
- ``check_macro_inputs``, the four-state simulation and the scan shift of
  all nine chains on the final netlist pass.

The sign-off command (``route_twelfth/route_m_signoff.txt``): SIGNOFF FAIL,
22 checks passed; routing and LVS fail, and antenna, slack, clocks,
electrical and goals are open with their pending rows (the rows then
still carried route-l2's reasons, which the output prints):

- routing: 0 opens; 3 met1 shorts and 1 met2 spacing miss, all within
  5 um of (700, 926) um, the top right corner of bank 1's macro: between
  ``cluster_net_19`` (an enable net of clock-gate copies, split by the
  electrical stage), ``net27035`` and ``net27038`` (nets of placement
  buffers) and bank 4's ``store_data[26]``, and bank 0's ``store_data[4]``
  against the macro's obstruction (``route_twelfth/route_m_antenna_drc_2.txt``
  is the router's own report of them);
- LVS: one short joining ``net27038``, ``net27035`` and bank 4's
  ``store_data[26]``; the DRC deck passes (236 rules);
- setup -1.902 ns at ss (735 endpoints, TNS -610.6 ns), in the grant loop;
  hold +0.357, +0.174 and +0.098 ns at ss, tt and ff in both modes;
- clock pin slew 379.3 ps at tt on 10 of 8,110 pins; port skew 0.247 ns
  at ss against the command's 0.5 ns;
- 26 slew pins over 1.5 ns at ss (worst 1.567 ns, at
  ``antenna_diode_541/DIODE`` and ``_081404_/B1``) and 2 capacitance
  pins, in both modes; route-l2 had 193 and 17;
- antennas: 2 nets on met3, 426.83 and 414.40 against 400;
- 158.8 mW at tt, IR drop 0.11% and 0.09%, bench, coverage (100%),
  mutants (96.7%, 95%), equivalence and gate-level bench pass; die area
  5,759,238 um2 against 3,668,247.

Where the shorts lie: bank 1's macro ends at x = 699 um and its top edge
at y = 926 um. ``place27039`` and ``place27042``, buffers placed before the
tree, stand 5 um right of the macro's right edge at y = 742.6 and
791.5 um and drive loads 310 to 435 um further north (``net27035`` and
``net27038``), so their wires run north along that edge past the corner.
``cluster_buffer_19`` at (673.4, 962.9) um, in the channel above bank 1,
drives gate copies on both sides of the corner, one at (707.9, 916.6) um.
The shorts are where these wires meet store data that runs along the
macro's top edge. A cure before the route: keep cells of long nets and
the electrical stage's buffers out of the macro corners' street mouths,
or leave a keep-out there.

So against route-l2 the electrical stage took the slew rows from 193 to
26 and the port registers from 0.411 ns to 0.247 ns, for 22 ps of setup,
and the corner of bank 1 that route-l2's second antenna round had cleared
kept its shorts in route-m.

Run eco-m: the late change on route-m
-------------------------------------

``make signoff`` runs ``make eco`` and the revision's sign-off only after
the base's sign-off, and the change's detailed route takes up to 30
iterations (about 6.5 minutes each in eco-l2). For time, ``make eco
THREADS=6 ROUTE_END_ITERATION=5 ECO_BUILD=build/vma-eco-p`` at
``d820f43`` ran beside route-m's finish and sign-off, from route-m's final
database, and its folder then took ``build/vma-eco``'s place; ``make
signoff``'s own late-change step was stopped as it began. The script added
184 cells and replaced 16 (0.228% changed, against 2%). Its detailed route
went 16,502, 8,556, 8,104, 7,011, 6,326 and 5,780 violations in six
iterations and was stopped there, unconverged as in eco-l2. The finish
stage read -37.646 ns of setup at ss and +0.097 ns of hold at ff.

``signoff run signoff/vma.toml -j 4 -D revision=eco --record`` on it
(``route_twelfth/eco_m_signoff.txt``): SIGNOFF FAIL, 20 checks passed.

- Pass: the revision's bench (16 of 16), coverage, mutants, equivalence
  and gate-level bench, the frozen design (ports, pins, outline, clock
  tree, met5 and via4 unchanged), ``eco_changed_pct``, crossings, hold
  (+0.356, +0.173 and +0.097 ns at ss, tt and ff in both modes).
- The power and IR checks stopped with an error: ``[power] workload``
  named the base's run, ``test=workload``, and the revision's bench runs
  carry ``revision=eco``. From ``c491c07`` each revision's file names its
  own run; ``--only power,ir`` at ``c491c07`` on the same database passes
  both (161.71 mW at tt).
- Fail: setup -37.646 ns at ss, -15.811 ns at tt and -4.591 ns at ff, and
  -0.146 ns in shift mode at ss, all from ``_116034_/Q`` to
  ``_115791_/D``; 428 slew pins at ss (worst 24.21 ns at
  ``slot_arb.store_bar[0]/A1``) and 80 capacitance pins (1,619 fF at
  ``_116034_/Q``), with misses at every corner; 48 antenna nets; the
  routing check (2,147 shorts, 5,343 rows, 78% of them within
  220 x 265 um round (1,072, 1,577) um), LVS (46 shorts) and the DRC deck
  (10 rules, mostly met1 and met2 spacing); the base's clock-pin slew
  (404.1 ps) and die area.

So the change's function, equivalence and frozen design are judged and
pass, and its layout needs routing room near the die's centre and its
rows selected before the grant (design review rows 17 and 35). Each miss
stands in ``signoff/pending`` under ``vma-eco``.
