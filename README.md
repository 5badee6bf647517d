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

The block has been rebuilt from its sources to its final database in run
route-i (commit `832fea7` for the flow), and the sign-off command and the
project's own checks have run on it (run route-i1). It is **not signed
off**. Routing, the DRC deck and LVS are clean, hold passes at every
corner in both modes, and 21 further checks pass. Open are antennas (40
nets), setup (-5.9 ns at ss in the grant loop), clocks, electrical (301
slew misses at ss) and the die-area goal. The command's verdict was SIGNOFF
FAIL only because the pending rows of routing, DRC and LVS were still
listed while those checks found nothing; with the rows removed the three
checks pass (run route-i1r), which leaves the verdict SIGNOFF OPEN.

The set outline for 45% utilization did not route after three attempts
(floorplan, routing resources, data flow), so the block is built on a
route outline of 2,104.8 x 2,736.24 um (1.57 times the set die area, 18.7%
utilization). The clock tree (6.1 ns insertion, 2.3 ns skew at ss), the
late change's timing, the utilization and the die area miss their targets
too. Every miss stands in `signoff/pending`. Setup and slew are worse than
in route-h2 (-3.6 ns, 429 misses) because the repair stage's incremental
global route led the nets that it changed far round its congestion, and
the one buffer a net of its electrical fix does not shorten such wires
(`runs/route_ninth.rst`). A clock-tree construction chosen by trials
(`runs/clock_tree_trials.rst`) cuts insertion and skew at global route
from 6.0 and 2.2 ns to 4.8 and 1.1 ns, and to 4.8 and 1.3 ns on routed
wires (run route-j); the flow now builds it, and no sign-off of it has
run yet. Route-i's repair stage took setup from -3.6 ns on the route
stage's wires to -5.8 ns. The
late change has a patch, a testbench and a script; its timing trial on
route-g's clock-tree database misses by 7.5 ns, and no late-change layout
has passed its route yet. The picture shows run route-i.

Run route-l (flow of `82adc0d`, `runs/route_tenth.rst`) routes the chosen
clock tree through the repair stage, which now plans strayed nets again,
puts a repeater at least every 1,000 um and works on a wire estimate for
the nets it makes. On its extracted wires at ss after that stage, func
setup is -1.841 ns (TNS -604.9 ns) against route-i's -5.829 ns at the same
stage, the worst slew 1.92 ns against route-i1's 7.064 ns (192 small
violator rows), and clk insertion and skew 4.859 ns and 1.282 ns. These
are measurements beside the flow, not sign-off figures. Route-l's antenna
stage cut the pins over the rule to 135 in its second round and 7 in its
third (route-i: 127 and 55), and then stopped: the third round's detailed
route failed its connectivity check on one lifted net (DRT-0206,
`net31241`), for a cause not yet found. So route-l has no final database
and no sign-off.

## Targets and measured results

