Fourth full pass: the route outline
===================================

Run ``route-e`` is ``make route`` on a clean clone, on the route outline of
2,104.8 x 2,736.24 um (``dataflow_trials.rst``), with the RTL of
``4973a12`` and the flow of ``367db3d``, on 12 threads. The first
global-route stage ran with one round of antenna repair: it placed 11,311
diodes on 3,347 nets and its incremental global route had not ended after
25 minutes, so the stage was stopped and run again with
``ANTENNA_ITERATIONS=0``. The detailed route ran with
``ROUTE_END_ITERATION=20``. The return-register placement of ``3709195`` and
the later clock-tree fixes came after the run's placement and clock tree
and are not in it. Excerpts are in ``route_fourth/``.

Sign-off ran on a copy of the routed database without the repair stage
(``route-e0``): the stage's first attempt stopped with ODB-0373, and the
hand-off SPEF of the first views could not be read back for 46 clock nets
that shared their trim buffer's name (STA-1652). Those 46 nets were renamed
on the copy by a short script before the views were written again, as the
repair stage of ``367c4c6`` now does. The repair stage of ``367c4c6`` was
started on the routed database beside it (see Repair below).

Stages
------

==============  =======  =====================================================
stage           time     result
==============  =======  =====================================================
synthesis       164 s    64,441 cells
placement       258 s    2,880,994 um2 design area (with the macros)
clock tree      202 s    setup +0.010 ns at ss, hold +0.101 ns at ff, 487
                         hold buffers
global route    334 s    44.9% of the derated tracks, overflow 2,284; setup
                         -1.882 ns (TNS -173.7 ns) at ss, hold +0.056 ns at ff
detailed route  7,160 s  20 iterations: 19 violations (met1 to met3 shorts at
                         one macro corner), 7.13 m of wire, 713,144 vias,
                         2,036 nets over an antenna ratio
==============  =======  =====================================================

The detailed route's violations by iteration:

.. code-block:: text

   64,682  37,885  36,331  12,183  4,913  1,903  1,099  758  642  536
   318  298  226  182  167  119  109  207  121  59  19

Against run route-d on the 1,879.8 x 2,443.74 um outline (346,004 after
the first iteration and 384,225 after the second) the first iteration left
a fifth of the violations and the route converged, because the global
route now leaves half of met1 and a third of met2 to the pins, the cells
are padded and spread, and no wire crosses a macro.

Sign-off of route-e0
--------------------

The project's checks and then ``signoff run`` in full (about 26 minutes)
ended SIGNOFF FAIL with 16 checks passing (lock, design, size, structure,
coverage, bench, crossings, grid, placement, parasitics, corners,
constrained, exceptions, sdc, macros, mutants).

=========================  ================  ================
figure                     route-d           route-e0
=========================  ================  ================
die area (um2)             4,593,742         5,759,238
utilization                25.4%             16.6%
global route overflow      14,078            2,284
router violations          384,225           19
sign-off routing markers   32,796            19
DRC (deck)                 50,449            3
LVS shorts                 687 (1)           4
func setup at ss (ns)      -11.304           -13.492
hold, worst (ns)           -0.033            -0.262 (ss)
antenna nets               1,585             2,036
clock insertion, skew      5.011, 1.610      5.291, 1.846
=========================  ================  ================

(1) and 29,726 wires touching the macros' edges, none in route-e0.

The route is nearly clean. Every remaining router, DRC and LVS fault lies
within 8 um of one point, the store-pin corner of bank 5 (1,378, 925 um),
where the street, the spine and the right column's return wiring meet.

**Function.** ``gatesim`` (8 of 24 runs fail), ``equiv`` and ``rtl`` fail
on one macro input: ``memory[5]``'s ``clk0`` hangs on the leaf below the
clock gate copy ``queue[2].lsq.slot[1].clock_gate.gate_cell_copy2``. The
clock-tree step that puts macro clock pins on register leaves took the
nearest leaf without asking whether a gate stood above it, so bank 5's
store port was clocked only when that row slot was written, and the
testbench read stale words (``east_load_data`` 0xb074b6fc for 0x101f0015 in
``test=workload``). ``power`` and ``ir`` could not run, because they take
the workload's activity from the final netlist. The fix (``53a4784``)
marks leaves below a gate and takes only the others. It needs a new clock
tree, so it is not in this run.

**Timing.** The extracted setup slack of -13.492 ns at ss against -1.882 ns
at global route comes from weak drivers left on long routed nets: on the
worst path a ``nor4_1`` drives 45 fF at a 3.0 ns slew, a ``nand2_1`` 271 fF
at 4.3 ns and a ``clkbuf_1`` after a store-winner buffer 121 fF to 19 loads.
The sign-off electrical check counts 22,597 slew and 2,605 capacitance
misses at ss. This is the repair stage's work, which route-e0 skipped.
Hold misses by up to 0.262 ns on 23 to 38 endpoints, the worst a scan
input (``_115023_/SCD``). The
reserve check fails on every load-commit net (-9.0 to -11.8 ns).

**Clocks.** ``clk`` inserts 5.291 ns with 1.846 ns of skew against 2.5 and
0.25 ns, port skew is 0.587 ns on one of 718 port registers, and 975 clock
pins exceed 150 ps of slew at tt (549.8 ps worst). ``ring_clk`` passes
(0.926 ns, 0.122 ns).

**Own checks.** Floorplan passes every item but utilization (16.6% against
44% to 46%), four-state, scan shift (9 chains) and macro inputs pass, and
the reserve and clock-tree checks fail as above.

Repair
------

The repair stage of ``367c4c6`` on the routed database extracted the wires
and took setup at ss from -13.492 ns to -6.946 ns by ``repair_design``
(2,541 cells resized) and to -4.112 ns by ``repair_timing`` (2,551 resized,
172 buffers), and hold to +0.100 ns (299 buffers). It changed 18,568 nets,
whose incremental global route was still running 30 minutes later, when
this record was written. No sign-off has run on the repaired database.

Not checked
-----------

Antenna repair did not run, so 2,036 nets break an antenna rule. The
figures above rest on the macro's typical-only Liberty view and are
estimates. The return-register placement, the padded clock-tree
legalization and the two clock-tree fixes have not been through a full
run.
