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
run route-h, and the sign-off command and the project's own checks have run
on its routed database without the repair stage (run route-h0). It is
**not signed off**: SIGNOFF OPEN, 21 checks passed, open on routing,
antennas, DRC, LVS, slack, clocks, electrical and the die-area goal. The set outline for 45% utilization did not
route after three attempts (floorplan, routing resources, data flow), so
the block is built on a route outline of 2,104.8 x 2,736.24 um (1.57 times
the set die area, 18.6% utilization). Route-g's detailed route had stalled
at two macro corners where the street meets the spine; route-h keeps cells
out of those corners and thins them beside, which halved the global
route's overflow (3,722 to 1,843) and let the detailed route converge: 48
violations after 21 iterations (route-g: 1,557 after 11), 46 of them on two
nets whose global route crosses a macro. The repair stage stops in its
detailed route (DRT-1010), so slew, capacitance, antennas and one hold
path stay unrepaired. Setup at ss misses by 3.6 ns in the grant loop, and
the clock tree, the late change's timing, the utilization and the die area
miss their targets; every miss stands in `signoff/pending`. The late
change has a patch, a testbench and a script; its timing trial on route-g's
clock-tree database misses by 7.5 ns, and no late-change layout exists
yet. The picture shows run route-h0.

## Targets and measured results

