Fifth full pass: fitted wire load, repair at global route
=========================================================

Run ``route-f`` is ``make route`` and then ``make repair`` on a clean clone,
on the route outline of 2,104.8 x 2,736.24 um, with the RTL of ``4973a12``
and the flow of ``b9980cf``. Synthesis was taken from run route-e, whose
inputs are unchanged. Placement and the clock tree ran on 8 threads, the
global route on 7 and the detailed route and repair on 14. Excerpts are in
``route_fifth/``.

Cause found in route-e
----------------------

Route-e read -1.882 ns at ss at global route and -13.492 ns on the
extracted wires of the same netlist. The flow set no wire resistance and
capacitance per layer, so every estimate (placement, clock tree, global
route) took the technology LEF's values: 0.078 fF/um on met2 and 0.086 on
met3. A least-squares fit of 18,922 nets' extracted capacitance at the slow
corner's rules on their routed length per layer (``scripts/fit_layer_rc.py``
on route-e0's DEF and SPEF) gives 0.222, 0.172, 0.242 and 0.188 fF/um on
met1 to met4, so every repair and the clock tree saw half or less of the
wire load. Read with the fitted values, route-e's global route gives
-12.338 ns, near the extracted figure. The flow now sets them
(``c0955e0``, ``9865e4a``).

Route-e also had no repair after the global route, and its repair stage
after the detailed route stalled in its incremental global route. Both
stalls have one cause: an incremental global route without
``-allow_congestion`` keeps trying to remove overflow. With it, the same
repair on route-e's database rerouted its changed nets in 38 s, and a round
of antenna repair took 3 minutes. Repair on the live global-route estimate
still stalls, because each changed net is routed again at once over the
whole grid (``FastRouteCore::run``, no progress in 10 minutes), so the
global route's parasitics are written, read back as SPEF, and the changed
nets are routed once afterwards (``b9980cf``).

Stages
------

==============  =======  =====================================================
stage           time     result
==============  =======  =====================================================
placement       406 s    2,932,127 um2 design area with the macros; at most
                         4 cells between a dout1 pin and its return register
clock tree      350 s    setup -0.391 ns (TNS -28.8 ns) at ss, hold +0.337 ns
                         at ss and +0.100 ns at ff, 364 hold buffers; clk
                         arrivals 1.23 to 4.20 ns at ss
global route    1,233 s  overflow 3,722 (46.9% of the derated tracks); setup
                         -5.405 ns (TNS -3,458 ns) at ss, hold -0.017 ns at
                         ff; after repair -3.246 ns (TNS -1,527 ns), hold
                         +0.172 ns at ss and +0.043 ns at ff; 12,674 diodes
                         and 1,266 jumpers in five antenna rounds, 6 nets left
detailed route  stopped  1,041 violations after 12 iterations (about
                         10 minutes each on 14 threads); the run ended in the
                         13th iteration when its machine was replaced
repair          not run
==============  =======  =====================================================

The detailed route's violations by iteration, against route-e's:

.. code-block:: text

   route-f  72,573  45,720  41,994  17,435  8,383  5,197  3,698  3,092
            2,746   2,353   1,710   1,443   1,041
   route-e  64,682  37,885  36,331  12,183  4,913  1,903  1,099    758
            642       536     318     298     226

Route-f's route converged at half route-e's pace or less. Two inputs
differ: the global route overflowed by 3,722 against 2,284, and the five
antenna rounds had placed 12,674 diodes on 2,636 nets (up to 27 on one net;
1,071 on the 122 macro nets), each a cell whose pin the router must reach
in the rows that are already the most crowded. Route-e left 2,036 nets over
the antenna rule on its routed wires, so most of those diodes answered the
global route's estimate, not a measured wire. The flow now repairs
antennas on the detailed route's wires only, in up to three rounds of the
repair stage, each followed by the router on the nets that gained a diode.

Repair at global route: ``repair_design`` found 463 slew and 45
capacitance misses (383 cells resized, 31 buffers), ``repair_timing``
resized 941 cells and added 132 buffers (-2.495 ns on the read-back wires,
-3.246 ns once the changed nets were routed) and hold repair added 168
buffers.

The worst path after repair runs from a lane-head register through the
grant loop into ``slot_arb.commit[1].load_commit_buffer`` and then over a
``buf_16`` that drives 0.808 pF to 18 loads across the street (1.17 ns of
wire), into a queue register: the loop's spread at density 0.35
(design review row 21), not a weak driver.
