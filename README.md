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

The block's latest final database is run route-m (`make signoff` at
`d820f43`; `runs/route_twelfth.rst`), and the sign-off command and the
project's own checks have run on it. It is **not signed off**: the
verdict is SIGNOFF FAIL, since three met1 shorts at the top right corner
of bank 1's macro, left by the antenna stage's route, fail the routing
check and LVS. The DRC deck passes, hold passes at every corner in both
modes, IR drop passes, and 22 checks pass in all. The port registers lie
within 0.247 ns of the mean clock arrival at ss (the specification's
0.25 ns), and the ring crossing's bundle paths keep 9.951 ns of margin.
Open are setup (-1.902 ns at ss, in the grant loop), the clock tree
(4.873 ns insertion and 1.293 ns skew at ss, 10 clock pins over 150 ps at
tt), electrical limits (26 slew pins at ss, worst 1.567 ns against
1.5 ns), antennas (2 nets, 7% and 4% over the rule), the late change's
reserve, the utilization and the die area. Against the previous sign-off
(route-l2) that is 193 slew pins down to 26 and the port registers from
0.411 ns to 0.247 ns, with the shorts new.

The set outline for 45% utilization did not route after three attempts
(floorplan, routing resources, data flow), so the block is built on a
route outline of 2,104.8 x 2,736.24 um (1.57 times the set die area, 20.2%
utilization). Every miss stands in `signoff/pending`. Route-m carries the
clock tree chosen by trials (`runs/clock_tree_trials.rst`), a repair stage
that plans strayed nets again and puts a repeater at least every 1,000 um,
an electrical stage that buffers load clusters and brings the port
registers to the mean clock arrival, and an antenna stage that lifts long
runs of pins that stay over the rule. The late change has a patch, a
testbench and a script; its timing trial on route-g's clock-tree database
misses by 7.5 ns, and on route-m's final database its detailed route did
not converge (5,780 violations after six iterations, run eco-m), so its
sign-off fails. The picture shows run route-m.

## Targets and measured results

