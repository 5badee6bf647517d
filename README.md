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

The block's latest final database is run route-l2 (flow of `70a5b80`;
`runs/route_tenth.rst`), and the sign-off command and the project's own
checks have run on it. It is **not signed off**: the verdict is SIGNOFF
OPEN. Routing, the DRC deck and LVS are clean, hold passes at every corner
in both modes, IR drop passes, and 24 checks pass in all. The port
registers lie up to 0.411 ns from the mean clock arrival, inside the
sign-off command's 0.5 ns bar but not the specification's 0.25 ns.
Open are setup (-1.880 ns at ss, in the grant loop), the clock tree
(4.880 ns insertion and 1.300 ns skew at ss, 10 clock pins over 150 ps at
tt), electrical limits (193 slew pins at ss, worst 1.912 ns against
1.5 ns), antennas (2 nets, 7% and 4% over the rule), the late change's
reserve, the utilization and the die area. Against the previous sign-off
(route-i1) that is setup from -5.911 ns, insertion and skew from 6.076
and 2.341 ns, worst slew from 7.064 ns and antennas from 40 nets.

The set outline for 45% utilization did not route after three attempts
(floorplan, routing resources, data flow), so the block is built on a
route outline of 2,104.8 x 2,736.24 um (1.57 times the set die area, 20.2%
utilization). Every miss stands in `signoff/pending`. Route-l2 carries the
clock tree chosen by trials (`runs/clock_tree_trials.rst`), a repair stage
that plans strayed nets again and puts a repeater at least every 1,000 um,
and an antenna stage that lifts long runs of pins that stay over the rule
and no longer lets a round's legalization move the earlier rounds' diodes
(which had left opens in route-l1). Its route and repair stages are run
route-l's, with the antenna stage resumed from route-l's first round. The
late change has a patch, a testbench and a script; its timing trial on
route-g's clock-tree database misses by 7.5 ns, and on route-l2's final
database its detailed route did not converge (8,546 violations after two
iterations, 80% of them in the arbiter's area; run eco-l2,
`runs/eco_trial.rst`), so there is no late-change layout yet. The picture
shows run route-l2.

## Targets and measured results

