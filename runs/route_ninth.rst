Ninth pass: guides round the macros, buffers on electrical misses, and an antenna stage
=====================================================================================

Route-h2 was open on routing, DRC and LVS only at two store-data nets of
bank 0 that the global route leads across bank 1, on 2,062 antenna nets,
and on 429 slew misses (``route_eighth.rst``). This pass makes the guide
trial of ``route_eighth.rst`` part of the flow, adds buffers where design
repair leaves electrical misses, and moves antenna repair into a stage of
its own after the routed repair (commits ``6edd477`` and ``7100dff``).
Runs route-h3 (repair and antenna stages on route-h's routed database)
and route-i (every stage from the sources, commit ``1bc819a``) follow.

Changes to the flow
-------------------

- ``detour_macro_crossings`` (``flow/vma/wires.tcl``): for each net
  without wires whose guides cross a macro's interior (two gcells in from
  its edge), a breadth-first search on the 6.9 um gcell grid, with every
  gcell that a macro touches blocked except the net's own pin gcells,
  joins the pins; the path with fewest turns becomes the net's guides,
  rows on met3 and columns on met4, pin gcells li1 to met4. The repair
  stage calls it after its incremental global route, the antenna stage
  before each detailed route, the late change's script before its route,
  and from ``1bc819a`` the route stage before its first detailed route.
- ``buffer_electrical_misses`` (``flow/vma/wires.tcl``): after
  ``repair_design``, each net that still breaks a slew or capacitance
  limit at ss gets one buffer: a buf_8 beside its driver where a logic
  cell drives it, a buf_12 halfway to its loads' centre where a buffer of
  size 8 to 16 drives it already. Output ports count as loads; held
  nets, clock nets and nets driven by a port are left out. The buffer is
  made with odb, because ``insert_buffer`` crashed in the instance-naming
  step on this database.
- Antenna stage (``flow/vma/antenna.tcl``, ``6_repair_route.odb`` to
  ``6_final.odb``): each round runs ``check_antennas`` and puts one diode_2
  at each violating pin, placed at the pin with every other cell locked,
  then legalized (at most 200 sites and 100 rows); it takes out only the
  violating nets' wires, gives them guides over their pins' and diodes'
  gcells, and routes. Rounds repeat up to ``ANTENNA_ROUNDS`` (3 from
  ``7100dff``), then fill.
- A correction to ``route_eighth.rst``: it said the repair stage's
  detailed placement moved repeater ``wire34637`` about 1.1 mm from its
  load. The same stage's detailed placement in route-h3 reported a largest
  move of 9.6 um, so that repeater stood where design repair put it.

The databases and logs of route-h3 were lost with the machine they ran
on; the figures below are those that were read off its logs during the
runs.

Run route-h3: the repair stage with guides round the macros
------------------------------------------------------------

The repair stage of ``6edd477`` run directly (``openroad -threads 8``,
with the committed scripts unchanged) on route-h's routed database, 2,236 s.

- Design repair as in route-h1, then ``buffer_electrical_misses``: 407
  pins on 131 nets still over a limit at ss, 127 of the nets buffered.
  Hold repair: 76 buffers. 1,610 nets changed and lost their wires.
- Guides laid round the macros for 4 nets: ``store_data[15]``,
  ``[27]`` and ``[30]`` of bank 0, and ``store_data[30]`` of bank 4.
- Detailed route: 19,462, 3,058, 2,364, 575, 208, 130, 78, 61, 46, 45,
  28, 26, 26 and 0 violations in 14 iterations. 7.70 m of wire, 747,380
  vias; the router's report is empty.
- An earlier run of the stage with the guides but without the electrical
  buffers routed to 0 violations in 19 iterations (17 minutes; 7.649 m,
  739,805 vias) and then stopped on an error of its own making: its
  script had been changed on disk while OpenROAD was still reading it,
  since a sourced script is read as it runs. No result of it stands.

So the die routes with no router violation after the repair stage once
the crossing nets go round the macros.

Run route-h3: the antenna stage
-------------------------------

``make build/vma/6_final.odb THREADS=8`` in the checkout at ``6edd477``
(two rounds, the default then), on route-h3's routed repair.

==========  ============================  ======  ==========================
round       violating pins (nets)         diodes  detailed route
==========  ============================  ======  ==========================
1           2,778 (2,026)                 2,778   26,684 to 39 violations
                                                  in 30 iterations
2           126 (107)                     126     1,792 to 68 in 30
after       47 (46)                       n/a     68
==========  ============================  ======  ==========================

- 1,061 of round 1's diodes ended outside their pin's gcell after
  legalization, the farthest 98.4 um away.
- All 68 router violations after round 2 lie on one net,
  ``memory[0].bank_unit.sram.store_data[12]``, inside bank 1 (x 586 to
  676 um, y 845 to 925 um; shorts: 18 on met1, 32 on met2, 18 on met3).
  The round took that net's wires out and laid guides over its pins and
  diodes only, so the router reused the net's route-stage guides, which
  cross bank 1. ``7100dff`` therefore lays guides round the macros before
  each round's route, and runs three rounds.
- Antennas fell from 2,062 nets to 46.
- A rerun of the stage at ``7100dff`` and the sign-off of the first
  stage's database were under way when the session ended; neither left a
  result.

An earlier trial of the same stage, on route-h1's routed repair (6
threads): 2,844 diodes on 2,062 nets, router 24,957, 3,163, 2,311, 864,
414, 273 and 238 violations (122 of them route-h1's own, on the two
crossing nets), stopped there.