Figures name their run (`runs/README.rst`). Run route-m is `make
signoff THREADS=12` at `c82617a` on an empty build folder through its
route stage (`runs/route_eleventh.rst`). Its repair stage's route was
finished by running the stage's own route session on the database the
stage had written for it; `make signoff THREADS=12 RECORD=--record` at
`1b58ea0` then ran its electrical stage, and at `d820f43` its antenna
stage's first two rounds. The third round's route was stopped for time
in its sixth iteration, after its fifth had run 44 minutes on one thread,
and `make signoff THREADS=12
RECORD=--record ANTENNA_FIRST_ROUND=3 ANTENNA_ROUNDS=2` at `d820f43` took
the second round's database through the fill, the finish stage, the
views, the own checks and the sign-off command (`runs/route_twelfth.rst`).
Its late change (run eco-m) is `make eco THREADS=6 ROUTE_END_ITERATION=5`
at `d820f43` on route-m's final database, in a build folder of its own
beside the base's sign-off (its route stopped after six iterations for
time), with the sign-off command's run of that revision after it;
`make signoff`'s own late-change step was stopped as it began. Route-l2 is the
previous sign-off (`make signoff` at `70a5b80`, `runs/route_tenth.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off on extracted wires: func -1.902 ns WNS, TNS -610.6 ns (735 of 18,449 endpoints), +3.597 ns at tt, +4.275 ns at ff (route-l2: -1.880 ns) | route-m |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off, both modes: +0.357 ns at ss, +0.174 ns at tt, +0.098 ns at ff (met) | route-m |
| ring clock | 40 ns, asynchronous; the request bundle is used one core period after the first synchronizer stage samples its request | ring-to-core paths bounded at 6.25 ns (half a core period) and core-to-ring at 12.5 ns; `scripts/check_clock_tree.tcl` holds the bundle paths' slack, the clk uncertainty and both clock skews to one core period: the worst of the 17 bundle paths has 4.578 ns of the bound left and a margin of 9.951 ns at ss (10.995 ns at tt, 11.401 ns at ff); crossings check passes | route-m |
| port budgets, drivers, loads, derates | as the limits | sdc, constrained, exceptions pass | route-m |
| clock tree | 2.5 ns insertion, 0.25 ns skew; port registers of each edge within 0.25 ns of the mean arrival (specification); clock pin slew 150 ps at tt | clk insertion 4.873 ns, skew 1.293 ns at ss (missed; route-l2: 4.880, 1.300 ns); port registers at ss within 0.154 ns (west), 0.098 ns (east) and 0.247 ns (north, `_112408_`) of the mean for clk and 0.008 ns for ring_clk, at most 0.122 ns at tt and 0.067 ns at ff (met; route-l2: 0.411 ns); 10 of 8,110 clock pins over 150 ps at tt (379.3 ps at `_109329_/CLK`, missed); ring_clk 0.839 ns, 0.104 ns (met) | route-m |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| function of the routed netlist | gate-level bench, equivalence to the RTL | gate-level bench, `equiv` and `rtl` pass | route-m |
| late change's reserve and fit | 2.5 ns through the load-commit nets; the change timed on the base | reserve missed on every load-commit net (-1.902 to -0.821 ns), and the row compare misses the commit endpoints by 7.435 to 9.942 ns; the late change's trial on route-g's clock-tree database misses setup by 7.512 ns at ss (184 cells added, 16 swapped, 0.268%) | route-m, `runs/eco_trial.rst` |
| outline | rectangle 1.3 times taller than wide; die at most 3,668,247 um2 (set at RTL freeze) | 2,104.8 x 2,736.24 um (1.300), die 5,759,238 um2 (missed) | route-m |
| utilization, cells over core less macros | 45% | 20.2% (693,339 um2 of cells) on the route outline (missed); 43.1% on the set outline, which does not route | route-m, route-c |
| global route | no overflow | 1,986, 48.9% of the derated tracks (missed) | route-m |
| detailed route | no violation | 0 router violations after the route stage (21 iterations) and the repair stage (29); 2 after the electrical stage's 30, 9 after the antenna stage's first round and 4 after its second (3 met1 shorts and a met2 spacing miss at the top right corner of bank 1's macro; missed) | route-m |
| antennas | none | 2 nets over the ratio on met3 (426.83 at `place22765/A` of bank 0's `store_data[19]`, 414.40 at bank 0's `addr1[3]`, against 400) after two rounds and 2,733 diodes (missed) | route-m |
| slew, capacitance | Liberty's and the SDC's | 26 slew and 2 capacitance pins over at ss (worst 1.567 ns at `antenna_diode_541/DIODE`, 202 fF against 198.7 at `place24925/X`), none at tt (route-l2: 193 and 17, worst 1.912 ns; missed) | route-m |
| DRC, LVS | clean | DRC deck clean; the sign-off routing check finds 0 opens and 3 shorts and LVS one short joining three nets (missed) | route-m |
| power with the workload's activity | (reported) | 158.8 mW at tt, the sign-off command's figure (glitch power left out; the macros' power is only what their Liberty states) | route-m |
| layers | met1 to met4 signals, met5 grid | met1 to met4 (0 nets above met4), grid on met5 | route-m |
| static IR drop | 3% per rail | 1.96 mV (0.11%) on VPWR, 1.60 mV (0.09%) on VGND | route-m |
| size | about 39,000 cells (estimate); planned 64,400 at three rows | 64,433 cells after synthesis at three rows (the sign-off command's figure; its size check counts 60,416 without buffers and ties) | route-m |
| coverage | 90% of lines and branches | 100% and 100% | route-m |
| mutants | 85% overall, 70% in control | 96.7% (29 of 30) and 95% (19 of 20) | route-m |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain on the final netlist | route-m |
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
| `make ci` | the test command: the testbench with coverage and mutants, the late change's testbench (`make bench-eco`), the macro pin check, the four-state simulation, the reset-path check, the flow through detailed placement with the floorplan and scan checks, the scan shift simulation and `signoff run --early` on the placed database |
| `make function` | `signoff run signoff/vma.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route` | the flow to each stage, one database per stage under `build/vma/` (after the route: the repair, electrical and antenna stages) |
| `make views` | GDS, netlist, abstract LEF, one SPEF and one Liberty view per corner and the standalone SDC of each mode under `build/vma/handoff/` (DEF in `build/vma/`), each view read back by the tool that consumes it |
| `make signoff` | every stage from the sources, all own checks on the routed database (the clock-tree check at each corner) and `signoff run`, then `make eco` on that database and `signoff run -D revision=eco` |
| `make check-floorplan`, `make check-reserve`, `make check-macro-inputs` | the own checks, one at a time |
| `make model` | both Murphi models (outside CI, about four minutes) |
| `make eco-rtl`, `make eco-synth` | the late change's patches (`eco/`) applied to copies of `rtl/` and `tb/` under `build/vma-eco/`, and their synthesis |
| `make eco-trial`, `make eco` | the late change by `flow/vma/eco.tcl` on the base's clock-tree database (a timing trial) or on its routed database, then the late change's views |

The test command is `make ci`, which `.ci/run` calls.

## Open items

Each open item that a check measures stands in `signoff/pending` with its figure,
under the revision (`vma-base`, `vma-eco`) and the item that the sign-off
report names, so that any other failure reads SIGNOFF FAIL. The rows are
those that the sign-off runs of route-m and eco-m fail.

- The design does not route on the set outline (45%). Three attempts were
  made: floorplan and routing resources (`runs/outline_trials.rst`) and a
  data-flow change of the queues (`runs/dataflow_trials.rst`), which added
  wire and was not kept. At the placer's density of 0.5 the logic forms one
  block that overflows by itself on any outline. The block is built on the
  route outline of 2,104.8 x 2,736.24 um at density 0.35 with padded cells
  and a 40 um east margin, the smallest tried whose global route came near
  clean (2,284 of overflow). An outline between 4.6 and 5.76 mm2 with the
  east margin was not tried. The global route overflows by 1,986.
- Routing and LVS: the route, repair, electrical, antenna and late-change
  stages lay guides round the macros for any net whose global route
  crosses one (`detour_macro_crossings` in `flow/vma/wires.tcl`). Route-m's
  route and repair stages reach 0 violations, but the electrical stage
  left 2 and the antenna stage's rounds 9 and then 4 at the top right
  corner of bank 1's macro, where its met1 and met2 obstruction reaches
  1 um beyond the macro and the gcell row overlaps it by 0.8 um. Route-l2
  cleared that corner in its second antenna round. In route-m three met1
  shorts remain there among `cluster_net_19` (a clock-gate enable net that
  the electrical stage split), two nets of placement buffers and bank 4's
  `store_data[26]` (the routing check and LVS fail; the DRC deck
  passes). Two of those nets come from placement buffers 5 um right of the
  macro that drive loads 310 to 435 um north, along the macro's edge. The
  fix belongs before the route: the cells of long nets and the electrical
  stage's buffers kept out of the street mouths beside the macro corners,
  or a keep-out there (`runs/route_twelfth.rst`).
- Antenna stage: its third round's route spent 44 minutes of one thread on
  its fifth iteration and was stopped, so route-m takes the second round's
  database, with 2 nets over the rule on met3 (426.83 and 414.40 against
  400). Rounds 1 and 2 took 100 and 33 minutes, each to its 30th
  iteration.
- The repair stage (`flow/vma/repair.tcl`) extracts in a session of its
  own (the extractor's multi-point paths were misread by the router,
  DRT-1010), runs no setup repair, plans again every net whose guides
  stray more than 69 um from its pins, and puts a repeater at least every
  1,000 um. The electrical stage (`flow/vma/electrical.tcl`) then buffers
  load clusters on the extracted wires (78 buffers on 25 nets in route-m,
  no row left by its own estimate). The sign-off still reads 26 slew and 2
  capacitance pins over at ss (route-l2: 193 and 17), the worst at an
  antenna diode: the antenna stage's diodes and rerouted wires come after
  the electrical stage.
- Timing: setup at ss on the extracted wires is -1.902 ns (route-m; 735
  endpoints, TNS -610.6 ns). The worst paths run through the grant loop and
  the load-commit buffers, which spread at density 0.35 (design review row
  21); the loop needs its logic held at the centre and its rows selected
  before the grant.
- The late change does not fit the base's timing: its trial on route-g's
  clock-tree database misses setup by 7.512 ns at ss (4.334 ns on the set
  outline), because the granted rows are selected after the grant inside
  the loop and the compare waits for the whole loop (`runs/eco_trial.rst`).
  The loop must select or compare the rows before the grant. On route-m's
  final database (run eco-m) the change's detailed route went 16,502,
  8,556, 8,104, 7,011, 6,326 and 5,780 violations in six iterations (the
  route was stopped there for time; eco-l2 on route-l2 had not converged
  either). 78% of the sign-off routing check's 5,343 rows lie within
  220 x 265 um near the die's centre, so the base must leave routing room
  there.
  Its sign-off (eco-m) passes the revision's bench, equivalence, frozen
  design and changed fraction (0.228%), and fails setup (-37.646 ns at ss
  on the unconverged wires), electrical limits, antennas, routing, LVS and
  the DRC deck; its power and IR checks, which had named the base's bench
  run, pass from `c491c07` (161.71 mW).
- Port registers: the electrical stage moves port registers more than
  0.15 ns from the mean clock arrival at ss (`flow/vma/clock_balance.tcl`).
  On route-m's final database the worst is 0.247 ns at ss, north's
  `_112408_`, against 0.25 ns (met with 3 ps to spare; 0.423 ns before
  the stage). That register
  was moved to another copy of its clock gate, and the stage judged the
  move on the target net's extracted wire without the new pin's wire
  (it read +0.117 ns, the electrical stage's routed wire 0.258 ns), so a
  move to a net whose driver lies far off is judged too early. The
  sign-off command judges port skew at its own 0.5 ns bar, so the
  specification's figure is held by `scripts/check_clock_tree.tcl`.
- The clock tree misses 2.5 ns insertion and 0.25 ns skew (4.873 ns and
  1.293 ns in route-m) and 150 ps clock slew on 10 pins (design review row
  22). Trials on route-i's placement chose gate copies of at most 8 flops
  within 60 um that drive their flops directly, no promotion of late gates
  and a clock wire estimate fitted to the routed clock nets
  (`runs/clock_tree_trials.rst`). The free tree's eight clkbuf_16 stages
  set the floor, so the targets need fewer stages or a clock entry nearer
  the sinks' centre.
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
