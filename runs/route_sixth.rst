Sixth full pass: antennas on the routed wires
=============================================

Run ``route-g`` is ``make route`` and then ``make signoff`` in a fresh
checkout at ``c632d31``, every stage from the sources, on the route outline
of 2,104.8 x 2,736.24 um. Synthesis to the clock tree ran on 8 threads, the
global route, the detailed route and the repair stage on 14, and the
sign-off command with ``-j 14``. It differs from route-f
(``route_fifth.rst``) only in the antennas: none are repaired at global
route, and the repair stage repairs them on the routed wires. Placement,
the clock tree and the global route's figures are the same as route-f's to
the digit, since the runs repeat at a fixed thread count. Excerpts are in
``route_sixth/``.

Stages
------

==============  =======  =====================================================
stage           time     result
==============  =======  =====================================================
synthesis       148 s    (the sign-off count below)
placement       495 s    2,932,127 um2 design area with the macros; at most
                         4 cells between a dout1 pin and its register
clock tree      545 s    setup -0.391 ns (TNS -28.8 ns) at ss, hold +0.337 ns
                         at ss and +0.100 ns at ff; clk arrivals 1.23 to
                         4.20 ns at ss
global route    1,580 s  overflow 3,722 (46.85% of the derated tracks); setup
                         -5.405 ns (TNS -3,458 ns) at ss, hold -0.017 ns at
                         ff; after repair -3.246 ns (TNS -1,527 ns), hold
                         +0.172 ns at ss and +0.043 ns at ff; 528 slew and
                         53 capacitance misses left at ss
detailed route  5,322 s  ``ROUTE_END_ITERATION=8``: 2,516 violations (2,029
                         shorts, 485 spacing), 7.45 m of wire, 741,180 vias,
                         2,042 nets over an antenna rule (none repaired)
repair          not run  no room left in the session after the route
==============  =======  =====================================================

The detailed route's violations by iteration, against route-f's:

.. code-block:: text

   route-g  68,794  40,735  39,392  15,703  7,111  4,370  3,121  2,724
            2,516   2,369   1,557
   route-f  72,573  45,720  41,994  17,435  8,383  5,197  3,698  3,092
            2,746   2,353   1,710

Without a single diode the route converged at route-f's pace, so the
global route's diodes were not what held route-f back. The iterations grew
longer as they went (about 6 minutes at first, 10 to 25 minutes from the
ninth on, with 2 of the 14 threads busy in the last tenth of each), and the
30 iterations of ``route_end_iteration`` would have ended after the
session, so the route was stopped in its twelfth iteration (2 h 20 min)
and run again on the same global route with ``ROUTE_END_ITERATION=8``, so
that sign-off could be run on a routed database within the session.

Where the route fails
---------------------

The 2,516 markers of the eight-iteration route gather at two points
(``route_sixth/detailed_route.txt``): 538 in the 100 um square at (1,300,
900) um and 238 beside it, at bank 5's store-pin corner, where route-e's
last 19 violations were, and 446 at (1,300, 1,800) um, the matching corner of
the right column's bank across the street. Both corners face the spine where the
grant loop's congestion reaches them (``route_fifth/congestion.png``). The
rest lies along the centre's congested rows. These two corners, not the
antennas, decide how long the route takes: the last tenth of every
iteration is the router working on them on two threads.

Sign-off of route-g0
--------------------

``make signoff RECORD=--record`` ran on a copy of the routed database
without the repair stage, with nets named like an instance renamed as the
repair stage does (route-g0). The hand-off views were written and each was
read back (``route_sixth/final_timing.txt``). The project's checks are in
``route_sixth/own_checks.txt`` and the sign-off command's in
``route_sixth/signoff_checks.txt``; the sign-off command's deck DRC was still running when this record was written, so its count and the verdict are not in it.

=========================  ================  ================
figure                     route-e0          route-g0
=========================  ================  ================
utilization                16.6%             18.5%
global route overflow      2,284             3,722
router violations          19 (20 iter.)     2,516 (8 iter.)
DRC (deck)                 3                 not in
LVS                        4 shorts          94 shorts (1)
func setup at ss (ns)      -13.492           -3.523
setup TNS at ss (ns)       -7,153            -1,503
hold, worst (ns)           -0.262 (ss)       -0.110 (ss)
slew misses at ss          22,597            784
antenna nets               2,036             2,042
clock insertion, skew      5.291, 1.846      5.079, 1.445
gate-level bench           8 of 24 fail      passes
equiv, rtl                 fail (clk0)       pass
power (mW)                 not measured      109.2 (2)
IR drop, VPWR              not measured      1.96 mV (0.11%)
=========================  ================  ================

(1) and 1,222 wires touching the macros' inner met1 at their edges, none in
route-e0; one short joins VPWR and VGND. Both come from the unfinished
route.

(2) At tt with the workload's activity, summed from the power check's table
of instances; 35.6 mW of it is the macros' Liberty power.

The fitted wire load and the repair at global route took setup at ss on
the extracted wires from -13.492 to -3.523 ns and the slew misses from
22,597 to 784, and the global route's figure after its repair (-3.246 ns)
now predicts the extracted one within 0.3 ns. The clock-tree fix of
``53a4784`` holds: bank 5's ``clk0`` is on a free leaf, and the gate-level
bench, ``equiv`` and ``rtl`` pass, so power and IR drop were measured again.
The hold misses are one scan input at ss and tt and 141 endpoints at ff,
none repaired, since the repair stage did not run. The reserve check times
the worst path through ``load_commit[1]`` at -3.523 ns, the design's worst
slack, and misses the late change's reserve on every load-commit net
(-3.523 to -1.020 ns).
