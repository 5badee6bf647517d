First full pass: scan, clock tree and routing
=============================================

The first full pass took the RTL of commit ``85a7470`` (reset assertion
through the synchronizer, store data merged per lane) through synthesis,
scan replacement, floorplan, grid, timing-driven placement with the scan
stitch, the clock trees, and global and detailed routing. It did not reach
fill, GDS, the hand-off views or a sign-off run (see Detailed route). It
ran twice, with the flow of ``87a5150`` and the fixes listed below:

* run ``route-b`` on the planned outline, 1,641.2 x 2,133.56 um, six threads;
* run ``route-a`` on an enlarged cross of 1,841.2 x 2,393.56 um (street
  500 um, spine 400 um, channels 80 um), eight threads, because the
  congestion trials (``congestion_trials.rst``) showed that only an
  outline of about that size comes near to routing.

Excerpts of the reports are in ``route_first/``. The macro timing rests on
the macro's typical-only Liberty view with a 10% derate, so every slack here
is an estimate.

Failed starts
-------------

Each of these stopped a run and was fixed before the next one.

=====================================  =========================================  ==========================================
tool's line                            cause                                      fix
=====================================  =========================================  ==========================================
``EST-0104 inconsistent parasitics     the scan stitch changed connections after  stitch before the first estimate
state`` (placement, both runs)         ``estimate_parasitics``
``DPL-0004 Placed in rows check        taps and row ends lay under the new        every blockage is removed before the
failed (4716)`` (``route-a``),         margin keep-outs, and the legalizer found  legalizer, as the channel ones were
``DPL-0036`` (``route-b``)             no room for four cells beside them
``CTS-0118 No physical master cell     the tree builder's dummy loads             ``-dont_use_dummy_load``
found for dummy cell``
(trial on the stitched test database)
``GRT-0009 rerouting 14840 nets``,     the incremental global route behind        ``ANTENNA_ITERATIONS=0`` for this pass;
no progress for 30 minutes             ``repair_antennas`` under heavy overflow   antenna rules are left to sign-off
``DRT-0509 -bottom_routing_layer is    the detailed router now reads the layers   option removed
deprecated``                           from ``set_routing_layers``
=====================================  =========================================  ==========================================

Placement and clock tree
------------------------

=====================================  ===============  ===============
figure                                 ``route-a``      ``route-b``
=====================================  ===============  ===============
synthesis cells                        63,831           63,831
setup WNS placed, ss, ideal clocks     +0.717 ns        +1.083 ns
setup WNS after the tree, ss           +0.414 ns        +0.820 ns
hold WNS after the tree, ff            +0.100 ns        +0.100 ns
hold buffers                           1,037            1,577
cell area after the tree               606,145 um2      606,464 um2
utilization after the tree             29.1%            51.2%
clk latency, ss (min to max)           1.06 to 4.26 ns  1.03 to 4.26 ns
=====================================  ===============  ===============

Every scan flop is on a chain (eight chains of 1,001 or 1,002 flops on
``clk``, one of 101 on ``ring_clk``), and the scan shift simulation passed
all nine chains on the placed netlist of ``route-a``. The four-state
simulation of the same netlist failed:

.. code-block:: text

   FAIL 150.00 ns core reset cycle 4: north_scan_out = 'hXx, unknown at bits 0 1 2 3 4 6

Six chains ended on flops without reset, so their scan outputs stayed
unknown after a functional reset. The stitch now moves the nearest flop with
a reset to the end of each chain (commit ``3fb403f``), and on a clean clone
of ``fd2dadd`` (the set outline) the placed netlist passes both simulations.

The clock tree is far from its targets (2.5 ns of insertion and 0.25 ns of
skew). On ``route-b`` the flops' clock arrivals run from 3.0 to 4.1 ns, with
80% of them between 3.4 and 4.0 ns, and the macro clock pins from 3.6 to
4.3 ns. Each of the twelve row-slot clock gates drives 425 flops spread over
every lane of the street, about 950 um of wire per sink on average, so the
gated branches are deep, and the tree builder balances them against the
ungated ones only coarsely (34 delay buffers). A gate per row slot and lane
group would keep each gated branch local. This is an RTL change and waits
for a report-backed decision after this pass.

Global route
------------

Fifty rip-up rounds made the route longer and the overflow larger than ten
rounds did, on both outlines:

=====================  ==========  ===========  ============================
run, rounds            wire (m)    overflow     met1 / met2 / met3 / met4
=====================  ==========  ===========  ============================
``route-a``, 50        11.13       281,291      99% / 111% / 73% / 56%
``route-a``, 10        8.81        106,268      73% / 88% / 66% / 65%
``route-b``, 50        10.56       519,320      175% / 202% / 109% / 98%
``route-b``, 10        8.42        301,298      128% / 155% / 100% / 109%
=====================  ==========  ===========  ============================

The flow now uses ten rounds. Even the enlarged outline keeps about 106,000
of overflow, in hot spots on met1 and met2 at the centre of the cross, in the
spine and the street, while met3 and met4 have room. The planned outline
overflows by 301,298 and cannot be routed clean as the design stands.

The route stage read the SDC without ``clock_tree_built``, so its
global-route timing reports counted the port budgets from an ideal clock
while the tree was propagated, and showed hold misses of 3.5 ns at the input
ports that came from the reference alone. Read again with the built tree on
the ``route-a`` database, with global-route parasitics:

