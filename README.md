# Goslarite-VMA

Goslarite-VMA is the quality-of-service vector memory arbiter of a
mixed-criticality automotive controller, in sky130hd at 80 MHz. It sits
between the vector unit's address generator (west edge) and its register
file (east edge), holds the 16 KB tightly coupled memory as eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks, and serves four harts (two safety,
two best-effort) from per-hart load-store queues under a 32-slot
time-division frame. Its slot table, budgets and latency monitors sit on a
register ring in their own 25 MHz clock domain.

![routed layout](runs/route_layout.png)

The block has been rebuilt from its sources through detailed routing in
run route-h, its repair stage has run on that routed database (run
route-h1), and the sign-off command and the project's own checks have run
on the result (run route-h2). It is **not signed off**: SIGNOFF OPEN, 21
checks passed, open on routing, antennas, DRC, LVS, slack, clocks,
electrical and the die-area goal. The set outline for 45% utilization did
not route after three attempts (floorplan, routing resources, data flow),
so the block is built on a route outline of 2,104.8 x 2,736.24 um (1.57
times the set die area, 18.7% utilization). Every routing marker, DRC
violation and LVS fault of route-h2 lies on two store-data nets of bank 0
that the global route leads across bank 1; the rest of the die routes
clean. Hold passes at every corner. Setup at ss misses by 3.6 ns in the
grant loop; the clock tree (6.0 ns insertion, 2.3 ns skew, analysed in
`runs/clock_tree_analysis.rst`), 2,062 antenna nets, 429 slew misses, the
late change's timing, the utilization and the die area miss their
targets; every miss stands in `signoff/pending`. The late change has a
patch, a testbench and a script; its timing trial on route-g's clock-tree
database misses by 7.5 ns, and no late-change layout exists yet. The
picture shows run route-h2.

Since route-h2 the flow lays guides round the macros for any net whose
global route crosses one, buffers the nets that design repair leaves over
a slew or capacitance limit, and repairs antennas in a stage of its own
(`runs/route_ninth.rst`). On route-h's routed database the new repair
stage routed to 0 router violations (run route-h3), and the antenna stage
cut the antenna nets from 2,062 to 46 but left 68 router violations on
one store-data net across bank 1, which the next commit's detour also
covers. Route-h3's databases were lost with the machine they ran on before
a sign-off run; the block is being rebuilt from its sources (run
route-i).

## Targets and measured results

