First placement on the planned floorplan
========================================

Run ``place-b`` took commit ``4aaee12`` through synthesis, floorplan, power
grid, taps and timing-driven placement (``make place``, eight threads). It
holds 73,923 instances, 71,422 of them from synthesis, on a die of
1,641.20 x 2,133.56 um (aspect ratio 1.300). Excerpts of its reports are in
``place_first/``. The macro timing rests on the macro's typical-only Liberty
view with a 10% derate, so every slack below is an estimate.

Timing
------

Setup at the slow corner meets with 0.344 ns to spare and no negative slack
anywhere, well inside the 5% of the period (0.625 ns) allowed at this stage.
Hold is positive with ideal clocks. The worst path runs through the grant
loop and one of the load-commit nets.

=======================  ==========  ==========
figure                   place-a     place-b
=======================  ==========  ==========
setup WNS (ns)           +0.335      +0.344
setup TNS (ns)           0.000       0.000
hold WNS (ns), ideal     +0.283      +0.286
load-commit nets found   0 of 8      8 of 8
reserve slack (ns)       not found   0.344
=======================  ==========  ==========

Place-a showed that repair merges a buffer's output net into its input, so
every load-commit net lost its name and ``scripts/check_reserve.tcl`` found
none of them and failed. The flow now marks the eight drivers dont-touch
before any repair, and place-b measured all eight.

Late change reserve
-------------------

The reserve is missed. Every path through a load-commit net must keep 2.5 ns
of setup slack, and the worst keeps 0.344 ns (``load_commit[5]``, 26 cells
deep, ``place_first/reserve_worst_path.txt``). The unplaced estimate was
3.63 ns, so placement cost about 3.3 ns. The path shows where:

* An ``or4_1`` in front of the commit buffer takes 1.57 ns on a long wire. The
  mapping picked the smallest OR, and timing repair, which only works on
  negative slack, left it.
* Behind the commit buffer a chain of four fan-out buffers (1.5 ns) carries
  the net to the four queues across the street.
* The queue's lane-grant and eligibility update takes about 4 ns to the
  pending register.

The next run gives repair the reserve as a margin on these paths (a flow-only
``set_max_delay`` of 10 ns through the load-commit nets, so that repair sizes
the OR and the fan-out tree), and places the commit gates of each bank next
to the queue group they feed most. The reserve stays open in
``signoff/pending`` until a run meets it.

Density and congestion
----------------------

Local density stays at or below the plan's 60% everywhere but the upper arm
of the queue region (62.6%) and the ring node (60.9%). The channels between
macros carry only the return registers (17 to 20%), as planned.

================================  ===========
region                            density
================================  ===========
queue street, west half           58.0%
queue street, east half           53.8%
queue arms of the spine, lower    54.7%
queue arms of the spine, upper    62.6%
centre (arbiter)                  53.1%
east end (return crossbar)        59.4%
ring node                         60.9%
spine, lower                      59.2%
spine, upper                      59.0%
channels                          17.3 to 19.5%
================================  ===========

The congestion estimate is the real finding of this run. Global routing
after placement (met1 to met4, adjustments of 0.45, 0.35, 0.1 and 0.1, ten
rounds) ended far over capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            178040        282967          158.93%            25 /  2 / 117440
   met2            208501        429366          205.93%             2 / 23 / 234536
   met3            217053        235884          108.68%            13 /  2 / 48337
   met4            147958        195063          131.84%             2 / 12 / 74262
   Total           751552       1143280          152.12%            42 / 39 / 474575

The macros take two thirds of the die and block met1 to met4, so every
signal runs in the 1.18 mm2 of street, spine and channels on four layers, and
10.1 m of estimated wire asks for half again the tracks there. Timing-driven
placement at 55% target density packed the logic for timing alone. The next
run must cut the demand before any detailed routing: placement driven by
routability with the channel blockages kept, a lower target density, the
cell count reduced where synthesis buffers for delay that placement repair
redoes anyway, and a larger outline, which the 45% utilization target asks
for in any case. No routing was attempted.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes on place-b: outline and aspect ratio,
macro rows, orientations, grid offsets and halos, street, spine, channels and
margins, pin sides and lane order on both edges, signal layers met1 to met4,
met5 grid straps and no met4 strap over a macro. Utilization by the plan's
formula is 49.3% (583,209 um2 of cells over 1,183,385 um2 of free core),
above the 45% target before any clock tree or hold buffer. The outline is
about the smallest the macro arrangement allows, so the target is met only
with a larger outline, which the first routed run is to set.

The check was seen to fail on a bad input: the same database with bank 0's
macro turned to R0 (``tests/cases/flip_macro.tcl``) gave five failures
(``place_first/floorplan_bad_input.txt``).

Not run
-------

No clock tree, routing, GDS or sign-off timing with extracted parasitics was
run. Pin access at the macros was not measured, because it needs the
detailed router's pin-access step, which waits for a global route without
overflow. Hold at the fast corner, IR drop, DRC and LVS are not yet measured.
