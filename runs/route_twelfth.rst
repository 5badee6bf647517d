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

The antenna stage's first round found 2,610 pins on 1,975 nets over the
rule, put a diode beside each, moved no placed cell, and planned the 3
nets of the electrical stage's router report round the macros. Its route
went 44,862, 5,653, 3,726, 1,771, 1,091, 875, 615, 491, 465, 435, 310,
246, 205 and 77 violations in fourteen iterations (the later ones about
ten minutes each) and was stopped there, unfinished, with the session; the
build cache keeps route-m's databases up to the electrical stage. No
sign-off of route-m has run.
