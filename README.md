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

The block has been rebuilt from a clean checkout to GDS and routed nearly
clean, and the sign-off command and the project's own checks have run on
that database (run route-e0). It is **not signed off**. The set outline for
45% utilization did not route after three attempts (floorplan, routing
resources, data flow), so the block is built on a route outline of
2,104.8 x 2,736.24 um (1.57 times the set die area, 16.6% utilization).
There the global route overflows by 2,284 and the detailed route converges
to 19 violations, all at one macro corner, with 3 DRC and 4 LVS faults
there. Sign-off fails on function (a clock-tree step hung bank 5's store
clock on a gated leaf; fixed in the flow, not yet rebuilt), on timing
(-13.492 ns at ss on the extracted wires, because the repair stage on the
routed wires did not run in this sign-off), clocks, antennas and the
utilization and die-area targets. Every miss stands in `signoff/pending`.
The late change has a patch, a testbench and a script; its timing trial
misses by 4.3 ns, and no late-change layout exists yet. The picture shows
run route-e0.

## Targets and measured results

Figures name their run (`runs/README.rst`). Run route-e is `make route` on
a clean clone on the route outline with the RTL of `4973a12` and the flow of
`367db3d`, and route-e0 is `make signoff` on its routed database without the
repair stage (`runs/route_fourth.rst`). Run route-d is the same on the
1,879.8 x 2,443.74 um outline (`runs/route_third.rst`). Bench, coverage and
mutant figures come from the sign-off run of route-e0.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off on extracted wires without the repair stage: func -13.492 ns WNS, TNS -7,153 ns (1,269 endpoints); global route -1.882 ns, TNS -173.7 ns; the repair stage on the same wires reached -4.112 ns before its incremental route | route-e0, route-e |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off: -0.262 ns at ss, -0.189 at tt, -0.116 at ff (23 to 38 endpoints), both modes | route-e0 |
| ring clock | 40 ns, asynchronous | crossing bounded at 12.5 ns, met; sign-off crossings check passes | route-e0 |
| port budgets, drivers, loads, derates | as the limits | sdc, constrained, exceptions pass | route-e0 |
| clock tree | 2.5 ns insertion, 0.25 ns skew (specification); port registers within 0.5 ns of the mean, clock pin slew 150 ps at tt | clk insertion 5.291 ns, skew 1.846 ns (missed); port skew 0.587 ns on 1 of 718 port registers; 975 clock pins over 150 ps at tt (549.8 ps); ring_clk 0.926 ns, 0.122 ns (met) | route-e0 |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| function of the routed netlist | gate-level bench, equivalence to the RTL | 8 of 24 gate-level runs fail and equivalence fails on `memory[5]`'s `clk0`, hung on a gated clock leaf by the clock-tree stage (fixed in `53a4784`, not rebuilt) | route-e0 |
| late change's reserve and fit | 2.5 ns through the load-commit nets; the change timed on the base | reserve missed on every load-commit net (-9.0 to -11.8 ns, unrepaired wires); the late change's trial misses setup by 4.334 ns at ss (184 cells added, 16 swapped, 0.287%) | route-e0, `runs/eco_trial.rst` |
| outline | rectangle 1.3 times taller than wide; die at most 3,668,247 um2 (set at RTL freeze) | 2,104.8 x 2,736.24 um (1.300), die 5,759,317 um2 (missed) | route-e0 |
| utilization, cells over core less macros | 45% | 16.6% (571,310 um2 of cells) on the route outline (missed); 43.1% on the set outline, which does not route | route-e0, route-c |
| global route | no overflow | 2,284, 44.9% of the derated tracks (missed) | route-e |
| detailed route | no violation | 19 router violations after 20 iterations; sign-off routing check 19 markers, all at bank 5's store-pin corner | route-e, route-e0 |
| antennas | none | 2,036 nets over the ratio (repair off) | route-e0 |
| slew, capacitance | Liberty's and the SDC's | 22,597 slew and 2,605 capacitance misses at ss without the repair stage | route-e0 |
| DRC, LVS | clean | DRC 3 (m2.2, m3.1), LVS 4 shorts, all at bank 5's store-pin corner | route-e0 |
| power with the workload's activity | (reported) | not measured: the workload fails on the final netlist; 135.0 mW on route-d | route-e0, route-d |
| layers | met1 to met4 signals, met5 grid | met1 to met4 (no signal point above met4 in 70,530 nets), grid on met5 | route-e0 |
| static IR drop | 3% per rail | not measured in route-e0 (same cause as power); 2.02 mV, 0.11% on route-d | route-d |
| size | about 39,000 cells (estimate); planned 64,400 at three rows | 64,433 cells in the sign-off count at three rows | route-e0 |
| coverage | 90% of lines and branches | 100% and 100% | route-e0 |
| mutants | 85% overall, 70% in control | 96.7% and 95% | route-e0 |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain on the final netlist | route-e0 |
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
- Function of the routed netlist: the clock tree of route-e hung bank 5's
  `clk0` on a gated leaf, so sign-off's gate-level bench, `equiv` and `rtl`
  fail, and power and IR drop were not measured. The flow is fixed
  (`53a4784`) and needs a rebuild from the clock tree.
- Timing: the repair stage on the extracted routed wires
  (`flow/vma/repair.tcl`) is new. In route-e it took setup at ss from
  -13.492 to -4.112 ns and hold to +0.100 ns, but no sign-off has run on
  its result yet; route-e0's sign-off is without it. The grant loop spreads
  at density 0.35 (design review row 21) and needs its logic held at the
  centre.
- The last 19 router violations, 3 DRC and 4 LVS faults sit at bank 5's
  store-pin corner. No scripted fix on the routed database has run yet.
- The late change does not fit the base's timing: its trial on the
  clock-tree database misses setup by 4.334 ns at ss, because the granted
  rows are selected after the grant inside the loop and the compare waits
  for the whole loop (`runs/eco_trial.rst`). The loop must select or compare
  the rows before the grant. The late change's script has run only on a
  clock-tree database, and there is no late-change layout yet.
- The clock tree misses 2.5 ns insertion and 0.25 ns skew (5.291 ns and
  1.846 ns in route-e0) and 150 ps clock slew on 975 pins (design review
  row 22).
- Antenna repair is off: one round placed 11,311 diodes and its incremental
  global route had not ended after 25 minutes (route-e).
- The return registers are now placed beside `dout1` (`3709195`), and the
  padding is kept through the clock tree (`63c7f5c`); neither has been
  through a full run.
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