=======================  ===========  ==========
corner                   setup WNS    hold WNS
=======================  ===========  ==========
ss_100C_1v60             -1.383 ns    +0.097 ns
ff_n40C_1v95             +4.067 ns    +0.041 ns
=======================  ===========  ==========

The setup misses (TNS -151.7 ns) lie in the queues' control registers, whose
paths grew with the detours of the global route. The flow has no repair
after global routing yet.

Detailed route
--------------

The detailed route of ``route-a`` was first stopped early in its first
iteration, at 30% with 126,072 violations, to give the machine to
``route-b``, which is on the planned outline. ``route-b`` restarted from its saved global route
(``6_groute.odb``) on fourteen threads with the iterations limited, and its
first iteration took 84 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4705026.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  42834      0  49392      0 102696      0  60138
   Short                0     13 928654  59517 1281660 12345 1133034 106948 726527
   Total wire length = 6730460 um.

Almost all of the 4.7 million violations are shorts, spread over every
signal layer, which is what a global route with 301,298 of overflow leaves
behind. The second iteration reached 20% in 17 minutes without fewer
violations and was stopped, so the pass has no final database: no fill, GDS,
hand-off views or sign-off run on it, and no DRC, LVS, IR drop, power or
extracted timing figure. The first iteration's figures are in
``route_first/detailed_route_b.txt``.

``route-a`` then ran its first iteration alone from its saved global route,
on ten threads in 31 minutes, and kept the result with fill as its final
database (``route_first/detailed_route_a.txt``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 581768.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  15664      0   8138      0  20076      0   7388
   Short                0     10 144352   2252 128490  12946 142917   9024  63171
   Total wire length = 7106925 um.

An eighth of ``route-b``'s count on a 26% larger outline, still mostly
shorts. This database is the only one of the pass that reached the sign-off
command (see Sign-off).

Sign-off
--------

The final database of ``route-a`` went through the hand-off stage (netlist,
DEF, abstract LEF, SPEF, SDC of both modes, picture, GDS) and through
``signoff run`` with every check but the bench's, which CI runs. The decks
ran in a run of their own on the GDS (22 minutes). Their lines are in
``route_first/signoff_checks.txt``. The verdict is SIGNOFF FAIL.

======================================  =================  ==================
check                                   result             figure
======================================  =================  ==================
lock, design, size, structure           pass               63,831 cells
crossings, equiv, rtl, gatesim          pass
placement, macros, grid, parasitics     pass               606,145 um2 of cells
power                                   pass               139.5 mW (67.8 mW
                                                           of macros)
ir                                      pass               2.27 mV, 0.13%
corners, sdc, constrained, exceptions   pass
slack                                   fail               see below
clocks                                  fail               port skew 0.67 ns
                                                           (at most 0.5), clock
                                                           pin slew 406 ps at
                                                           tt (at most 150)
electrical                              fail               22,569 slew misses
                                                           at ss, worst 12.3 ns
                                                           at the macros'
                                                           ``web0``
antenna                                 fail               1,726 nets
routing                                 fail               42,187 markers
drc                                     fail               58,100 violations
                                                           in 22 of 25 rules
lvs                                     fail               897 shorts (VPWR to
                                                           VGND among them),
                                                           135,572 wires on
                                                           macro edges
======================================  =================  ==================

==========  ===================  ======================  =====================
mode        ss_100C_1v60         tt_025C_1v80            ff_n40C_1v95
==========  ===================  ======================  =====================
func setup  -12.516 ns, TNS      -0.294 ns, TNS -2.8 ns  +3.360 ns
            -7,772 ns (1,173
            endpoints)
func hold   -0.054 ns (6)        -0.030 ns (8)           -0.037 ns (3)
shift       setup +6.872 ns,     setup +9.513 ns,        setup +10.619 ns,
            hold -0.054 ns       hold -0.030 ns          hold -0.037 ns
==========  ===================  ======================  =====================

These figures describe a layout with shorts, so the extracted timing is that
of nets joined by them, and the worst setup path is of no use for closure.
Two misses are real and independent of the route. The macros' ``web0``
inputs, held low, share one tie cell across the die, because synthesis maps
every constant to a single ``conb_1`` (``hilomap -singleton``), which gives
the 12.3 ns slew; each constant needs its own tie cell next to its load.
The clock tree's insertion is 6.7 ns, and the ``clk`` port itself drives
370 fF through 2.8 ns of slew, because the tree's root sits at the centre of
the cross, far from the north pin; with the gated branches (see Placement
and clock tree) this gives 1.5 ns of skew and the port skew miss.

Result and next step
--------------------

The flow runs end to end up to detailed routing, and every stage has been
seen on the full design: scan stitch and shift, clock trees on both clocks,
hold repair at the fast corner, global and detailed routing. The design
does not route on the planned outline, nor on an outline 26% larger. The
next step is a cut in the queue's and crossbar's wire, judged at global
route before any detailed route: the row-slot write bus to twelve slots, the
select and pointer broadcasts, and the return data, whose registers the
placer drew away from ``dout1`` (0.28 m of buffered nets). With it, the clock
gates per lane group and a repair after global routing.