Figures name their run (`runs/README.rst`). Run route-h is `make route` in
a checkout at `ae13288`, placement to global route on 5 threads and the
detailed route on 10 with `ROUTE_END_ITERATION=20`; route-h0 is `make
signoff` on its routed database without the repair stage
(`runs/route_seventh.rst`). Run route-h1 is `make repair` on route-h's
routed database in a checkout at `8f903f7` (12 threads,
`ROUTE_END_ITERATION=20`, `ANTENNA_ROUTE_ROUNDS=0`), and route-h2 is `make
signoff THREADS=8 RECORD=--record` on its result (`runs/route_eighth.rst`).
Run route-g is `make route` in a checkout at `c632d31` with its detailed
route limited to 8 iterations; route-g0 is `make signoff` on it without
the repair stage (`runs/route_sixth.rst`). Bench, coverage and mutant
figures come from the sign-off run of route-h2.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off on extracted wires after the repair stage: func -3.615 ns WNS, TNS -1,604 ns (900 of 16,753 endpoints), +2.558 ns at tt, +3.652 ns at ff; global route after its repair -3.447 ns | route-h2, route-h |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off, both modes: +0.104 ns at ss, +0.096 ns at tt, +0.099 ns at ff (met) | route-h2 |
| ring clock | 40 ns, asynchronous | crossing bounded at 12.5 ns, met; sign-off crossings check passes | route-h2 |
| port budgets, drivers, loads, derates | as the limits | sdc, constrained, exceptions pass | route-h2 |
| clock tree | 2.5 ns insertion, 0.25 ns skew (specification); port registers within 0.5 ns of the mean, clock pin slew 150 ps at tt | clk insertion 6.047 ns, skew 2.320 ns at ss (missed); port skew 0.617 ns on 1 of 720 port registers; 1,145 clock pins over 150 ps at tt (578.45 ps); ring_clk 0.843 ns, 0.107 ns (met) | route-h2 |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| function of the routed netlist | gate-level bench, equivalence to the RTL | gate-level bench, `equiv` and `rtl` pass | route-h2 |
| late change's reserve and fit | 2.5 ns through the load-commit nets; the change timed on the base | reserve missed on every load-commit net (-3.615 to -0.788 ns); the late change's trial on route-g's clock-tree database misses setup by 7.512 ns at ss (184 cells added, 16 swapped, 0.268%) | route-h2, `runs/eco_trial.rst` |
| outline | rectangle 1.3 times taller than wide; die at most 3,668,247 um2 (set at RTL freeze) | 2,104.8 x 2,736.24 um (1.300), die 5,759,317 um2 (missed) | route-h2 |
| utilization, cells over core less macros | 45% | 18.7% (640,958 um2 of cells) on the route outline (missed); 43.1% on the set outline, which does not route | route-h2, route-c |
| global route | no overflow | 1,843, 48.2% of the derated tracks (missed); 3,722 before the street corners' relief | route-h, route-g |
| detailed route | no violation | repair stage with guides round the macros: 0 router violations after 14 iterations; after the antenna stage 68, all on one store-data net of bank 0 inside bank 1 (no sign-off run); route-h1's repair stage: 122 after 21 iterations on two such nets (route-h's own route: 48 after 21, 3 h 1 min on 10 threads) | route-h3, route-h1, route-h |
| antennas | none | 2,062 nets over the ratio in sign-off; the antenna stage (a diode at each violating pin, two rounds) left 46 nets (47 pins) by the router's check, 2,904 diodes, no sign-off run | route-h2, route-h3 |
| slew, capacitance | Liberty's and the SDC's | 429 slew and 34 capacitance misses at ss after the repair stage (worst 3.561 ns at a repeater that detailed placement moved 1.1 mm from its load; 492.2 fF); 48 and 4 at tt | route-h2 |
| DRC, LVS | clean | sign-off routing check 134 markers (4 shorts, to the supplies); deck DRC 31 (m1.2 13, m2.2 13, m2.7 1, m3.2 4); LVS 1 short (VPWR, VGND and store_data[27] of bank 0) and 863 wires touching bank 1's inner met1 and met2; every one on the two store-data nets of bank 0 across bank 1 | route-h2 |
| power with the workload's activity | (reported) | 143.45 mW at tt, the sign-off command's figure (glitch power left out; the macros' power is only what their Liberty states) | route-h2 |
| layers | met1 to met4 signals, met5 grid | met1 to met4 (no signal point above met4 in 70,530 nets), grid on met5 | route-e0 |
| static IR drop | 3% per rail | 1.96 mV (0.11%) on VPWR, 1.60 mV on VGND | route-h2 |
| size | about 39,000 cells (estimate); planned 64,400 at three rows | 64,433 cells in the sign-off count at three rows | route-e0 |
| coverage | 90% of lines and branches | 100% and 100% | route-h2 |
| mutants | 85% overall, 70% in control | 96.7% and 95% | route-e0 |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain on the final netlist | route-h2 |
| late change's function | withhold on a same-row load and store, retry bound | ECO bench 16 of 16 (mailbox, repeated collision, best-effort slot, budgets, latency), base bench unchanged 16 of 16 | bench of `00f6e78` |

Timing rests on the macro's typical-only Liberty view and is an estimate.

## RTL freeze

The RTL is frozen at commit `85a7470`. One change has been made since, in
`4973a12`: the arbiter's store winners and the safety harts' load
candidates pass named kit buffers that the late change gates or reads on
the routed database, with no change of function (the bench passes
unchanged and Yosys proves the arbiter equal). A later change needs a
reason from a report, a review finding or a failing test, named in its
commit. A data-flow change of the queues (a clock gate per row slot and
lane) was tried for the set outline and not kept (`runs/dataflow_trials.rst`).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the plan as a reference manual: pipeline, ordering, frame, budgets, floorplan and outline, clocking, power grid, sizes and budgets, model checking, test plan |
| `doc/interface.rst` | every port and register, cycle rules, the outcome wherever requests meet, resets, the ring |
| `doc/design_review.rst` | the review findings with their fixes and covering tests or runs |
| `doc/integration.rst` | what chip integration must provide |
| `runs/` | the table of runs and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `vma` |
| `tb/`, `model/vma_model.sv` | self-checking testbench, the cycle-accurate reference model, the macro pin check |
| `model/*.m`, `model/run.sh` | Murphi models of the messages and of the grant pipeline |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the flow's Tcl library and the block's synthesis, floorplan, grid, placement with scan stitch, clock tree, routing and hand-off scripts |
| `scripts/` | own checks: floorplan, scan chains and flow settings; reset paths to the macros; the late change's timing reserve; clock trees; four-state and scan shift simulations |
| `eco/` | the late change as patches to `rtl/` and `tb/`; `flow/vma/eco.tcl` applies it to the base's database |
| `signoff/` | sign-off configuration of both revisions (`-D revision=eco`), the locked limits and the pending list |
| `tests/cases/` | bad inputs on which the own checks are seen to fail |

## Building and testing

Tools needed: `signoff` (the sign-off command, which is the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, ImageMagick, and
the sky130A kit under `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).
`make model` also needs rumur, which it installs from Debian. `build/` may be
a link to a cache folder; every result is rebuilt from committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: the testbench with coverage and mutants, the macro pin check, the four-state simulation, the reset-path check, the flow through detailed placement with the floorplan and scan checks, the scan shift simulation and `signoff run --early` on the placed database |
| `make function` | `signoff run signoff/vma.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route` | the flow to each stage, one database per stage under `build/vma/` |
| `make views` | GDS, netlist, abstract LEF, one SPEF and one Liberty view per corner and the standalone SDC of each mode under `build/vma/handoff/` (DEF in `build/vma/`), each view read back by the tool that consumes it |
| `make signoff` | every stage from the sources, then `signoff run` and all own checks on the routed database |
| `make check-floorplan`, `make check-reserve`, `make check-macro-inputs` | the own checks, one at a time |
| `make model` | both Murphi models (outside CI, about four minutes) |
| `make eco-rtl`, `make eco-synth` | the late change's patches (`eco/`) applied to copies of `rtl/` and `tb/` under `build/vma-eco/`, and their synthesis |
| `make eco-trial`, `make eco` | the late change by `flow/vma/eco.tcl` on the base's clock-tree database (a timing trial) or on its routed database, then the late change's views |

The test command is `make ci`, which `.ci/run` calls.

## Open items

Each open item that a check measures stands in `signoff/pending` with its figure.

- The design does not route on the set outline (45%). Three attempts were
  made: floorplan and routing resources (`runs/outline_trials.rst`) and a
  data-flow change of the queues (`runs/dataflow_trials.rst`), which added
  wire and was not kept. At the placer's density of 0.5 the logic forms one
  block that overflows by itself on any outline. The block is built on the
  route outline of 2,104.8 x 2,736.24 um at density 0.35 with padded cells
  and a 40 um east margin, the smallest tried whose global route came near
  clean (2,284 of overflow). An outline between 4.6 and 5.76 mm2 with the
  east margin was not tried.
- Detailed routing converges: route-h's route kept 48 violations after
  21 iterations once the right column's street corners were kept free of
  cells (`runs/route_seventh.rst`); its last six iterations worked on two
  store-data nets of bank 0 that the global route, allowed to keep
  congestion, led straight across bank 1. The repair, antenna and route
  stages now lay guides round the macros for such nets
  (`detour_macro_crossings` in `flow/vma/wires.tcl`); with them the repair
  stage routed route-h's database to 0 violations (route-h3). Relief at
  the left column's corners too (trial h4) moved the overflow into the
  centre, so it was not kept; the global route still overflows by 1,843.
- The repair stage (`flow/vma/repair.tcl`) extracts in a session of its
  own (the extractor's multi-point paths were misread by the router,
  DRT-1010) and runs no setup repair (it moved no worst slack and
  disturbed 5,450 nets).
- Slew: 429 misses at ss in route-h2, the worst a clkbuf_1 that design
  repair placed 1.1 mm from its load (3.561 ns). The repair stage now
  buffers each net still over a limit after design repair (127 of 131
  nets in route-h3); no sign-off run has measured the result yet.
- Timing: setup at ss on the extracted wires is -3.615 ns (route-h2).
  The worst paths run through the grant loop,
  which spreads at density 0.35 (design review row 21) and needs its logic
  held at the centre.
- The late change does not fit the base's timing: its trial on route-g's
  clock-tree database misses setup by 7.512 ns at ss (4.334 ns on the set
  outline), because the granted rows are selected after the grant inside
  the loop and the compare waits for the whole loop (`runs/eco_trial.rst`).
  The loop must select or compare the rows before the grant. The late
  change's script has run in its final form on route-h0's and route-h1's
  databases, and both runs were stopped in their detailed route with 3,528
  and 4,779 violations round the 184 new cells at the arbiter; there is no
  late-change layout yet.
- The clock tree misses 2.5 ns insertion and 0.25 ns skew (6.047 ns and
  2.320 ns in route-h2) and 150 ps clock slew on 1,145 pins (design review
  row 22). Cells take 5.6 of the 6.0 ns over six to nine stages; the gates
  promoted on placement estimates are the latest branches once routed, the
  gate leaves hold 1,134 of the slew misses, and 0.48 ns of the skew is
  derate (`runs/clock_tree_analysis.rst`).
- Antennas: 2,062 nets break the rule in route-h2. The antenna stage
  (`flow/vma/antenna.tcl`) puts one diode at each violating pin and
  reroutes only those nets; in route-h3 two rounds left 46 nets and 68
  router violations on one net whose old guides crossed bank 1. From
  `7100dff` each round first lays guides round the macros and there are
  three rounds; that version has no finished run yet.
- The testbench catches some stuck row-slot clock gates of the third row
  slot only in `test=random +seed=7` (found by the review of the lane-gate
  change, `runs/dataflow_trials.rst`); no directed test covers them.
- The cell count is well above the customer's estimate of 39,000. The
  planned size is about 64,400 cells at three rows, the bottom of the
  allowed range, with the queues and crossbars as specified
  (`doc/specification.rst`, section Size).
- The Murphi models leave out the tick, the east return path, collisions of
  three harts at once and the late change's retry mark
  (`doc/specification.rst`, section Model checking).