Figures name their run (`runs/README.rst`). Run route-i is `make
build/vma/6_final.odb THREADS=12` on a new machine, every stage from the
sources: synthesis to the route stage at `1bc819a` (`ROUTE_END_ITERATION=20`),
the repair and antenna stages at `832fea7`, whose changes to the route
stage's inputs are procedures that it does not call. Route-i1 is `make
signoff THREADS=12 RECORD=--record` on its final database in a checkout at
`548657d`, and route-i1r is `signoff run --only routing,drc,lvs` after the
three pending rows were removed (`runs/route_ninth.rst`). Runs route-h1 to
route-h3 are the earlier repair stages and sign-off on route-h's routed
database (`runs/route_eighth.rst`, `runs/route_ninth.rst`). Bench,
coverage and mutant figures come from the sign-off run of route-i1.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.375 ns uncertainty | 12.5 ns, no negative slack | sign-off on extracted wires: func -5.911 ns WNS, TNS -2,623 ns (1,017 of 16,753 endpoints), +2.155 ns at tt, +3.369 ns at ff (route-h2: -3.615 ns); global route after its repair -3.447 ns | route-i1, route-i |
| hold at every corner, 0.05 ns uncertainty | no negative slack | sign-off, both modes: +0.110 ns at ss, +0.091 ns at tt, +0.095 ns at ff (met) | route-i1 |
| ring clock | 40 ns, asynchronous | crossing bounded at 12.5 ns, met; sign-off crossings check passes | route-i1 |
| port budgets, drivers, loads, derates | as the limits | sdc, constrained, exceptions pass | route-i1 |
| clock tree | 2.5 ns insertion, 0.25 ns skew (specification); port registers within 0.5 ns of the mean, clock pin slew 150 ps at tt | clk insertion 6.076 ns, skew 2.341 ns at ss (missed); port skew 0.621 ns on 1 of 720 port registers; 1,170 clock pins over 150 ps at tt (573.22 ps); ring_clk 0.845 ns, 0.106 ns (met); the chosen construction reads 4.799 ns and 1.068 ns at global route (trial) | route-i1, `runs/clock_tree_trials.rst` |
| sustained throughput | 256 bits per cycle | 256 | bench `test=workload` |
| uncontended load latency, west to east | at most 7 cycles | 6 | bench `test=workload` |
| fully bank-conflicted row | 8 cycles | 8 | bench `test=conflict` |
| function of the routed netlist | gate-level bench, equivalence to the RTL | gate-level bench, `equiv` and `rtl` pass | route-i1 |
| late change's reserve and fit | 2.5 ns through the load-commit nets; the change timed on the base | reserve missed on every load-commit net (-5.911 to -0.852 ns); the late change's trial on route-g's clock-tree database misses setup by 7.512 ns at ss (184 cells added, 16 swapped, 0.268%) | route-i1, `runs/eco_trial.rst` |
| outline | rectangle 1.3 times taller than wide; die at most 3,668,247 um2 (set at RTL freeze) | 2,104.8 x 2,736.24 um (1.300), die 5,759,317 um2 (missed) | route-i1 |
| utilization, cells over core less macros | 45% | 18.7% (642,874 um2 of cells) on the route outline (missed); 43.1% on the set outline, which does not route | route-i1, route-c |
| global route | no overflow | 1,843, 48.2% of the derated tracks (missed); 3,722 before the street corners' relief | route-i, route-h, route-g |
| detailed route | no violation | 0 router violations after the route stage (17 iterations, 37 min on 12 threads), the repair stage and each of three antenna rounds | route-i |
| antennas | none | 40 nets over the ratio (worst 1,062 against 400 on met1) after three antenna rounds and 2,944 diodes (route-h2: 2,062 nets) | route-i1 |
| slew, capacitance | Liberty's and the SDC's | 301 slew and 19 capacitance misses at ss (worst 7.064 ns, 736 fF), 90 and 5 at tt; half the nets over the limit are driven by the repair stage's electrical buffers, and others were rerouted far round congestion | route-i1 |
| DRC, LVS | clean | sign-off routing check, DRC deck and LVS clean (0 markers, 0 violations, no fault) | route-i1, route-i1r |
| power with the workload's activity | (reported) | 143.91 mW at tt, the sign-off command's figure (glitch power left out; the macros' power is only what their Liberty states) | route-i1 |
| layers | met1 to met4 signals, met5 grid | met1 to met4 (no signal point above met4 in 76,539 routed nets), grid on met5 | route-i1 |
| static IR drop | 3% per rail | 1.96 mV (0.11%) on VPWR, 1.60 mV (0.09%) on VGND | route-i1 |
| size | about 39,000 cells (estimate); planned 64,400 at three rows | 64,433 cells in the sign-off count at three rows | route-i1 |
| coverage | 90% of lines and branches | pass (100% and 100% in route-h2) | route-i1, route-h2 |
| mutants | 85% overall, 70% in control | 96.7% (29 of 30) and 95% (19 of 20) | route-i1 |
| scan | full scan, chains per clock domain | 8 chains on clk, 1 on ring_clk, 8,110 flops; shift simulation passes every chain on the final netlist | route-i1 |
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
- Routing, DRC and LVS are clean since the route, repair, antenna and
  late-change stages lay guides round the macros for any net whose global
  route crosses one (`detour_macro_crossings` in `flow/vma/wires.tcl`);
  the route stage then reached 0 violations in 17 iterations (route-i).
  The global route still overflows by 1,843.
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
  worst slew of 1.92 ns at ss (192 violator rows, most of them under
  0.25 ns over the limit, many on the scan-enable inputs of queue 1's
  clock-gate copies). The one-buffer fix still runs after design repair;
  a buffer for each cluster of loads is still to come. The stage's
  detailed route took 29 iterations, the last sixteen on one busy thread.
- Timing: setup at ss on the extracted wires is -5.911 ns (route-i1). The
  worst paths run through the grant loop, which spreads at density 0.35
  (design review row 21) and needs its logic held at the centre.
- The late change does not fit the base's timing: its trial on route-g's
  clock-tree database misses setup by 7.512 ns at ss (4.334 ns on the set
  outline), because the granted rows are selected after the grant inside
  the loop and the compare waits for the whole loop (`runs/eco_trial.rst`).
  The loop must select or compare the rows before the grant. The late
  change's script has run in its final form on route-h0's and route-h1's
  databases, and both runs were stopped in their detailed route with 3,528
  and 4,779 violations round the 184 new cells at the arbiter; there is no
  late-change layout yet.
- The clock tree misses 2.5 ns insertion and 0.25 ns skew (6.076 ns and
  2.341 ns in route-i1) and 150 ps clock slew on 1,170 pins (design review
  row 22). Trials on route-i's placement chose gate copies of at most 8
  flops within 60 um that drive their flops directly, no promotion of late
  gates and a clock wire estimate fitted to the routed clock nets: 4.799
  ns and 1.068 ns at global route against 6.010 and 2.228, and 52 clock
  pins over 150 ps against 1,888 (`runs/clock_tree_trials.rst`). The flow
builds this tree from `82ef524`. Its route stage (run route-j) reads
4.839 ns and 1.252 ns on extracted routed wires, against route-i's 6.045
and 2.309 ns, and func setup -1.979 ns against -3.606 ns at the same
stage; no repair, antenna stage or sign-off of it has run yet. The free
  tree's eight clkbuf_16 stages set the floor, so the targets need fewer
  stages or a clock entry nearer the sinks' centre. After route-l's repair
  stage the tree reads 4.859 ns and 1.282 ns on extracted wires.
- Antennas: 40 nets break the rule after the antenna stage's three rounds
  (route-i1); the three worst ratios are on met1 (1,062, 679 and 417
  against 400). Each of those pins had diodes 2.5 to 6.4 um away that the
  router joined elsewhere on the net. From `e3ef686` a pin over the rule
  in two rounds has its net's long runs on the layers over the rule lifted
  two layers, and the stage runs four rounds: on route-i's third-round
  database that took the pins over the rule from 41 to 1, and the next
  round's diode to 0 (`runs/route_tenth.rst`). In route-l the stage left 7
  pins after two rounds, but its third route stopped in the router's
  connectivity check on the lifted net `net31241` (DRT-0206), and the
  first two routes each ended with 3 violations; the stage is open until
  that is mended.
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
