Third full pass: the working outline
====================================

Run ``route-d`` is ``make signoff`` on a clean clone, on the working outline
of 1,879.8 x 2,443.74 um (``outline_trials.rst``) with the RTL of
``4973a12`` (the late change's hook buffers). It was started at commit
``1124439`` and restarted three times from the global route as the route
stage changed: the repair on the global route's wires ran for over 20
minutes in its first ``repair_design`` pass and 30 rip-up rounds left more
overflow than 10 (``78e95d0``), and antenna repair stopped on a held hook
net (``00f6e78``). The last restart took the route stage of ``00f6e78``
with ``ANTENNA_ITERATIONS=0``, because one round of antenna repair had not
finished its incremental global route after 14 minutes, and
``ROUTE_END_ITERATION=1`` (two detailed-route iterations) on 14 threads, so
that the sign-off run fitted the session. Synthesis, floorplan, grid,
placement and clock tree come from ``1124439``; the clock tree of
``4b18676`` is not in this run. Excerpts are in ``route_third/``.

Stages
------

==============  =======  =====================================================
stage           time     result
==============  =======  =====================================================
synthesis       132 s    64,441 cells
placement       220 s
clock tree      112 s    setup +0.413 ns at ss, hold +0.100 ns at ff, 794 hold
                         buffers
global route    263 s    47.5% of the derated tracks, overflow 14,078; setup
                         -0.776 ns (TNS -71.6 ns) at ss, hold +0.020 ns at ff
detailed route  59 min   iteration 0: 346,004 violations; iteration 1:
                         384,225, 6.20 m of wire, 709,356 vias
==============  =======  =====================================================

The global route's demand fell from 105.3% to 47.5% of the tracks against
route-c, and its overflow from 211,566 to 14,078, most of it over the
macros next to the street and in the centre, as in trial f3n. The detailed
route shows that this is still far from a clean route: the first iteration
left 346,004 violations, against 1,713,202 in route-c.

Sign-off
--------

The own checks, then ``signoff run`` in full (about 33 minutes on 14
threads), ended SIGNOFF FAIL: 21 checks pass (lock, design, size, bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, parasitics, corners, power, ir, sdc, constrained,
exceptions). Open: slack, clocks, electrical, antenna, routing, DRC and
LVS, all from the shorted route. Failed: goals (the die area of the working
outline) and record (``signoff.csv`` held route-c's figures; ``signoff run
--record`` on the same database then wrote route-d's).

=========================  ===============  ===============
figure                     route-c          route-d
=========================  ===============  ===============
die area (um2)             3,668,246        4,593,742
utilization                43.1%            25.4%
global route overflow      211,566          14,078
router violations          1,713,202 (1)    384,225 (2)
sign-off routing markers   50,257           32,796
DRC (deck)                 153,251          50,449
LVS shorts                 537              687
func setup at ss (ns)      -13.472          -11.304
func setup at tt (ns)      -1.604           +0.919
hold, worst (ns)           -0.103           -0.033
antenna nets               1,325            1,585
IR drop                    2.98 mV          2.02 mV
power                      135.9 mW         135.0 mW
=========================  ===============  ===============

(1) after one iteration, (2) after two.

The own checks: floorplan 83 of 84 items pass (utilization 25.4% against
44% to 46%), four-state, scan shift (every chain) and macro inputs pass,
and the reserve and clock-tree checks fail on the shorted wires (reserve
-10.865 ns, clk insertion 5.011 ns and skew 1.610 ns).

What it shows
-------------

A larger outline alone does not make this netlist routable. The centre of
the cross, where the queue and crossbar logic sits at the placer's density,
still needs more tracks than it has, and the long nets that cross it take
detours over the macros. The next step is the data-flow change that
``wire_by_unit.rst`` points to, judged at global route on the set outline.