Figures name their run (`runs/README.rst`). Run route-l is `make
build/vma/6_repair_route.odb THREADS=12` at `82adc0d`, on a build folder
whose synthesis to clock-tree databases were route-j's (equal content
stamps). Route-l2 is `make signoff THREADS=12 RECORD=--record
ANTENNA_FIRST_ROUND=2` at `70a5b80` on route-l's route and repair
databases, its antenna stage resumed from route-l's first round
(`runs/route_tenth.rst`). Route-i1 is the previous sign-off (the flow of
`832fea7`, `runs/route_ninth.rst`). Route-m is `make signoff THREADS=12`
at `c82617a` (the ring-to-core bound of 6.25 ns) on an empty build folder.
Its clock tree, global route and route stage repeat route-l's figures
exactly, and the clock-tree check of `6ffb395` ran on its route-stage
database with the wires extracted at each corner
(`runs/route_eleventh.rst`). Its repair stage's route was finished by
running the stage's own route session on the database the stage had
written for it, and `make signoff THREADS=12 RECORD=--record` at `1b58ea0`
then ran its electrical stage, which from that commit brings the port
registers to the mean clock arrival (`runs/route_twelfth.rst`); the
clock-tree check ran on that stage's database with its wires extracted at
each corner. Its antenna stage (stopped in its first round's route) and
sign-off have not finished, so no
sign-off has run with the 6.25 ns bound, the balanced port registers or
the narrowed pending rows. Bench, coverage and mutant figures come from the
sign-off run of route-l2.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off on extracted wires: func -1.880 ns WNS, TNS -621 ns (737 of 18,449 endpoints), +3.402 ns at tt, +4.112 ns at ff (route-i1: -5.911 ns); global route after its repair -2.382 ns | route-l2, route-l |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off, both modes: +0.347 ns at ss, +0.159 ns at tt, +0.089 ns at ff (met) | route-l2 |
| ring clock | 40 ns, asynchronous; the request bundle is used one core period after the first synchronizer stage samples its request | ring-to-core paths bounded at 6.25 ns (half a core period, from `c82617a`) and core-to-ring at 12.5 ns; `scripts/check_clock_tree.tcl` holds the bundle paths' slack, the clk uncertainty and both clock skews to one core period: on route-m's routed wires (route stage, extracted) the worst of the 17 bundle paths has 4.577 ns of the bound left and a margin of 9.949 ns at ss (11.401 ns at ff, 10.995 ns at tt); route-l2 (12.5 ns bound): crossings check passes | route-m, route-l2 |
| port budgets, drivers, loads, derates | as the limits | sdc, constrained, exceptions pass | route-l2 |
| clock tree | 2.5 ns insertion, 0.25 ns skew; port registers of each edge within 0.25 ns of the mean arrival (specification); clock pin slew 150 ps at tt | clk insertion 4.880 ns, skew 1.300 ns at ss (missed; route-i1: 6.076, 2.341 ns); port registers up to 0.411 ns from the mean in route-l2 (the sign-off command's port skew, which passes its own 0.5 ns bar; missed against 0.25 ns); on route-m's electrical-stage database (port registers balanced, wires extracted) the own check reads 0.149 ns (west), 0.097 ns (east) and 0.258 ns (north, one register, `_112408_`; missed by 8 ps) for clk and 0.008 ns for ring_clk at ss, and at most 0.128 ns at tt and 0.071 ns at ff (met), against 0.423 ns (north) and 0.255 ns (west) at ss on its route stage; 10 of 8,110 clock pins over 150 ps at tt (378.42 ps at `_109329_/CLK`); ring_clk 0.840 ns, 0.104 ns (met) | route-l2, route-m |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| function of the routed netlist | gate-level bench, equivalence to the RTL | gate-level bench, `equiv` and `rtl` pass | route-l2 |
| late change's reserve and fit | 2.5 ns through the load-commit nets; the change timed on the base | reserve missed on every load-commit net (-1.880 to -0.824 ns), and the row compare misses the commit endpoints by 7.398 to 9.898 ns; the late change's trial on route-g's clock-tree database misses setup by 7.512 ns at ss (184 cells added, 16 swapped, 0.268%) | route-l2, `runs/eco_trial.rst` |
| outline | rectangle 1.3 times taller than wide; die at most 3,668,247 um2 (set at RTL freeze) | 2,104.8 x 2,736.24 um (1.300), die 5,759,238 um2 (missed) | route-l2 |
| utilization, cells over core less macros | 45% | 20.2% (691,705 um2 of cells) on the route outline (missed); 43.1% on the set outline, which does not route | route-l2, route-c |
| global route | no overflow | 1,986, 48.9% of the derated tracks (missed); 1,843 with route-i's clock tree | route-l, route-i |
| detailed route | no violation | 0 router violations after the route stage (21 iterations), the repair stage (29) and each of the three resumed antenna rounds (7, 6 and 4) | route-l, route-l2 |
| antennas | none | 2 nets over the ratio (429.77 on met1 at `_071914_/A1`, 414.40 on met3 at bank 0's `addr1[3]`, against 400) after four rounds and 2,759 diodes (route-i1: 40 nets) | route-l2 |
| slew, capacitance | Liberty's and the SDC's | 193 slew and 17 capacitance pins over at ss (worst 1.912 ns at `_084326_/A`, 243.6 fF against 198.7 at `place31112/X`), none at tt (route-i1: 301 and 19, worst 7.064 ns) | route-l2 |
| DRC, LVS | clean | sign-off routing check (0 opens, 0 shorts), DRC deck and LVS clean | route-l2 |
| power with the workload's activity | (reported) | 158.50 mW at tt, the sign-off command's figure (glitch power left out; the macros' power is only what their Liberty states) | route-l2 |
| layers | met1 to met4 signals, met5 grid | met1 to met4 (0 nets above met4), grid on met5 | route-l2 |
| static IR drop | 3% per rail | 1.96 mV (0.11%) on VPWR, 1.60 mV (0.09%) on VGND | route-l2 |
| size | about 39,000 cells (estimate); planned 64,400 at three rows | 64,433 cells in the sign-off count at three rows | route-l2 |
| coverage | 90% of lines and branches | 100% and 100% | route-l2 |
| mutants | 85% overall, 70% in control | 96.7% (29 of 30) and 95% (19 of 20) | route-l2 |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain on the final netlist | route-l2 |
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
report names, so that any other failure reads SIGNOFF FAIL. The rows of
the base are route-l2's. The late change has had no sign-off run, and its
rows are the misses that run eco-l2 and route-l2 lead to.

- The design does not route on the set outline (45%). Three attempts were
  made: floorplan and routing resources (`runs/outline_trials.rst`) and a
  data-flow change of the queues (`runs/dataflow_trials.rst`), which added
  wire and was not kept. At the placer's density of 0.5 the logic forms one
  block that overflows by itself on any outline. The block is built on the
  route outline of 2,104.8 x 2,736.24 um at density 0.35 with padded cells
  and a 40 um east margin, the smallest tried whose global route came near
  clean (2,284 of overflow). An outline between 4.6 and 5.76 mm2 with the
  east margin was not tried.
- Routing, DRC and LVS are clean since the route, repair, antenna and
  late-change stages lay guides round the macros for any net whose global
  route crosses one (`detour_macro_crossings` in `flow/vma/wires.tcl`);
  the route stage then reached 0 violations in 21 iterations (route-l),
  and route-l2's sign-off found 0 opens, 0 shorts and a clean DRC deck
  and LVS. The global route still overflows by 1,986.
- The repair stage (`flow/vma/repair.tcl`) extracts in a session of its
  own (the extractor's multi-point paths were misread by the router,
  DRT-1010), runs no setup repair, and routes in a session of its own that
  mends DRT-1231 (a kept wire leaving a pin without an access point).
- Slew and setup: the repair stage's incremental global route led the
  nets it changed far round its congestion (net24855 grew from 498 to
  3,735 um of route), and its electrical fix, one buffer a net, does not
  shorten long wires; 30 of the 61 nets over the slew limit are driven by
  those buffers, and the worst setup path passes one (route-i1). From
  `6a9f3c3` the stage plans again every net whose guides stray more than
  69 um from its pins, and from `e3ef686` design repair there works on a
  wire estimate for the nets it makes (route-k's stage had fallen back to
  wire load models and put a clkbuf_1 on 1,133 um) and puts a repeater at
  least every 1,000 um. In route-l the stage then found 390 long wires and
  added 418 buffers, and its extracted wires read -1.841 ns of setup and a
  worst slew of 1.92 ns at ss; route-l2's sign-off reads 193 slew and 17
  capacitance pins over at ss (worst 1.912 ns, most of them under 0.25 ns
  over the limit, many on the scan-enable inputs of queue 1's clock-gate
  copies) and none at tt. The one-buffer fix still runs after design
  repair. A trial on route-l2's final database (elec-l2,
  `scripts/electrical_trial.tcl`) put 81 buffers on load clusters of the
  27 nets over a limit and left 0 rows at ss for 4 ps of setup, but its
  trunks brought 6 new antenna nets, so it is now a stage before the
  antenna stage (`flow/vma/electrical.tcl`). On route-l's repaired
  database that stage put 78 buffers on 25 nets and left 0 rows at ss and
  -1.841 ns of setup on its extracted wires, with 5 router violations at
  its 30th iteration (run elec-l3, `a4a1e8d`); its antenna stage and a
  sign-off have not run. The
  stage's detailed route took 29 iterations, the last sixteen on one busy
  thread, so its changed nets must stay inside their congestion or be
  routed in windows.
- Timing: setup at ss on the extracted wires is -1.880 ns (route-l2; 737
  endpoints, TNS -621 ns). The worst paths run through the grant loop and
  the load-commit buffers, which spread at density 0.35 (design review row
  21); the loop needs its logic held at the centre and its rows selected
  before the grant.
- The late change does not fit the base's timing: its trial on route-g's
  clock-tree database misses setup by 7.512 ns at ss (4.334 ns on the set
  outline), because the granted rows are selected after the grant inside
  the loop and the compare waits for the whole loop (`runs/eco_trial.rst`).
  The loop must select or compare the rows before the grant. The late
  change's script has run in its final form on route-h0's, route-h1's and
  route-l2's databases, and each run was stopped in its detailed route
  round the 184 new cells at the arbiter (3,528, 4,779 and 6,280
  violations; on route-l2 7,343 of 8,546 after two iterations were met1
  and met2 shorts within about 220 x 265 um of the arbiter, and the
  changed nets' wire grew by 0.25 m). The base must leave routing room
  there; there is no late-change layout yet.
- Port registers: the electrical stage moves port registers more than
  0.15 ns from the mean clock arrival at ss (`flow/vma/clock_balance.tcl`,
  from `1b58ea0`). On route-m's routed and extracted electrical-stage
  database the worst is 0.258 ns at ss, one north register, `_112408_`,
  against 0.25 ns (0.423 ns before); every other port register is within
  0.149 ns, and tt and ff pass. That register sits behind a clock-gate copy
  and was moved to another copy of the same gate 0.271 ns late; the stage
  judged the move on the target net's extracted wire, which has no wire to
  the new pin, and read +0.117 ns, while on the routed wire it lies
  0.258 ns from the mean.
  So the stage's estimate for a register moved to another net lacks the
  new wire, and the miss is listed under `check_clock_tree`. The sign-off
  command judges port skew at its own 0.5 ns bar, which route-l2 passed
  with 0.411 ns, so the specification's figure is held by
  `scripts/check_clock_tree.tcl`.
- No sign-off has run since the ring-to-core bound became 6.25 ns, the
  pending rows were narrowed, the port registers were balanced and `make
  signoff` took in the late change. Run route-m rebuilds the flow from an
  empty build folder, which takes longer than eight hours (the repair
  stage's route took 12,423 s, and the antenna stage's first round 85
  minutes in route-l); it has reached its antenna stage, whose first round
  was stopped in its route.
- The clock tree misses 2.5 ns insertion and 0.25 ns skew (4.880 ns and
  1.300 ns in route-l2, 6.076 ns and 2.341 ns in route-i1) and 150 ps
  clock slew on 10 pins (1,170 in route-i1; design review row 22). Trials
  on route-i's placement chose gate copies of at most 8 flops within 60 um
  that drive their flops directly, no promotion of late gates and a clock
  wire estimate fitted to the routed clock nets: 4.799 ns and 1.068 ns at
  global route against 6.010 and 2.228, and 52 clock pins over 150 ps
  against 1,888 (`runs/clock_tree_trials.rst`). The flow builds this tree
  from `82ef524`. Its route stage (run route-j) reads 4.839 ns and 1.252
  ns on extracted routed wires, against route-i's 6.045 and 2.309 ns, and
  func setup -1.979 ns against -3.606 ns at the same stage; route-l2's sign-off
  reads 4.880 ns and 1.300 ns. The free tree's eight clkbuf_16 stages
  set the floor, so the targets need fewer stages or a clock entry nearer
  the sinks' centre.
- Antennas: 2 nets break the rule after the antenna stage's four rounds
  (route-l2; 40 in route-i1): `net29079` on met1 (429.77 against 400) and
  `net29796` on met3 at bank 0's `addr1[3]` (414.40). From `e3ef686` a pin
  over the rule in two rounds has its net's long runs on the layers over
  the rule lifted two layers, which does not move met3 runs or met1 runs
  inside one gcell. Route-l's first attempt stopped in the router's
  connectivity check (DRT-0206) and route-l1's views check found an open
  diode: each round's legalization had moved up to 37 of the earlier
  rounds' diodes off their wires. From `70a5b80` those diodes are locked
  (`runs/route_tenth.rst`).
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