Figures name their run (`runs/README.rst`). Run route-h is `make route` in
a checkout at `ae13288`, placement to global route on 5 threads and the
detailed route on 10 with `ROUTE_END_ITERATION=20`; route-h0 is `make
signoff` on its routed database without the repair stage
(`runs/route_seventh.rst`). Run route-g is `make route` in
a checkout at `c632d31` on the route outline, every stage from the
sources, with its detailed route limited to 8 iterations
(`ROUTE_END_ITERATION=8`); route-g0 is `make signoff` on its routed
database without the repair stage (`runs/route_sixth.rst`). Run route-e is
the same flow before the fitted wire load (`runs/route_fourth.rst`). Bench,
coverage and mutant figures come from the sign-off run of route-h0.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off on extracted wires without the repair stage: func -3.622 ns WNS, TNS -1,611 ns (904 of 16,753 endpoints), +2.734 ns at tt, +3.647 ns at ff; global route after its repair -3.447 ns, TNS -1,964 ns | route-h0, route-h |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off, both modes: -0.010 ns at ss (1 endpoint, a scan path), +0.049 ns at tt, +0.059 ns at ff | route-h0 |
| ring clock | 40 ns, asynchronous | crossing bounded at 12.5 ns, met; sign-off crossings check passes | route-h0 |
| port budgets, drivers, loads, derates | as the limits | sdc, constrained, exceptions pass | route-h0 |
| clock tree | 2.5 ns insertion, 0.25 ns skew (specification); port registers within 0.5 ns of the mean, clock pin slew 150 ps at tt | clk insertion 6.044 ns, skew 2.317 ns at ss (missed); port skew 0.615 ns on 1 of 720 port registers; 1,144 clock pins over 150 ps at tt (580.1 ps); ring_clk 0.843 ns, 0.107 ns (met) | route-h0 |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| function of the routed netlist | gate-level bench, equivalence to the RTL | gate-level bench, `equiv` and `rtl` pass | route-h0 |
| late change's reserve and fit | 2.5 ns through the load-commit nets; the change timed on the base | reserve missed on every load-commit net (-3.622 to -0.781 ns, unrepaired wires); the late change's trial on route-g's clock-tree database misses setup by 7.512 ns at ss (184 cells added, 16 swapped, 0.268%) | route-h0, `runs/eco_trial.rst` |
| outline | rectangle 1.3 times taller than wide; die at most 3,668,247 um2 (set at RTL freeze) | 2,104.8 x 2,736.24 um (1.300), die 5,759,317 um2 (missed) | route-h0 |
| utilization, cells over core less macros | 45% | 18.6% (639,930 um2 of cells) on the route outline (missed); 43.1% on the set outline, which does not route | route-h0, route-c |
| global route | no overflow | 1,843, 48.2% of the derated tracks (missed); 3,722 before the street corners' relief | route-h, route-g |
| detailed route | no violation | 48 router violations after 21 iterations (all shorts; 46 on two store-data nets of bank 0 that cross bank 1), 3 h 1 min on 10 threads; route-g kept 2,516 after 9 | route-h, route-g |
| antennas | none | 2,065 nets over the ratio (the repair stage stops before its antenna rounds) | route-h0 |
| slew, capacitance | Liberty's and the SDC's | 755 slew and 112 capacitance misses at ss without the repair stage (worst 2.884 ns, 492.2 fF) | route-h0 |
| DRC, LVS | clean | sign-off routing check 54 markers (6 shorts between nets, 4 of them the two store-data nets across bank 1); LVS: 1 short (VPWR, VGND and one signal net, through a router short) and 926 wires touching bank 1's inner met2, all on the two nets across it; deck DRC 5 (m2.2 spacing, on one of those nets at bank 1's upper edge) | route-h0 |
| power with the workload's activity | (reported) | 143.4 mW at tt, the sign-off command's figure (111.4 mW summed over its table of instances, 35.6 mW of that the macros' Liberty power; glitch power left out) | route-h0 |
| layers | met1 to met4 signals, met5 grid | met1 to met4 (no signal point above met4 in 70,530 nets), grid on met5 | route-e0 |
| static IR drop | 3% per rail | 1.96 mV (0.11%) on VPWR, 1.60 mV on VGND | route-h0 |
| size | about 39,000 cells (estimate); planned 64,400 at three rows | 64,433 cells in the sign-off count at three rows | route-e0 |
| coverage | 90% of lines and branches | 100% and 100% | route-h0 |
| mutants | 85% overall, 70% in control | 96.7% and 95% | route-e0 |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain on the final netlist | route-h0 |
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
- Detailed routing now converges: route-h's route kept 48 violations after
  21 iterations, against route-g's 1,557 after 11, once the right column's
  street corners were kept free of cells (`runs/route_seventh.rst`). The
  last six iterations took 10 to 25 minutes each on one spot: two
  store-data nets of bank 0 that the global route, allowed to keep
  congestion, led straight across bank 1. Relief at the left column's
  corners too (trial h4) moved the overflow into the centre, so it was not
  kept; the global route still overflows by 1,843.
- The repair stage (`flow/vma/repair.tcl`) has still not run to its end on
  a full route. On route-h it repaired the extracted wires (5,450 nets
  changed), and its detailed route then stopped in the first iteration with
  DRT-1010 on 80 wires whose ends differ in both coordinates. odb's wire
  path iterator finds no such segment in the database that the router is
  given, so the router seems to make them itself; the cause is not yet found (`runs/route_seventh.rst`). Until it runs, the slew,
  capacitance and antenna misses and one hold path stay unrepaired.
- Timing: setup at ss on the extracted wires is -3.622 ns (route-h0,
  without the repair stage). The worst paths run through the grant loop,
  which spreads at density 0.35 (design review row 21) and needs its logic
  held at the centre.
- The late change does not fit the base's timing: its trial on route-g's
  clock-tree database misses setup by 7.512 ns at ss (4.334 ns on the set
  outline), because the granted rows are selected after the grant inside
  the loop and the compare waits for the whole loop (`runs/eco_trial.rst`).
  The loop must select or compare the rows before the grant. The late
  change's script has run only on a clock-tree database, and there is no
  late-change layout yet.
- The clock tree misses 2.5 ns insertion and 0.25 ns skew (6.044 ns and
  2.317 ns in route-h0, 5.079 and 1.445 ns in route-g0) and 150 ps clock
  slew on 1,144 pins (design review row 22).
- Antennas are repaired on the routed wires in the repair stage (up to
  three rounds), no longer at global route: route-f's five rounds there put
  12,674 diodes on 2,636 nets, and route-g showed that its route converged
  no faster without them. The repair stage has not run in a full pass, so
  2,065 nets break the rule in route-h0.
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
